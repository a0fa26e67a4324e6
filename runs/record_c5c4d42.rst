Release 2.2 record run
======================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of commit c5c4d42, with ``build/`` a link
to an empty folder outside the clone.
It rebuilt the layout of release 2.1 from the checkout (synthesis to GDS), ran sign-off's extraction of the final
layout for the hand-off parasitics, wrote the views and the hand-off, ran the whole sign-off of ``hawthorn_nse`` at
943 ps and of ``hawthorn_nse_1200`` at 833 ps on that one layout, and then the project's own checks, in 109
minutes, beside a CI run and the 943 ps release run.
Both gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels and faults not applicable, record written),
every own check passed, and the 15 figures of each configuration were written to runs/signoff.csv unchanged.
The RTL, the constraints and the layout scripts are those of release 2.1 (commit 30362ad). Release 2.2 changes the
bench, the hand-off views and the checks.

Release runs
------------

On the same build, ``signoff run signoff/hawthorn_nse.toml --release`` and
``signoff run signoff/hawthorn_nse_1200.toml --release`` (each with its own ``--out``, at 4 threads, beside the record
run's own checks, 46 and 48 minutes) gave SIGNOFF PASS with 30 checks passed, the goals check 5 of 5 (the power goal
included), the record check 17 of 17 against this run's rows of runs/signoff.csv, and nothing pending (runs
``release_c5c4d42`` and ``release_c5c4d42_1200``).

Rebuild
-------

The final DEF's SHA-256 is 8c649714...1d054 and the GDS digest without time stamps 3530b349...bf989
(``make checksums``), the same as in ``record_30362ad``, so the layout of release 2.1 rebuilds bit for bit at 8
threads.
An earlier clean-clone record run of commit 39f30a0 (run ``record_39f30a0``, the 2.1 checkout with its records) gave
the same two digests, SIGNOFF PASS on both configurations with the figures of ``record_30362ad`` and its
runs/signoff.csv unchanged, and every own check passed.
The synthesized netlist of this run equals that of ``record_39f30a0`` (SHA-256 5901cbb7...), although design.json,
which the synthesis stamp holds, changed its bench file list.
No stage's output was found to differ, so no cause had to be traced.

Commit d30b13e, after this run, makes the SRAM pin and path sessions stop when make names no SPEF, where they had
fallen back to the router's; make always names sign-off's, so this run's figures stand. Its pin session, run by hand
on the build of ``record_39f30a0``, wrote the same ``sram_pins.tsv`` as ``make sram-paths``.

Mutant survivors
----------------

The bench of release 2.2 counts every SRAM access in the SRAM model and holds the counts to the specification
(section SRAM accesses) at every quiet point of every run; the details and the runs are in runs/mutants.rst.

- ``read_hit`` stuck at 1 (``nse_output_buffer.sv:119``) is now caught: every run fails at its first quiet point,
  for example ``BENCH FAIL: SRAM u_sram0 has 32 writes and 56 reads since the reset, expected 32 of each``.
- ``word_index[2]`` inverted while the ingest waits for a header (mutant 91, ``nse_ingest.sv:156``) is still a
  survivor of the mutants check. A checker bound into ``nse_ingest`` catches it in all 12 runs, but sign-off's design
  check counts a ``bind`` as the bench reaching inside the design, and its mutants check simulates a flat copy in
  which the bind finds no ingest. The checker therefore runs as the own check ``make word-index-check``, and
  ``make word-index-proof`` proves that the mutant changes no ingest output that the feedback buffer uses.

In this run the mutants check caught 30 of 30 over all modules (one more set aside by rule, an address pin of output
SRAM 1) and 19 of 20 in control logic under both configurations, with the same draw as in release 2.1. Coverage was
100% of 894 lines and of the branches, with the one exclusion, and the bench and ``gatesim`` (both netlists, three
random starts and all ones) passed with the access counts in every run.

Views against sign-off
----------------------

``make views-timing`` timed the hand-off netlist, SPEF and SDC alone, one session for each corner, mode and period,
with the kit's cell Liberty and the SRAM's typical view, against sign-off's figures of this build.

.. code-block:: text

   mode   period corner  setup views  sign-off    gain    hold views  sign-off    gain
   func      943 SS          +138.48   +138.48   -0.00         +33.76    +33.76   -0.00
   func      943 TT          +243.02   +244.32   -1.30         +22.87    +22.87   +0.00
   func      943 FF          +294.95   +295.68   -0.73         +10.50    +10.50   -0.00
   shift     943 SS          +879.86   +879.86   +0.00         +33.76    +33.76   -0.00
   shift     943 TT          +901.86   +901.86   +0.00         +22.87    +22.87   +0.00
   shift     943 FF          +910.63   +910.63   +0.00         +10.50    +10.50   -0.00
   func      833 SS           +28.48    +28.48   -0.00         +33.76    +33.76   -0.00
   func      833 TT          +133.02   +134.32   -1.30         +22.87    +22.87   +0.00
   func      833 FF          +184.95   +185.68   -0.73         +10.50    +10.50   -0.00
   shift     833 SS          +769.86   +769.86   +0.00         +33.76    +33.76   -0.00
   shift     833 TT          +791.86   +791.86   +0.00         +22.87    +22.87   +0.00
   shift     833 FF          +800.63   +800.63   +0.00         +10.50    +10.50   -0.00
   VIEWS PASS: 24 of 24 figures compared, largest gain over sign-off +0.00 ps (shift setup at FF, 943 ps), limit 0.01 ps

