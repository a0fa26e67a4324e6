# Hawthorn-NSE

Hawthorn-NSE is the coordinated multi-AP null-steering solver of a Wi-Fi 8 access-point SoC, hardened as one flat ASAP7 block, `hawthorn_nse`.
For every feedback tone it orthonormalizes up to four overlapping-BSS station vectors by modified Gram-Schmidt, projects up to four own-station steering vectors off that subspace, orthonormalizes them and scales each stream by its station amplitude, bit-exact to the reference model.
Tones arrive on a 128-bit AXI4-Stream and leave on another, and a 288-bit sample bus crosses the block in two register stages.
The block holds six 256 x 128 SRAMs and two complex multiply-accumulate lanes, in a 210.384 x 151.200 um outline.
One layout serves two speed grades, 1.06 GHz (943 ps) and 1.2 GHz (833 ps), and the SRAMs and the per-tone information arrays are clocked only when they are written or read.

![Routed layout of hawthorn_nse, release 2.3](doc/layout.png)

## Releases

Release 2.3 is commit 11b134d: the layout of releases 2.1 and 2.2 with one timing ECO, so that every SRAM input sees a transition inside the 227 ps over which the SRAM view is characterized.
In the 2.1 layout, 14 write data nets of the output SRAMs ran 158 to 201 um from an inverter beside their register, in lane 0's half of the datapath band, to both output SRAMs in the south-east corner, and ten of their pins saw 239 to 260 ps at SS.
The ECO (`flow/eco_sram_slew.tcl`, `make eco-layout`) reads the rebuilt 2.1 database with sign-off's extraction of it, puts a BUFx3 in the SRAMs' pin channel on each of those nets, routes the 28 nets again and fills again, in `build/hawthorn_nse_eco/`.
No cell moved, was removed or was resized, and the clock tree, pins and outline are kept; sign-off's `frozen` check holds this against the 2.1 final DEF.
The worst SRAM input is now 191.4 ps at SS (`make sram-pins`, which fails on the 2.1 layout), and every touched pin gained 10 to 15 ps of hold at FF.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of 11b134d rebuilt the 2.1 layout with its digests, built the ECO layout, and gave SIGNOFF PASS on `hawthorn_nse`, `hawthorn_nse_1200`, `hawthorn_nse-eco` and `hawthorn_nse_1200-eco`, with every own check passing on the ECO layout (run `record_11b134d`).
`signoff run signoff/hawthorn_nse_eco.toml --release` and `signoff run signoff/hawthorn_nse_1200_eco.toml --release` on the build of the first record run (`record_0d0bcfb`, below) gave SIGNOFF PASS with 31 checks passed, frozen 7 of 7, the goals check 9 of 9 with the ECO's counts, the record check 17 of 17, and nothing pending (runs `release_0d0bcfb` and `release_0d0bcfb_1200`); signoff/pending is empty.
A first record run of the ECO commit (0d0bcfb) gave the same four verdicts, but its hand-off timing check failed: the views' SDC counted the port budgets from another register near the mean clock arrival than sign-off at TT, and read func setup 1.24 ps better than sign-off. Since 11b134d the SDC of each corner is written by OpenROAD, as sign-off's timing reads it.
The cause, the fix and the figures before and after are in [runs/eco_sram_slew.rst](runs/eco_sram_slew.rst), and the runs in [runs/record_11b134d.rst](runs/record_11b134d.rst).

Release 2.2 is commit c5c4d42: the layout, RTL and constraints of release 2.1, with a bench that counts every SRAM access, hand-off views that a fresh timing session reads exactly as sign-off does, and an estimate of every SRAM path at the corners.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of c5c4d42 rebuilt the 2.1 layout bit for bit (final DEF SHA-256 8c649714...1d054, GDS digest 3530b349...bf989) and gave SIGNOFF PASS on both configurations, with every own check passing (run `record_c5c4d42`).
`signoff run signoff/hawthorn_nse.toml --release` and `signoff run signoff/hawthorn_nse_1200.toml --release` on the same build each gave SIGNOFF PASS with 30 checks passed, the goals check 5 of 5 with the power goal, the record check 17 of 17, and nothing pending (runs `release_c5c4d42` and `release_c5c4d42_1200`); signoff/pending is empty.
What changed, with the checks and their figures, is in [runs/record_c5c4d42.rst](runs/record_c5c4d42.rst), [runs/views_parasitics.rst](runs/views_parasitics.rst) and [runs/mutants.rst](runs/mutants.rst).

