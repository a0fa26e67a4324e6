Release 1.0, commit 84324c8
===========================

The release ran on the build of the closing run ``record_4cea7b2`` in its clean clone, moved on to commit 84324c8.
Between the two commits only the timing-model sessions (``flow/views.tcl``, ``tools/view_timer.tcl``), the view and path scripts, the documents and the run records changed, so make rebuilt the hand-off views alone and the final DEF stayed byte-identical.

- ``make views handoff view-checks THREADS=8`` rewrote the LEF, netlist, SDC, Liberty and SPEF views and checked them.
- ``bash scripts/signoff_own.sh build/signoff/hawthorn_nse.result`` ran every own check on that layout, with the closing run's sign-off verdict.
- ``signoff run signoff/hawthorn_nse.toml --release --out build/signoff_release2 -j 8`` gave the release verdict.

Verdict
-------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 339 s
   PASS  slack        36 of 36 items passed, 626 s
   PASS  bench        15 of 15 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1489 s
   PASS  gatesim      24 of 24 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, the record check too, and frozen, antenna, levels and faults did not apply.
Nothing was listed in signoff/pending.

Own checks
----------

.. code-block:: text

   signoff            PASS  SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record (exit 0)
   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 7.26%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10909 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 100.0%, ... M7 100.0%
   liberty_slow       PASS  LIBERTY slow PASS: 28 sampled ports, 108 arcs, worst -0.18 ps on sample_bus_in[0] hold rise (limit 1.00 ps)
   liberty_typical    PASS  LIBERTY typical PASS: 28 sampled ports, 108 arcs, worst +0.11 ps on scan_in[8] setup rise (limit 1.00 ps)
   liberty_fast       PASS  LIBERTY fast PASS: 28 sampled ports, 108 arcs, worst +0.26 ps on m_axis_tlast late rise (limit 2.46 ps)
   all passed

The two arcs of ``rst_n`` are left out of the model comparison, since the constraints bound ``rst_n`` by a path delay that a Liberty arc can't carry.

.. list-table:: Timing models against the layout, before and after the timer setting
   :header-rows: 1

   * - corner
     - run ``record_4cea7b2``
     - this run
   * - SS
     - FAIL, ``m_axis_tready`` setup +12.77 ps
     - PASS, worst -0.18 ps
   * - TT
     - FAIL, +7.72 ps
     - PASS, worst +0.11 ps
   * - FF
     - FAIL, +5.94 ps
     - PASS, worst +0.26 ps

The view checks were seen to fail on bad inputs while they were written, on the 4-lane layout and on the slow model of this layout.
``scripts/check_lef.py`` found 9 misses in ``tests/cases/lef_check/bad.lef`` (wrong height, ``clk`` missing, an output made an input, a pin on the wrong edge, a pin on the wrong layer, an M3 obstruction missing), passed ``good.lef``, and could not run on a cut LEF (exit 2).
``scripts/check_liberty.py`` found 4 misses of about 108 ps on a model with the setup and hold tables of ``s_axis_tvalid`` swapped (``tests/cases/liberty_check/swap_setup_hold.sed``), 105 misses on the slow model compared as the fast one, and could not run on a cut model (exit 2).
The first LEF of the views, written without bloated obstructions, left 33 to 92% of each routing layer open and failed the check, which led to the obstructions over the whole die.

Figures
-------

The release run's figures equal those of run ``record_4cea7b2`` (runs/signoff.csv), and its record check passed on all 17 items.
The table of ``runs/record_4cea7b2.rst`` and of the README holds them.

Hand-off
--------

``build/hawthorn_nse/handoff/`` holds ``hawthorn_nse.gds``, ``.lef``, ``.v``, ``.func.sdc``, ``.shift.sdc``, ``.slow.lib``, ``.typical.lib``, ``.fast.lib``, the three SPEF files and ``hawthorn_nse.sites.tsv``, with ``SHA256SUMS``.
The placement script is ``flow/bitslice.tcl`` in the repository.

Weaknesses and what was not checked
-----------------------------------

- The testbench's geometry check is an error estimate, not a proof, and covers only unit-norm tones.
- Two mutants survive, ``read_hit`` stuck at 1 and ``word_index[2]`` inverted. Neither changes what the ports show, by port dumps taken at 4 lanes, which were not repeated at 2 lanes.
- The rtl check proves 33,643 of 33,981 compare points and rests the other 338 on 20,000 random cycles.
- The SRAM has a typical timing view only, so every path through an SRAM and the power and drop figures are estimates.
- The PDK has no antenna rules, so antennas were neither checked nor repaired.
- The ECO stage's repair branch has never run, because no layout has needed it.
- The timing models were compared at 28 ports and one table point, and the SDC and SPEF views with nothing.
- The layout stages time shared-net gate inputs as switching together, unlike sign-off, which costs margin in repair but does not reach sign-off.
- A comment in ``flow/cts.tcl`` still gives the tree's insertion as near 300 ps at SS, which is the clock check's bound, while the measured mean is 200.6 ps. It stays, since any change to a layout script reruns the layout.
- ``flow/eco.tcl`` and ``flow/final.tcl`` now share their fill, checks and extraction in ``flow/finish.tcl``. The three benches still repeat their port and DUT declarations.
