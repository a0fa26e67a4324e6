First routes: supply violations
===============================

The first clock tree and route ran on the placement of ``place_5071238d_lanes4`` (55,162 cells) with the first power grid that fed the rails under opposite-net M8 straps by M7 jumpers.

Timing was met after the tree and after global routing, with repair at both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - after the tree, before repair
     - +19.4 / 0
     - -60.2
   * - after repair (15 ps hold margin, both corners loaded)
     - +32.3 / 0
     - +15.0
   * - at global route, before repair
     - -1.0 / -1.2
     - -11.2
   * - after global-route repair
     - +12.5 / 0
     - +14.4

The tree put 617 buffers under a north trunk, with the SRAM clock pins taken off before the tree and hung on a buffer from the nearest ungated leaf net after it.
Hold repair added 5,090 buffers, most of them on scan links.

The detailed route ended with 102 violations, all on the supply nets.

.. code-block:: text

   76  Rect Only       M7
   16  Min Step        M8
   10  Metal Spacing   M8

The SRAM stacks' M6 to M7 vias (1.57 um wide) merged with the 0.544 um jumpers into non-rectangular M7 shapes, and stack pads stood out of the M8 pieces over the SRAMs or sat 0.02 um beside pieces of their own net.
The two inner feedback SRAMs also abutted, which the router reported as hemming in their pins.

The fix (``runs/power_grid_m8.rst``) redrew the M8 pieces over the SRAMs as bridges with clearances held by the stage's own check, stopped other-net stacks at M7 under them, and set the banks 0.108 um apart.
The same placement then routed with 0 violations, and sign-off's placement, macros, grid, routing, DRC and LVS checks passed on it (commit 8fba7c9, run ``release_8fba7c9``).
