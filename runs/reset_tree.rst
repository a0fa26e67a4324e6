Reset tree and new layout (release 2.4)
=======================================

Release 2.4 gives the reset tree a second register stage, so that no transfer on ``s_axis`` or ``m_axis`` completes
at an edge at which the unit behind the port takes its reset values, and lays the block out again at both grades.

Cause
-----

``rst_n`` passed the two synchronizer flops and one register for each unit.
``s_axis_tready`` and ``m_axis_tvalid`` are registers of the ingest and the output stream, reset by the same unit
copy, so they could fall only at the edge at which their own unit took its reset values:

.. list-table:: Edges from edge A, the first that samples ``rst_n`` low (release 2.3 RTL)
   :header-rows: 1

   * - edge
     - inside
     - at the ports
   * - A+2
     - every unit's reset register high
     - transfers as usual
   * - A+3
     - every register of both units takes its reset value
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall, and a beat offered in the cycle before transfers on each stream
   * - B+2
     - unit resets low
     -
   * - B+3
     - first normal edge
     - ``s_axis_tready`` rises

So the units took reset at edges A+3 to B+2, one edge earlier at both ends than the specification states, and the
beats of edge A+3 went into logic that was being reset.
The ports' timing was the documented one.

Fix
---

A first stage, ``port_reset``, now follows the synchronizer, and the five unit copies follow it.
The handshake registers of both streams (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``) are cleared from ``port_reset`` at edges A+3 to B+2, and the units take reset at edges A+4 to
B+3, as the specification states.
At the ports nothing moves: ready and valid are low from edge A+3 to B+3, and the first transfer can complete at
edge B+4.
The change is one register, the ``port_rst`` inputs of ``nse_ingest`` and ``nse_output_stream``, and two
assertions at the top level, ``ingest_transfer_outside_reset`` and ``output_transfer_outside_reset``, which fail a
transfer at an edge at which the unit behind its port has its reset asserted.

Tests
-----

The sign-off bench cannot reach the assertions.
It offers no new beat from edge A on, so the beat on the port is taken at edge A or A+1, and it lowers
``m_axis_tready`` before each reset of the output stream.
All 12 bench runs, in the simulator with the assertions on, pass on the release 2.3 RTL with the assertions added.

``tests/reset_handshake_tb.sv`` (``make reset-handshake``) takes 20 resets, 4 to 9 cycles low, in full traffic: the
source offers a beat in every cycle and holds it through resets, and the sink is always ready.
It checks the port timing above at every edge, the first transfer at edge B+4, the form of every result packet and
the order of the tone numbers after each reset, and fails when no reset had a transfer at edge A+3 on either stream.
The simulator fails a run on a failed assertion, and the bench cannot see that, so the rule passes only on exit 0
with no failed assertion and the bench's closing line.

.. code-block:: text

   make reset-handshake
   RESET HANDSHAKE PASS: 20 resets, 4 ingest and 11 output transfers at edge A+3 on the RTL

   make reset-handshake RESET_HANDSHAKE_RTL_PATCH=tests/cases/reset_handshake/shared_reset.patch
         4 Scope: reset_handshake_tb.dut.ingest_transfer_outside_reset
        11 Scope: reset_handshake_tb.dut.output_transfer_outside_reset
   RESET HANDSHAKE FAIL: exit 1, 15 failed assertions on the RTL with tests/cases/reset_handshake/shared_reset.patch

The patch restores the release 2.3 reset tree and keeps the assertions.
The four-state reset check (``tests/reset_xcheck_tb.sv``) also failed the output assertion once on that RTL.
Its source took a beat as transferred by the ready that the edge had just updated, so it skipped or repeated beats
when ``s_axis_tready`` changed. It now takes the handshake sampled at the edge, and no longer reaches edge A+3 with
a transfer, so the reset handshake bench is the check.
On the new RTL the 12 bench runs pass in the simulator with the assertions on (own check word_index, which runs
them all), and sign-off's bench (369 cycles a tone, 92,821 a channel), coverage and mutants pass (CI at 2ab7038, and
the record run below).

Weaknesses of the reset handshake bench, seen while it was written:

- The bench's own closing line reads PASS on the earlier RTL too, because the ports behave alike. Only the
  assertions, through the simulator's exit status, tell the two apart.
- It reaches edge A+3 with a transfer on 4 ingest and 11 output resets of 20 at its default seed (4 to 10 and 6 to
  11 over seeds 1 to 16), and the resets that catch both streams at once are placed by patterns seen in the run.
- Its source never sends again a tone that a reset discarded; the order check expects that tone to be missing.

Layout
------

