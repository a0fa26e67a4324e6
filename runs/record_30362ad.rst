Release 2.1 record run
======================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of commit 30362ad, with ``build/`` a link
to an empty folder outside the clone.
It built the layout at 833 ps from the 2.1 RTL (synthesis to GDS, the views and the hand-off), ran the whole
sign-off of ``hawthorn_nse`` at 943 ps and of ``hawthorn_nse_1200`` at 833 ps on that one layout, and then the
project's own checks, in about 87 minutes.
Both gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels and faults not applicable, record written),
and every own check passed.
Commit 30362ad holds the same RTL, constraints and flow as dc67451; the commits between add ``make equiv-final``,
``make gates`` and their notes in the tools' README.
An earlier start of this run on dc67451 was cut off with its machine, after the 943 ps sign-off had passed with
the same figures; nothing of it was kept.

Release runs
------------

On the same build, ``signoff run signoff/hawthorn_nse.toml --release`` and
``signoff run signoff/hawthorn_nse_1200.toml --release`` (each with its own ``--out``, side by side at 7 cores
each, about 20 minutes) gave SIGNOFF PASS with 30 checks passed, the goals check 5 of 5 (the power goal
included), the record check 17 of 17 against this run's rows of runs/signoff.csv, and nothing pending (runs
``release_30362ad`` and ``release_30362ad_1200``).

On the same build, ``make equiv-placed`` and ``make equiv-final`` proved the stitched and the routed netlist
equal to the 2.1 RTL with ``scan_en`` at 0, and ``make gates`` gave the enable slack and clock arrivals of the
gates below.

Before and after
----------------

The 2.0 figures are those of run ``record_8619552`` (runs/record_8619552.rst, runs/power_baseline.rst).

.. list-table:: Release 2.0 and 2.1 (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - 2.0 at 943 ps
     - 2.1 at 943 ps
     - 2.0 at 833 ps
     - 2.1 at 833 ps
   * - power on the workload at TT (goal 46.0 and 50.0 mW)
     - 62.40 mW
     - 39.54 mW
     - 68.16 mW
     - 42.27 mW
   * - clock, sequential, combinational, macro power
     - 4.73, 13.47, 8.31, 35.90 mW
     - 3.63, 8.11, 8.65, 19.15 mW
     - 5.35, 15.25, 9.40, 38.16 mW
     - 4.11, 9.17, 9.79, 19.20 mW
   * - internal, switching, leakage power
     - 33.97, 9.59, 0.85 mW
     - 11.97, 8.71, 0.86 mW
     - 38.45, 10.86, 0.85 mW
     - 13.55, 9.86, 0.86 mW
   * - setup at SS (TT, FF)
     - +140.2 ps (+276.5, +316.7)
     - +138.5 ps (+244.3, +295.7)
     - +30.2 ps (+166.5, +206.7)
     - +28.5 ps (+134.3, +185.7)
   * - hold at SS, FF (floor +8.8 ps at FF)
     - +16.9, +4.8 ps
     - +33.8, +10.5 ps
     - +16.9, +4.8 ps
     - +33.8, +10.5 ps
   * - shift setup at SS
     - +879.8 ps
     - +879.9 ps
     - +769.8 ps
     - +769.9 ps
   * - static drop VDD, VSS (limit 3%)
     - 1.32%, 1.51%
     - 1.03%, 1.53%
     - 1.48%, 1.68%
     - 1.16%, 1.71%
   * - drop at placement VDD, VSS (``make ir-placed``, 833 ps table)
     - 
     - 
     - 1.39%, 1.51%
     - 1.16%, 1.30%
   * - placed cells, synthesized cells
     - 50,475, 42,101
     - 44,962, 34,233
     - the same layout
     - the same layout
   * - cell area
     - 8,033 um2
     - 7,709 um2
     - the same layout
     - the same layout
   * - SLVT share (``make vt-share``, limit 32%)
     - 11.32%
     - 15.01%
     - the same layout
     - the same layout
   * - clock gates
     - 18
     - 152
     - the same layout
     - the same layout
   * - tone, channel
     - 369, 92,821 cycles
     - 369, 92,821 cycles
     - 369, 92,821 cycles
     - 369, 92,821 cycles

Power by group
--------------

The groups are those of runs/power_baseline.rst, made by ``scripts/power_groups.py`` with the same command on this
run's files (``power/instances.tsv``, ``activity/activity.tcl`` and ``report.json`` of each configuration, and the
final DEF), each with its share of the leaf clock buffers, in mW.
The 3 mW per SRAM of the configuration is not in the table, and ``power_mw`` is 18.000 mW above its sum in both
releases.

