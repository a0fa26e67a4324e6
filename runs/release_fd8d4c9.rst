Whole sign-off runs
===================

Both runs built the layout with ``make signoff`` in a fresh clone with an empty build folder, on 8 threads, and ran the whole sign-off on it.

First run, commit 8fba7c9
-------------------------

The run ended in SIGNOFF FAIL with 27 checks passed and three failed.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 9 ports meet logic with no buffer or pad between: m_axis_tready, rst_n, scan_out[0], scan_out[10], scan_out[11] and 4 more
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hawthorn_nse: run once with --record, and commit it

- The configuration gave ``rst_n`` a second crossing entry for mode ``shift``, which the check never searches, so the entry matched nothing. It was removed.
- Repair had buffered most ports, but ``m_axis_tready`` and ``rst_n`` went straight to logic, and the scan outputs were stitched onto the last flops after the port buffers. Detailed placement now buffers every port but the clock with a BUFx4f (438 input and 436 output buffers), releasing the dont-touch scripted registers on port nets for the insertion.
- The figures had no record yet.

Everything else passed, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 8fba7c9
     - commit fd8d4c9
   * - setup slack, func, SS (ps)
     - +23.6
     - +40.0
   * - hold slack, func, FF (ps)
     - +7.2
     - +10.9
   * - hold slack, func, SS (ps)
     - +24.1
     - +32.2
   * - setup slack, shift, SS (ps)
     - +908.6
     - +880.9
   * - clock skew / latency at SS (ps)
     - 17.0 / 199.1
     - 15.5 / 206.6
   * - static drop VDD / VSS
     - 1.70% / 1.77%
     - 2.08% / 1.60%
   * - power on the workload (mW)
     - 65.2
     - 65.4
   * - placed cells
     - 60,364
     - 60,650
   * - utilization
     - 53.6%
     - 53.7%
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0

Second run, commit fd8d4c9
--------------------------

The layout at commit fd8d4c9 was built the same way, and the sign-off ran on it with ``--record``, which wrote ``runs/signoff.csv`` (run ``record_fd8d4c9``).
A run without ``--record`` on the same layout had passed every check it reached before it was stopped for this one.

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 2.0804 % (at most 3), 14.6 mV at load_slew6722 (124.038, 154.71)
           drop/VSS 1.5987 % (at most 3), 11.2 mV at sram_clock_buffer_3 (102.33, 154.44)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           29 of 30 caught, 19 of 20 caught in control logic
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tone_cycles=262 bench_channel_cycles=66075 synth_cells=50844 power_mw=65.426 setup_slack_ns=0.040025 hold_slack_ns=0.0109
   SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst drop sits at the north end of the channel between the bank 1 SRAMs, under a single M9 strap of each net.

The project's own checks ran on the same layout with ``scripts/signoff_own.sh``.

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 12.52%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  21 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (11787 registers, 6 SRAMs)

The clock tree check read insertion delays of 215.5, 158.5 and 128.1 ps and skews of 17.1, 14.8 and 15.4 ps at the slow, typical and fast corners, and the SRAM clocks 2.5 to 4.8 ps after the registers' mean.

Not checked: antennas (the kit's technology LEF has no antenna rules), and the SRAMs' own timing beyond their typical view, so every figure that rests on an SRAM path or its power is an estimate.
