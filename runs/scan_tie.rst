Scan output tie before stitching
================================

The RTL drives ``scan_out`` low until the chains are stitched, and the synthesized netlist carries that tie into
the layout, where the stitching takes it out again.
With ``assign scan_out = 16'd1`` in ``rtl/hawthorn_nse.sv`` every test in CI passed at commit 4d6261c.

Cause
-----

No test read ``scan_out`` before stitching.

- The bench leaves ``scan_out`` unread, on the RTL and on the netlists.
- The synthesis proof compares the netlist with the same RTL, so a changed tie is equal on both sides.
- The placed proof takes ``scan_out`` off the reference and off the stitched netlist, because the stitching gives
  each bit a new driver.
- The scan shift simulation runs on the stitched netlist, which no longer holds the tie.

What the stitched layout shows
------------------------------

We ran the flow at 4 threads through scan stitching twice, from 4d6261c and from 4d6261c with the change of
``tests/cases/scan_tie/scan_out_high.patch``.

.. list-table::
   :header-rows: 1

   * - figure
     - 4d6261c
     - with the patch
   * - synthesized cells
     - 33,901
     - 33,902 (one ``TIEHIx1`` more)
   * - instances after stitching
     - 43,154
     - 43,410
   * - global placement, final overflow
     - 0.0996
     - 0.0990
   * - tie-high cells after stitching
     - 0
     - 0
   * - driver of ``scan_out[0]`` after stitching
     - last flop of chain 0
     - last flop of chain 0 (``u_solver.u_lane[0].sticky_re``, pin QN)

The stitching disconnects every ``scan_out`` bit from its old driver and removes the cells that drove nothing else,
so the tie-high cell and its buffer leave with it.
On the patched layout the placed proof (``make equiv-placed``) gave EQUIVALENT, and the scan shift simulation
(``make scan-sim``) passed, with 16 chains and 256 pattern bits each.
The two layouts differ in placement, sizing and buffering, since timing-driven global placement started from
netlists that differ by one cell, and 5,221 of 10,910 flops sit on another chain.
No port of the stitched block shows the patch, so the tie can only be tested before stitching.

Test
----

``tests/scan_tie_tb.sv`` (``make scan-tie``) samples ``scan_out`` at every falling edge.
The run has 3,000 cycles of random traffic on both streams with a reset in the middle, 700 shift cycles with
``scan_en`` high and random ``scan_in``, and a reset and 1,500 cycles of traffic after them.
It fails when any bit is not a known 0, and also when the run has no shift or no transfer on either stream.
The rule runs it on a copy of the RTL and then on the synthesized netlist (or ``SCAN_TIE_NETLIST``), and CI runs it
after the flow.

.. list-table:: ``make scan-tie`` in CI, clean clone of b6c7847 (run ``ci_b6c7847``), and on the bad inputs
   :header-rows: 1

   * - source
     - result
   * - RTL
     - ``SCAN TIE PASS: scan_out low at all 5216 falling edges, 700 in shift and 15 in reset``
   * - synthesized netlist
     - the same line, with 101 ingest and 81 output transfers as on the RTL
   * - RTL with ``scan_out_high.patch``
     - ``SCAN TIE FAIL: scan_out not low at 5216 of 5216 falling edges``
   * - synthesized netlist of the patched RTL, by ``SCAN_TIE_NETLIST`` (the RTL step passes first)
     - the same failure line

CI passed on that clone in about 8 minutes, 4 seconds of it in the new check.

Sign-off with the new check
---------------------------

``make signoff`` at 8 threads in a clean clone of f7820c0 (run ``signoff_f7820c0``) rebuilt the release 2.4 final
DEF (SHA-256 0590a8bc...) and gave the slack, power and cycle figures of ``record_abe645e``.

.. code-block:: text

   hawthorn_nse       PASS  SIGNOFF PASS hawthorn_nse: 30 passed; not applicable: frozen, antenna, levels, faults (exit 0)
   hawthorn_nse_1200  PASS  SIGNOFF PASS hawthorn_nse_1200: 30 passed; not applicable: frozen, antenna, levels, faults (exit 0)
   scan_tie           PASS  SCAN TIE PASS: scan_out low at all 5216 falling edges, 700 in shift and 15 in reset on the synthesized netlist
   all passed

All 21 own checks passed, and the run took 64 minutes.
``SCAN_TIE_NETLIST`` came after this run, and its default is the netlist that the run used.

Not checked
-----------

The bench does not compare its stream outputs with the model, since its beats are random.
The RTL has no shift function, so its shift cycles only show that ``scan_en`` leaves the tie alone.
The patched layouts were taken only as far as scan stitching, and at 4 threads rather than the release's 8.
