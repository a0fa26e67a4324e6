Closing sign-off, commit 4cea7b2
================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 4cea7b2 with an empty build folder.
It rebuilt the block from synthesis to GDS and the hand-off views, ran the whole sign-off, which wrote runs/signoff.csv, and then the project's own checks.
The final DEF is byte-identical to the one of the working-tree runs in ``runs/lanes2_layout.rst``.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 58389 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every sign-off check passed, and frozen, antenna, levels, faults and record (with ``--record``) did not apply.
Of the project's own checks, all passed but the three timing-model checks.

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 7.26%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10909 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 100.0%, ...
   liberty_slow       FAIL  LIBERTY slow FAIL: 28 sampled ports, 108 arcs, worst +12.77 ps on m_axis_tready setup fall (limit 1.38 ps), ...
   liberty_typical    FAIL  LIBERTY typical FAIL: 28 sampled ports, 108 arcs, worst +7.72 ps on m_axis_tready setup rise (limit 1.00 ps), ...
   liberty_fast       FAIL  LIBERTY fast FAIL: 28 sampled ports, 108 arcs, worst +5.94 ps on m_axis_tready setup fall (limit 1.00 ps), ...

The timing models put the setup of ``m_axis_tready`` 12.8 ps (SS), 7.7 ps (TT) and 5.9 ps (FF) above the layout's own timing of the same port, and every other compared arc agrees within its limit.
``m_axis_tready`` is the only sampled input with logic between the port and its registers (seven cells into about 400 register pins).

