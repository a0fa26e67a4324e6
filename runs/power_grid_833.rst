Power grid for the 833 ps activity
==================================

The baseline (runs/baseline_833.rst) read 3.01% of VDD drop on the 1.1 layout at the 833 ps workload.
The first 2.0 layout (1.1 grid, built at 833 ps) was worse, so the grid was sized again before any other
layout work.
Sign-off's ``ir`` extracts the routed nets for its power, so it reads only a finished layout.
We therefore judged grid candidates by finishing each layout and running ``signoff run --only power,ir``
with the grade's configuration, and at placement by the project's own estimate (``scripts/ir_placed.tcl``,
``make ir-placed``), which feeds the flow's drop analysis with the cell power of a sign-off power table.

Cause
-----

On the first 2.0 layout (run ``grid_1_1``) sign-off read 3.02% on VDD and 4.08% on VSS, both at ``clkbuf_5_11__f_clk``
(89.26, 147.69 um), a clock buffer in the pin channel of feedback bank 1 at the north edge.
The channel's row pieces run from x = 88.6 to 102.9 um between the SRAM halos.
Only one M9 strap of each net lies wholly over them (VDD at 93.38 um, VSS at 98.37 um), so the buffer at the
west end of the piece was fed along 9.1 um of M1 and M2 rail.
The VDD worst point of the 1.1 layout, at the east end of the feedback group (124.0, 147.7 um), is the same
case: the strap at 123.33 um overlaps the SRAM halo, so the rail piece that starts at 123.7 um gets its first
VDD stack at 133.31 um.
The average drop over the cells was 4.2 mV on VDD in the baseline, so the worst points owe most of their drop to
the rail between the cell and its stack.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - M9 2.4 or 2.0 um wide on the same centres
     - the power grid stage stops: some rail pieces beside the SRAMs end 10.8 um from a stack, over the
       10 um feed limit, because a stack is only made where the whole strap lies over the rail
   * - M8 3.2 um
     - refused by the grid generator, whose M8 limit is 2.0 um (PDN-0107)
   * - M8 2.0 or 1.8 um, at 20 or 10 um pitch
     - the stage stops: an SRAM jumper no longer fits between the bridge's stack pads
   * - M8 1.6 um at 8 or 6.4 um pitch
     - the same
   * - M8 1.6 um at 10 um pitch (run ``grid_m8_10``)
     - built, no DRC marker at the stage; sign-off on the finished layout: VDD 3.115% at
       ``load_slew6390`` (124.2, 143.91 um), VSS within 3%
   * - M8 at 10 um and an M7 column at every rail end more than 2.5 um from an M9 strap of its net
       (run ``grid_columns``)
     - built, 18 columns, no DRC marker at the stage; on the finished layout sign-off's ``ir`` read 1.36% on
       VDD and 1.52% on VSS, and its ``routing``, ``lvs`` and ``slack`` passed; but the project's floorplan check
       failed twice on it (below)
   * - the same columns cut into pieces of at most 9.8 um on the M8 straps of their net, clear of the other
       net's M9
     - built, 18 columns in 159 pieces, no DRC marker at the stage, floorplan check 21 of 21; adopted, and
       signed off in run ``record_8619552`` (VDD 1.48%, VSS 1.68% at 833 ps)

The long columns broke two items of ``scripts/check_floorplan.tcl``.
``supply_layers`` found 18 supply pieces off M8 and M9 longer than 10 um (up to 146.9 um), where the
requirements put power on M8 and M9.
``rail_feeds`` found three VSS rails in the output SRAMs' channel whose first stack was 10.834 um from their end,
because the VDD column there stood under a VSS M9 strap and blocked its stacks.
The adopted feeds are 0.544 um wide on M7, like the jumpers, and stand 0.8 um (VDD) or 1.8 um (VSS) inside the
row end, moved a track at a time until they clear the other net's M7 and M9.
Each piece is centred on an M8 strap of its net, reaches halfway to the next one and takes a via to the strap
and a stack at every rail of its net under it, so like a jumper it is a local feed and no strap.

Estimate at placement
---------------------

The project's estimate reads the flow's resistances (the extraction rules' values for M8 and M9) and 3 mW
for each SRAM, at 0.7 V.
On the 1.1 layout at 833 ps, with the power table of run ``base833_signoff``, it read VDD 3.39% and VSS 2.71%, at the same
place as sign-off's worst VDD point, where sign-off read 3.01% and 2.35%.
The estimate reads 10 to 15% above sign-off, so it is the stricter of the two, and it was seen to fail its
2.8% limit on that layout.

.. list-table:: Drop estimate of the placed 2.0 layouts, power table of run ``grid_1_1``
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release 1.1 grid
     - 2.83%
     - 2.16%
   * - M8 every 10 um
     - 2.75%
     - 2.02%
   * - M8 every 10 um and long row-end columns
     - 1.37%
     - 1.38%

These placed layouts lack the clock tree and the repair buffers (7.1 to 7.4 mW of the table's cells, left
out), which is what the 0.2% between the 2.8% target and the 3% limit is for.

Footprint
---------

The M9 straps keep the 1.0 centres, pitch and width, so the bump feed points are unchanged and
``signoff/power_sources.toml``, which the grid stage writes again, is byte for byte the committed one.
``scripts/footprint.py check`` holds the signal pins of the final DEF and the M9 supply shapes of the LEF
view to the 1.0 table (``tests/cases/footprint/release_1.0.tsv``, written by ``scripts/footprint.py table``
from the 1.0 final DEF and LEF view of ``record_de22566``, whose DEF is that of release 1.0).
It was seen to fail on two bad references made from that table, one with ``s_axis_tdata[5]`` moved east by one
M5 track (0.048 um) and one with the VDD strap centred at 103.36 um moved by the same, each giving one fault.
The M8 supply shapes of the LEF change, and the check lists them without failing.
