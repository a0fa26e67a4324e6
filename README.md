# Hawthorn-NSE

Hawthorn-NSE is the coordinated multi-AP null-steering solver of a Wi-Fi 8 access-point SoC, hardened as one flat ASAP7 block, `hawthorn_nse`.
For every feedback tone it orthonormalizes up to four overlapping-BSS station vectors by modified Gram-Schmidt, projects up to four own-station steering vectors off that subspace, orthonormalizes them and scales each stream by its station amplitude, bit-exact to the reference model.
Tones arrive on a 128-bit AXI4-Stream and leave on another, and a 288-bit sample bus crosses the block in two register stages.
The block holds six 256 x 128 SRAMs and two complex multiply-accumulate lanes, in a 210.384 x 151.200 um outline.
One layout serves two speed grades, 1.06 GHz (943 ps) and 1.2 GHz (833 ps), and the SRAMs and the per-tone information arrays are clocked only when they are written or read.

![Routed layout of hawthorn_nse, release 2.4](doc/layout.png)

## Releases

Release 2.4 is commit f17f6a9: a new layout of the RTL with a two-stage reset tree, so that no transfer on either stream completes at an edge at which the logic behind the port takes its reset values.
The stream handshake registers are cleared from the tree's first stage, one edge before their units take reset, and the ports keep their reset timing (specification, Reset).
RTL assertions on both streams check it, and `make reset-handshake`, a directed run of 20 resets in full traffic, fails them on the release 2.3 reset tree and passes on this one.
The layout stages read the SRAM view with a slew limit on its input pins, which holds every SRAM input within the view's range without the ECO of release 2.3, and the last hold repair keeps an 18 ps margin.
Its RTL, constraints and layout scripts are those of abe645e but for one comment, and `make final` at f17f6a9 rebuilds the same final DEF (SHA-256 0590a8bc...). The later commits add a test, share the directed benches' ports, mend a proof's harness and correct that comment.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of abe645e gave SIGNOFF PASS on `hawthorn_nse` and `hawthorn_nse_1200` (run `record_abe645e`), and `signoff run signoff/hawthorn_nse.toml --release` and `signoff run signoff/hawthorn_nse_1200.toml --release` on the same build gave SIGNOFF PASS with 30 checks passed, the goals check 5 of 5 with the power goal, the record check 17 of 17, and nothing pending (runs `release_abe645e` and `release_abe645e_1200`); signoff/pending is empty.
The cause, the tests, the layout trials and the figures before and after are in [runs/reset_tree.rst](runs/reset_tree.rst).

Release 2.3 is commit 11b134d: the layout of releases 2.1 and 2.2 with an ECO of 14 buffers on write data nets of the output SRAMs, so that every SRAM input stayed within the 227 ps over which the SRAM view is characterized.
It was signed off at both grades under its own configurations with a `[frozen]` table against the 2.1 layout (runs `record_11b134d`, `release_0d0bcfb` and `release_0d0bcfb_1200`), as recorded in [runs/eco_sram_slew.rst](runs/eco_sram_slew.rst) and [runs/record_11b134d.rst](runs/record_11b134d.rst).
The ECO (`flow/eco_sram_slew.tcl`, `signoff/hawthorn_nse_eco.toml` and `signoff/hawthorn_nse_1200_eco.toml`) stays in the tree but outside the build; `make signoff` at commit 61bc9f2 builds the 2.1 layout and the ECO layout and signs off both.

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
Each builds from its own commit: `git checkout 61bc9f2` (or `c5c4d42`, `30362ad`, `8619552`, `9c8bc7d`, `84324c8`) in a clean clone, then `make signoff`, which at 9c8bc7d builds both the 1.0 layout and the 1.1 ECO layout and signs off each, and at 61bc9f2 both the 2.1 layout and the 2.3 ECO layout.
Their records are in runs/, and the weaknesses of 1.0 and 1.1 in [runs/release_84324c8.rst](runs/release_84324c8.rst) and [runs/eco_dropped_masks.rst](runs/eco_dropped_masks.rst).

## Targets and results

The figures come from run `record_abe645e` (`make signoff SIGNOFF_FLAGS=--record` in a clean clone of abe645e), which signed off the release 2.4 layout under both grades and ran the project's own checks on it, recorded in [runs/reset_tree.rst](runs/reset_tree.rst).

