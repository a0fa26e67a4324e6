# Hawthorn-NSE

Hawthorn-NSE is the coordinated multi-AP null-steering solver of a Wi-Fi 8 access-point SoC, hardened as one flat ASAP7 block, `hawthorn_nse`.
For every feedback tone it orthonormalizes up to four overlapping-BSS station vectors by modified Gram-Schmidt, projects up to four own-station steering vectors off that subspace, orthonormalizes them and scales each stream by its station amplitude, bit-exact to the reference model.
Tones arrive on a 128-bit AXI4-Stream and leave on another, and a 288-bit sample bus crosses the block in two register stages.
The block holds six 256 x 128 SRAMs and two complex multiply-accumulate lanes, in a 210.384 x 151.200 um outline.
One layout serves two speed grades, 1.06 GHz (943 ps) and 1.2 GHz (833 ps).

![Routed layout of hawthorn_nse, release 2.0](doc/layout.png)

## Releases

Release 2.0 is commit 8619552: the function of release 1.1 (the dropped masks are now in the RTL), the 1.0 die and pins, and a new layout closed at 833 ps with a power grid sized for the 833 ps activity.
The one layout is signed off at 1.06 GHz under the specification's limits (`signoff/hawthorn_nse.toml`) and at 1.2 GHz under the grade's limits (`signoff/hawthorn_nse_1200.toml`), so parts can be sorted into two speed grades.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of 8619552 gave SIGNOFF PASS on both configurations, and every own check passed (run `record_8619552`).
`signoff run signoff/hawthorn_nse.toml --release` and `signoff run signoff/hawthorn_nse_1200.toml --release` on the same build each gave SIGNOFF PASS with 30 checks passed, the record check 17 of 17, and nothing pending (runs `release_8619552` and `release_8619552_1200`); signoff/pending is empty.
How the baseline at 833 ps, the RTL trials and the power grid led there is in [runs/baseline_833.rst](runs/baseline_833.rst), [runs/rtl_trials_833.rst](runs/rtl_trials_833.rst) and [runs/power_grid_833.rst](runs/power_grid_833.rst).

Release 1.1 is commit 9c8bc7d: release 1.0 with the dropped masks added to the status beat as a functional ECO on the 1.0 layout (16 gates), signed off in runs `record_de22566` and `release_9c8bc7d` at 943 ps.
Release 1.0 is commit 84324c8, signed off in runs `record_4cea7b2` and `release_84324c8` at 943 ps.
Each builds from its own commit: `git checkout 9c8bc7d` (or `84324c8`) in a clean clone, then `make signoff`, which at 9c8bc7d builds both the 1.0 layout and the 1.1 ECO layout and signs off each.
Their records are in runs/, and their weaknesses in [runs/release_84324c8.rst](runs/release_84324c8.rst) and [runs/eco_dropped_masks.rst](runs/eco_dropped_masks.rst).

## Targets and results

The figures come from run `record_8619552` (`make signoff SIGNOFF_FLAGS=--record` in a clean clone), which signed off the one layout under both configurations and ran the project's own checks on it, recorded in [runs/record_8619552.rst](runs/record_8619552.rst).
Release 1.1's figures are in [runs/record_de22566.rst](runs/record_de22566.rst).

