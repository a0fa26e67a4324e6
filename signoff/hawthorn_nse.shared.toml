[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin sampled by the two-stage reset synchronizer"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/hawthorn_nse/pdn/power_sources.toml"

[[coverage.exclude]]
module = "nse_sequencer"
text = ["default: program_step = step(COMMIT, F0, F0);"]
reason = "the program counter counts from 0 to PROGRAM_END (92) and then returns to 0 or SOLVE_START, so no address above 92 reaches the program table"