- The SRAM model counts each SRAM's reads and writes, and the bench holds them to the specification's 8 of each per tone, in the RTL and on both netlists. That catches `read_hit` stuck at 1, so the mutants check catches 30 of 30 over all modules.
- In control logic it catches 19 of 20. The survivor, `word_index[2]` inverted while the ingest waits for a header, changes only a register that nothing reads until the next header reloads it. Sign-off's bench may not bind a checker into the design, and its mutants check simulates a flat copy, so the check of that register (`make word-index-check`, which catches the mutant in all 12 runs) and a proof that the mutant changes no ingest output in use (`make word-index-proof`) are own checks in `make signoff`.
- The hand-off SPEF is now sign-off's own extraction, and each corner has its own SDC. The router's extraction had read hold 2.6 ps better than sign-off at FF. `make views-timing` times the hand-off views alone and passes when no figure is better than sign-off's.
- The Liberty check covers all 874 signal ports at each corner, where release 2.1 sampled 28.
- `make sram-paths` scales the SRAM's typical arcs by the kit's own corner ratios and times every path into and out of the six SRAMs at SS and FF. The worst are +73.5 ps of setup at SS at 833 ps and +10.5 ps of hold at FF (estimates), so the layout is unchanged.

Release 2.1 is commit 30362ad: release 2.0 with clock gates on the six SRAMs and on every entry of the per-tone information arrays, with the same function, cycles, die and pins, and a new layout closed at 833 ps.
It draws 39.5 mW at 943 ps and 42.3 mW at 833 ps on the workload at TT, against 62.4 and 68.2 mW in release 2.0.
The one layout is signed off at 1.06 GHz under the specification's limits (`signoff/hawthorn_nse.toml`) and at 1.2 GHz under the grade's limits (`signoff/hawthorn_nse_1200.toml`), so parts can be sorted into two speed grades.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of 30362ad gave SIGNOFF PASS on both configurations, and every own check passed (run `record_30362ad`), and the release runs `release_30362ad` and `release_30362ad_1200` gave SIGNOFF PASS with nothing pending.
Where the power went in release 2.0, and how the gates were laid out, is in [runs/power_baseline.rst](runs/power_baseline.rst) and [runs/clock_gates_layout.rst](runs/clock_gates_layout.rst).

Release 2.0 is commit 8619552, signed off at both grades in runs `record_8619552`, `release_8619552` and `release_8619552_1200`.
Release 1.1 is commit 9c8bc7d: release 1.0 with the dropped masks added to the status beat as a functional ECO on the 1.0 layout (16 gates), signed off in runs `record_de22566` and `release_9c8bc7d` at 943 ps.
Release 1.0 is commit 84324c8, signed off in runs `record_4cea7b2` and `release_84324c8` at 943 ps.
Each builds from its own commit: `git checkout c5c4d42` (or `30362ad`, `8619552`, `9c8bc7d`, `84324c8`) in a clean clone, then `make signoff`, which at 9c8bc7d builds both the 1.0 layout and the 1.1 ECO layout and signs off each.
At this commit, `make handoff RELEASE=2.2` builds the views of the 2.1 layout, which is also release 2.2's.
Their records are in runs/, and the weaknesses of 1.0 and 1.1 in [runs/release_84324c8.rst](runs/release_84324c8.rst) and [runs/eco_dropped_masks.rst](runs/eco_dropped_masks.rst).

## Targets and results

The figures come from run `record_11b134d` (`make signoff SIGNOFF_FLAGS=--record` in a clean clone of 11b134d), which signed off the ECO layout of release 2.3 under both grades' ECO configurations and ran the project's own checks on it, recorded in [runs/record_11b134d.rst](runs/record_11b134d.rst).
The same run signed off the frozen 2.1 layout under `hawthorn_nse` and `hawthorn_nse_1200` with the figures of run `record_c5c4d42`.

