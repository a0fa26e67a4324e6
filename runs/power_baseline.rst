Power baseline of release 2.0
=============================

Release 2.0 of Hawthorn-NSE (commit 8619552) is one flat layout, signed off at 943 ps (``hawthorn_nse``) and at
833 ps (``hawthorn_nse_1200``).
We recorded where its power goes on the sign-off workload before any change of release 2.1, which is to recover
power by gating the clocks of the SRAMs and of the per-tone information arrays.
Every figure below is from the record run ``record_8619552`` (runs/record_8619552.rst), read from its build
directory.
Nothing was rebuilt or signed off again for this note.

Sign-off figures
----------------

Both grades run the same workload of 92,855 cycles (250 tones) at the typical corner.

=======================================  ===============  ===============
Figure (``report.json``, mW)             943 ps           833 ps
=======================================  ===============  ===============
``power_mw``                             62.404           68.156
``clock_power_mw``                       4.730            5.354
``sequential_power_mw``                  13.471           15.247
``combinational_power_mw``               8.307            9.397
``macro_power_mw``                       35.896           38.157
``internal_power_mw``                    33.966           38.452
``switching_power_mw``                   9.590            10.856
``leakage_power_mw``                     0.848            0.848
=======================================  ===============  ===============

The internal, switching and leakage figures add up to the sum of sign-off's instance table
(``power/instances.tsv``), which is 44.404 mW at 943 ps and 50.156 mW at 833 ps.
``power_mw`` is 18.000 mW above that sum, and ``macro_power_mw`` is 3.000 mW per SRAM above the six SRAM rows of
the table.
The 3 mW per macro of the sign-off configuration is therefore not in the instance table, nor in the internal,
switching and leakage figures, and is added to ``power_mw`` and ``macro_power_mw`` only.
The clock, sequential and combinational figures are the table's clock buffers with the clock gates, its
registers and the rest of its logic (4.654 + 0.077, 13.471 and 8.307 mW at 943 ps).

By unit and group
-----------------

The group table was made by ``scripts/power_groups.py`` on the files of the record run, where ``build/`` is the
build directory of that run's clean clone:

.. code-block:: text

   python3 scripts/power_groups.py --power build/signoff/hawthorn_nse/power/instances.tsv \
       --def build/hawthorn_nse/final/hawthorn_nse.def \
       --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
             $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
       --activity build/signoff/hawthorn_nse/activity/activity.tcl \
       --report build/signoff/hawthorn_nse/report.json \
       --families families.tsv --out groups.tsv

The 833 ps table comes from the same command with ``hawthorn_nse_1200`` in the four sign-off paths, on the same
DEF.
Each run took about 10 s.

Registers and SRAMs are placed in groups by instance name, and a clock gate goes to the group of the registers it
clocks.
Every other logic or repair cell takes the group of the nearest register input, SRAM input or output port that
its output reaches, counted in cells, and a tie goes to the group listed first in the script.
The power of each leaf clock buffer is shared among the groups of the register and gate clock pins it drives,
one share per pin ("leaf").
The other clock buffers, the six SRAM clock buffers among them, form ``clock.trunk``.
"Own" is the power of the group's own cells.