| target | limit | 2.4 at 943 ps (`hawthorn_nse`) | 2.4 at 833 ps (`hawthorn_nse_1200`) | by |
|---|---|---|---|---|
| power on the workload at TT, 3 mW per SRAM included | at most 46.0 mW at 943 ps, 50.0 mW at 833 ps | 40.0 mW (62.4 in 2.0) | 42.8 mW (68.2 in 2.0) | sign-off power, goals |
| core clock, setup at SS with OCV | 28 ps uncertainty | +128.5 ps (TT +285.7, FF +322.6) | +18.5 ps (TT +175.7, FF +212.6) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty; at least +8.8 ps at FF by plan | +29.2 ps at SS, +12.7 ps at FF | the same | sign-off slack |
| scan shift | 250 MHz (4 ns) | setup +864.3 ps at SS | +754.3 ps (the `rst_n` bound is one core period) | sign-off slack, mode shift |
| port budgets (ingest, output stream, pass-through) | 380, 450, 470 ps; scan ports a quarter of the period | held by the SDC at the mean clock arrival; port register skew 12.5 ps at most | the same, scan ports 208.25 ps | sign-off sdc, clocks |
| no transfer at an edge at which the logic behind the port is reset | specification, Reset | RTL assertions on both streams hold in 20 resets in full traffic (4 ingest and 11 output transfers at edge A+3) | the same RTL | scripts/signoff_own.sh (make reset-handshake) |
| SRAM input transition and output load | within the SRAM view's range (227 ps, 500 fF) at SS, TT and FF | 84.1, 52.7 and 36.5 ps at worst; 14.7 fF | the same layout | scripts/sram_pin_check.py (make sram-pins) |
| SRAM paths at SS and FF, macro arcs scaled from TT (estimate) | no negative slack | setup +195.4 ps at SS, hold +14.6 ps at FF | setup +85.4 ps at SS, hold +14.6 ps at FF | scripts/sram_paths.tcl (make sram-paths) |
| hand-off views timed alone | no figure better than sign-off's | 12 of 12 equal to or worse than sign-off (worst gain +0.00 ps) | 12 of 12 the same | scripts/views_timing.py (make views-timing) |
| clock gates | one per SRAM at its clock pin, one per information-array entry; `scan_en` opens every gate | 152 gates (6 SRAM, 64 status, 64 tone information, 16 register file, 2 lanes); clock slew 35.8 ps at most | the same layout | sign-off clocks, electrical; scripts/check_clock_tree.py |
| SLVT share of cells | at most 32% | 14.87% | the same layout | scripts/check_vt_share.py |
| outline and pins | frozen die 210.384 x 151.200 um, every 1.0 signal pin in place | 31,810 um2, 875 pins on the same edge, layer and position as in release 1.0, M9 straps on their 1.0 centres | the same layout | sign-off goals, scripts/footprint.py, scripts/check_floorplan.tcl |
| routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, straps M8 and M9 | the same layout | sign-off routing, scripts/check_floorplan.tcl |
| static IR drop per rail | at most 3%; at most 2.8% at placement | VDD 1.13%, VSS 1.54% | VDD 1.27%, VSS 1.72%; VDD 1.12%, VSS 1.34% at placement | sign-off ir; scripts/ir_placed.tcl |
| tone time | at most 384 cycles | 369 | 369 | testbench, test=workload |
| 250-tone channel | at most 106,044 cycles | 92,821 (87.5 us) | 92,821 (77.3 us) | testbench, test=workload |
| SRAM accesses | 8 reads and 8 writes a tone on each of three SRAMs | held in all 12 runs, RTL and both netlists | the same | testbench, sign-off bench and gatesim |
| mutants | every drawn mutant caught | 29 of 30, 20 of 20 in control logic | the same | sign-off mutants; make output-full for the survivor |
| scripted registers | within 1 um of their sites after placement and routing | 0.000 um, 3,498 registers | the same layout | scripts/check_floorplan.tcl |
| size | about 45,000 placed cells | 46,610 placed cells | the same layout | sign-off placement, scripts/check_floorplan.tcl |
| DRC and LVS | no error class beyond a stock block's | no marker beyond the 59,416 of stock rules; LVS passes | the same layout | sign-off drc, lvs |