| target | limit | 2.0 at 943 ps (`hawthorn_nse`) | 2.0 at 833 ps (`hawthorn_nse_1200`) | by |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 28 ps uncertainty | +140.2 ps (TT +276.5, FF +316.7) | +30.2 ps (TT +166.5, FF +206.7) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +16.9 ps at SS, +4.8 ps at FF | the same | sign-off slack |
| scan shift | 250 MHz (4 ns) | setup +879.8 ps at SS | +769.8 ps (the `rst_n` bound is one core period) | sign-off slack, mode shift |
| port budgets (ingest, output stream, pass-through) | 380, 450, 470 ps; scan ports a quarter of the period | held by the SDC at the mean clock arrival; port register skew 12.2 ps at most | the same, scan ports 208.25 ps | sign-off sdc, clocks |
| SLVT share of cells | at most 32% | 11.32% | the same layout | scripts/check_vt_share.py |
| outline and pins | frozen die 210.384 x 151.200 um, every 1.0 signal pin in place | 31,810 um2, 875 pins on the same edge, layer and position as in release 1.0, M9 straps on their 1.0 centres | the same layout | sign-off goals, scripts/footprint.py, scripts/check_floorplan.tcl |
| routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, straps M8 and M9 | the same layout | sign-off routing, scripts/check_floorplan.tcl |
| static IR drop per rail | at most 3%; at most 2.8% at placement | VDD 1.32%, VSS 1.51% | VDD 1.48%, VSS 1.68%; VDD 1.39%, VSS 1.51% at placement | sign-off ir; scripts/ir_placed.tcl |
| tone time | at most 384 cycles | 369 | 369 | testbench, test=workload |
| 250-tone channel | at most 106,044 cycles | 92,821 (87.5 us) | 92,821 (77.3 us) | testbench, test=workload |
| scripted registers | within 1 um of their sites after placement and routing | 0.000 um, 3,498 registers | the same layout | scripts/check_floorplan.tcl |
| size | about 50,000 placed cells | 50,475 placed cells, 651 more than release 1.1 | the same layout | sign-off placement |
| DRC and LVS | no error class beyond a stock block's | 0 markers beyond the 55,344 of stock rules; LVS passes | the same layout | sign-off drc, lvs |

Each configuration passed 29 checks in the record run, where the record check only writes, and 30 in its release run; frozen, antenna, levels and faults do not apply.
The project's own checks all passed on the layout: the scan shift through all 16 chains of the routed netlist, the four-state reset check, the SLVT share, the floorplan checks after placement (21) and after routing (22), the clock tree check (skew 23.7, 20.2 and 20.1 ps at SS, TT and FF), the LEF and three Liberty view checks, the footprint check against release 1.0 and the drop estimate at placement.
Power on the workload at TT is 62.4 mW at 943 ps and 68.2 mW at 833 ps, of which 35.9 and 38.2 mW are the SRAMs (their Liberty figures plus the 3 mW each that the requirements set for IR), so power and drop are estimates, as is every path through an SRAM, whose timing view is typical only.
Hold at FF is 4.0 ps below release 1.1's, on an ingest input into its first register, and the layout has 651 more cells than release 1.1, from synthesis at 833 ps.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
It runs sign-off's function checks (lock, design, bench, coverage and mutants) under the 833 ps configuration and lock and design under the 943 ps one, then the flow through scan stitching at 833 ps, the equivalence of the stitched netlist with the RTL, the early sign-off of both grades on the stitched layout and the floorplan check.

`make signoff` rebuilds everything from the checkout (synthesis, floorplan, power grid, scan, bit-sliced placement, placement, clock tree, routing, fill, GDS and the hand-off views), runs the whole sign-off of both grades on the one layout (`signoff/hawthorn_nse.toml` at 943 ps and `signoff/hawthorn_nse_1200.toml` at 833 ps) and then the project's own checks on it (`scripts/signoff_own.sh`).
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `signoff run signoff/hawthorn_nse.toml --release` and `signoff run signoff/hawthorn_nse_1200.toml --release` on the same build give the release verdicts.
The layout is built at the period in `CORE_PERIOD` (833 ps by default), which is also the constraints' only input.
`make handoff` collects the GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of both modes at both periods and the placement sites into `build/hawthorn_nse/handoff/`, and doc/integration.rst describes them.
Stage targets (`make synth`, `make place`, `make route` and so on) redo a stage only when the content of its inputs changes.
`build/` is meant to be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in [tools/README.rst](tools/README.rst) (synthesis, placement and routing, simulation and equivalence), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model, the self-checking bench and the SRAM simulation model |
| `tests/` | the scan shift and four-state reset benches, the bad inputs of the view checks and the footprint table of release 1.0 |
| `constraints/` | `func.sdc` and `shift.sdc`, with the period as their input |
| `flow/` | the layout stages in OpenROAD Tcl, with `settings.tcl` |
| `tools/` | the synthesis script, the tool commands and their versions |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of both grades, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of decisive runs |