The new netlist, laid out by the flow of release 2.1, put eleven SRAM pin readings over the SRAM view's 227 ps on
sign-off's extraction (``make sram-pins``), on the write data nets of the output SRAMs that release 2.3 had
buffered by its ECO:

.. code-block:: text

   FAIL SS u_output_buffer.u_sram0.u_ram/wd_in[9] transition_ps 255.3 limit 227.0 driver _36015_/Y:INVx4_ASAP7_75t_R net _11850_
   FAIL SS u_output_buffer.u_sram1.u_ram/wd_in[9] transition_ps 258.7 limit 227.0 driver _36015_/Y:INVx4_ASAP7_75t_R net _11850_
   FAIL TT u_output_buffer.u_sram1.u_ram/wd_in[9] transition_ps 229.7 limit 227.0 driver _36015_/Y:INVx4_ASAP7_75t_R net _11850_
   SRAM PINS FAIL: 11 faults in 4806 pin readings at SS, TT and FF

The other eight were ``wd_in[8]``, ``[12]``, ``[13]``, ``[14]`` and ``[16]`` at SS, 228.7 to 239.7 ps.
The SRAM view gives its input pins no slew limit, so the flow's repair never read them.
The layout stages now read a copy of the view with a limit of 193 ps on every input pin (85% of 227 ps, the threshold at which the release 2.3 ECO chose its nets), written by
``scripts/sram_layout_view.py``.
Repair at placement then found 191 slew violations where it had found 90, and the worst SRAM input fell to 83.6 ps
at SS on sign-off's extraction (84.1 ps on the kept layout below). The SRAM slew ECO of release 2.3 is no longer needed, and stays in the tree,
outside the build, as it ran at commit 61bc9f2.

That layout met setup at 833 ps by +19.8 ps at SS, and hold at FF by +8.1 ps, on ``scan_in[9]`` into
``u_ingest.input_data[14]`` (SI), below the +8.8 ps at FF of releases 2.0 to 2.3.
The repair before detailed routing had held that path to its 15 ps margin, detailed routing left +10.0 ps on the
router's extraction, and sign-off's extraction read 1.9 ps less.
With a margin of 18 ps at that repair, 1,926 hold buffers went in where 881 had, for 73 um2 of cell area, and
sign-off's slack check at 833 ps read hold +12.7 ps at FF and setup +18.5 ps at SS.

.. list-table:: Layout trials, sign-off's slack check at 833 ps (``--only slack,electrical``)
   :header-rows: 1

   * - trial
     - worst SRAM input at SS
     - setup at SS
     - hold at FF
     - hold buffers
   * - flow of release 2.1
     - 258.7 ps
     - not run
     - not run
     -
   * - SRAM view with input limits
     - 83.6 ps
     - +19.8 ps
     - +8.1 ps
     - 881
   * - and hold margin 18 ps
     - 84.1 ps
     - +18.5 ps
     - +12.7 ps
     - 1,926

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of abe645e, with ``build/`` a link to an
empty folder outside it (run ``record_abe645e``: 31 minutes to both verdicts, 68 to the end of its own checks).
It built the layout from the checkout, with the final DEF's SHA-256 0590a8bc...  equal to that of the working build,
and both configurations gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

On the same build, after runs/signoff.csv took the record's rows (5aac77e), ``signoff run signoff/hawthorn_nse.toml
--release`` and ``signoff run signoff/hawthorn_nse_1200.toml --release`` (runs ``release_abe645e`` and
``release_abe645e_1200``, 4 threads each) gave:

.. code-block:: text

   SIGNOFF PASS hawthorn_nse: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hawthorn_nse_1200: 30 passed; not applicable: frozen, antenna, levels, faults

signoff/pending is empty.

Sign-off's mutants check drew a new mutant with this RTL that survives, and passes its bars with 29 of 30 over all
modules and 20 of 20 in control logic:

.. code-block:: text

   note: survivor 30 (all): rtl/nse_output_buffer.sv:81: u_solver.u_sequencer.result_commit inverted in
   'result_commit && write_tone == 6'(index)', in the logic of u_output_buffer.status_array[15].u_gate.enable

It writes status entry 15 in every cycle in which the solver works on a tone for slot 15, and not at the commit,
which matters only while that entry still holds an unread status: with the output buffer full and the solver
stalled on the tone 64 later. ``tests/output_full_tb.sv`` (``make output-full``) stops the sink so that the status
of tone 15 (and later of tones 40 and 79) stays unread while the buffer fills, and checks every status beat and
packet after it. It passes on the RTL and fails on ``tests/cases/output_full/mutant_30.patch``:

.. code-block:: text

   edge 33907: status of tone 79, expected tone 15
   edge 65240: status of tone 143, expected tone 79
   OUTPUT FULL FAIL: exit 1, 0 failed assertions on the RTL with tests/cases/output_full/mutant_30.patch

