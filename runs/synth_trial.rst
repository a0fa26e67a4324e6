Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL decides ``LANES``, which is set to come nearest 50,000 placed cells.
We synthesized one snapshot of the repository at ``LANES`` = 4 and 2 at the slow corner with the functional constraints, and ran both netlists through ``make place`` in a copy of that snapshot.
Nothing was committed yet and the RTL was still changing, so the snapshot is named by the first eight digits of the SHA-256 of its ``sha256sum rtl/*.sv`` listing (5071238d).
``make synth`` on the working tree later gave the ``LANES`` = 4 netlist byte for byte.
An earlier snapshot (6e37d25d) is in ``runs.csv`` too.
Raw excerpts of the logs are in ``tools/logs/synth_trial.txt``.

Results
-------

Cells are standard cells without the six SRAMs, which add 8,255.6 um2.
Synthesis slack is from the synthesis timing report, with ideal clocks, wires estimated by fan-out and no repair.
Placement slack is the last figure of the repair in detailed placement, also with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 4
     - LANES = 2
   * - synthesized cells
     - 50,947
     - 41,235
   * - registers
     - 11,787
     - 10,909
   * - synthesized cell area (um2)
     - 7,631.9
     - 6,383.9
   * - SLVT share, synthesized
     - 10.4%
     - 7.2%
   * - worst setup slack, synthesis report (ps)
     - -104.9
     - -141.2
   * - layout estimate of synthesis against 943 ps
     - met with 1 ps
     - met with 3 ps
   * - core from the floorplan (um)
     - 218.2 x 153.4
     - 210.0 x 146.9
   * - logic cells after detailed placement
     - 55,581
     - 45,634
   * - taps and end caps
     - 4,853
     - 4,709
   * - SLVT share after detailed placement
     - 11.9%
     - 9.0%
   * - worst setup slack after detailed placement (ps)
     - +21.4
     - +47.5
   * - scan chains
     - 16 of 736 to 737
     - 16 of 681 to 682

The worst synthesis path at ``LANES`` = 4 runs from ``u_sequencer.stage3_last`` through a net of fan-out 62 to ``u_lane[0].accumulator_im[32]``.
At ``LANES`` = 2 it starts at the port ``m_axis_tready`` and fans out through nets of 53, 49 and 418 loads to ``u_output_stream.m_axis_tuser``, inside the 493 ps that the port budget leaves.
Both nets are left to layout buffering, which placement repaired, but the ready input reaching over 400 loads straight from the port stays a hazard for the routed timing.
Global placement added about 4,450 cells, nearly all of them buffers of its timing-driven repair (+4.4% area), and detailed placement removed 614 buffers and inserted 496.

By unit
-------

Registers come from the flat netlists.
Cells come from a second run of each width in which the units were kept as modules, which gave 52,217 and 43,208 cells in all, 2.5% and 4.8% above the flat figures.

.. list-table::
   :header-rows: 1

   * - unit
     - plan cells
     - cells, 4 lanes
     - cells, 2 lanes
     - plan registers
     - registers, 4 lanes
     - registers, 2 lanes
   * - ``nse_ingest``
     - 2,500
     - 1,693
     - 1,548
     - 350
     - 534
     - 534
   * - ``nse_feedback_buffer``
     - 2,500
     - 6,936
     - 6,929
     - 800
     - 1,969
     - 1,969
   * - ``nse_regfile``
     - 5,000
     - 4,489
     - 4,567
     - 2,048
     - 2,048
     - 2,048
   * - ``nse_lane``, all lanes
     - 26,000
     - 16,728
     - 8,588
     - 1,600
     - 1,612
     - 874
   * - ``nse_reduction``
     - 1,000
     - 1,243
     - 594
     - 200
     - 224
     - 78
   * - ``nse_normalize``
     - 4,000
     - 5,643
     - 5,498
     - 300
     - 810
     - 810
   * - ``nse_sequencer``
     - 1,500
     - 1,067
     - 1,082
     - 150
     - 281
     - 287
   * - ``nse_output_buffer``
     - 3,000
     - 10,764
     - 10,763
     - 1,300
     - 3,063
     - 3,063
   * - ``nse_output_stream``
     - 600
     - 2,464
     - 2,451
     - 200
     - 663
     - 663
   * - ``nse_passthrough``
     - 700
     - 1,152
     - 1,152
     - 576
     - 576
     - 576
   * - top, reset tree and solver glue
     -
     - 38
     - 36
     -
     - 7
     - 7

The lanes came out at 64% of the plan, and the I/O units at two and a half times it (21,857 cells against 8,600).
The per-tone information arrays hold most of the extra registers, 2,752 in the status array of the output buffer (64 x 43 bits) and 1,408 in the tone information of the feedback buffer (64 x 22 bits).
Every register maps to a flop with an inverted output only, so a register whose true value is read needs an inverter, which shows most plainly in the pass-through (576 registers, 1,152 cells).

Placed cells
------------

The placement runs measure everything up to detailed placement: scan, taps, port and repair buffers.
The clock tree and the hold buffers at the SRAM inputs are still to come, so we add estimates for them.

.. list-table::
   :header-rows: 1

   * - part
     - LANES = 4
     - LANES = 2
     - basis
   * - logic cells after detailed placement
     - 55,581
     - 45,634
     - measured
   * - clock tree
     - 500
     - 450
     - one buffer for about 25 sinks (assumed)
   * - hold buffers at the SRAM inputs
     - 4,100
     - 4,100
     - about five for each of 6 x 138 inputs (plan)
   * - total
     - 60,200
     - 50,200
     -
   * - with taps and end caps
     - 65,000
     - 54,900
     - measured

``LANES`` = 2 comes nearest 50,000 placed cells, whether or not the physical cells are counted, and ``LANES`` = 4 lies about 10,000 above it.
The plan expected 53,000 to 57,000 at ``LANES`` = 4 and about 40,000 at ``LANES`` = 2.
Both widths came out higher because the I/O units are larger than planned, and I/O units of the planned size (about 13,300 cells fewer) would bring ``LANES`` = 4 to about 47,000.

Note that ``LANES`` = 2 works against the throughput goals.
At about 460 cycles a tone (the plan's estimate, not measured) a channel of 250 tones takes about 115,000 cycles, above the limit of 106,044 cycles for ``bench_channel_cycles``, which does not depend on ``LANES``.
The measured tone time at ``LANES`` = 2 came from ``make bench-lanes2``, which was not run for this record. That target went when the block was built at 2 lanes, whose own bench now measures it.

Equivalence
-----------

``make equiv`` proved the ``LANES`` = 4 netlist equal to the RTL in 30 s, with the SRAMs compared at their pins, scan not yet inserted, and no allowance for an x of the RTL.
On the first complete RTL, which read past the end of arrays in ``nse_lane``, ``nse_normalize`` and ``nse_sequencer``, that job ended without an answer after 11 minutes, and that RTL and the earlier snapshot passed only with such an x left free.
Those reads are gone from this snapshot.

Other trials
------------

On the earlier snapshot, synthesis at high effort gave 2.2% and 2.7% fewer cells at the two widths and met the layout estimate, but its synthesis-report slack at ``LANES`` = 4 was worse (-251.0 ps against -147.7 ps), and without wires the layout timer read -51.4 ps against -6.5 ps.
We kept the default effort until a routed run can tell them apart.

Not checked
-----------

- The clock tree, hold repair and routing did not run, so their cells are estimates and the placed slack has ideal clocks.
- Hold after detailed placement still misses by 6.9 ps (total -2,670 ps at ``LANES`` = 4) at the first pass-through stage, whose inputs have a minimum delay of 0 at the port.
- The SLVT share will move with the repairs after placement.
- The ``LANES`` = 2 netlist was not checked for equivalence.
