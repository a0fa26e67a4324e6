Baseline of release 1.1 at 833 ps
==================================

Before any change for the 1.2 GHz grade we timed the final layout of release 1.1 (the build of
``record_de22566``, final DEF and netlist unchanged) at 833 ps.
Two runs made the figures below.

- ``base833_flow``: ``scripts/report_paths.tcl`` with ``CORE_PERIOD=833``, ``ENDPOINTS=1``, the flow's own
  extraction of that layout and the SS libraries, then ``scripts/group_endpoints.py`` on the endpoint table.
- ``base833_signoff``: ``signoff run --only slack,power,ir`` with the grade's limits, the grade's design
  description (the workload at 833 ps) and that layout's DEF and netlist.

Timing
------

The flow's extraction gives 489 failing endpoints at SS, WNS -82.9 ps and TNS -19,927 ps.
Sign-off reads the same layout at -75.7 ps, with 416 of 22,664 endpoints missing by 15.98 ns in all.
The worst sign-off path runs from ``u_normalize.exponent[0]`` to ``coefficient_im[2][6]``.
Hold is +21.5 ps at SS and +8.8 ps at FF, as in release 1.1, since hold does not depend on the period.

.. list-table:: Failing endpoints by unit (flow extraction, SS)
   :header-rows: 1

   * - Unit
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - ``u_solver.u_lane``
     - 218
     - -82.9
     - -9,392
   * - ``u_solver.u_normalize``
     - 208
     - -81.7
     - -9,509
   * - ``u_solver.u_sequencer``
     - 14
     - -70.4
     - -212
   * - ``u_solver.u_reduction``
     - 15
     - -62.2
     - -486
   * - ``u_output_buffer``
     - 12
     - -60.2
     - -292
   * - ``u_output_stream``
     - 1
     - -3.6
     - -3.6
   * - ``u_ingest``
     - 21
     - -3.1
     - -32

The families below are grouped by start and end register with the bit indexes removed.
Depth is the number of cells on the worst path of the family, from the launch register's output.

.. list-table:: Worst path families (flow extraction, SS)
   :header-rows: 1

   * - Family (start to end)
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Depth
   * - lane ``product_im`` to ``sum_im`` (cross-product subtraction)
     - 21
     - -82.9
     - -706
     - 24
   * - normalize ``exponent`` to ``coefficient_im`` and ``coefficient_re`` (shift amount)
     - 96
     - -81.7
     - -5,224
     - 14
   * - lane ``factor_b`` to ``product_re`` and ``product_im`` (16 x 17 multiplier)
     - 16
     - -80.7
     - -943
     - 19
   * - lane ``operand_a`` to ``product_re``, ``product_im``, ``cross_re``, ``cross_im``
     - 93
     - -79.7
     - -5,067
     - 18 to 24
   * - normalize ``factor_a`` and ``factor_b`` to ``root_product`` (18 x 19 root multiplier)
     - 21
     - -79.2
     - -1,238
     - 21 to 27
   * - lane ``cross_re`` and ``product_re`` to ``sum_re``
     - 14
     - -71.1
     - -466
     - 25
   * - normalize ``exponent`` to sequencer ``saturated``
     - 1
     - -70.4
     - -70
     - 14
   * - sequencer ``stage3_restart`` to lane accumulators
     - 7
     - -70.2
     - -286
     - 23
   * - normalize ``mantissa`` to ``partial_high`` and ``partial_low`` (36 x 8 products)
     - 50
     - -65.1
     - -2,072
     - 19 to 20
   * - normalize broadcasts to lane products
     - 21
     - -65.1
     - -762
     - 19 to 25
   * - lane accumulators to reduction totals
     - 15
     - -62.2
     - -486
     - 24 to 27
   * - output buffer ``send_tone`` to ``beat_data``
     - 12
     - -60.2
     - -292
     - 16
   * - ``m_axis_tready`` to output stream ``m_axis_tdata``
     - 1
     - -3.6
     - -3.6
     - 5
   * - ingest ``word_index`` to ``skid_beat``
     - 21
     - -3.1
     - -32
     - 11

The release 1.1 netlist was synthesized at 943 ps, so synthesis had left every structure that met 943 ps as it
was, and repair had stopped at zero slack.
That is why so many families miss by a similar amount.
The ``m_axis_tready`` cone, the one input with logic behind its pin, misses by only 3.6 ps.

Drop
----

At the 833 ps workload the block draws 67.6 mW at TT (38.2 mW of it the SRAMs' Liberty power and the 3 mW
macro allowance).
The static drop is 3.01% on VDD (21.1 mV at 124.0, 147.7 um) and 2.35% on VSS, so VDD already misses the
specification's 3% before any cell is added for timing.

.. list-table:: Worst VDD drop in 15 um tiles, northern rows (mV)
   :header-rows: 1

   * - Tile rows (y, um)
     - x 30 to 60
     - x 75 to 105
     - x 120 to 135
     - elsewhere
   * - 135 to 150
     - 14.9 to 17.3
     - 11.8 to 18.5
     - 21.1
     - 2.6 to 10.6
   * - 120 to 135
     - 5.8 to 8.3
     - 8.2 to 9.2
     - 6.4
     - 1.9 to 11.4

The worst tiles lie north of the top row of bump sites, whose feed points end at y = 131.6 um, in the pin
channels of the feedback SRAMs and in the ingest logic east of them.
Current reaches them along the M9 straps above the last feed point and sideways along the M8 straps, which
are 20 um apart.
This is the case that the grid of release 2.0 is sized for.
