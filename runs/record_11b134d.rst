Release 2.3 record runs
=======================

Two runs of ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, each in a clean clone with ``build/`` a link to an
empty folder outside it, built the 2.1 layout from the checkout (synthesis to GDS), ran sign-off's extraction of it,
built the SRAM slew ECO on that database in ``build/hawthorn_nse_eco/`` (``runs/eco_sram_slew.rst``), extracted the
ECO layout, wrote its views and hand-off, and ran the whole sign-off of all four configurations, two at a time, one on
each layout: ``hawthorn_nse`` with ``hawthorn_nse-eco`` at 943 ps, then ``hawthorn_nse_1200`` with
``hawthorn_nse_1200-eco`` at 833 ps. The project's own checks then ran on the ECO layout.

First run, commit 0d0bcfb
-------------------------

Run ``record_0d0bcfb`` took 146 minutes, beside other work on the machine.
All four configurations gave SIGNOFF PASS: the frozen ones with 29 checks passed (frozen, antenna, levels, faults
not applicable, record written) and the ECO ones with 30 (antenna, levels, faults not applicable, record written).
The record check wrote 15 figures for each configuration to runs/signoff.csv. The rows of ``hawthorn_nse`` and
``hawthorn_nse_1200`` came out unchanged, the ``hawthorn_nse-eco`` rows of release 1.1 (61.9 mW, the 1.0 layout)
were replaced by this release's, and ``hawthorn_nse_1200-eco`` rows were added.

The last line of each run:

.. code-block:: text

   SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO configurations' frozen and goals lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 432 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 369 s
   PASS  goals        9 of 9 items passed, 0 s

Every own check passed on the ECO layout except the hand-off timing:

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 15.01%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10909 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, M5
   liberty_slow       PASS  LIBERTY slow PASS: 874 ports, 3492 arcs, worst +0.22 ps on scan_in[3] setup rise (limit 1.00 ps), 2 under a path delay not co
   liberty_typical    PASS  LIBERTY typical PASS: 874 ports, 3492 arcs, worst -0.20 ps on scan_in[3] hold rise (limit 1.00 ps), 2 under a path delay not 
   liberty_fast       PASS  LIBERTY fast PASS: 874 ports, 3492 arcs, worst -0.44 ps on sample_bus_out[285] early fall (limit 1.84 ps), 2 under a path del
   views_timing       FAIL  VIEWS FAIL: 24 of 24 figures compared, largest gain over sign-off +1.24 ps (func setup at TT, 943 ps), limit 0.01 ps, 2 fault
   sram_paths         PASS  SRAM PATHS PASS: no negative slack on any path into or out of the six SRAMs at SS and FF at 943 and 833 ps (estimates)
   sram_pins          PASS  SRAM PINS PASS: 4806 pin readings at SS, TT and FF within the view's range
   word_index         PASS  WORD INDEX PASS: 12 runs on the RTL, 1023508 idle cycles checked, 28 s
   word_index_proof   PASS  WORD INDEX PROOF PASS: outputs equal with tests/cases/word_index/mutant_91.patch, proved by k-induction, 3 s
   footprint          PASS  FOOTPRINT PASS: 0 faults against tests/cases/footprint/release_1.0.tsv
   ir_placed          PASS  IR PLACED PASS: limit 2.8% on each rail

``make views-timing`` read the views' func setup at TT 1.24 ps better than sign-off at both periods:

.. code-block:: text

   mode   period corner  setup views  sign-off    gain    hold views  sign-off    gain
   func      943 SS          +138.48   +138.48   -0.00         +33.76    +33.76   -0.00
   func      943 TT          +245.07   +243.83   +1.24         +22.87    +22.87   +0.00
   func      943 FF          +294.95   +295.13   -0.18         +10.50    +10.50   -0.00
   func      833 SS           +28.48    +28.48   -0.00         +33.76    +33.76   -0.00
   func      833 TT          +135.07   +133.83   +1.24         +22.87    +22.87   +0.00
   func      833 FF          +184.95   +185.13   -0.18         +10.50    +10.50   -0.00
   FAULT func setup at TT, 943 ps: the views read +245.07 ps, sign-off +243.83 ps
   FAULT func setup at TT, 833 ps: the views read +135.07 ps, sign-off +133.83 ps
   VIEWS FAIL: 24 of 24 figures compared, largest gain over sign-off +1.24 ps (func setup at TT, 943 ps), limit 0.01 ps, 2 faults

