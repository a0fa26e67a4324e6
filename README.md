# Hawthorn-NSE

Hawthorn-NSE is the coordinated multi-AP null-steering solver of a Wi-Fi 8 access-point SoC, hardened as one flat ASAP7 block, `hawthorn_nse`, on a 943 ps clock.
For every feedback tone it orthonormalizes up to four overlapping-BSS station vectors by modified Gram-Schmidt, projects up to four own-station steering vectors off that subspace, orthonormalizes them and scales each stream by its station amplitude, bit-exact to the reference model.
Tones arrive on a 128-bit AXI4-Stream and leave on another, and a 288-bit sample bus crosses the block in two register stages.
The block holds six 256 x 128 SRAMs and two complex multiply-accumulate lanes, in a 210.384 x 151.200 um outline.

![Routed layout of hawthorn_nse, release 1.1](doc/layout.png)

## Releases

Release 1.1 is release 1.0 with the ECO in [eco/](eco/), which adds the foreign and own dropped masks to the status beat (bits [47:44] and [51:48], doc/interface.rst).
It is made on the 1.0 final database by `flow/eco_dropped_masks.tcl`, which adds 16 gates and reroutes 43 nets, and it is signed off with its own configuration, `signoff/hawthorn_nse_eco.toml`, under the same locked limits and a frozen check against the 1.0 layout.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit de22566 built both releases and gave SIGNOFF PASS on each configuration, with every own check passing on both layouts (run `record_de22566`), and `signoff run signoff/hawthorn_nse_eco.toml --release` on the same build, at commit 9c8bc7d, gave SIGNOFF PASS with 31 checks passed and nothing pending (run `release_9c8bc7d`).
Release 1.1 is the design, ECO and configuration of commit 9c8bc7d, and signoff/pending is empty.
The ECO is described in [runs/eco_dropped_masks.rst](runs/eco_dropped_masks.rst).

Release 1.0 is the design, layout flow and configuration of commit 84324c8, signed off at the specification's targets in runs `record_4cea7b2` (`make signoff SIGNOFF_FLAGS=--record` in a clean clone) and `release_84324c8` (`signoff run signoff/hawthorn_nse.toml --release` on the same build, 30 checks passed).
Its RTL and layout scripts are unchanged by release 1.1, and `make` still builds its layout with the same final DEF (checksums in runs/record_de22566.rst).
The weaknesses that remain are listed in [runs/release_84324c8.rst](runs/release_84324c8.rst) and, for the ECO, in its record.

## Targets and results

The figures come from the sign-off runs of `record_de22566` (both releases from one clean clone) and the project's own checks on the same layouts, recorded in [runs/record_de22566.rst](runs/record_de22566.rst).
The 1.0 figures equal those of its own record run, `record_4cea7b2`.

| target | limit | release 1.1 | release 1.0 | by |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, 28 ps uncertainty | +34.3 ps (TT +216.4, FF +268.9) | +34.3 ps (TT +218.1, FF +269.5) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +21.5 ps at SS, +8.8 ps at FF | +21.3 ps at SS, +9.3 ps at FF | sign-off slack |
| scan shift | 250 MHz (4 ns) | setup +875.3 ps at SS | setup +875.3 ps at SS | sign-off slack, mode shift |
| port budgets (ingest, output stream, pass-through) | 380, 450, 470 ps | held by the SDC at the mean clock arrival; port register skew 7.0, 9.9 and 11.9 ps at SS, TT and FF | the same, 7.0, 9.9 and 11.9 ps | sign-off sdc, clocks (its `port_skew_ns` is the largest, 11.9 ps) |
| SLVT share of cells | at most 32% | 7.29% | 7.26% | scripts/check_vt_share.py |
| outline | about 1.4:1, 48% starting utilization, frozen at 31,809 to 31,811 um2 | 210.384 x 151.200 um (31,810 um2), 1.391, 48.0% | the same | sign-off goals, scripts/check_floorplan.tcl |
| pin edges | ingest, clock, reset north; output south; sample bus west to east | 875 ports on their edges | the same | scripts/check_floorplan.tcl |
| routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, straps M8 and M9 | the same | sign-off routing, scripts/check_floorplan.tcl |
| static IR drop per rail | at most 3% | VDD 2.67%, VSS 2.10% | VDD 2.67%, VSS 2.10% | sign-off ir, at the bump sites |
| tone time | at most 384 cycles | 369 | 369 | testbench, test=workload |
| 250-tone channel | at most 106,044 cycles (100 us) | 92,821 | 92,821 | testbench, test=workload |
| scripted registers | within 1 um of their sites after placement and routing | 0.000 um, 3,498 registers | 0.000 um | scripts/check_floorplan.tcl |
| size | about 50,000 placed cells | 49,824 cells, with 4,709 taps and end caps | 49,808 | scripts/check_floorplan.tcl after routing |
| DRC and LVS | no error class beyond a stock block's | 0 markers beyond the 58,416 of stock rules; LVS passes | 0 beyond 58,389; LVS passes | sign-off drc, lvs |
| ECO (release 1.1 only) | no 1.0 cell moved or removed; 16 cells added; at most 45 nets rerouted | 0 moved, 0 removed, 16 added, 43 rerouted | | sign-off frozen, goals |

Sign-off passed 30 checks on release 1.1 and 29 on release 1.0, where the frozen check does not apply; antenna, levels and faults apply to neither.
The project's own checks all passed on both layouts: the scan shift through all 16 chains of the routed netlist, the four-state reset check, the SLVT share, the floorplan checks after placement and after routing, the clock tree check (skew 22.7, 18.5 and 18.2 ps at SS, TT and FF), and the LEF and Liberty view checks.
Power on the workload is 61.9 mW at TT in both releases, of which 35.9 mW is the SRAMs (their Liberty figures plus the 3 mW each that the requirements set for IR), so power and drop are estimates, as is every path through an SRAM, whose timing view is typical only.
The 1.0 ECO stage's repair branch has not run, and neither release needed it.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`.
It runs sign-off's function checks (lock, design, bench, coverage and mutants) on release 1.0 and, from the patched copy of the sources, on release 1.1, then the flow through scan stitching, the equivalence of the stitched netlist with the RTL, the early sign-off on the stitched layout and the floorplan check.

`make signoff` rebuilds everything from the checkout (synthesis, floorplan, power grid, scan, bit-sliced placement, placement, clock tree, routing, ECO, fill, GDS and the hand-off views of release 1.0, then the patched sources, their synthesis, the ECO layout and the views of release 1.1), runs the whole sign-off of each release and then the project's own checks on each layout (`scripts/signoff_own.sh`).
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `signoff run signoff/hawthorn_nse_eco.toml --release` (or `signoff/hawthorn_nse.toml` for 1.0) on the same build gives the release verdict.
`make handoff` collects the GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of both modes and the placement sites of release 1.0 into `build/hawthorn_nse/handoff/`, `make handoff RELEASE=1.1` those of release 1.1 into `build/hawthorn_nse_eco/handoff/`, and doc/integration.rst describes them.
`RELEASE=1.1` points the other layout targets (`gds`, `views`, `picture`, the layout checks) at the ECO layout in the same way.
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
| `eco/` | the release 1.1 change as a patch of the RTL, the reference model and the bench |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of decisive runs |