Every figure equals sign-off's or is worse. Func setup at TT and FF reads 1.30 and 0.73 ps worse, because the SDC of
the views counts the port budgets from another register near the mean clock arrival than sign-off picks at those
corners (the worst path starts at ``m_axis_tready``).
With the router's own extraction, which release 2.1 handed off, the same check failed with 14 faults on this
build, the worst hold at FF read 2.63 ps better than sign-off's (runs/views_parasitics.rst).

The Liberty check now covers every signal port: 874 ports and 3,492 arcs at each corner.

.. code-block:: text

   LIBERTY slow PASS: 874 ports, 3492 arcs, worst +0.22 ps on scan_in[3] setup rise (limit 1.00 ps), 2 under a path delay not compared
   LIBERTY typical PASS: 874 ports, 3492 arcs, worst -0.20 ps on scan_in[3] hold rise (limit 1.00 ps), 2 under a path delay not compared
   LIBERTY fast PASS: 874 ports, 3492 arcs, worst -0.44 ps on sample_bus_out[285] early fall (limit 1.84 ps), 2 under a path delay not compared

Each corner's check took 361 to 411 s at 8 threads on the build of ``record_39f30a0`` with the new views (under 2
minutes with 28 ports). The two arcs under a path delay are those of ``rst_n``.

Its bad input ``tests/cases/liberty_check/swap_setup_hold_bus_bit.sed`` (setup and hold swapped on
``s_axis_tdata[37]``, a bit that the 28-port sample of release 2.1 left out) failed it with 4 misses, where the
28-port check had passed the same model.

SRAM paths at the corners
-------------------------

``make sram-paths`` scaled the SRAM's clock-to-output, setup, hold and minimum period by the kit's own ratio of cell
delay between the corner and TT (BUFx2, INVx2 and SDFHx1 of each threshold voltage, at the slews and loads measured
at the SRAM pins, 144 arcs and points a corner), and timed every path into and out of each SRAM at SS and FF at both
periods, on sign-off's parasitics, with the scaled and with the typical view. All figures are estimates.

.. code-block:: text

   slow: ratio to typical from 1.2164 to 1.5844 over 144 arcs and points
   slow max: clock to output and its slew x 1.5844, setup x 1.5844, hold x 1.5844, min_period x 1.5844
   slow min: clock to output and its slew x 1.2164, setup x 1.2164, hold x 1.5844, min_period x 1.5844
   fast: ratio to typical from 0.6507 to 0.8337 over 144 arcs and points
   fast max: clock to output and its slew x 0.8337, setup x 0.8337, hold x 0.8337, min_period x 0.8337
   fast min: clock to output and its slew x 0.6507, setup x 0.6507, hold x 0.8337, min_period x 0.8337

The worst slack of each pin group over the six SRAMs, in ps, from ``build/hawthorn_nse/sram_paths/sram_paths.txt``
(the same table per SRAM, with sign-off's figures beside the typical view's, is in that file):

.. code-block:: text

   corner  period  pin group     scaled setup  scaled hold  typical setup  typical hold
   slow       943  address             +533.4        +71.9         +565.5        +104.0
   slow       943  enables             +501.9        +73.1         +534.0        +105.3
   slow       943  write_data          +377.2        +58.3         +409.4         +90.4
   slow       943  read_data           +183.5       +233.3         +326.1        +190.2
   fast       943  address             +736.7        +24.5         +727.6         +15.4
   fast       943  enables             +721.5        +28.8         +712.4         +19.7
   fast       943  write_data          +649.9        +19.6         +640.8         +10.5
   fast       943  read_data           +539.2       +118.6         +498.6        +187.7
   slow       833  address             +423.4        +71.9         +455.5        +104.0
   slow       833  enables             +391.9        +73.1         +424.0        +105.3
   slow       833  write_data          +267.2        +58.3         +299.4         +90.4
   slow       833  read_data            +73.5       +233.3         +216.1        +190.2
   fast       833  address             +626.7        +24.5         +617.6         +15.4
   fast       833  enables             +611.5        +28.8         +602.4         +19.7
   fast       833  write_data          +539.9        +19.6         +530.8         +10.5
   fast       833  read_data           +429.2       +118.6         +388.6        +187.7

The worst paths are the read data of ``u_bank0_foreign`` (``rd_out[118]``) into the register file's load register
at SS, +73.5 ps scaled at 833 ps, and the write data into ``u_bank0_own`` (``wd_in[34]``) at FF, +10.5 ps with the
typical view and +19.6 ps scaled. The typical view's address, enable and write data figures equal sign-off's.

