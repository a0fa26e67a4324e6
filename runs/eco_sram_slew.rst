SRAM input slew ECO (release 2.3)
=================================

Release 2.3 is the layout of releases 2.1 and 2.2 with one timing ECO on its routed database.
In that layout ten write data pins of the output SRAMs saw more transition than the SRAM view is characterized for.
The ECO buffers the nets that cause it, and leaves every other cell, wire, the clock tree, the pins and the outline as they were.
The RTL, the bench, the constraints and the layout stages are those of release 2.2, and ``make`` still rebuilds the 2.1 layout with its digests.

Check on the 2.1 layout
-----------------------

The SRAM view's tables end at 227 ps of input transition, as does its default maximum transition, and the view sets no limit on its input pins.
The timer applies the default maximum transition to output pins only, so the flow's repair and sign-off's slew check never looked at these pins.
``make sram-pins`` (``scripts/sram_pin_check.tcl`` and ``.py``) reads sign-off's extraction of a layout at SS, TT and FF, and reports each SRAM input's transition and each SRAM output's load against the view's range, with the driver of the net.
On the 2.1 layout, rebuilt with its 2.1 digests, ``make sram-pins RELEASE=2.2`` failed:

.. code-block:: text

   FAIL SS u_output_buffer.u_sram0.u_ram/wd_in[10] transition_ps 255.7 limit 227.0 driver _35987_/Y:INVx4_ASAP7_75t_R net _11850_
   FAIL SS u_output_buffer.u_sram0.u_ram/wd_in[11] transition_ps 251.7 limit 227.0 driver _35988_/Y:INVx4_ASAP7_75t_R net _11851_
   FAIL SS u_output_buffer.u_sram0.u_ram/wd_in[13] transition_ps 251.9 limit 227.0 driver _35990_/Y:INVx4_ASAP7_75t_R net _11853_
   FAIL SS u_output_buffer.u_sram0.u_ram/wd_in[2] transition_ps 239.3 limit 227.0 driver _35979_/Y:INVx4_ASAP7_75t_R net _11842_
   FAIL SS u_output_buffer.u_sram0.u_ram/wd_in[3] transition_ps 241.6 limit 227.0 driver _35980_/Y:INVx4_ASAP7_75t_R net _11843_
   FAIL SS u_output_buffer.u_sram1.u_ram/wd_in[10] transition_ps 259.5 limit 227.0 driver _35987_/Y:INVx4_ASAP7_75t_R net _11850_
   FAIL SS u_output_buffer.u_sram1.u_ram/wd_in[11] transition_ps 255.4 limit 227.0 driver _35988_/Y:INVx4_ASAP7_75t_R net _11851_
   FAIL SS u_output_buffer.u_sram1.u_ram/wd_in[13] transition_ps 255.6 limit 227.0 driver _35990_/Y:INVx4_ASAP7_75t_R net _11853_
   FAIL SS u_output_buffer.u_sram1.u_ram/wd_in[2] transition_ps 242.1 limit 227.0 driver _35979_/Y:INVx4_ASAP7_75t_R net _11842_
   FAIL SS u_output_buffer.u_sram1.u_ram/wd_in[3] transition_ps 243.4 limit 227.0 driver _35980_/Y:INVx4_ASAP7_75t_R net _11843_
   FAIL TT u_output_buffer.u_sram1.u_ram/wd_in[10] transition_ps 229.0 limit 227.0 driver _35987_/Y:INVx4_ASAP7_75t_R net _11850_
   FAIL TT u_output_buffer.u_sram1.u_ram/wd_in[13] transition_ps 227.9 limit 227.0 driver _35990_/Y:INVx4_ASAP7_75t_R net _11853_
   SRAM PINS FAIL: 12 faults in 4806 pin readings at SS, TT and FF

