# Hawthorn-NSE

Hawthorn-NSE is the coordinated multi-AP null-steering solver of a Wi-Fi 8 access-point SoC, hardened as one flat ASAP7 block, `hawthorn_nse`, on a 943 ps clock.
For every feedback tone it orthonormalizes up to four overlapping-BSS station vectors by modified Gram-Schmidt, projects up to four own-station steering vectors off that subspace, orthonormalizes them and scales each stream by its station amplitude, bit-exact to the reference model.
Tones arrive on a 128-bit AXI4-Stream and leave on another, and a 288-bit sample bus crosses the block in two register stages.
The block holds six 256 x 128 SRAMs and two complex multiply-accumulate lanes, in a 210.384 x 151.200 um outline.

![Routed layout of hawthorn_nse](doc/layout.png)

## Release 1.0

Release 1.0 is the design, layout flow and configuration of commit 84324c8, signed off at the specification's targets.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone built the block and gave SIGNOFF PASS (run `record_4cea7b2`), and `signoff run signoff/hawthorn_nse.toml --release` on the same build, at commit 84324c8, gave SIGNOFF PASS with 30 checks passed (run `release_84324c8`).
The project's own checks passed on that build once its timing models had been rewritten, and signoff/pending is empty.
Later commits change documents, run records and two view scripts, which now share one DEF reader (commits 55d4593 and e6bfd3b) and were checked again on the same views.
The weaknesses that remain are listed in [runs/release_84324c8.rst](runs/release_84324c8.rst).

## Targets and results

The figures come from the sign-off run `record_4cea7b2` (commit 4cea7b2, in a clean clone) and the project's own checks on the same layout, recorded in [runs/record_4cea7b2.rst](runs/record_4cea7b2.rst).
The release run `release_84324c8` repeated the whole sign-off on that build with the same figures.

| target | limit | measured | by |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, 28 ps uncertainty | +34.3 ps (TT +218.1, FF +269.5) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +21.3 ps at SS, +9.3 ps at FF | sign-off slack |
| scan shift | 250 MHz (4 ns) | setup +875.3 ps at SS, hold as in func | sign-off slack, mode shift |
| port budgets (ingest, output stream, pass-through) | 380, 450, 470 ps | held by the SDC at the mean clock arrival, port skew 7.0 ps at SS | sign-off sdc, clocks |
| SLVT share of cells | at most 32% | 7.26% | scripts/check_vt_share.py |
| outline | about 1.4:1, 48% starting utilization, 31,000 to 32,500 um2 | 210.384 x 151.200 um (31,810 um2), 1.391, 48.0% | sign-off goals, scripts/check_floorplan.tcl |
| pin edges | ingest, clock, reset north; output south; sample bus west to east | 875 ports on their edges | scripts/check_floorplan.tcl |
| routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, straps M8 and M9 | sign-off routing, scripts/check_floorplan.tcl |
| static IR drop per rail | at most 3% | VDD 2.67%, VSS 2.10% | sign-off ir, at the bump sites |
| tone time | at most 384 cycles | 369 | testbench, test=workload |
| 250-tone channel | at most 106,044 cycles (100 us) | 92,821 | testbench, test=workload |
| scripted registers | within 1 um of their sites after placement and routing | 0.000 um, 3,498 registers | scripts/check_floorplan.tcl |
| size | about 50,000 placed cells | 49,808 cells, with 4,709 taps and end caps | scripts/check_floorplan.tcl after routing |
| DRC and LVS | no error class beyond a stock block's | 0 markers beyond the 58,389 of stock rules; LVS passes | sign-off drc, lvs |

The release run gave SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and faults do not apply).
The project's own checks all passed on the same layout: the scan shift through all 16 chains of the routed netlist, the four-state reset check, the SLVT share, the floorplan checks after placement and after routing, the clock tree check (skew 22.7, 18.5 and 18.2 ps at SS, TT and FF), and the LEF and Liberty view checks.
Power on the workload is 61.9 mW at TT, of which 35.9 mW is the SRAMs (their Liberty figures plus the 3 mW each that the requirements set for IR), so power and drop are estimates, as is every path through an SRAM, whose timing view is typical only.
The ECO stage's repair branch has not run, because the routed layout met every target; the stage passed the routed database through.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
It runs sign-off's function checks (lock, design, bench, coverage and mutants), the flow through scan stitching, the equivalence of the stitched netlist with the RTL, the early sign-off on the stitched layout and the floorplan check.

`make signoff` rebuilds everything from the checkout (synthesis, floorplan, power grid, scan, bit-sliced placement, placement, clock tree, routing, ECO, fill, GDS and the hand-off views), runs the whole sign-off and then the project's own checks (`scripts/signoff_own.sh`).
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `signoff run signoff/hawthorn_nse.toml --release` on the same build gives the release verdict.
`make handoff` collects the GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of both modes and the placement sites into `build/hawthorn_nse/handoff/`, and doc/integration.rst describes them.
Stage targets (`make synth`, `make place`, `make route` and so on) redo a stage only when the content of its inputs changes.
`build/` is meant to be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in [tools/README.rst](tools/README.rst) (synthesis, placement and routing, simulation and equivalence), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model, the self-checking bench and the SRAM simulation model |
| `tests/` | the scan shift and four-state reset benches, and the bad inputs of the view checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout stages in OpenROAD Tcl, with `settings.tcl` |
| `tools/` | the synthesis script, the tool commands and their versions |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of decisive runs |
