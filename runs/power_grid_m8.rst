Power grid: rails under opposite-net M8 straps
==============================================

The M8 straps run horizontally, parallel to the M1 and M2 rails, and a 1.6 um strap covers about six rails of both nets.
We built the grid with via stacks from the M9 straps only and counted the rails that the stacks reach.

Before
------

On the floorplan of the trial synthesis (RTL 5071238d, run ``place_5071238d_lanes4``) the grid generator put no stack through any M8 metal, even of its own net, and kept about 1 um clear of each strap edge.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - rail pieces without a via stack
     - 315 of 920
     - 316 of 925
   * - parts cut off (check_power_grid)
     - 321
     - 322
   * - tap and end-cap supply pins in them
     - 1,685
     - 1,686

Building the grid in one call stopped with a "remaining channel" error around every M8 strap.
The case holds, and it reaches rails of the strap's own net too.

Fix
---

Under every M9 strap, at each M8 strap that crosses rows, a short M7 jumper (0.544 um wide, about 7 um long) takes the covered rails to M9 beyond both strap edges.
The M9 straps stand 9.984 um apart (156 M7 tracks), centred on the core, so both ends of every rail are fed.
Over the SRAMs the M8 strap becomes a 1.536 um bridge whose edges lie halfway between the SRAM's supply stripes, stacks of the other net stop at M7, and an M7 jumper carries them to full stacks on each side.

After
-----

Every rail has a stack, the longest stretch between feeds is 9.984 um, and both nets are in one piece.
All 1,314 SRAM supply stripes have a via (374 had none in the first version of the fix).
``flow/pdn.tcl`` now fails on an other-net via within 0.08 um of M8 fill, on an SRAM stripe without a stack and on any mark of the router's checker on the grid, and ``scripts/check_floorplan.tcl`` checks the feed of every rail and stripe.

The first layout with jumpers left 102 router violations on the supply nets (76 Rect Only on M7, 16 Min Step and 10 Metal Spacing on M8), because the SRAM stacks' 1.57 um M6 to M7 vias merged with the 0.544 um jumpers into non-rectangular M7, and stack pads stood out of the M8 pieces.
With the bridges and jumpers drawn as above the detailed route ends with 0 violations, and sign-off's routing, DRC and LVS checks pass (run ``route_8fba7c9``).

Not checked: the router's checker did not flag a 0.024 um gap between VDD and VSS or a 0.45 um jumper that is not in the M7 width table, so the 0.08 um clearance is held by the stage's own check.