Each corner's SDC in the views is written by reading ``constraints/func.sdc`` on the final layout, and the port
budgets count from the register nearest the mean clock arrival (``at_mean_arrival`` of sign-off's SDC procedures).
The worst TT path starts at ``m_axis_tready``. At TT the views' SDC named
``u_solver.u_normalize.coefficient_operand[35]``, which the router's timer had chosen, and sign-off named
``u_output_buffer.status_array[26].bits[34]``. The budget counts from the named register's own clock arrival in
each analysis, so the other choice moved the worst TT setup by 1.24 ps. In release 2.2 the same choice had gone
the other way (the views 1.30 ps worse), which the check allows. An OpenROAD session that reads the DEF, the corner's cells
and sign-off's SPEF chose sign-off's register at TT and FF, with and without ``scan_en`` held low.
Commit 0ccfc3f writes each corner's SDC in OpenROAD from the final DEF, and 11b134d gives each mode a session of its
own, because OpenSTA keeps a port's input delay with a reference pin across ``set_mode``. The layout, the sign-off
configurations and every other view are unchanged.

Record run, commit 11b134d
--------------------------

Run ``record_11b134d`` took 152 minutes, beside the local CI run of the same commit.
All four configurations gave SIGNOFF PASS with the checks of the first run, and every own check passed on the ECO
layout:

.. code-block:: text

   SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 15.01%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10909 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, M5
   liberty_slow       PASS  LIBERTY slow PASS: 874 ports, 3492 arcs, worst +0.22 ps on scan_in[3] setup rise (limit 1.00 ps), 2 under a path delay not co
   liberty_typical    PASS  LIBERTY typical PASS: 874 ports, 3492 arcs, worst -0.20 ps on scan_in[3] hold rise (limit 1.00 ps), 2 under a path delay not 
   liberty_fast       PASS  LIBERTY fast PASS: 874 ports, 3492 arcs, worst -0.44 ps on sample_bus_out[285] early fall (limit 1.84 ps), 2 under a path del
   views_timing       PASS  VIEWS PASS: 24 of 24 figures compared, largest gain over sign-off +0.00 ps (shift setup at FF, 943 ps), limit 0.01 ps
   sram_paths         PASS  SRAM PATHS PASS: no negative slack on any path into or out of the six SRAMs at SS and FF at 943 and 833 ps (estimates)
   sram_pins          PASS  SRAM PINS PASS: 4806 pin readings at SS, TT and FF within the view's range
   word_index         PASS  WORD INDEX PASS: 12 runs on the RTL, 1023508 idle cycles checked, 30 s
   word_index_proof   PASS  WORD INDEX PROOF PASS: outputs equal with tests/cases/word_index/mutant_91.patch, proved by k-induction, 5 s
   footprint          PASS  FOOTPRINT PASS: 0 faults against tests/cases/footprint/release_1.0.tsv
   ir_placed          PASS  IR PLACED PASS: limit 2.8% on each rail

Release runs
------------

On the build of ``record_0d0bcfb``, ``signoff run signoff/hawthorn_nse_eco.toml --release`` and
``signoff run signoff/hawthorn_nse_1200_eco.toml --release`` (each with its own ``--out``, at 4 threads, beside that
run's own checks, 54 and 55 minutes) gave SIGNOFF PASS with 31 checks passed, frozen 7 of 7, the goals check 9 of 9,
the record check 17 of 17 against that run's rows of runs/signoff.csv, and nothing pending (runs ``release_0d0bcfb``
and ``release_0d0bcfb_1200``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 264 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse-eco: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       7 of 7 items passed, 313 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse_1200-eco: 31 passed; not applicable: antenna, levels, faults

Commits 0ccfc3f and 11b134d after that build change only how the views' SDC is written, which sign-off does not
read, so these are the release verdicts of release 2.3. They were not run again on the build of ``record_11b134d``.

Rebuild
-------

``make checksums`` gave the same digests on the builds of both runs:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF SHA-256
     - GDS digest without time stamps
   * - frozen 2.1 layout (``build/hawthorn_nse/final``)
     - 8c649714...1d054, as in ``record_30362ad`` and ``record_c5c4d42``
     - 3530b349...bf989, the same
   * - release 2.3 ECO layout (``build/hawthorn_nse_eco/final``)
     - c919762a...bd993
     - f901eb79...8aee

The synthesized netlist equals that of ``record_c5c4d42`` (SHA-256 5901cbb7...).
Both runs' ECO layouts also equal the one that the ECO stage wrote on the working build at the same thread count (8) before the commit, so the ECO repeats exactly, and the records of both runs wrote the same runs/signoff.csv.

Figures of the ECO layout
-------------------------

Sign-off's figures of the ECO layout against those of the frozen layout in the same run (``record_0d0bcfb``; ``record_11b134d`` gave the same figures, as runs/signoff.csv shows):

.. list-table::
   :header-rows: 1

   * - figure
     - 943 ps, frozen / ECO
     - 833 ps, frozen / ECO
   * - power on the workload at TT
     - 39.540 / 39.549 mW
     - 42.271 / 42.280 mW
   * - setup at SS, TT, FF (func)
     - +138.5, +244.3, +295.7 / +138.5, +243.8, +295.1 ps
     - +28.5, +134.3, +185.7 / +28.5, +133.8, +185.1 ps
   * - hold at SS, FF
     - +33.8, +10.5 / the same
     - the same
   * - shift setup at SS
     - +879.9 / the same
     - +769.9 / the same
   * - drop VDD, VSS
     - 1.029%, 1.533% / 1.028%, 1.533%
     - 1.158%, 1.705% / 1.157%, 1.705%
   * - placed cells (floorplan check)
     - 44,962 / 44,976
     - the same layouts
   * - cell area
     - 7,708.8 / 7,710.0 um2
     - the same layouts
   * - wire length
     - 479,028 / 479,166 um
     - the same layouts
   * - DRC markers of stock rules
     - 57,162 / 57,156
     - the same layouts

At TT and FF the func setup reads 0.5 ps lower on the ECO layout. The worst path there starts at ``m_axis_tready``, whose budget counts from the register nearest the mean clock arrival. The mean arrival moved by less than 1 fs between the two extractions, and another register is now the nearest at those corners.
The mutants check caught 30 of 30 over all modules and 19 of 20 in control logic under every configuration, as in release 2.2.

What failed or went unchecked
-----------------------------

- The hand-off timing check of ``record_0d0bcfb``, described above.
- The release runs were made only for the two ECO configurations, on the build of ``record_0d0bcfb``. The frozen layout's release verdicts are those
  of ``release_c5c4d42`` and ``release_c5c4d42_1200``, whose DEF and GDS digests these runs rebuilt.
- The own checks ran on the ECO layout only. On the frozen layout they are those of ``record_c5c4d42``, except the
  SRAM pin check, which fails there (``runs/eco_sram_slew.rst``).
- Carried over and still open: mutant 91 survives sign-off's mutants check (19 of 20 in control logic) and is
  answered by the word index check and its proof; the SRAM access counts are compared as totals; the SRAM corner
  scaling is a stand-in from standard cells and the SRAM view is typical only; glitch power is left out; the entry
  gates are placed by the tree builder; the kit has no antenna rules; the repair branch of ``flow/eco.tcl`` has not
  run on a failing layout.