No path is negative, so the layout is unchanged and no ECO was made.
The read path at 833 ps stays positive until the SRAM's access time at SS is about 1.89 times its typical value,
and the worst FF hold (typical view, 50 ps requirement) until a requirement of about 59.5 ps.
The check was seen to fail on a scaled SS view whose clock-to-output was edited to 0.654 ns
(``SRAM PATHS FAIL: 6 negative and 0 missing figures``) and on an empty folder of derived views (``SRAM PATHS FAIL:
0 negative and 50 missing figures``).

Own checks
----------

Every own check passed in this run:

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 15.01%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10909 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, M5 100.0%, M6 100.0%, M7 100.0%
   liberty_slow       PASS  LIBERTY slow PASS: 874 ports, 3492 arcs, worst +0.22 ps on scan_in[3] setup rise (limit 1.00 ps), 2 under a path delay not compared
   liberty_typical    PASS  LIBERTY typical PASS: 874 ports, 3492 arcs, worst -0.20 ps on scan_in[3] hold rise (limit 1.00 ps), 2 under a path delay not compared
   liberty_fast       PASS  LIBERTY fast PASS: 874 ports, 3492 arcs, worst -0.44 ps on sample_bus_out[285] early fall (limit 1.84 ps), 2 under a path delay not compared
   views_timing       PASS  VIEWS PASS: 24 of 24 figures compared, largest gain over sign-off +0.00 ps (shift setup at FF, 943 ps), limit 0.01 ps
   sram_paths         PASS  SRAM PATHS PASS: no negative slack on any path into or out of the six SRAMs at SS and FF at 943 and 833 ps (estimates)
   word_index         PASS  WORD INDEX PASS: 12 runs on the RTL, 1023508 idle cycles checked, 20 s
   word_index_proof   PASS  WORD INDEX PROOF PASS: outputs equal with tests/cases/word_index/mutant_91.patch, proved by k-induction, 4 s
   footprint          PASS  FOOTPRINT PASS: 0 faults against tests/cases/footprint/release_1.0.tsv
   ir_placed          PASS  IR PLACED PASS: limit 2.8% on each rail

The new checks are ``views_timing``, ``sram_paths``, ``word_index`` and ``word_index_proof``, and the three Liberty
checks now cover every signal port.

Not run or not checked
----------------------

- The mutants check cannot see the ingest's word index, so mutant 91 remains a survivor in its count (19 of 20 in
  control logic). The own check and the proof that answer it run on the RTL only, and the proof covers the ingest
  alone; that its excepted outputs reach no port rests on a reading of the feedback buffer.
- The SRAM access counts are compared as totals at quiet points, so an extra access in one tone and a missing one in
  another tone of the same stretch would cancel.
- The SRAM path estimate scales the macro by the ratios of standard cells, which stand in for the SRAM's own
  circuits at 0.63 V. The scaled hold requirement at FF is smaller than the typical one, so the verdict also takes
  the typical view.
- Five write data pins of each output SRAM see 239 to 260 ps of input slew at SS (up to 229 ps at TT), beyond the
  227 ps at which the SRAM view's tables and its default maximum transition end. The SS figures come from a timing
  session on the build of ``record_39f30a0`` with sign-off's parasitics, run by hand and not kept, and the TT
  figure from ``sram_pins.tsv`` of ``make sram-paths``. Sign-off's slew check does not report the SRAM's input pins,
  and the layout was not changed for it.
- The hand-off SDC's port budgets count from a register that the timer of the views picks near the mean clock
  arrival of each corner, which at TT and FF is not the one that sign-off picks; the views read func setup there
  1.30 and 0.73 ps worse than sign-off.
- The views-timing bad inputs (an SDC of the wrong period, a SPEF with one net dropped, the synthesized netlist, a
  report of the wrong period) were run on the version of the check before the SDC was split by corner; the
  hand-off of release 2.1 itself was the failing input of the present version (runs/views_parasitics.rst).
- Activity comes from a run without cell delays, so glitch power is left out, and the entry, word and lane gates are
  placed by the tree builder; the ECO stage's repair branch has not run on a failing layout.

Sign-off excerpt
----------------

The check lines of the 833 ps release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  macros       7 of 7 items passed, 669 s
   PASS  parasitics   3 of 3 items passed, 817 s
   PASS  electrical   13 of 13 items passed, 817 s
   PASS  slack        36 of 36 items passed, 820 s
   PASS  corners      11 of 11 items passed, 820 s
   PASS  power        3 of 3 items passed, 861 s
   PASS  coverage     4 of 4 items passed, 898 s
   PASS  crossings    3 of 3 items passed, 957 s
   PASS  ir           2 of 2 items passed, 1181 s
   PASS  bench        15 of 15 items passed, 1216 s
   PASS  exceptions   3 of 3 items passed, 1547 s
   PASS  clocks       10 of 10 items passed, 1548 s
   PASS  constrained  19 of 19 items passed, 1548 s
   PASS  sdc          22 of 22 items passed, 1552 s
   PASS  routing      6 of 6 items passed, 1630 s
   PASS  rtl          7 of 7 items passed, 1744 s
   PASS  gatesim      24 of 24 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 2866 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawthorn_nse_1200: 30 passed; not applicable: frozen, antenna, levels, faults