==============================  =======  =========  ======  =====  =========  ======  =====  =========
\                                                   943 ps (mW)               833 ps (mW)
------------------------------  -------  ---------  ------------------------  ------------------------
group                             cells  registers     own   leaf  with leaf     own   leaf  with leaf
==============================  =======  =========  ======  =====  =========  ======  =====  =========
``passthrough``                   4,014        576   4.502  0.237      4.739   5.095  0.268      5.363
``output_buffer.status_array``    8,699      2,752   3.456  1.173      4.629   3.912  1.327      5.240
``sram.output0``                    310          0   3.406  0.000      3.406   3.839  0.000      3.839
``solver.lane1``                  5,860        437   2.933  0.152      3.085   3.318  0.172      3.490
``solver.lane0``                  5,793        437   2.866  0.151      3.017   3.242  0.171      3.413
``sram.bank0_foreign``              302          0   3.006  0.000      3.006   3.386  0.000      3.386
``sram.output1``                     53          0   3.000  0.000      3.000   3.379  0.000      3.379
``sram.bank1_foreign``              173          0   2.998  0.000      2.998   3.376  0.000      3.376
``sram.bank1_own``                   78          0   2.988  0.000      2.988   3.365  0.000      3.365
``sram.bank0_own``                   75          0   2.987  0.000      2.987   3.365  0.000      3.365
``feedback.tone_info``            4,584      1,408   1.792  0.600      2.392   2.028  0.679      2.707
``solver.normalize``              5,923        810   1.359  0.352      1.711   1.537  0.399      1.936
``output_stream``                 2,145        663   0.853  0.281      1.135   0.966  0.318      1.284
``ingest``                        1,881        534   0.775  0.226      1.001   0.877  0.256      1.133
``solver.regfile``                3,237      2,048   0.818  0.055      0.872   0.925  0.062      0.987
``clock.trunk``                      39          0   0.844  0.000      0.844   0.955  0.000      0.955
``output_buffer.other``           2,561        311   0.586  0.160      0.745   0.662  0.181      0.843
``feedback.other``                1,131        353   0.491  0.176      0.667   0.555  0.200      0.755
``solver.sequencer``              1,990        287   0.459  0.123      0.582   0.519  0.140      0.659
``feedback.bank_config``            512        208   0.267  0.088      0.355   0.302  0.099      0.402
``solver.reduction``                523         78   0.200  0.033      0.234   0.227  0.038      0.264
``top``                              29          5   0.007  0.002      0.009   0.008  0.002      0.011
``reset_sync``                        4          2   0.003  0.001      0.004   0.003  0.001      0.004
``other``                        82,038          0   0.000  0.000      0.000   0.000  0.000      0.000
------------------------------  -------  ---------  ------  -----  ---------  ------  -----  ---------
sum                             131,954     10,909  40.594  3.810     44.404  45.843  4.313     50.156
==============================  =======  =========  ======  =====  =========  ======  =====  =========

The groups add up to the instance table within 0.0001 mW at both periods.

- ``other`` holds the 82,038 fillers, decaps and tap cells, all at zero power.
  Every logic cell reached a sink.
- The 565 leaf buffers are in no row, and their 3.810 mW (4.313 mW at 833 ps) is spread over 10,916 clock pins
  in the leaf column.
- Four buffers named ``clkbuf_leaf_0_clk``, ``clkbuf_leaf_1_clk``, ``clkbuf_leaf_3_clk`` and
  ``clkbuf_leaf_4_clk`` drive trunk buffers as well as 11 clock gates of the register file and the lanes.
  They are counted in the trunk (0.082 mW at 943 ps), so those gates carry no leaf share.
- 755 logic cells (0.465 mW at 943 ps) lie at the same distance from two groups.
  About 320 of them are write data and address buffers shared by the SRAMs of one buffer, and the tie puts
  them on the SRAM listed first.
  This is why ``sram.output0`` (310 cells, 0.367 mW of switching) and ``sram.bank0_foreign`` hold more than
  their macro, so the macros are compared in the next section instead.
- ``top`` holds the five reset copies of the top level and the buffers of the scan outputs.
  No solver register lies outside the named units, so there is no row for other solver registers.

SRAMs
-----

The duty is the static probability of ``ce_in`` in sign-off's activity, and it is the same at both periods
because the workload has the same cycles.

====================================  ==========  ========  ===============  ===============
SRAM                                  ``ce_in``   Accessed  Liberty 943 ps   Liberty 833 ps
                                      duty        cycles    (mW)             (mW)
====================================  ==========  ========  ===============  ===============
``u_feedback.u_bank0_foreign.u_ram``  2.206%      2,048     2.982            3.359
``u_feedback.u_bank0_own.u_ram``      2.206%      2,048     2.982            3.359
``u_feedback.u_bank1_foreign.u_ram``  2.102%      1,952     2.983            3.360
``u_feedback.u_bank1_own.u_ram``      2.102%      1,952     2.983            3.360
``u_output_buffer.u_sram0.u_ram``     2.154%      2,000     2.983            3.359
``u_output_buffer.u_sram1.u_ram``     2.154%      2,000     2.983            3.360
====================================  ==========  ========  ===============  ===============