The model's first table point equalled the path that the model-writing session itself timed, through ``_44335_`` (OA332x1), whose inputs A1, B1 and C1 all sit on one net.
That session's timer took those inputs as switching together and added 11.05 ps to the gate's falling delay, 11.6 ps with the late derate, while sign-off's timer and the cell tables take the inputs one at a time.
Slew, load, clock path and setup time agreed within 0.1 ps at every pin of the path, so the difference was that term alone.
The layout's figure is the signed-off one, so the models were wrong and the check right.
The sessions that write the models now set the timer to take such inputs one at a time (``tools/view_timer.tcl``, commits fe26b79 and bcbafcd).
The check is unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF (ps)
     - +34.3 / +218.1 / +269.5
   * - hold, func, SS / FF (ps)
     - +21.3 / +9.3
   * - setup, shift, SS (ps)
     - +875.3 (``rst_n`` into the synchronizer, bound by one period)
   * - port skew at SS (ps)
     - 7.0, at most 47.2
   * - clock skew, SS / TT / FF (ps)
     - 22.7 / 18.5 / 18.2, mean insertion 200.6 / 148.2 / 119.3
   * - static drop, VDD / VSS
     - 2.67% / 2.10%
   * - power on the workload, TT (mW)
     - 61.9, of which 35.9 the SRAMs
   * - tone_cycles / channel_cycles
     - 369 / 92,821
   * - placed cells (own count after routing)
     - 49,808, with 4,709 taps and end caps, 53.0%
   * - synthesized cells (sign-off's count)
     - 41,349
   * - die
     - 210.384 x 151.200 um, 31,810 um2
   * - coverage, lines / branches
     - 100% (895) / 100% (433)
   * - mutants, all / control
     - 29 of 30 / 19 of 20

Worst paths
-----------

The lists below come from ``make paths``, which times the final layout with the flow's own extraction at one corner a session.
Its setup slack at SS reads 7 ps lower than sign-off's, which extracts again.
Logic depth counts the cells between the launching register (or port) and the capturing pin.

.. list-table:: Setup, func, SS
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - depth
     - what limits it
   * - +27.1
     - ``u_lane[1].product_im[0]``
     - ``u_lane[1].sum_im[32]``
     - 25
     - the 33-bit subtraction of the cross product in the sum stage, a ripple of full adders and majority cells
   * - +28.3
     - ``u_normalize.exponent[0]``
     - ``u_normalize.coefficient_im[2][6]``
     - 15
     - the exponent's fan-out of 40 into the coefficient shifter, a cascade of AO32 and AO332 selects
   * - +29.3
     - ``u_lane[1].factor_b[9]``
     - ``u_lane[1].product_re[22]``
     - 20
     - the 16 x 17 multiplier array of the first multiply stage
   * - +29.5
     - ``u_normalize.exponent[0]``
     - ``u_normalize.coefficient_im[1][6]``
     - 15
     - the same shifter as the second path
   * - +29.5
     - ``u_normalize.exponent[0]``
     - ``u_normalize.coefficient_re[2][6]``
     - 15
     - the same shifter as the second path

Sign-off's own worst setup path is the second one, at +34.3 ps.

.. list-table:: Hold, func, FF
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - depth
     - what limits it
   * - +9.0
     - ``s_axis_tdata[107]``
     - ``u_ingest.input_data[107]``
     - 1
     - the minimum input delay of zero at the mean clock arrival against a register clocked later than the mean, with only the port buffer between
   * - +9.3
     - ``scan_in[6]``
     - ``u_feedback.bank_amplitude[1][30]`` (SI)
     - 1
     - the same, on a scan input
   * - +10.3
     - ``s_axis_tvalid``
     - ``u_ingest.input_tvalid``
     - 2
     - the same
   * - +12.3
     - ``scan_in[13]``
     - ``u_ingest.input_data[48]`` (SI)
     - 2
     - the same
   * - +12.9
     - ``s_axis_tdata[116]``
     - ``u_ingest.input_data[116]``
     - 1
     - the same

In ``shift`` at SS the worst path is ``rst_n`` into ``u_reset_sync.stage1_n``, +875.2 ps against its one-period bound (+875.3 ps in sign-off), with one buffer between.
The worst path timed by ``scan_clk`` runs from ``m_axis_tready`` to ``u_output_stream.m_axis_tdata[16]`` with 2,615.8 ps to spare (depth 6), because the shift period is 4 ns.

Global route
------------

.. list-table:: Global route after repair
   :header-rows: 1

   * - layer
     - usage
     - gcell edges over the adjusted capacity
   * - M2
     - 15.4%
     - 223
   * - M3
     - 20.3%
     - 0
   * - M4
     - 32.7%
     - 196
   * - M5
     - 13.4%
     - 0
   * - M6
     - 39.3%
     - 1,052
   * - M7
     - 13.1%
     - 0
   * - all
     - 21.8%
     - 1,471 tracks over on 1,253 edges

The congestion is counted against the capacity less the 25% kept for detailed routing, and no edge lacks real tracks.
Most of it is on M6, which carries the 288 pass-through wires over the feedback group.
The tightest gcells, at (116.3, 62.7) to (118.6, 65.0) um, are at the south edge of bank 1's own SRAM, where the register-file strip meets the SRAM read data, and no gcell is above what detailed routing can fill.
Detailed routing ended with 0 violations.

Bench
-----

The bench check ran the 15 runs of design.json and passed, with tone_cycles 369 and channel_cycles 92,821.
The latency monitor's worst figure was 408 cycles against the bound of 512, in ``test=slow``, and every tone matched the model bit for bit.
Before this run the monitor and the three directed runs were seen to fail on two RTL copies under build/, run with the same bench and not kept:

- a preload that waits for the next tone: ``test=idle`` failed at tone 249 ("has not left 513 cycles after the tone before"), ``test=reconfigure`` at tone 70, the last tone before a configuration packet, ``test=slow`` at tone 31 and ``test=workload`` at tone 249;
- a no-op configuration that closes a bank: ``test=reconfigure`` failed with "tone 76 left before the beat that closes its bank".

ECO
---

The ECO stage ran without sign-off parasitics and passed the routed database through, since the layout met every target.
Its repair branch has not run on any layout.