| target | limit | 2.3 at 943 ps (`hawthorn_nse-eco`) | 2.3 at 833 ps (`hawthorn_nse_1200-eco`) | by |
|---|---|---|---|---|
| power on the workload at TT, 3 mW per SRAM included | at most 46.0 mW at 943 ps, 50.0 mW at 833 ps | 39.5 mW (62.4 in 2.0) | 42.3 mW (68.2 in 2.0) | sign-off power, goals |
| core clock, setup at SS with OCV | 28 ps uncertainty | +138.5 ps (TT +243.8, FF +295.1) | +28.5 ps (TT +133.8, FF +185.1) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty; at least +8.8 ps at FF by plan | +33.8 ps at SS, +10.5 ps at FF | the same | sign-off slack |
| scan shift | 250 MHz (4 ns) | setup +879.9 ps at SS | +769.9 ps (the `rst_n` bound is one core period) | sign-off slack, mode shift |
| port budgets (ingest, output stream, pass-through) | 380, 450, 470 ps; scan ports a quarter of the period | held by the SDC at the mean clock arrival; port register skew 11.5 ps at most | the same, scan ports 208.25 ps | sign-off sdc, clocks |
| SRAM input transition and output load | within the SRAM view's range (227 ps, 500 fF) at SS, TT and FF | 191.4, 154.0 and 140.7 ps at worst (259.5, 229.0 and 214.9 ps in 2.2); 15.4 fF | the same layout | scripts/sram_pin_check.py (make sram-pins) |
| SRAM paths at SS and FF, macro arcs scaled from TT (estimate) | no negative slack | setup +183.9 ps at SS, hold +10.5 ps at FF | setup +73.9 ps at SS, hold +10.5 ps at FF | scripts/sram_paths.tcl (make sram-paths) |
| hand-off views timed alone | no figure better than sign-off's | 12 of 12 equal to sign-off (worst gain +0.00 ps) | 12 of 12 the same | scripts/views_timing.py (make views-timing) |
| ECO on the 2.1 layout | no cell moved or removed; clock tree, ports, pins, outline, placement and logic kept | 14 cells added, 28 nets routed again, 0 moved, removed or resized | the same layout | sign-off frozen, goals |
| clock gates | one per SRAM at its clock pin, one per information-array entry; `scan_en` opens every gate | 152 gates (6 SRAM, 64 status, 64 tone information, 16 register file, 2 lanes); clock slew 32.3 ps at most | the same layout | sign-off clocks, electrical; scripts/check_clock_tree.py; make gates |
| SLVT share of cells | at most 32% | 15.01% | the same layout | scripts/check_vt_share.py |
| outline and pins | frozen die 210.384 x 151.200 um, every 1.0 signal pin in place | 31,810 um2, 875 pins on the same edge, layer and position as in release 1.0, M9 straps on their 1.0 centres | the same layout | sign-off goals and frozen, scripts/footprint.py, scripts/check_floorplan.tcl |
| routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, straps M8 and M9 | the same layout | sign-off routing, scripts/check_floorplan.tcl |
| static IR drop per rail | at most 3%; at most 2.8% at placement | VDD 1.03%, VSS 1.53% | VDD 1.16%, VSS 1.70%; VDD 1.16%, VSS 1.30% at placement | sign-off ir; scripts/ir_placed.tcl |
| tone time | at most 384 cycles | 369 | 369 | testbench, test=workload |
| 250-tone channel | at most 106,044 cycles | 92,821 (87.5 us) | 92,821 (77.3 us) | testbench, test=workload |
| SRAM accesses | 8 reads and 8 writes a tone on each of three SRAMs | held in all 12 runs, RTL and both netlists | the same | testbench, sign-off bench and gatesim |
| mutants | every drawn mutant caught | 30 of 30, 19 of 20 in control logic | 30 of 30, 19 of 20 | sign-off mutants; make word-index-check and word-index-proof for the survivor |
| scripted registers | within 1 um of their sites after placement and routing | 0.000 um, 3,498 registers | the same layout | scripts/check_floorplan.tcl |
| size | about 45,000 placed cells (restated from the 2.1 count) | 44,976 placed cells | the same layout | sign-off placement, scripts/check_floorplan.tcl |
| DRC and LVS | no error class beyond a stock block's | no marker beyond the 57,156 of stock rules; LVS passes | the same layout | sign-off drc, lvs |