Each configuration passed 29 checks in the record run, where the record check only writes, and 30 in its release run; frozen, antenna, levels and faults do not apply.
The project's own checks passed on the layout: the scan shift through all 16 chains of the routed, gated netlist, the four-state reset check on the routed netlist, the SLVT share, the floorplan checks after placement (21) and after routing (22), the clock tree check, the LEF check, the Liberty checks at every signal port of each corner, the hand-off timing, the SRAM paths, the SRAM pins, the reset handshake and full output buffer runs, the word index check and its proof, the footprint check against release 1.0 and the drop estimate at placement.
They ran at f275ffc on the build of `record_abe645e`, since the record run's own checks failed the word index proof, whose harness left the ingest's new reset input open (runs/reset_tree.rst). The reset handshake, full output buffer and four-state reset benches were run again at f17f6a9, after they took their ports from one include, with the same results.
`make signoff` in a clean clone of f7820c0 (run `signoff_f7820c0`) rebuilt the same final DEF, gave SIGNOFF PASS at both grades with the slack, power and cycle figures above and passed all 21 own checks, among them the scan output tie check (runs/scan_tie.rst).
Of the power, 19.1 and 19.2 mW are the SRAMs (their Liberty figures plus the 3 mW each that the requirements set for IR), so power and drop are estimates, as is every path through an SRAM, whose timing view is typical only.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
It runs sign-off's function checks (lock, design, bench, coverage and mutants) under the 833 ps configuration and lock and design under the 943 ps one, then the flow through scan stitching at 833 ps, the equivalence of the stitched netlist with the RTL, the early sign-off of both grades on the stitched layout, the floorplan check and the scan output tie check (`make scan-tie`), which holds `scan_out` low in the RTL and the synthesized netlist.

`make signoff` rebuilds everything from the checkout (synthesis, floorplan, power grid, scan, bit-sliced placement, placement, clock tree, routing, fill and GDS, sign-off's extraction and the hand-off views).
It then runs the whole sign-off of the layout at both grades side by side (`signoff/hawthorn_nse.toml` at 943 ps and `signoff/hawthorn_nse_1200.toml` at 833 ps) and the project's own checks on it (`scripts/signoff_own.sh`).
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `signoff run signoff/hawthorn_nse.toml --release` and `signoff run signoff/hawthorn_nse_1200.toml --release` on the same build give the release verdicts.
The layout is built at the period in `CORE_PERIOD` (833 ps by default), which is also the constraints' only input.
`make handoff` collects the GDS, LEF, Liberty per corner, netlist, SPEF per corner (sign-off's extraction, run by `make extraction`), SDC of both modes at both periods for each corner and the placement sites into `build/hawthorn_nse/handoff/`, and doc/integration.rst describes them.
Stage targets (`make synth`, `make place`, `make route` and so on) redo a stage only when the content of its inputs changes. The layout stamps hold the thread count too, so a make with another `THREADS` than the default 8 rebuilds the layout at that count.
`make reset-handshake`, `make output-full`, `make views-timing`, `make sram-paths`, `make sram-pins`, `make word-index-check` and `make word-index-proof` are own checks of `make signoff` (outside CI), and so is `make scan-tie`, which CI runs too. `make paths` writes the worst paths of the final layout (also part of `make signoff`), `make gates` the enable slack and clock arrivals of every group of clock gates, and `make equiv-placed` and `make equiv-final` prove the stitched and the routed netlist equal to the RTL.
`build/` is meant to be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in [tools/README.rst](tools/README.rst) (synthesis, placement and routing, simulation and equivalence), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model, the self-checking bench and the SRAM simulation model |
| `tests/` | the scan shift, four-state reset, reset handshake, full output buffer and scan output tie benches, the word index checker and its proof, the bad inputs of the checks and the patches they are seen to fail on, and the footprint table of release 1.0 |
| `constraints/` | `func.sdc` and `shift.sdc`, with the period as their input |
| `flow/` | the layout stages in OpenROAD Tcl, with `settings.tcl`, and the SRAM slew ECO of release 2.3, which runs at commit 61bc9f2 |
| `tools/` | the synthesis script, the tool commands and their versions |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of both grades, those of the release 2.3 ECO layout (run at commit 61bc9f2), the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of decisive runs |
