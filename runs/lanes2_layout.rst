Two-lane layout, commits de6dc0a to 5fd3bb6
===========================================

These runs took the 2-lane RTL (commit de6dc0a) from synthesis to a routed layout and through a whole sign-off, on 8 threads in the working tree.

Synthesis and outline
---------------------

Synthesis gave 41,355 cells with 10,909 registers and met the clock by its own layout estimate with 1 ps to spare.
At 48% and about 1.4:1 the floorplan stage derived a core of 210.384 x 146.880 um and a die of 210.384 x 151.200 um (31,810 um2), inside the locked outline goal of 31,000 to 32,500 um2.
That outline is now frozen in ``flow/settings.tcl``.

Floorplan check, first placement
--------------------------------

The first placement failed one item of ``scripts/check_floorplan.tcl``.

.. code-block:: text

   rail_feeds               1821 rails, 0 without a stack, longest stretch 10.194 um      FAIL

The power grid centred its M9 straps on the core, and at the new width a VDD strap fell across the east end of the rails in the second feedback channel (x = 88.668 to 102.924 um), where a stack can't be made.
The rails there ran 10.19 um from their last stack to their end.
The power grid stage now takes, of the offsets on the M7 track grid within one strap step of the centred one, the nearest to the centre at which every rail piece has a stack within 10 um of each end and of the next stack.
It chose 3.520 um, and the longest stretch became 9.984 um.
All 21 items then passed, with the 3,498 scripted registers 0.000 um from their sites.

Placement, tree and routing
---------------------------

Each lane's 437 registers were placed one element wide at the middle of its half of the register-file strip, which leaves a 38 um column between the lanes for the reduction, normalization and sequencer logic.
Cell density at detailed placement, in 15 um squares, was 55 to 81% in the datapath band and under 15% in a 30 x 30 um corner south-west of lane 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - detailed placement, ideal clocks, estimate
     - +48.3
     - not timed
     - 46,441 cells, 52.0%, SLVT 9.8%
   * - clock tree
     - 
     - 
     - 603 buffers, latency 210.3 to 220.9 ps, skew 10.6 ps, 2,180 hold buffers
   * - global route, before repair
     - +10.7
     - -3.2
     - 
   * - global route, after repair
     - +11.2
     - +15.1
     - 1,253 gcell edges over the adjusted capacity (most on M6 over the feedback group), none short of real tracks
   * - detailed route
     - 
     - 
     - 0 violations
   * - final, own extraction
     - +27.2
     - +13.3
     - 49,808 cells, 4,709 taps and end caps, 53.0%

Sign-off's slack check on this layout (``--only slack,electrical``) gave +34.3 ps of setup and +9.3 ps of hold, and both checks passed.

Whole sign-off, commit 5fd3bb6
------------------------------

The whole sign-off on this layout ended in SIGNOFF FAIL with 29 checks passed and one failed.

.. code-block:: text

   FAIL  record       9 of 17 items passed, 0 s
           fail bench_tone_cycles: 369, recorded as 262 (within 5.24)
           fail die_area_um2: 31810, recorded as 34331 (within 687)
           fail synth_cells: 41349, recorded as 50844 (within 1.02e+03)

The record still held the 4-lane figures, and every other check passed, DRC and LVS included.
Mutant 20 (``rtl/nse_output_buffer.sv:93``, a read hit of the output buffer stuck at 1) survived at this width, with mutant 91 as before.
The layout needed no change; the figures are recorded by the closing run.
