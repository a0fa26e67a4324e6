Release 2.0 record run
======================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of commit 8619552, with ``build/`` a link
to an empty folder outside the clone.
It built the layout at 833 ps from the RTL (synthesis to GDS, the views and the hand-off in about 4 minutes),
ran the whole sign-off of ``hawthorn_nse`` at 943 ps and of ``hawthorn_nse_1200`` at 833 ps on that one layout,
and then the project's own checks.
Both gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels and faults not applicable, record written).

Two earlier starts of this run were stopped.
The first, on commit 0d1d550, was stopped when the project's floorplan check failed on the long M7 row-end
columns of that grid (runs/power_grid_833.rst).
The second, on commit aa707bd, could not start the 943 ps sign-off, because processes of the first start that
were still ending had written into its output folder, which sign-off refuses.

Release runs
------------

On the same build, ``signoff run signoff/hawthorn_nse.toml --release`` and
``signoff run signoff/hawthorn_nse_1200.toml --release`` (each with its own ``--out``, side by side at 4 cores
each, about 52 minutes) gave SIGNOFF PASS with 30 checks passed, the record check 17 of 17 against this run's
rows of runs/signoff.csv, and nothing pending (runs ``release_8619552`` and ``release_8619552_1200``).

Results
-------

.. list-table:: Before and after (sign-off figures; SLVT from ``scripts/check_vt_share.py``)
   :header-rows: 1

   * - figure
     - 1.1 at 943 ps (``record_de22566``)
     - 2.0 at 943 ps
     - 2.0 at 833 ps
   * - setup at SS (TT, FF)
     - +34.3 ps (+216.4, +268.9)
     - +140.2 ps (+276.5, +316.7)
     - +30.2 ps (+166.5, +206.7)
   * - hold at SS, FF
     - +21.5, +8.8 ps
     - +16.9, +4.8 ps
     - +16.9, +4.8 ps
   * - shift setup at SS
     - +875.3 ps
     - +879.8 ps
     - +769.8 ps
   * - static drop VDD, VSS
     - 2.67%, 2.10%
     - 1.32%, 1.51%
     - 1.48%, 1.68%
   * - power on the workload at TT
     - 61.9 mW
     - 62.4 mW
     - 68.2 mW
   * - placed cells, synthesized cells
     - 49,824, 41,354
     - 50,475, 42,101
     - the same layout
   * - SLVT share
     - 7.29%
     - 11.32%
     - the same layout
   * - tone, channel
     - 369, 92,821 cycles
     - 369, 92,821 cycles
     - 369, 92,821 cycles

The layout has 651 more placed cells than release 1.1.
Synthesis at 833 ps gave 747 more cells than at 943 ps from the same RTL, and it holds its paths with faster
structures and more SLVT.
Both grades read the same placement, so cells, SLVT share, area (8,033 um2 of cells, 53.7% of the core) and the
DRC result (no marker beyond 55,344 of stock rules, LVS passing) are the same in both.

At 833 ps the worst setup paths at SS are the normalization's coefficient products and the lane products
(sign-off's report of the 833 ps run; the depth counts cells from the launch register's output).

.. code-block:: text

   +30.2 ps  u_normalize.coefficient_operand[3] -> partial_low[28]        depth 17
   +31.7 ps  u_lane[0].product_im[0] -> sum_im[14]                         depth 20
   +34.0 ps  u_normalize.partial_high[0] -> full_product[51]               depth 19
   +36.7 ps  u_lane[1].operand_a[17] -> product_im[31]                     depth 22
   +36.9 ps  u_lane[0].operand_a[17] -> cross_re[22]                       depth 17

With the flow's own extraction at SS, 66 endpoints lie within 40 ps of failing at 833 ps, 57 of them in the
lanes and 9 in the normalization unit, with the worst at +23.2 ps.

.. list-table:: Families within 40 ps at 833 ps (flow extraction, SS)
   :header-rows: 1

   * - family (start to end)
     - endpoints
     - worst (ps)
     - depth
   * - lane ``product_im`` to ``sum_im``
     - 3
     - +23.2
     - 20
   * - normalize ``coefficient_operand`` to ``partial_low``
     - 2
     - +23.8
     - 17
   * - lane ``operand_a`` to ``cross_im``, ``product_re``, ``product_im``, ``cross_re``
     - 42
     - +28.1
     - 17 to 24
   * - normalize ``broadcast_v`` and ``broadcast_u`` to lane products
     - 8
     - +30.7
     - 17 to 24
   * - normalize ``partial_high`` to ``full_product``
     - 2
     - +30.8
     - 19
   * - sequencer ``stage3_restart`` to lane accumulators
     - 3
     - +34.8
     - 23 to 25
   * - normalize ``mantissa`` and ``coefficient_operand`` to partial products
     - 5
     - +34.8
     - 16 to 20
   * - lane ``product_re`` to ``sum_re``
     - 1
     - +38.0
     - 20

No ``m_axis_tready`` path is among them.
The worst hold path at FF is the ingest input ``s_axis_tdata[124]`` into its first register
(``u_ingest.input_data[124]``), through the port buffer only, at +4.8 ps with the input's minimum delay of
zero.
That is 4.0 ps less than the same kind of path gave in release 1.1, so the plan's hold floor of +8.8 ps at FF
was not kept, though hold is met in both grades.

Drop
----

