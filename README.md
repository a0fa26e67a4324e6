# Hawthorn-NSE

Hawthorn-NSE is the coordinated multi-AP null-steering solver of a Wi-Fi 8 access-point SoC, hardened as one flat ASAP7 block, `hawthorn_nse`, on a 943 ps clock.
For every feedback tone it orthonormalizes up to four overlapping-BSS station vectors by modified Gram-Schmidt, projects up to four own-station steering vectors off that subspace, orthonormalizes them and scales each stream by its station amplitude, bit-exact to the reference model.
Tones arrive on a 128-bit AXI4-Stream and leave on another, and a 288-bit sample bus crosses the block in two register stages.
The block holds six 256 x 128 SRAMs and four complex multiply-accumulate lanes.

![Routed layout of hawthorn_nse](doc/layout.png)

## Targets and results

The figures come from the sign-off run ``record_fd8d4c9`` on the layout that ``make signoff`` built at commit fd8d4c9, and from the project's own checks run on the same layout (runs/release_fd8d4c9.rst).

| target | specification | measured | by |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, 28 ps uncertainty | +40.0 ps (TT +211.9, FF +265.4) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +32.2 ps at SS, +10.9 ps at FF | sign-off slack |
| scan shift | 250 MHz (4 ns) | setup +880.9 ps at SS, hold as in func | sign-off slack, mode shift |
| port budgets (ingest, output stream, pass-through) | 380, 450, 470 ps | held by the SDC at the mean clock arrival | sign-off sdc, clocks |
| SLVT share of cells | at most 32% | 12.5% | scripts/check_vt_share.py |
| outline | about 1.4:1, 48% starting utilization | 217.728 x 157.680 um, 1.381, 48.0% | scripts/check_floorplan.tcl |
| pin edges | ingest, clock, reset north; output south; sample bus west to east | 875 ports on their edges | scripts/check_floorplan.tcl |
| routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, straps M8 and M9 | sign-off routing, scripts/check_floorplan.tcl |
| static IR drop per rail | at most 3% | VDD 2.08%, VSS 1.60% | sign-off ir, at the bump sites |
| tone time | at most 384 cycles | 262 | bench, test=workload |
| 250-tone channel | at most 106,044 cycles (100 us) | 66,075 | bench, test=workload |
| scripted registers | within 1 um of their sites after placement and routing | 0.000 um, 4,236 registers | scripts/check_floorplan.tcl |
| size | about 50,000 placed cells | 60,650 (see below) | sign-off placement |
| DRC and LVS | no error class beyond a stock block's | 0 markers beyond the 63,734 of stock rules; LVS passes | sign-off drc, lvs |

The run gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels and faults do not apply), and the project's own checks all passed: the scan shift through all 16 chains of the routed netlist, the four-state reset check, the SLVT share, the floorplan checks after placement and after routing, and the clock tree check (skew 17.1, 14.8 and 15.4 ps at SS, TT and FF).
The block is signed off at these targets.
One figure of the requirements is not met: the layout has 60,650 placed cells against about 50,000.
The per-tone information arrays need 4,160 flops, and the block was frozen at 4 lanes before the 2-lane build was measured at 369 cycles a tone and 92,821 a channel, within the limits and nearer 50,000 cells (doc/specification.rst, RTL freeze).
A 2-lane build is the open change, and the miss stands in signoff/pending.
Power on the workload is 65.4 mW, of which 35.9 mW is the SRAMs (their Liberty figures plus the 3 mW each that the specification sets for IR), so power and drop are estimates, as is every path through an SRAM, whose timing view is typical only.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
It runs sign-off's function checks (lock, design, bench, coverage and mutants), the flow through scan stitching, the equivalence of the stitched netlist with the RTL, the early sign-off on the stitched layout and the floorplan check.

`make signoff` rebuilds everything from the checkout (synthesis, floorplan, power grid, scan, bit-sliced placement, placement, clock tree, routing, fill, GDS and the hand-off views), runs the whole sign-off and then the project's own checks.
`make handoff` collects the GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of both modes and the placement sites into `build/hawthorn_nse/handoff/`.
Stage targets (`make synth`, `make place`, `make route` and so on) redo a stage only when the content of its inputs changes.
`build/` is meant to be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in [tools/README.rst](tools/README.rst) (synthesis, placement and routing, simulation and equivalence), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model, the self-checking bench and the SRAM simulation model |
| `tests/` | the scan shift and four-state reset benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout stages in OpenROAD Tcl, with `settings.tcl` |
| `tools/` | the synthesis script, the tool commands and their versions |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of decisive runs |
