RTL trials at 833 ps
====================

The baseline (runs/baseline_833.rst) lists the lane multipliers, the lane's cross-product subtraction and the
normalization exponent's fan-out into the coefficient shifter among the worst families of the 1.1 netlist at
833 ps.
That netlist was synthesized at 943 ps.
Before changing the RTL we synthesized the 1.1 RTL at 833 ps and ran the layout flow on it (trial ``t0``),
and then tried two structural changes against that, each in a build of its own from synthesis to the final
layout, at 5 threads and with the grid of release 1.1.
Figures are the flow's own extraction at SS (setup) and FF (hold), after routing.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup (ps)
     - hold (ps)
     - synthesized cells
     - placed cells
     - SLVT
   * - ``t0``
     - none, the 1.1 RTL synthesized at 833 ps
     - +14.7
     - +12.3
     - 42,101
     - 50,975
     - 12.15%
   * - ``x_norm``
     - the coefficient's shift amount (29 - E) registered with the exponent, in two copies
     - +22.0
     - +5.4
     - 42,875
     - 51,876
     - 13.52%
   * - ``x_booth1``
     - ``x_norm``, and each lane's operand registered as radix-4 digits, with the partial products summed
       in the multiply stage
     - +18.8
     - +13.2
     - 43,293
     - 51,412
     - 10.04%
   * - ``x_booth2``
     - ``x_booth1`` with the digits in two copies, one for each pair of products
     - +17.8
     - +12.5
     - 43,234
     - 52,105
     - 10.15%

Synthesis at 833 ps had already rebuilt the families of the baseline.
In ``t0`` the lane's subtraction path (``product_re`` to ``sum_re``) has depth 20 instead of 25, and the
multiplier recodes the operand inside the stage, which is the recoding that the plan proposed.
The exponent family no longer shows among the endpoints within 40 ps of failing.
The worst paths of ``t0`` are the normalization's 18 x 19 root product (+15.0 ps), its 36 x 8 partial
products (+15.6 ps) and the lane's 16 x 17 products (+20.3 ps).

Repair then closed every trial to between +15 and +22 ps, so none of the changes was decisive for timing.
The recoded multiplier saved two points of SLVT, but it added about 440 placed cells.
A synthesis of the lane alone at 833 ps read -38 ps before the change and -15 ps after it, without wires.

Equivalence with the previous RTL
---------------------------------

Each change keeps the function, so it had to be proved equal to the previous RTL with the equivalence
checker before it could be kept.
The golden was the 1.1 module as read by synthesis, and the candidate the changed module synthesized alone.

- Recoded lane multiplier: inconclusive in the mode that lets registers be copied or moved (exit 2). The
  digit registers hold a recoding of the operand, which the checker cannot relate to the old operand
  register, and 128 points rest on them.
- Shift amount in two registers (``x_norm``): inconclusive from reset, with registers that no reset sets
  chosen after it, after 1,007 s (exit 2). The new registers agree with 29 - E only after the first energy
  result, and the checker found no relation that shows it.
- Two copies of the exponent itself, reset with it: not equal (exit 1), with the difference on the output
  ``broadcast_shift``. As we read it, the reset gives the root broadcast's shift a defined value before the
  first energy, where the old exponent has none, and only the sequencer keeps that broadcast from happening.
  No trace was written, so this reading was not confirmed.
- The verdict lines are in ``tools/logs/rtl_trials_833.txt``.

None of the changes was proved, so none was kept.
Release 2.0 keeps the RTL of release 1.1, and the grade is closed by synthesis at 833 ps, SLVT on the failing
cones and the repair settings of release 1.1.
