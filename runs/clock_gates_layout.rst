Clock gates in the layout of release 2.1
========================================

The 2.1 RTL (commit d26a17a) puts a clock gate in front of each SRAM's clock pin and one on each entry of the tone information and status arrays.
Three layouts at 833 ps, each built by ``make final THREADS=8`` in the working tree, decided how the SRAM gates are placed, sized and joined to the clock tree.
The entry gates were left to the tree builder in all three.
Synthesis gave 34,239 cells (42,101 in release 2.0) with the same 10,909 registers, and the stitched netlist was proved equal to the 2.1 RTL (``make equiv-placed``) before the first layout.

gates_tree: SRAM gates on the builder's tree
--------------------------------------------

In the first layout the SRAM gates stood in the pin channels beside the macros' clock pins, placed and locked by the placement script, and the tree builder was given the whole clock net.
The builder traced through the gates and counted the SRAMs as sinks of a tree of their own (10,915 sinks), as it did in release 2.0 without gates.
The flow's latency report after routing showed the SRAMs clocked far ahead of the registers::

       93.61         network latency u_feedback.u_bank1_own.u_ram/clk
              251.56 network latency u_solver.u_regfile.word[15].bits[109]$_DFF_P_/CLK

The layout met timing in the flow's own extraction (setup +14.6 ps, hold +11.4 ps), but 140 ps of early SRAM clock takes that time from every write path into the macros and adds hold buffers on the read side, so it was not kept.

gates_leaf: gate clock pins hung on the register leaves
-------------------------------------------------------

As in release 2.0, the SRAM gates' clock pins now come off the net before the tree is built, and each gate is afterwards driven from the net that feeds the leaf buffer nearest to it, in parallel with that buffer.
The wrapper's gate is an ``ICGx1``, and on the macro's 25 fF clock pin its edge was too slow (path report at SS)::

     384.5  182.2 1177.6 ^ u_feedback.u_bank0_foreign.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     288.4    2.6 1180.2 ^ u_feedback.u_bank0_foreign.u_ram/clk (fakeram_256x128)

A slew of 288 ps breaks the macro's limit of 227 ps, and the project's clock tree check failed with the SRAMs 162.7 ps after the registers' mean at SS (bound 41.2 ps).

The gate was then swapped, on the routed database in a scratch session, for each larger gate of the kit, with this late arrival and slew at the clock pin of ``u_feedback.u_bank0_foreign`` at SS:

.. list-table::
   :header-rows: 1

   * - gate
     - width (um)
     - slew (ps)
     - arrival (ps)
   * - ``ICGx1`` RVT
     - 0.972
     - 288.4
     - 347.2
   * - ``ICGx2`` RVT
     - 1.026
     - 146.9
     - 274.1
   * - ``ICGx3`` RVT
     - 1.080
     - 100.2
     - 252.4
   * - ``ICGx4`` RVT
     - 1.134
     - 77.0
     - 242.8
   * - ``ICGx5`` RVT
     - 1.188
     - 64.1
     - 238.7
   * - ``ICGx5`` LVT
     - 1.188
     - 52.5
     - 223.4
   * - ``ICGx8DC`` LVT
     - 2.592
     - 33.6
     - 207.5

The registers' mean arrival was about 209 ps in that layout.
``ICGx5`` in LVT is the smallest gate that brings the macro within about 15 ps of it, and the two-row ``ICGx8DC`` gains little more for twice the width and a larger clock pin.

gates_sized: ICGx5 at each SRAM
-------------------------------

The placement script now swaps each SRAM gate to ``ICGx5_ASAP7_75t_L`` (``sram_gate_cell`` in the settings) before it places it, 2.9 um from the macro's clock pin.
This is the layout of commit 30362ad and of run ``record_30362ad``.
Its clock tree check passed (mean register latency 226.3 ps at SS, skew 24.8 ps, SRAMs +31.6 ps from the mean, bound 41.2 ps), and the flow's extraction gave setup +20.7 ps and hold +13.1 ps.
Sign-off's timing, clock and power checks on it (``signoff run ... --only power,parasitics,slack,clocks,electrical,goals`` under each configuration, runs ``gates_sized`` and ``gates_sized_1200``) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - 943 ps
     - 833 ps
   * - setup at SS
     - +138.5 ps
     - +28.5 ps
   * - hold at SS and FF
     - +33.8 and +10.5 ps
     - the same
   * - power on the workload at TT
     - 39.54 mW
     - 42.27 mW
   * - clock slew at the registers (TT)
     - 32.3 ps
     - the same

The five worst hold paths at FF in sign-off's report end at ``u_feedback.u_bank0_own.u_ram`` (+10.5 ps, from a write data register), two status array entries, a register file word and a third status entry (+12.5 to +12.9 ps), all register to register, and the last four are scan links.
The ingest port path that set release 2.0's +4.8 ps (``s_axis_tdata[124]`` into ``u_ingest.input_data[124]``) is not among them, and the flow's own extraction gives it +26.1 ps, so the floor of +8.8 ps is met without an ECO.

The gates report (``make gates``, late arrivals at SS, 833 ps) on this layout:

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

The enable of every gate meets its setup by at least 166.9 ps, on the status array, whose gates are clocked 60 ps ahead of their registers.
Gated registers arrive within the spread of the free-running tree, and the SRAMs 20 to 33 ps after its mean.

Not done
--------

- The gate sizes were compared in one scratch session on one routed layout, with the rest of the tree as built around ``ICGx1``, so the arrivals above are relative.
- The entry gates were not placed by script and were not sized. The tree builder buffers behind each of them.
