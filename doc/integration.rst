Hawthorn-NSE integration notes
==============================

Hawthorn-NSE is delivered as one hard macro, ``hawthorn_nse``, placed three times in the SoC, once per radio.
Each copy is closed on its own, so the parent needs nothing from it beyond the port budgets, the clock and the supply given here.
The port list, packet formats and reset sequence are in the interface document.

Views
-----

``make handoff`` collects the views into ``build/hawthorn_nse/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``hawthorn_nse.gds``, with the kit's cells merged and the SRAMs as black boxes
   * - abstract
     - ``hawthorn_nse.lef``
   * - timing models
     - ``hawthorn_nse.slow.lib``, ``hawthorn_nse.typical.lib``, ``hawthorn_nse.fast.lib`` (SS, TT and FF), each written in a session with that corner alone
   * - netlist
     - ``hawthorn_nse.v``
   * - parasitics
     - ``hawthorn_nse.slow.spef``, ``hawthorn_nse.typical.spef``, ``hawthorn_nse.fast.spef``
   * - constraints
     - ``hawthorn_nse.func.sdc`` and ``hawthorn_nse.shift.sdc``
   * - placement script
     - ``flow/bitslice.tcl`` and the sites file it writes

The SRAMs have a typical timing view only, so their paths carry a 10% derate and every figure that rests on them is an estimate.

Clock and reset
---------------

The block has one clock pin, ``clk``, on the north edge.
The parent drives it at 943 ps in functional mode and at 4 ns during scan shift.
The port budgets are counted from the mean arrival of the clock at the block's registers, so the parent balances its tree to the insertion delay that the timing models give.

``rst_n`` enters a two-stage synchronizer and can be driven at any phase.
The parent holds it low for at least 4 cycles of a running clock.
After every reset the source of ``s_axis`` sends one configuration packet with the no-op bit set before its next real packet, because the ingest discards up to the first TLAST after reset.

Pins
----

Pins are placed by interface, and the parent's routing should reach them from the same side.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``s_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``
   * - south
     - ``m_axis_*``, ``scan_out[15:0]``
   * - west
     - ``sample_bus_in[287:0]``, at the height of the feedback SRAM group
   * - east
     - ``sample_bus_out[287:0]``, above the output SRAMs

The sample bus has two register stages on ``clk`` inside the block, so the FFT and the MIMO equalizer see a fixed latency of two cycles.
Its budget is 470 ps outside the block at each end.

Power
-----

Signal routing stays on M1 to M7.
The block's grid has straps on M8 (horizontal) and M9 (vertical), and the parent feeds it on M9 at bump sites 50 um apart per net.
The sign-off limit of 3% static drop is the block's own share.
The parent's grid drop down to these M9 straps adds to it, so the SoC's budget for the block's supply must leave room for both.

Scan
----

Sixteen scan chains run from ``scan_in[n]`` on the north edge to ``scan_out[n]`` on the south edge.
``scan_en`` high selects shift and opens every clock gate.
The chains are stitched by location after the first global placement, so their order is given by the netlist, not by the RTL.