The check was also seen to fail on copies of the ECO layout's tables: with the TT row of ``u_sram0``'s ``wd_in[7]`` removed (``missing from the table``), with no FF table (``no table for FF``), and with one read data load edited to 612 fF (one fault on ``rd_out``).

Cause
-----

Every one of these nets, and the nine others above 85% of the limit at SS, has the same shape (``scripts/sram_nets.py`` on the 2.1 final DEF):

- The driver is the inverter that synthesis put behind the QN output of the output buffer's write data register (``u_output_buffer.sram_write_data[n]``). Synthesis mapped it as INVx1, and the timing-driven global placement sized it to INVx4.
- The register's D input comes, through an inverter, from lane 0's gather register (``u_solver.u_lane[0].gen_gather.held[n]``), which the bit-slice script places in the west half of the datapath band (x = 21 to 43 um, y = 44.8 um for these bits). Global placement put each write data register 30 to 35 um north of it (x = 38 to 49 um, y = 76 to 78 um), and its output inverter within 30 um of the register.
- The net has no other load than ``wd_in[n]`` of both output SRAMs, whose pins face each other across the 18 um channel at x = 175 to 194 um in the south-east corner.
- The routed net is 158 to 201 um long, mostly on M4 and M6, so 37 to 43 fF hang on one INVx4 and the far end of the wire is slow. The driver's own output pin stays within the PDK's 320 ps limit, which is all that the repair and sign-off read.

