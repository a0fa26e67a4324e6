Hand-off parasitics against sign-off's
======================================

The hand-off views of release 2.1 were timed alone for the first time by ``make views-timing``
(``scripts/views_timing.py``): the hand-off netlist, each corner's SPEF and each mode's SDC at each period, with the
kit's cell Liberty of that corner and the SRAM's typical view, one session for each corner, mode and period.
The build was the clean-clone record run of commit 39f30a0 (run ``record_39f30a0``), whose final DEF and GDS equal
those of ``record_30362ad``, and sign-off's figures came from the two sign-off runs of that build.

Hand-off SPEF of release 2.1
----------------------------

With the SPEF that the flow extracted for the views, the check failed on hold in both modes at both periods.

.. code-block:: text

   mode   period corner  setup views  sign-off    gain    hold views  sign-off    gain
   func      943 SS          +131.32   +138.48   -7.16         +34.94    +33.76   +1.18
   func      943 TT          +244.41   +244.32   +0.08         +23.05    +22.87   +0.18
   func      943 FF          +295.67   +295.68   -0.01         +13.14    +10.50   +2.63
   func      833 SS           +21.32    +28.48   -7.16         +34.94    +33.76   +1.18
   VIEWS FAIL: 24 of 24 figures compared, largest gain over sign-off +2.63 ps (func hold at FF, 943 ps), limit 1.0 ps, 8 faults

The views read setup 7.2 ps worse than sign-off at SS, but hold 1.2 ps better at SS and 2.6 ps better at FF, so a
parent would have seen the worst hold path of the block (into SRAM ``u_bank0_own`` ``wd_in[34]``) with more margin
than sign-off gives it.

Cause
-----

Both extractions use the same rules file. Sign-off extracts a database that it builds from the final DEF, with the
kit's via resistances, and the flow's SPEF came from the router's own extraction in the views session.
Over all 47,789 nets the flow's SPEF carries 84.1 pF and sign-off's 77.1 pF (8.3% less), with sign-off's split more
towards coupling, and sign-off's total resistance is 1.8% higher.
A fit over all nets puts most of the capacitance difference at about 0.010 fF more for each via in the flow's
extraction and about 3% more for each micrometre of wire.

.. list-table:: Sample nets, flow against sign-off
   :header-rows: 1

   * - net
     - capacitance (fF)
     - resistance (ohm)
   * - ``net8190`` (data into SRAM ``wd_in[34]``)
     - 10.64 / 9.83
     - 1463 / 1477
   * - ``clknet_leaf_46_clk``
     - 2.66 / 2.10
     - 1212 / 1242
   * - ``clknet_4_0_0_clk``
     - 7.32 / 6.61
     - 1096 / 1112

On the worst FF hold path, sign-off's SRAM clock arrives 2.1 ps later and its data 0.8 ps earlier.
With sign-off's SPEF put in place of the flow's, the same check reproduced sign-off's figures, apart from func setup
at TT and FF (+0.70 and +0.51 ps), where the hand-off SDC's port budgets counted from one register chosen at SS.

Fix
---

- The hand-off SPEF of each corner is now sign-off's own extraction of the final layout
  (``signoff run signoff/hawthorn_nse.toml --only parasitics``, ``make extraction``), with its date line emptied, and
  each corner's timing model is written with it.
- Each corner has its own SDC of each mode at each period (``hawthorn_nse.func_943.slow.sdc`` and so on), read on
  that corner's cells and parasitics, so that the port budgets count from the register that sign-off takes at that
  corner.
- The layout is unchanged.

Result
------

On the build of ``record_39f30a0`` with the new views, and again in the record run ``record_c5c4d42``:

.. code-block:: text

   mode   period corner  setup views  sign-off    gain    hold views  sign-off    gain
   func      943 SS          +138.48   +138.48   -0.00         +33.76    +33.76   -0.00
   func      943 TT          +243.02   +244.32   -1.30         +22.87    +22.87   +0.00
   func      943 FF          +294.95   +295.68   -0.73         +10.50    +10.50   -0.00
   func      833 SS           +28.48    +28.48   -0.00         +33.76    +33.76   -0.00
   VIEWS PASS: 24 of 24 figures compared, largest gain over sign-off +0.00 ps (shift setup at FF, 943 ps), limit 0.01 ps

Every figure equals sign-off's or is worse. At TT and FF the SDC of the views counts the port budgets from another
register near the mean clock arrival than sign-off picks (``u_output_buffer.status_array[25].bits[39]`` against
``u_solver.u_lane[1].sum_re[19]`` at TT), which reads func setup 1.30 and 0.73 ps worse.
The check's limit is 0.01 ps, the resolution of sign-off's report.

The present check failed on the hand-off of release 2.1 rebuilt with the router's SPEF in place of sign-off's
(``VIEWS FAIL: ... largest gain over sign-off +2.63 ps (func hold at FF, 943 ps), limit 0.01 ps, 14 faults``).
Its earlier version, with a 1 ps limit and one SDC for every corner, was seen to fail on an SDC of the wrong period
(``the rst_n bound is 833 ps, not 943 ps``), a fast SPEF with net ``net8190`` removed (``1 loaded nets without
parasitics``), the synthesized netlist in place of the hand-off one (``hawthorn_nse.v differs from its SHA256SUMS
entry``) and a sign-off report of the wrong period (``is a run at 0.943 ns, not 833 ps``).