Each ECO configuration passed 30 checks in the record run, where the record check only writes, and 31 in its release run; antenna, levels and faults do not apply.
The frozen configurations passed 29, since frozen does not apply to them.
The project's own checks all passed on the ECO layout: the scan shift through all 16 chains of the routed, gated netlist, the four-state reset check on the routed netlist, the SLVT share, the floorplan checks after placement (21) and after routing (22), the clock tree check, the LEF check, the Liberty checks at every signal port of each corner, the hand-off timing, the SRAM paths, the SRAM pins, the word index check and its proof, the footprint check against release 1.0 and the drop estimate at placement.
Of the power, 19.1 and 19.2 mW are the SRAMs (their Liberty figures plus the 3 mW each that the requirements set for IR), so power and drop are estimates, as is every path through an SRAM, whose timing view is typical only.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
It runs sign-off's function checks (lock, design, bench, coverage and mutants) under the 833 ps configuration and lock and design under the 943 ps one, then the flow through scan stitching at 833 ps, the equivalence of the stitched netlist with the RTL, the early sign-off of both grades on the stitched layout and the floorplan check.

`make signoff` rebuilds everything from the checkout (synthesis, floorplan, power grid, scan, bit-sliced placement, placement, clock tree, routing, fill and GDS of the frozen 2.1 layout, sign-off's extraction of it, the SRAM slew ECO on it, and the GDS and hand-off views of the ECO layout).
It then runs the whole sign-off of the frozen layout at both grades (`signoff/hawthorn_nse.toml` at 943 ps and `signoff/hawthorn_nse_1200.toml` at 833 ps) and of the ECO layout at both grades (`signoff/hawthorn_nse_eco.toml` and `signoff/hawthorn_nse_1200_eco.toml`), two at a time, and the project's own checks on the ECO layout (`scripts/signoff_own.sh`).
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `signoff run signoff/hawthorn_nse_eco.toml --release` and `signoff run signoff/hawthorn_nse_1200_eco.toml --release` on the same build give the release verdicts of release 2.3.
The layout is built at the period in `CORE_PERIOD` (833 ps by default), which is also the constraints' only input.
`make handoff` collects the GDS, LEF, Liberty per corner, netlist, SPEF per corner (sign-off's extraction, run by `make extraction`), SDC of both modes at both periods for each corner and the placement sites of the release 2.3 layout into `build/hawthorn_nse_eco/handoff/`, and doc/integration.rst describes them.
`RELEASE=2.2` points the views, the hand-off, the picture and the layout checks at the frozen 2.1 layout in `build/hawthorn_nse/`.
Stage targets (`make synth`, `make place`, `make route` and so on) redo a stage only when the content of its inputs changes. The layout stamps hold the thread count too, so a make with another `THREADS` than the default 8 rebuilds the layout at that count.
`make views-timing`, `make sram-paths`, `make sram-pins`, `make word-index-check` and `make word-index-proof` are own checks of `make signoff` (outside CI), and `make eco-layout` builds the ECO layout alone. `make paths` writes the worst paths of the final layout (also part of `make signoff`), `make gates` the enable slack and clock arrivals of every group of clock gates, and `make equiv-placed` and `make equiv-final` prove the stitched and the routed netlist equal to the RTL.
`build/` is meant to be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in [tools/README.rst](tools/README.rst) (synthesis, placement and routing, simulation and equivalence), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model, the self-checking bench and the SRAM simulation model |
| `tests/` | the scan shift and four-state reset benches, the word index checker and its proof, the bad inputs of the view checks and the mutant patches, and the footprint table of release 1.0 |
| `constraints/` | `func.sdc` and `shift.sdc`, with the period as their input |
| `flow/` | the layout stages in OpenROAD Tcl, with `settings.tcl`, and the SRAM slew ECO of release 2.3 |
| `tools/` | the synthesis script, the tool commands and their versions |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of both grades for the frozen and the ECO layout, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of decisive runs |