.. list-table:: The 14 nets on the 2.1 layout (``scripts/sram_nets.py``; the route is the whole routed net, both branches; SS is the worse of the two SRAM pins on sign-off's extraction)
   :header-rows: 1

   * - net (pin)
     - driver
     - driver at (um)
     - register at (um)
     - route (um)
     - by layer (um)
     - SS (ps)
   * - ``_11850_`` (wd_in[10])
     - ``_35987_`` INVx1 to INVx4
     - 39.7, 61.3
     - 38.4, 77.2
     - 194.7
     - M2 2.6, M4 72.4, M5 32.4, M6 79.0, M7 7.8
     - 259.5
   * - ``_11853_`` (wd_in[13])
     - ``_35990_`` INVx1 to INVx4
     - 44.4, 62.4
     - 43.1, 77.2
     - 175.0
     - M2 12.1, M3 1.7, M4 105.0, M5 6.2, M6 32.1, M7 17.9
     - 255.6
   * - ``_11851_`` (wd_in[11])
     - ``_35988_`` INVx1 to INVx4
     - 41.6, 61.3
     - 39.9, 76.4
     - 185.3
     - M2 4.2, M3 2.6, M4 102.1, M5 12.6, M6 45.7, M7 18.0
     - 255.4
   * - ``_11843_`` (wd_in[3])
     - ``_35980_`` INVx1 to INVx4
     - 39.5, 62.6
     - 38.5, 78.3
     - 180.8
     - M2 9.2, M3 1.8, M4 50.0, M5 8.6, M6 95.0, M7 16.2
     - 243.4
   * - ``_11842_`` (wd_in[2])
     - ``_35979_`` INVx1 to INVx4
     - 39.8, 59.7
     - 38.4, 76.1
     - 178.9
     - M4 105.4, M5 8.5, M6 48.2, M7 16.4
     - 242.1
   * - ``_11849_`` (wd_in[9])
     - ``_35986_`` INVx1 to INVx4
     - 41.6, 61.0
     - 40.2, 76.1
     - 178.8
     - M2 1.4, M4 35.4, M5 7.1, M6 115.2, M7 19.2
     - 223.9
   * - ``_11856_`` (wd_in[16])
     - ``_35993_`` INVx1 to INVx4
     - 47.9, 77.5
     - 46.5, 77.5
     - 200.5
     - M4 55.4, M5 20.5, M6 90.2, M7 34.2
     - 221.7
   * - ``_11848_`` (wd_in[8])
     - ``_35985_`` INVx1 to INVx4
     - 39.9, 62.1
     - 38.4, 77.5
     - 177.6
     - M4 66.3, M5 7.4, M6 87.3, M7 16.6
     - 220.2
   * - ``_11854_`` (wd_in[14])
     - ``_35991_`` INVx1 to INVx4
     - 45.8, 48.3
     - 44.9, 77.8
     - 157.8
     - M2 6.3, M3 2.3, M4 96.6, M5 7.6, M6 44.9
     - 215.8
   * - ``_11847_`` (wd_in[7])
     - ``_35984_`` INVx1 to INVx4
     - 44.0, 60.5
     - 38.4, 75.9
     - 175.2
     - M4 44.5, M5 5.5, M6 104.9, M7 20.2
     - 212.5
   * - ``_11844_`` (wd_in[4])
     - ``_35981_`` INVx1 to INVx4
     - 44.0, 61.6
     - 40.7, 76.7
     - 177.1
     - M4 45.6, M5 10.7, M6 104.0, M7 16.2
     - 208.2
   * - ``_11845_`` (wd_in[5])
     - ``_35982_`` INVx1 to INVx4
     - 41.6, 61.6
     - 38.4, 77.0
     - 177.0
     - M4 35.1, M5 3.7, M6 116.9, M7 21.2
     - 207.9
   * - ``_11841_`` (wd_in[1])
     - ``_35978_`` INVx1 to INVx4
     - 44.1, 62.4
     - 43.0, 77.5
     - 178.1
     - M4 24.2, M5 3.6, M6 125.5, M7 23.9
     - 206.2
   * - ``_11858_`` (wd_in[18])
     - ``_35995_`` INVx1 to INVx4
     - 49.6, 61.8
     - 48.5, 77.5
     - 165.9
     - M2 4.9, M4 33.9, M5 6.7, M6 105.3, M7 14.5
     - 201.7

Fix
---

``flow/eco_sram_slew.tcl`` (``make eco-layout``) reads the rebuilt 2.1 final database into ``build/hawthorn_nse_eco/`` with sign-off's extraction of it at SS and FF, and:

1. finds every net with an SRAM input above 85% of the limit at SS (192.9 ps), 14 nets;
2. removes the fill, and puts one BUFx3 on each net at the mean place of its SRAM pins, driving both of them (``insert_buffer -load_pins``);
3. legalizes with every existing cell locked, so only the 14 buffers move, each within half a micron of its target in the channel;
4. destroys the wires of the nets whose pins changed (the 14 old nets and the 14 new ones) and routes them again by incremental global routing and detailed routing;
5. fills again, checks placement, routing (0 violations) and antennas, and writes the final database, DEF and netlist.

The buffer was sized from the load: two SRAM pins (10 fF) and the channel crossing make about 13 fF, where BUFx3 gives 81 ps at SS with a 260 ps input edge, a third of the limit.
BUFx2 would give about 115 ps, and a larger buffer would load the long wire more.
The long wire now ends at the buffer's input, which reads up to 199 ps at TT in sign-off's slew check against the PDK's 320 ps.
The threshold of 85% also took ``wd_in[18]`` (201.7 ps), so that the worst SRAM input left untouched is ``wd_in[6]`` at 191 ps, 16% under the limit.
The first try took the nets above 90%, and its own check after routing (with the router's extraction, which reads about 8% more capacitance than sign-off's) found ``wd_in[18]`` at 206.5 ps. That try also buffered only the SRAM pin over the threshold, which split ``wd_in[1]`` between two drivers. The script was changed to take 85% and every SRAM pin of a chosen net, and the stage now judges its result against the limit itself, leaving the verdict to ``make sram-pins``.

A faster edge shortens the path into the SRAM, so the hold of every touched pin was read at FF with ``make sram-paths`` (typical and scaled SRAM views) on the ECO layout, and with the same sessions (``scripts/sram_paths.tcl`` at FF and 943 ps) on the 2.1 layout. The buffer's delay outweighs the shorter wire and the faster edge, so every touched pin gained 10 to 15 ps, and the worst, ``wd_in[16]``, reads +48.5 ps with the typical view against the floor of +8.8 ps.

Before and after
----------------

.. list-table:: Touched pins, worse of the two SRAMs (sign-off's extraction; route after is the old net to the buffer plus the new net; hold at FF at 943 ps with the typical and the scaled SRAM view)
   :header-rows: 1

   * - pin
     - route before (um)
     - SS / TT / FF before (ps)
     - FF hold before (ps)
     - buffer
     - route after (um)
     - SS / TT / FF after (ps)
     - FF hold after (ps)
   * - wd_in[1]
     - 178.1
     - 206.2 / 173.4 / 158.7
     - 40.9 / 50.1
     - ``sram_slew_buffer14814``
     - 168.5 + 18.9
     - 52.9 / 33.7 / 23.9
     - 56.2 / 65.7
   * - wd_in[2]
     - 178.9
     - 242.1 / 210.7 / 196.5
     - 56.4 / 65.5
     - ``sram_slew_buffer14815``
     - 170.1 + 19.1
     - 53.3 / 34.0 / 24.1
     - 69.3 / 78.8
   * - wd_in[3]
     - 180.8
     - 243.4 / 212.8 / 198.3
     - 55.1 / 64.2
     - ``sram_slew_buffer14816``
     - 171.8 + 19.5
     - 53.6 / 34.2 / 24.3
     - 68.0 / 77.5
   * - wd_in[4]
     - 177.1
     - 208.2 / 178.0 / 164.3
     - 40.7 / 49.8
     - ``sram_slew_buffer14817``
     - 168.3 + 19.1
     - 53.0 / 33.7 / 23.8
     - 55.5 / 64.9
   * - wd_in[5]
     - 177.0
     - 207.9 / 175.3 / 160.7
     - 42.8 / 51.9
     - ``sram_slew_buffer14818``
     - 168.0 + 19.4
     - 52.7 / 33.5 / 23.7
     - 58.1 / 67.6
   * - wd_in[7]
     - 175.2
     - 212.5 / 180.5 / 166.6
     - 47.1 / 56.2
     - ``sram_slew_buffer14819``
     - 165.7 + 18.7
     - 53.0 / 33.6 / 23.8
     - 60.7 / 70.2
   * - wd_in[8]
     - 177.6
     - 220.2 / 189.2 / 174.7
     - 45.1 / 54.2
     - ``sram_slew_buffer14820``
     - 168.4 + 19.2
     - 53.1 / 33.8 / 24.0
     - 59.6 / 69.0
   * - wd_in[9]
     - 178.8
     - 223.9 / 192.2 / 177.9
     - 48.8 / 57.9
     - ``sram_slew_buffer14821``
     - 169.6 + 19.4
     - 52.9 / 33.6 / 23.9
     - 62.8 / 72.2
   * - wd_in[10]
     - 194.7
     - 259.5 / 229.0 / 214.8
     - 61.3 / 70.4
     - ``sram_slew_buffer14822``
     - 184.9 + 19.1
     - 53.8 / 34.3 / 24.2
     - 73.1 / 82.5
   * - wd_in[11]
     - 185.3
     - 255.4 / 224.7 / 211.2
     - 63.0 / 72.1
     - ``sram_slew_buffer14823``
     - 176.1 + 19.0
     - 53.1 / 33.8 / 23.9
     - 73.6 / 83.1
   * - wd_in[13]
     - 175.0
     - 255.6 / 227.9 / 214.9
     - 61.0 / 70.2
     - ``sram_slew_buffer14824``
     - 165.6 + 18.8
     - 53.0 / 33.8 / 24.0
     - 69.5 / 78.9
   * - wd_in[14]
     - 157.8
     - 215.8 / 185.6 / 173.0
     - 50.1 / 59.3
     - ``sram_slew_buffer14825``
     - 148.4 + 18.8
     - 53.8 / 34.1 / 24.1
     - 60.8 / 70.2
   * - wd_in[16]
     - 200.5
     - 221.7 / 193.3 / 180.6
     - 36.4 / 45.5
     - ``sram_slew_buffer14826``
     - 191.5 + 19.0
     - 52.9 / 33.7 / 23.9
     - 48.5 / 57.9
   * - wd_in[18]
     - 165.9
     - 201.7 / 170.9 / 157.4
     - 41.7 / 50.8
     - ``sram_slew_buffer14827``
     - 157.1 + 19.3
     - 52.5 / 33.4 / 23.6
     - 55.8 / 65.3

After the ECO every SRAM pin passes (``make sram-pins`` on the ECO layout, in run ``record_0d0bcfb``):

.. code-block:: text

   FF wd_in    transition_ps   140.7 limit  227.0 at u_output_buffer.u_sram1.u_ram/wd_in[36] driver _36013_/Y:INVx4_ASAP7_75t_R
   SS wd_in    transition_ps   191.4 limit  227.0 at u_output_buffer.u_sram1.u_ram/wd_in[6] driver _35983_/Y:INVx4_ASAP7_75t_R
   TT wd_in    transition_ps   154.0 limit  227.0 at u_output_buffer.u_sram1.u_ram/wd_in[6] driver _35983_/Y:INVx4_ASAP7_75t_R
   SRAM PINS PASS: 4806 pin readings at SS, TT and FF within the view's range

The ECO adds 14 cells and routes 28 nets again (sign-off's frozen figures), with 0 cells moved, removed or resized.
No other net changed its wires. The placed cell count goes from 44,962 to 44,976 and the SLVT share stays at 15.01%.
The worst setup and hold slack of sign-off are those of release 2.2 at SS, and at TT and FF the func setup reads 0.5 ps lower. The sign-off port budgets are counted from the register nearest the mean clock arrival, which moved by less than 1 fs and is now another register at TT and FF.

Sign-off
--------

All four configurations gave SIGNOFF PASS in run ``record_0d0bcfb``, the ECO ones with the frozen table and the ECO goals (``runs/record_11b134d.rst`` has this run and the release's record run):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 432 s
   PASS  electrical   13 of 13 items passed, 490 s
   PASS  slack        36 of 36 items passed, 519 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS hawthorn_nse-eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  frozen       7 of 7 items passed, 369 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS hawthorn_nse_1200-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals check of each ECO configuration held cells_moved 0, cells_removed 0, cells_added 14 (at most 14) and nets_rerouted 28 (at most 28), beside the throughput, power and die goals of the locked limits.
Sign-off's electrical check reads the new buffers' inputs at 0.199 ns at TT and 0.184 ns at FF, the worst slew of those corners, against 0.32 ns.
On the same build, ``signoff run signoff/hawthorn_nse_eco.toml --release`` and ``signoff run signoff/hawthorn_nse_1200_eco.toml --release`` (runs ``release_0d0bcfb`` and ``release_0d0bcfb_1200``) gave SIGNOFF PASS with nothing pending:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 264 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse-eco: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       7 of 7 items passed, 313 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse_1200-eco: 31 passed; not applicable: antenna, levels, faults

What failed or went unchecked
-----------------------------

- The first ECO run (described under Fix) left ``wd_in[18]`` over the stage's own threshold and split one net between two drivers; it was not kept.
- The SRAM view is typical only, so every SRAM figure here is an estimate, and the slew limit is read at SS and FF against the typical tables.
- The buffer's sizing was read from the PDK's tables at one load and one input slew, not swept.
- The ECO stage's repeatability was seen at 8 threads, where the record run's ECO layout equals the working build's; another thread count may route the 28 nets differently.