In release 2.0 the SRAM clocks are not gated, so every macro takes its clock-pin energy in every cycle, although
it is enabled in about one cycle of 46.
The macro's Liberty gives 1.345 pJ for each clock edge, which is 2.853 mW at 943 ps and 3.229 mW at 833 ps.

=====================================  ================  ================
Power of one SRAM (mW)                 943 ps            833 ps
=====================================  ================  ================
clock pin, two edges a cycle           2.853             3.229
leakage                                0.129             0.129
other pins and outputs                 0.002 or less     0.002 or less
Liberty total (instance table)         2.982 to 2.983    3.359 to 3.360
sign-off configuration                 3.000             3.000
sign-off total                         5.982 to 5.983    6.359 to 6.360
=====================================  ================  ================

The clock pins are 96% of the Liberty power of the macros, 17.12 mW at 943 ps and 19.38 mW at 833 ps, which is
27% and 28% of ``power_mw``.
The 18.0 mW of the configuration does not depend on the clock and stays whatever the RTL does.

Where to recover
----------------

The goals of release 2.1 are 46.0 mW at 943 ps and 50.0 mW at 833 ps (``power_mw``, in the limits of each
grade), which is 16.4 mW and 18.2 mW below this baseline.

The SRAM clock pins come first.
With each macro's clock gated by its registered enable, the clock pin would draw only in the 2.1 to 2.2% of
cycles that access it, so at most 16.7 mW at 943 ps and 19.0 mW at 833 ps can be recovered, before the cost of
the six gates.
That alone would only just meet the goals, so more is needed.

The two information arrays come next.
The output buffer's status array (2,752 registers) is the second largest group, at 4.63 mW at 943 ps and
5.24 mW at 833 ps with its leaf share, and the feedback buffer's tone information array (1,408 registers) is
2.39 mW and 2.71 mW.
Each array takes one write a tone, 250 writes in the workload over its 64 entries, but every register is
clocked in every cycle behind a hold multiplexer.
Their switching power is at most 0.001 mW, so nearly all of their power is the registers' clock pins (about
1.25 uW per register at 943 ps) and the leaf buffers that drive them.
Gating each entry (43 and 22 bits) with its write enable can recover most of the 7.0 mW (7.9 mW at 833 ps),
less the 128 gates, where the 18 gates of the 2.0 layout draw 0.077 mW at 943 ps.

No other family of 16 or more registers with a common load enable ranks high.
The largest is the output stream's skid buffer, four entries of 130 registers, each loaded when a beat arrives
at its write pointer, at 0.88 mW.
The ingest skid buffer follows at 0.43 mW, and every other such family is at 0.25 mW or less.
The pass-through stages are the largest group of all (4.74 mW), but their 576 registers load in every cycle by
design, so a clock gate would not help them.

==========================================  =========  ==============  ==============
Family with a load enable                   Registers  943 ps (mW)     833 ps (mW)
==========================================  =========  ==============  ==============
``u_output_buffer.status_array``            2,752      4.629           5.240
``u_feedback.tone_info``                    1,408      2.392           2.707
``u_output_stream.skid_beat``               520        0.879           0.995
``u_ingest.skid_beat``                      260        0.432           0.489
``u_output_stream.m_axis_tdata``            128        0.222           0.251
``u_feedback.bank_amplitude``               128        0.218           0.247
``u_solver.u_normalize.inner_re``           108        0.189           0.213
``u_solver.u_normalize.inner_im``           108        0.177           0.201
==========================================  =========  ==============  ==============

A family is a register name without its bit indexes, with its logic and leaf share, from the script's
``--families`` table of the same runs.

Not run or not checked
----------------------

- No layout, simulation or sign-off was run for this note, and only the files of ``record_8619552`` were read.
- The recoverable power is arithmetic on these figures, not a run with gated clocks.
  It leaves out the power of the new gates and any change of the clock tree.
- The SRAM power rests on the macro's typical view and on the 3 mW per macro of the configuration.
- The leaf share counts clock pins and does not weigh them by load or wire.
- The activity of every pin is sign-off's, from its simulation of the workload, and was not checked again.
- The script stops with an error on a copy of the instance table cut off within a line, on a copy cut after
  100,000 lines (instances missing against the DEF) and on a LEF path that matches no file.
  A copy of the script without the reset synchronizer's pattern stopped on the first register of that unit.
