Hawthorn-NSE integration notes
==============================

Hawthorn-NSE is delivered as one hard macro, ``hawthorn_nse``, of 210.384 x 151.200 um, placed three times in the SoC, once per radio.
Each copy is closed on its own, so the parent needs nothing from it beyond the port budgets, the clock, the supply grid and the reset sequence given here.
Ports, packet formats and the reset sequence are defined in the interface document.
Release 2.4 is a new layout of the RTL with the two-stage reset tree (section Reset), and its views are the ones handed off.
Figures below come from run ``record_abe645e`` (release 2.4: the sign-off runs of the layout at both grades and the project's own checks on it, ``runs/reset_tree.rst``) unless they name another run.

Speed grades
------------

Release 2.4, like every release since 2.0, is one layout, signed off at 943 ps (1.06 GHz, configuration ``signoff/hawthorn_nse.toml``) and at 833 ps (1.2 GHz, ``signoff/hawthorn_nse_1200.toml``), so parts can be sorted into two grades from one design.
Both grades have the same GDS, LEF, netlist, SPEF and timing models, and the same footprint and pins as releases 1.0 and 1.1.
Only the constraints differ, and ``make handoff`` writes both modes' SDC at each period for each corner (``hawthorn_nse.func_943.slow.sdc``, ``func_833.slow``, ``shift_943.slow`` and so on).
The function is that of release 1.1, with the dropped masks in the status beat (interface document, section Output packets).

Release 2.1 gates the clocks of the six SRAMs and of the per-tone information arrays, which lowers the power on the workload by 37% at 943 ps and 38% at 833 ps (section Power).
Its footprint, pins and supply grid are those of release 2.0, and the footprint check compares its LEF with the 1.0 table (pins and M9 supply shapes) as for release 2.0.
Its function, cycles and port budgets are unchanged. The clock insertion delay is about 27 ps longer at SS (section Clock), which the new timing models carry, so a parent built for release 2.0 takes release 2.1 with its new views.

Release 2.2 has the layout, netlist, LEF and GDS of release 2.1. Its SPEF is sign-off's own extraction, its timing models are written with it, and each corner has its own SDC, so the parent reads release 2.2's views in place of release 2.1's (section Timing the views).

Release 2.3 added 14 buffers on SRAM write data nets by an ECO on the 2.1 layout.
Release 2.4 has a new layout for both grades, because the reset tree gained a register stage, so its GDS, netlist, SPEF, timing models, SDC and clock tree are new. Its die, pins and supply grid are those of release 2.0, which the footprint check holds, so a parent built for an earlier release takes release 2.4 with its new views. The ports keep their reset timing (section Reset).

For the parent, the change of release 2.0 from release 1.1 is in the supply grid: the M8 straps of each net are 10 um apart in place of 20, so the LEF has about twice as many M8 supply shapes at the east and west edges, and short M7 feeds stand at rail ends inside the block.
The M9 straps and the bump feed points are those of release 1.0, so a parent's bump plan serves every release.

Views
-----

``make handoff`` builds every view of the release 2.4 layout from the checkout and collects them, with a checksum list, in ``build/hawthorn_nse/handoff/``.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``hawthorn_nse.gds``
     - the final DEF streamed with the PDK's cell layouts by ``flow/gds.py``. The SRAMs are black boxes, since the PDK has no layout for them.
   * - abstract
     - ``hawthorn_nse.lef``
     - written from the final database, with obstructions over the whole die on M1 to M9
   * - timing models
     - ``hawthorn_nse.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - one session a corner (SS, TT, FF), each with that corner's cells and parasitics alone, from the functional SDC without its driving cells, with the inputs of a gate that share one net timed one at a time as sign-off does
   * - netlist
     - ``hawthorn_nse.v``
     - written from the final database, without fill, decap and tap cells
   * - parasitics
     - ``hawthorn_nse.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - sign-off's own extraction of the final layout (``make extraction``), with its date line left empty. The PDK has one set of extraction rules, so the three files are the same.
   * - constraints
     - ``hawthorn_nse.func_943.slow.sdc``, ``.shift_943.slow.sdc`` and so on, twelve files
     - each mode's constraints at each grade's period for each corner, as read on the final layout with that corner's cells and parasitics, one OpenROAD session a mode, corner and period, so that the port budgets count from the register near the mean clock arrival that sign-off's timing chooses
   * - placement script
     - ``flow/bitslice.tcl`` and ``hawthorn_nse.sites.tsv``
     - the script places the scripted registers and writes their sites

The views are checked against the layout as follows.

- ``scripts/check_lef.py`` holds the LEF to the routed DEF: size, origin, every pin's name, direction, layer, shape and edge, and obstruction cover of M1 to M7.
- ``scripts/check_liberty.py`` holds each corner's model to the layout timed with that corner's cells and parasitics, at every signal port (874 ports and 3,492 arcs a corner). It compares input setup and hold and output clock-to-output, rising and falling, within 1 ps or 1% of the arc.
- ``scripts/views_timing.py`` (``make views-timing``) times the hand-off netlist, SPEF and SDC alone, with the PDK's cell Liberty and the SRAM's typical view, one session for each corner, mode and period, and holds each worst setup and hold slack to sign-off's figure of the same layout. A figure of the views may not be better than sign-off's.
- ``scripts/footprint.py check`` holds the signal pins of the final DEF and the M9 supply shapes of the LEF to those of release 1.0 (``tests/cases/footprint/release_1.0.tsv``), and lists the supply shapes of other layers that differ.
- Sign-off's ``drc`` and ``lvs`` read the GDS, and its ``gatesim`` runs every bench run on the netlist of the final layout.

The LEF, Liberty and hand-off timing scripts run in ``make signoff``. The LEF and Liberty scripts were seen to fail on the bad inputs in ``tests/cases/`` (``runs/release_84324c8.rst``, and for the check of every port ``runs/record_c5c4d42.rst``), and the hand-off timing check on the views of release 2.1 (``runs/views_parasitics.rst``). The footprint check runs there too, and was seen to fail on a reference with one pin moved and on one with one M9 strap moved (``runs/power_grid_833.rst``).

Timing the views
~~~~~~~~~~~~~~~~

A parent that times the block from the hand-off views alone gets the figures below, beside sign-off's (``make views-timing``).

.. list-table:: Worst slack, views against sign-off (ps)
   :header-rows: 1

   * - mode, corner
     - setup at 943 ps
     - setup at 833 ps
     - hold
   * - func, SS
     - +128.52 (sign-off +128.52)
     - +18.52 (+18.52)
     - +29.22 (+29.22)
   * - func, TT
     - +285.71 (+285.71)
     - +175.71 (+175.71)
     - +20.14 (+20.14)
   * - func, FF
     - +322.62 (+322.62)
     - +212.62 (+212.62)
     - +12.67 (+12.67)
   * - shift, SS
     - +864.27 (+864.27)
     - +754.27 (+754.27)
     - +24.53 (+29.22)
   * - shift, TT
     - +891.92 (+891.92)
     - +781.92 (+781.92)
     - +18.33 (+20.14)
   * - shift, FF
     - +904.13 (+904.13)
     - +794.13 (+794.13)
     - +10.67 (+12.67)

Hold is the same at both periods.
Every figure equals sign-off's except shift hold, which the views read 1.8 to 4.7 ps worse than sign-off. The check allows a figure that is worse than sign-off's, never one that is better.
The port budgets of each SDC count from the register nearest the mean clock arrival of its corner, which the SDC is written in OpenROAD to choose as sign-off's timing does (``runs/record_11b134d.rst``).
The hand-off SPEF is sign-off's own extraction, since the router's put about 8% more capacitance on the nets and read hold up to 2.6 ps better than sign-off at FF (``runs/views_parasitics.rst``).

The PDK's clock gate view gives its falling clock arc a condition on ``ENA`` and ``SE``. With ``scan_en`` held high in shift mode, OpenSTA then passes no clock through the gates and leaves 7,991 endpoints untimed. Sign-off and ``make views-timing`` read a copy of the sequential views without that condition, and a parent that times the block's netlist must do the same.

Pins
----

Pins stand on the edge of their interface, so the parent's routing should reach them from that side.
The north and south pins are on M5 and the west and east pins on M4, each at the die edge.
The clock pin is at the centre of the north edge.

.. include:: pins.rst

The sample bus pins pair up by row, two bits to a row, in bit order from the bottom, at the height of the pass-through column behind them.
The sample bus has two register stages on ``clk`` inside the block, so the FFT and the MIMO equalizer see a fixed latency of two cycles.

Clock
-----

The block has one clock pin, ``clk``, driven at 943 ps or 833 ps in functional mode (``core_clk``), by grade, and at 4 ns during scan shift (``scan_clk``).
The block's tree starts at the pin and reaches every register and the six SRAM clock pins, 7,088 of them through the 152 clock gates.
``scan_en`` opens every gate.

.. list-table:: Clock arrival at the registers (``scripts/check_clock_tree.py``, the same in both grades)
   :header-rows: 1

   * - corner
     - mean insertion (ps)
     - largest insertion (ps)
     - skew (ps)
     - SRAMs after the mean register (ps)
   * - SS
     - 208.3
     - 230.5
     - 36.4
     - up to +25.0
   * - TT
     - 153.5
     - 170.3
     - 27.1
     - up to +17.0
   * - FF
     - 123.8
     - 137.9
     - 23.1
     - up to +12.0

Port budgets
------------

The port budgets are counted from the mean clock arrival at the block's registers, which is the mean insertion above.
The parent balances its tree so that the block's ``clk`` pin is reached that much earlier than the registers that talk to the block.

.. list-table::
   :header-rows: 1

   * - interface
     - parent's share, each way
     - the block's share at SS
   * - ingest (``s_axis_*``)
     - 380 ps
     - 535 ps at 943 ps, 425 ps at 833 ps (the rest of the period, less 28 ps of uncertainty)
   * - output stream (``m_axis_*``)
     - 450 ps
     - 465 ps, 355 ps
   * - sample bus
     - 470 ps
     - 445 ps, 335 ps
   * - scan ports
     - a quarter of the period, 235.75 ps or 208.25 ps
     - the rest of the period

The parent's own path to or from the pin, from its register's clock to the pin with its own wire, must fit in its share at the slow corner, with 5% of derate, 28 ps of setup and 8 ps of hold uncertainty.
Each input of the block is buffered once at the pin, and sign-off assumed a BUFx4 driving it and a 10 fF load on each output.
``rst_n`` enters a two-stage synchronizer and needs only to arrive within one period, at any phase.

The timing models carry no derate on their clock-to-output arcs, while their setup and hold tables already include the block's own derates.
A parent that times the block through the models must therefore put its 5% cell derate on the block's instance for delays, but not on its checks.
The model gives ``rst_n`` a plain setup arc and no hold arc, so the parent sets the one-period bound on ``rst_n`` itself.

Reset
-----

``rst_n`` is active low and synchronous, and the parent holds it low for at least 4 cycles of a running clock.
``s_axis_tready`` and ``m_axis_tvalid`` stay low from the third edge after ``rst_n`` is first sampled low to the third edge after it is sampled high again, and the first transfer can complete at the fourth.
The logic behind both streams takes its reset values one edge later, from the fourth edge after ``rst_n`` is sampled low to the third after it is sampled high, so a beat transferred at the third edge still reaches logic that is running.
After every reset the ingest discards beats up to and including the first TLAST, so the source of ``s_axis`` sends one configuration packet with the no-op bit (bit 63) set before its next real packet.
Every output packet starts with a status beat marked by ``m_axis_tuser`` = 1, and the sink starts a new packet there, dropping any packet cut by the reset.
The sample bus has no reset and keeps running.

Power
-----

Power on the sustained workload of the testbench, at TT, is 40.0 mW at 943 ps and 42.8 mW at 833 ps, against 62.4 and 68.2 mW in release 2.0 (run ``record_8619552``).
Of it, 19.1 and 19.2 mW are the SRAMs: their Liberty figures (1.15 and 1.20 mW for all six, since each macro is clocked only in the cycles that access it) plus the 3 mW each that the requirements set for IR analysis, which does not depend on the clock.
The clock tree draws 3.9 and 4.4 mW, and leakage 0.86 mW at both rates.
The logic's share grows with the clock rate, and leakage does not.
The power per unit and the gates are in the specification (section Clock gates and power).
The SRAMs' figures rest on their typical view and that basis, so the power and drop figures are estimates.

The block's grid has M1 and M2 rails and straps on M8 (horizontal) and M9 (vertical), 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - layer
     - pattern
   * - M8
     - VDD and VSS straps alternating every 5 um from y = 7.16 um (10 um in releases 1.0 and 1.1), joined over the SRAMs by bridges
   * - M9
     - VDD and VSS straps alternating every 4.992 um from x = 3.520 um (VDD first), across the whole die height, as in every release
   * - rails
     - a via stack from M2 to M9 at least every 10 um along each rail, with M7 jumpers where an M8 strap of the other net covers the rail, and short M7 feeds on the M8 straps at rail ends beside the SRAMs and the core edge

Static drop was analysed with the supply held ideal at the bump sites that the parent is expected to provide.
Each net has a site every 50 um in both directions, and each site is given as points 4 um apart on the M9 straps under a 16 um pad, 80 points a net in all (``signoff/power_sources.toml``, written by the power grid stage).
The drop is 1.13% on VDD and 1.54% on VSS at 943 ps, and 1.27% and 1.72% at 833 ps, against the 3% limit.

That limit is the block's own share.
The parent's grid and bumps drop further before they reach the M9 straps, and the two add.
The SoC's supply budget for the block must therefore leave room for the parent's own drop on top of the block's 1.72%, and the parent's bumps or top straps must reach the M9 straps at the sites above, or nearer, to keep the block's share as analysed.
The parent may route nothing over the block on M1 to M9.

Scan
----

Sixteen scan chains run from ``scan_in[n]`` on the north edge to ``scan_out[n]`` on the south edge, with 681 or 682 flops each (10,910 in all).
``scan_en`` high selects shift and opens every clock gate, and shift is timed at 4 ns.
The chains are stitched by location after the first global placement, so their order comes from the netlist, not from the RTL.
The scan flops have an inverting output, so a chain can invert the data between scan-in and scan-out, and the pattern tool must read the chain order and inversions from the netlist.
``scan_en`` is low in functional mode, and the pass-through registers sit on the chains like every other register.
``scripts/scan_shift_sim.py`` shifts patterns through all 16 chains of the routed netlist (``make scan-sim``).

Typical-only SRAM view
----------------------

The PDK's SRAM has a typical timing view only.
Every path through an SRAM is timed with that view at every corner, with 10% derate in place of 5%, and is an estimate.
This covers the SRAM read data into the register file and the output stream, and the SRAM address, data and enable inputs with their hold buffers.
Power and drop rest on 3 mW for each SRAM.

``make sram-paths`` estimates these paths at the corners.
It scales the macro's clock-to-output, setup, hold and minimum period by the PDK's own ratio of cell delay between the corner and TT, read from BUFx2, INVx2 and SDFHx1 of each threshold voltage at the slews and loads measured at the SRAM pins of the routed layout.
The ratios span 1.290 to 1.552 at SS and 0.694 to 0.810 at FF.
Each check takes the end of the span that makes it worse: the largest ratio for the late clock-to-output, setup and hold, and the smallest for the early clock-to-output.
The derived views are made in the build folder and are never handed off.
Every path into and out of each SRAM is then timed at SS and FF at both periods on sign-off's parasitics, with the scaled view and with the typical one, and the check fails on a negative slack under either.

.. list-table:: Worst SRAM paths, estimates (ps)
   :header-rows: 1

   * - check
     - scaled view
     - typical view
     - path
   * - setup at SS, 943 ps
     - +195.4
     - +330.0
     - ``u_bank0_foreign`` read data into the feedback read register
   * - setup at SS, 833 ps
     - +85.4
     - +220.0
     - the same
   * - hold at SS
     - +69.4
     - +99.8
     - write data into ``u_bank1_own``
   * - hold at FF
     - +25.0
     - +14.6
     - write data into output SRAM ``u_sram1`` (``wd_in[119]``)

The worst hold at FF is read with the typical view, whose 50 ps hold requirement is larger than the scaled one.
The address, enable and write data figures of the typical view equal sign-off's.
Every SRAM pin's setup and hold slack at each corner, view and period is written beside the path tables (``*.pins.tsv``).

SRAM pin transitions
--------------------

The SRAM view's tables, and its default maximum transition, end at 227 ps, and the view puts no transition limit on its input pins.
The timer applies a library's default maximum transition to output pins only, so sign-off's slew check does not hold an SRAM input to that range.
The layout stages therefore read a copy of the view, made by ``scripts/sram_layout_view.py`` in the build folder, that limits every input pin to 193 ps, 85% of the range, and the flow's repair buffers or sizes each SRAM input net that exceeds it.
The 85% is the threshold at which the release 2.3 ECO chose the nets to buffer, and it leaves room between the repair's estimated wires and the routed ones.
``make sram-pins`` (``scripts/sram_pin_check.tcl`` and ``scripts/sram_pin_check.py``) checks the range on sign-off's extraction of the layout, one timing session for each of SS, TT and FF.
It reports every pin of the six SRAMs with the driver of its net: each input's transition (address, enables, write data and clock), the worse of rise and fall and of the early and late reading, and each output's load.
The limits are read from the SRAM view: the top of every transition axis that reads an input, never above the default maximum transition (227 ps for every input), and the top of an output's load axis, never above its maximum capacitance (500 fF).
The check fails on a pin over its limit, and when a corner, an SRAM or a pin is missing from its tables. It runs in ``make signoff``.

Without the limit, the write data nets of the output SRAMs, which run from the output buffer's registers in lane 0's part of the datapath band to both output SRAMs in the south-east corner, reached up to 259 ps at SS (``runs/reset_tree.rst``). With it, the worst SRAM input reads 84.1 ps at SS.

.. list-table:: Worst SRAM pin of each kind (``make sram-pins``)
   :header-rows: 1

   * - pins
     - SS
     - TT
     - FF
     - limit
   * - address (``addr_in``)
     - 75.0 ps
     - 46.6 ps
     - 31.8 ps
     - 227 ps
   * - enables (``ce_in``, ``we_in``)
     - 84.1 ps
     - 52.7 ps
     - 36.5 ps
     - 227 ps
   * - clock (``clk``, behind each SRAM's clock gate)
     - 53.3 ps
     - 35.9 ps
     - 26.9 ps
     - 227 ps
   * - write data of the feedback SRAMs
     - 76.2 ps
     - 48.0 ps
     - 33.3 ps
     - 227 ps
   * - write data of the output SRAMs
     - 64.4 ps
     - 40.0 ps
     - 28.0 ps
     - 227 ps
   * - load on read data (``rd_out``)
     - 14.6 fF
     - 14.6 fF
     - 14.7 fF
     - 500 fF


Not checked
-----------

- Antennas: the PDK's technology LEF has no antenna rules, so none were checked or repaired.
- Sign-off's drop check reads the finished layout only, so the drop at placement (1.12% on VDD, 1.34% on VSS at 833 ps) is the project's own estimate with sign-off's power table.
- The timing models were compared at every signal port, but at one slew and one load, not at every table point.
- Electromigration, dynamic drop and crosstalk were not analysed.
- Timing of the block inside the parent (flat, with the parent's tree) is the parent's check.