==============================  =======  =====  ========  ========  ========  ========
group                             cells  gates   2.0 943   2.1 943   2.0 833   2.1 833
==============================  =======  =====  ========  ========  ========  ========
``passthrough``                   4,003      0     4.739     4.628     5.363     5.239
``output_buffer.status_array``    5,083     64     4.629     0.348     5.240     0.393
``sram.output0``                    378      1     3.406     0.601     3.839     0.664
``solver.lane1``                  6,098      1     3.085     3.246     3.490     3.672
``solver.lane0``                  5,867      1     3.017     3.117     3.413     3.526
``sram.bank0_foreign``              400      1     3.006     0.221     3.386     0.233
``sram.output1``                     75      1     3.000     0.213     3.379     0.224
``sram.bank1_foreign``              205      1     2.998     0.204     3.376     0.214
``sram.bank1_own``                  134      1     2.988     0.199     3.365     0.208
``sram.bank0_own``                   79      1     2.987     0.200     3.365     0.209
``feedback.tone_info``            2,058     64     2.392     0.206     2.707     0.232
``solver.normalize``              6,044      0     1.711     1.747     1.936     1.976
``output_stream``                 2,162      0     1.135     1.146     1.284     1.297
``ingest``                        1,965      0     1.001     1.014     1.133     1.148
``solver.regfile``                3,003     16     0.872     0.920     0.987     1.040
``clock.trunk``                      63      0     0.844     0.871     0.955     0.985
``output_buffer.other``           2,606      0     0.745     0.798     0.843     0.902
``feedback.other``                1,168      0     0.667     0.653     0.755     0.739
``solver.sequencer``              2,089      0     0.582     0.600     0.659     0.679
``feedback.bank_config``            535      0     0.355     0.359     0.402     0.407
``solver.reduction``                560      0     0.234     0.237     0.264     0.268
``top``                              26      0     0.009     0.010     0.011     0.011
``reset_sync``                        4      0     0.004     0.003     0.004     0.004
------------------------------  -------  -----  --------  --------  --------  --------
sum of the instance table                         44.404    21.541    50.156    24.271
==============================  =======  =====  ========  ========  ========  ========


- Each SRAM now draws 0.20 to 0.22 mW of Liberty power in place of 2.98 (``sram.output0`` holds, as in 2.0, the
  write buffers shared by the two output SRAMs, so its row is larger), because its gated clock pin toggles only in
  the 2.1 to 2.2% of cycles that access it.
- The status array fell from 4.63 to 0.35 mW and the tone information array from 2.39 to 0.21 mW, with 64 gates
  each. Their registers are clocked once a tone, and their 2,752 and 1,408 clock pins left the leaf buffers.
- 619 leaf buffers drive 9,619 clock pins (565 and 10,916 in 2.0), and the trunk, which now holds the gates' feed
  buffers, is 0.87 mW (0.84 in 2.0).
- The other groups are within 0.2 mW of release 2.0 at both periods; the lanes rose by 0.1 to 0.2 mW on a new
  synthesis and placement.

Clock gates
-----------

``make gates`` on this build (flow extraction, SS, 833 ps) reads each group's worst enable setup slack at its
gates, the clock arrival at the gates, and the arrivals at their sinks against the free-running tree:

.. code-block:: text

   group                              gates sinks  enable_ps gate_clk_ps   sink_min  sink_mean   sink_max
   u_feedback.tone_info[]                64  1408      208.2      207.2      236.5      242.8      250.4
   u_feedback.u_bank0_foreign             1     1      420.1      216.4      276.9      276.9      276.9
   u_feedback.u_bank0_own                 1     1      426.5      215.8      275.8      275.8      275.8
   u_feedback.u_bank1_foreign             1     1      440.5      211.3      270.2      270.2      270.2
   u_feedback.u_bank1_own                 1     1      415.8      207.2      262.6      262.6      262.6
   u_output_buffer.status_array[]        64  2752      166.9      183.6      236.6      245.5      252.5
   u_output_buffer.u_sram0                1     1      447.8      208.5      265.0      265.0      265.0
   u_output_buffer.u_sram1                1     1      371.0      209.1      266.2      266.2      266.2
   u_solver.u_lane[]                      2   874      248.1      169.0      244.7      249.2      254.5
   u_solver.u_regfile.word[]             16  2048      203.0      169.0      238.9      250.7      258.7
   free-running tree                      -  3827          -          -      231.0      243.5      251.2
   gates 152, gated clock pins 7088, free clock pins 3827, spread of all clock pins 45.9 ps

The SRAMs are clocked 19 to 33 ps after the free tree's mean at SS, within the clock tree check's bound, and the
project's clock tree check reads them +31.6 ps from the registers' mean at SS (+25.5 at TT, +21.6 at FF) with a
register skew of 24.8, 20.3 and 18.7 ps and a mean insertion of 226.3, 169.0 and 137.2 ps (199.7, 144.8 and 115.2
ps in 2.0).
Sign-off's clock check reads a clock slew of 32.3 ps at most and a port register skew of 11.5 ps.

Worst paths
-----------