The drop at 833 ps is 1.48% on VDD and 1.68% on VSS, at pass-through registers at the east and west core
edges (``stage2_reg[11]`` at 209.6, 100.7 um and ``stage1_reg[218]`` at 0.8, 117.2 um).
The hot spots of the baseline, at rail ends beside the feedback SRAMs, are gone.
``make ir-placed``, the project's estimate of the placed layout with this run's power table at 833 ps, reads
1.385% on VDD and 1.508% on VSS, within the 2.8% that the grid was sized to.
The table's cells that the placed layout lacks (the clock tree and the repair buffers, 6.31 mW) are left out.

Own checks
----------

All passed (``scripts/signoff_own.sh``):

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 11.32%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10909 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 to M7 100.0%
   liberty_slow       PASS  28 sampled ports, 108 arcs, worst +0.31 ps on scan_in[0] setup fall (limit 1.00 ps)
   liberty_typical    PASS  28 sampled ports, 108 arcs, worst +0.24 ps on scan_in[0] setup fall (limit 1.00 ps)
   liberty_fast       PASS  28 sampled ports, 108 arcs, worst +0.43 ps on s_axis_tready late fall (limit 2.01 ps)
   footprint          PASS  FOOTPRINT PASS: 0 faults against tests/cases/footprint/release_1.0.tsv
   ir_placed          PASS  IR PLACED PASS: limit 2.8% on each rail

The footprint check found all 875 signal pins on their 1.0 edge, layer and position and all 126 M9 supply
shapes of the 1.0 LEF on their centres with their width, and lists the M8 supply shapes of the LEF as changed
(21 VDD and 20 VSS, against 11 and 10).
The clock tree check gives a mean insertion of 199.7, 144.8 and 115.2 ps and a skew of 23.7, 20.2 and 20.1 ps at
SS, TT and FF.
The Liberty models were written with the 833 ps constraints, and their arcs do not depend on the period.

The final DEF's SHA-256 is 91b8a6a9...beefd and the GDS digest without time stamps e3171a2e...2d97
(``make checksums``).
The run took 71 minutes at 8 threads.

Not run or not checked
----------------------

- Sign-off's ``ir`` cannot run on a placed layout, because its power needs the routed nets, so the 2.8% at
  placement rests on the project's estimate, which reads above sign-off on the 1.1 layout
  (runs/power_grid_833.rst).
- ``make paths`` was not run. The worst paths above come from the sign-off reports and from
  ``scripts/report_paths.tcl`` with ``ENDPOINTS=1`` and ``ENDPOINT_SLACK=40`` on the final layout of this run.
- The SRAMs have a typical timing view only, so every path through them and the power and drop are estimates.

Weaknesses
----------

- Hold at FF is +4.8 ps in both grades, 4.0 ps below release 1.1, on an ingest input into its first register.
  Hold repair does not add delay behind the port buffer there, and no ECO was run for it.
- No structural RTL change was kept for the grade, because none was proved equal to the 1.1 RTL
  (runs/rtl_trials_833.rst). The grade's setup margin at SS is +30.2 ps.
- The layout's 50,475 placed cells are 651 more than release 1.1's, from synthesis at 833 ps.
- The ECO stage's repair branch (``flow/eco.tcl`` with sign-off parasitics) has still not run on a failing
  layout, since this layout met timing without it.
- The weaknesses of release 1.0 apply unchanged: the typical-only SRAM view, no antenna rules in the kit, the
  Liberty check at 28 ports, and the SDC and SPEF views compared with nothing.

Sign-off excerpt
----------------

The check lines of the 833 ps release run, with the drop and slack items of its report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  crossings    3 of 3 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 845 s
   PASS  electrical   13 of 13 items passed, 845 s
   PASS  slack        36 of 36 items passed, 848 s
   PASS  corners      11 of 11 items passed, 848 s
   PASS  coverage     4 of 4 items passed, 903 s
   PASS  macros       7 of 7 items passed, 964 s
   PASS  power        3 of 3 items passed, 975 s
   PASS  routing      6 of 6 items passed, 1335 s
   PASS  bench        15 of 15 items passed, 1490 s
   PASS  ir           2 of 2 items passed, 1492 s
   PASS  exceptions   3 of 3 items passed, 1617 s
   PASS  constrained  19 of 19 items passed, 1619 s
   PASS  clocks       10 of 10 items passed, 1619 s
   PASS  sdc          22 of 22 items passed, 1622 s
   PASS  rtl          7 of 7 items passed, 1958 s
   PASS  gatesim      24 of 24 items passed, 2651 s
   PASS  drc          3 of 3 items passed, 2977 s
   PASS  mutants      2 of 2 items passed, 3035 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   ir drop/VDD 1.4816 % (at most 3), 10.4 mV at u_passthrough.stage2_reg[11]$_DFF_P_ (209.601, 100.71)
   ir drop/VSS 1.6753 % (at most 3), 11.7 mV at u_passthrough.stage1_reg[218]$_DFF_P_ (0.783, 117.18)
   slack setup/func/SS 0.030176 ns (at least 0), u_solver.u_normalize.coefficient_operand[3]$_DFF_P_/QN to u_solver.u_normalize.parti
   slack output_setup/func/SS 0.12669 ns (at least 0), u_output_stream.m_axis_tuser$_SDFFE_PP0P_/QN to m_axis_tuser
   slack hold/func/SS 0.01688 ns (at least 0), s_axis_tdata[124] to u_ingest.input_data[124]$_DFF_P_/D
   slack output_hold/func/SS 0.084738 ns (at least 0), u_passthrough.stage2_reg[0]$_DFF_P_/QN to sample_bus_out[0]
   slack pulse_width/func/SS 0.31913 ns (at least 0), u_solver.u_reduction.total_im[35]$_DFF_P_/CLK
   slack min_period/func/SS 0.676 ns (at least 0), u_feedback.u_bank0_foreign.u_ram/clk