Its stop point counts the 5 beats that the output stream reads ahead of its port, a figure taken from the RTL that
the documents do not give; with 0, 4 or 6 it passes on the mutant. A change of that depth would leave the run
passing without reaching the fault.
Mutant 91 (``word_index[2]``), the survivor of releases 2.2 and 2.3, is now set aside by sign-off's rule and
redrawn; its own check and proof still run.

The record run's own checks all passed except the word index proof, which failed in its base case at 0 s. Its
miter left the new ``port_rst`` input of both ingest copies open, so each copy had a free input of its own. With
one shared input (f275ffc) the proof passes again, and the own checks ran again on the same build at f275ffc:

.. code-block:: text

   scan_shift         PASS  SCAN SHIFT PASS: 16 chains, 256 pattern bits each
   reset_xcheck       PASS  XCHECK PASS
   vt_share           PASS  SLVT share 14.87%, limit 32.00%: PASS
   floorplan_placed   PASS  21 passed, 0 failed
   floorplan_routed   PASS  22 passed, 0 failed
   clock_tree         PASS  clock tree: PASS (10910 registers, 6 SRAMs)
   lef_view           PASS  LEF PASS: hawthorn_nse 210.384 x 151.2 um, 877 pins (875 signal), obstructions M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, ...
   liberty_slow       PASS  LIBERTY slow PASS: 874 ports, 3492 arcs, worst -0.22 ps on s_axis_tdata[90] hold rise (limit 1.00 ps), 2 under a path dela ...
   liberty_typical    PASS  LIBERTY typical PASS: 874 ports, 3492 arcs, worst +0.24 ps on scan_in[2] setup rise (limit 1.00 ps), 2 under a path delay ...
   liberty_fast       PASS  LIBERTY fast PASS: 874 ports, 3492 arcs, worst +0.42 ps on m_axis_tlast late rise (limit 2.20 ps), 2 under a path delay no ...
   views_timing       PASS  VIEWS PASS: 24 of 24 figures compared, largest gain over sign-off +0.00 ps (func setup at TT, 833 ps), limit 0.01 ps
   sram_paths         PASS  SRAM PATHS PASS: no negative slack on any path into or out of the six SRAMs at SS and FF at 943 and 833 ps (estimates)
   sram_pins          PASS  SRAM PINS PASS: 4806 pin readings at SS, TT and FF within the view's range
   reset_handshake    PASS  RESET HANDSHAKE PASS: 20 resets, 4 ingest and 11 output transfers at edge A+3 on the RTL
   output_full        PASS  OUTPUT FULL PASS: 196 tones, 9000 cycles with the buffer full on the RTL
   word_index         PASS  WORD INDEX PASS: 12 runs on the RTL, 1023519 idle cycles checked, 9 s
   word_index_proof   PASS  WORD INDEX PROOF PASS: outputs equal with tests/cases/word_index/mutant_91.patch, proved by k-induction, 2 s
   footprint          PASS  FOOTPRINT PASS: 0 faults against tests/cases/footprint/release_1.0.tsv
   ir_placed          PASS  IR PLACED PASS: limit 2.8% on each rail

CI (``bash .ci/run`` with an empty HOME, in a clean clone of f275ffc) passed in about 6 minutes.

Open
----

- The sign-off bench cannot reach the new assertions, and the four-state reset check no longer does, so
  ``make reset-handshake`` is the only run that exercises them with a transfer at edge A+3.
- ``make output-full`` depends on the output stream's read-ahead of 5 beats; sign-off's mutants check still lists
  mutant 30 as a survivor, because the run is an own check and not part of sign-off's bench.
- The 18 ps hold margin costs about 1,000 hold buffers for +4.6 ps at FF on the worst path; no narrower repair of
  the scan_in paths was tried.
- The views read shift hold 1.8 to 4.7 ps worse than sign-off, which the check allows; the cause was not traced.
- The release runs were made at 5aac77e on the build of abe645e and were not repeated at f275ffc, which changes only
  a test and a proof's harness.

After the record
----------------

At f17f6a9 the three directed benches take their ports, instance, clock and beat type from one include
(``tests/block_ports.svh``), and the comment on the SRAM view's limit in ``flow/settings.tcl`` names the 2.3
ECO's threshold. ``make reset-handshake`` and ``make output-full`` gave the same lines as above on the RTL and on
their patches, ``make xcheck`` passed on the RTL and the routed netlist, and ``make final THREADS=8`` rebuilt the
final DEF with the same SHA-256 (0590a8bc...). Sign-off was not run again at f17f6a9.