``make paths`` on this build (flow extraction at 833 ps; sign-off's figures above are from its own extraction):

.. code-block:: text

   setup, SS
   +21.3  u_solver.u_normalize.coefficient_operand[21] -> partial_low[32]     depth 19
   +22.4  u_solver.u_normalize.coefficient_operand[21] -> partial_low[39]     depth 19
   +22.5  u_solver.u_lane[0].operand_a[17] -> cross_re[17]                      depth 20
   +23.5  u_solver.u_lane[0].operand_a[17] -> cross_re[23]                      depth 26
   hold, FF
   +13.1  u_solver.u_regfile.word[10].bits[113] -> word[9].bits[115]           depth 1 (scan input)
   +13.3  u_ingest.threshold[24] -> u_feedback.tone_info[20].bits[16]           depth 1
   +13.3  u_feedback.sram_write_data[34] -> u_feedback.u_bank0_own.u_ram       depth 3

Sign-off's worst setup path at SS is the same normalization product (+28.5 ps at 833 ps), and its worst hold path
at FF is ``u_feedback.sram_write_data[34]`` into the SRAM's ``wd_in[34]`` at +10.5 ps, a path through the SRAM's
typical-only view.
The 2.0 worst hold path, the ingest input ``s_axis_tdata[124]`` into its first register, is no longer among the
worst: the flow's own extraction of the same layout gave it +26.1 ps at FF (runs/clock_gates_layout.rst), so
the floor of +8.8 ps is met without an ECO.
The shift mode's worst path is the ``rst_n`` bound into the reset synchronizer (+769.9 ps at 833 ps).

Drop
----

The drop at 833 ps is 1.16% on VDD at a lane register (``u_lane[0].cross_re[15]`` at 38.6, 51.6 um) and 1.71% on
VSS at the west pass-through register ``stage1_reg[218]`` (0.8, 117.2 um), the same VSS site as in 2.0.
VDD fell with the SRAM clock power; VSS stays near its 2.0 figure at the core edge, where the pass-through
registers draw as before.
``make ir-placed`` reads 1.16% on VDD and 1.30% on VSS with this run's 833 ps power table, within the 2.8% that
the grid was sized to.

Own checks
----------

All passed (``scripts/signoff_own.sh``):

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 15.01%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10909 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 to M7 100.0%
   liberty_slow       PASS  28 sampled ports, 108 arcs, worst +0.14 ps on scan_in[8] hold rise (limit 1.00 ps)
   liberty_typical    PASS  28 sampled ports, 108 arcs, worst -0.27 ps on m_axis_tuser early fall (limit 2.68 ps)
   liberty_fast       PASS  28 sampled ports, 108 arcs, worst +0.25 ps on scan_out[15] late rise (limit 2.26 ps)
   footprint          PASS  FOOTPRINT PASS: 0 faults against tests/cases/footprint/release_1.0.tsv
   ir_placed          PASS  IR PLACED PASS: limit 2.8% on each rail

The scan shift ran on the routed (gated) netlist, and the four-state reset check on the routed netlist
(``XCHECK_NETLIST`` in ``scripts/signoff_own.sh``).
The footprint check found all 875 signal pins on their 1.0 edge, layer and position and all 126 M9 supply shapes
of the 1.0 LEF on their centres, and lists the M8 supply shapes as changed (21 VDD and 20 VSS, as in 2.0).
The floorplan check after placement counts 44,962 placed cells and a starting utilization of 46.2%, and the
3,498 scripted registers lie 0.000 um from their sites after placement and after routing.
Each of the three Liberty checks leaves two sampled arcs under a path delay uncompared.

The final DEF's SHA-256 is 8c649714...1d054 and the GDS digest without time stamps 3530b349...bf989
(``make checksums``).

Not run or not checked
----------------------

- The entry, word and lane gates are placed and sized by the tree builder; only the SRAM gates are scripted.
- The SRAM gate size was chosen by swaps on a routed database in a scratch session (runs/clock_gates_layout.rst),
  not by a scripted comparison.
- The output stream's skid buffer (0.9 mW) is not gated, since its enable follows ``m_axis_tready`` in the cycle.
- The SRAMs have a typical timing view only, so every path through them, the power and the drop are estimates;
  the worst hold path at FF is one of them.
- Activity comes from a run without cell delays, so glitch power is left out of both releases' figures.

Weaknesses
----------

- The mutants check keeps the two survivors of release 2.0 (runs/mutants.rst); since the bench is locked, their
  better tests come after this release.
- The weaknesses of release 2.0 apply unchanged, other than the hold floor at FF, which this layout meets: the
  ECO stage's repair branch has not run on a failing layout, the Liberty check samples 28 ports, and the SDC and
  SPEF views are compared with nothing.

Sign-off excerpt
----------------

The check lines of the 833 ps release run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  macros       7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 166 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  corners      11 of 11 items passed, 168 s
   PASS  crossings    3 of 3 items passed, 190 s
   PASS  exceptions   3 of 3 items passed, 487 s
   PASS  clocks       10 of 10 items passed, 487 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  sdc          22 of 22 items passed, 488 s
   PASS  rtl          7 of 7 items passed, 490 s
   PASS  routing      6 of 6 items passed, 521 s
   PASS  coverage     4 of 4 items passed, 524 s
   PASS  bench        15 of 15 items passed, 690 s
   PASS  gatesim      24 of 24 items passed, 732 s
   PASS  power        3 of 3 items passed, 765 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 915 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse_1200: 30 passed; not applicable: frozen, antenna, levels, faults
