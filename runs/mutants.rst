Mutants and coverage
====================

The first mutants run on the bench of commit 97d66c9 caught 26 of 30 mutants over all modules and 19 of 20 in control logic, which meets the bars, and left four survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes at the ports
     - answer
   * - ``nse_sequencer.sv:424``, ``next_ready`` stuck at 0
     - no tone is preloaded, so every tone loads all 16 words after the one before. At 4 lanes the interval between two tones' last output beats stayed at 276 cycles for every arrival time of the next tone, against 261 when it was ready.
     - ``test=drain`` records the interval for each arrival delay of the next sounding (0 to 400 cycles) and fails unless one step of one cycle lengthens it by at least 8 cycles, the eight foreign words that the preload rule moves into the current tone. At 4 lanes the design's step was 15 cycles and the mutant's largest 1.
   * - ``nse_ingest.sv:156``, a constant of the header decode inverted
     - after a reset that cuts a tone whose last beat is still missing, the ingest stays at word 15 and lets a stale copy of the cut tone out after the reset
     - ``test=reset`` adds a reset while the ingest waits for a tone's last beat, followed by a three-tone sounding
   * - ``nse_output_buffer.sv:93``, ``read_hit`` stuck at 1
     - every word beat also reads the other output SRAM. Every valid beat still comes from its own read, so only ``m_axis_tdata`` while ``m_axis_tvalid`` is low could differ, and the interface gives that no meaning.
     - not observable; port dumps of six runs were identical in every cycle
   * - ``nse_ingest.sv:156``, ``word_index[2]`` inverted while waiting for a header
     - the word index while no packet is open, which every header beat reloads
     - not observable; port dumps of six runs were identical in every cycle

With the two new checks (commit e8a01f6) the mutants check catches 29 of 30 and 19 of 20, coverage is 100% of lines and of branches with one exclusion (the program table's default arm, which no program counter value reaches), and the twelve runs take 3.7 s of simulation.
Each new check was seen to fail with its mutant on, by the mutant's own command, and to pass without it.

At ``LANES`` = 2 (whole sign-off of commit 5fd3bb6, and the bench of commit b56cb63 with ``--only`` on the function checks) the mutants check again catches 29 of 30 over all modules and 19 of 20 in control logic, with 100% of lines (895) and of branches (433).
The survivors are ``read_hit`` stuck at 1 (``nse_output_buffer.sv:93``) and ``word_index[2]`` inverted (``nse_ingest.sv:156``), the two that the table above gives as not observable.
Their RTL is unchanged since the port dumps above.

For release 1.1 the mutants check on the patched copy (bench of eco/dropped_masks.patch, 12 runs, in run ``record_de22566``) again catches 29 of 30 and 19 of 20, with 100% of lines and branches, and the survivors are the same two.
No mutant was drawn in the dropped-mask logic. Five written by hand there (a stuck mask bit, the other set's kept mask, a lost inversion, the two fields swapped) were each caught by ``test=drops`` at its first tone.
The port dumps were then taken again at 2 lanes, once and outside the make targets, by a print of every top-level port at every rising edge of all 12 runs of the bench of eco/dropped_masks.patch (1,061,643 cycles), with each survivor applied by hand in the form that the mutants check draws. The dump scripts were not kept.

- ``word_index[2]`` inverted: the dumps equal the unmutated ones in every cycle. Every header beat reloads the word index, and nothing reads it while the ingest waits for a header.
- ``read_hit`` stuck at 1, as drawn (``read_hit[0]`` only): the dumps equal the unmutated ones in every cycle. The extra reads of SRAM 0 return the slot of the tone before, which SRAM 0 had read last anyway, and would differ only if that slot had been written again 64 tones later, which no run reaches.
- The same stuck bit on ``read_hit[1]``, which is not drawn, does show at the ports: ``m_axis_tdata`` shows word 7 of the current packet early, with ``m_axis_tvalid`` low, in 8 cycles of four runs. The interface gives ``m_axis_tdata`` no meaning while ``m_axis_tvalid`` is low, so the bench does not check it.

Release 2.0 has the RTL of release 1.1 in ``rtl/`` and the locked bench of release 1.1 in ``tb/``.
Its mutants check (CI run of commit aa707bd, configuration ``hawthorn_nse_1200``) catches 29 of 30 and 19 of 20, one more set aside by rule, and the survivors are the same two: ``read_hit`` stuck at 1 (now ``nse_output_buffer.sv:101``, since the dropped masks moved the line) and ``word_index[2]`` inverted (``nse_ingest.sv:156``).
No new survivor appeared, and the bench is locked for this release, so no test was added.

Release 2.1 gates the clocks of the SRAMs and of the information-array entries, with the bench of release 1.1 still locked in ``tb/``.
Its mutants check (``signoff run signoff/hawthorn_nse_1200.toml --only lock,design,bench,coverage,mutants`` on commit d26a17a, and again in run ``record_30362ad``) catches 29 of 30 and 19 of 20, one more set aside by rule, and the survivors are the same two: ``read_hit`` stuck at 1 (now ``nse_output_buffer.sv:119``) and ``word_index[2]`` inverted (``nse_ingest.sv:156``).
With the SRAM gate, a stuck ``read_hit[0]`` also opens SRAM 0's gate on those beats, which is the extra read that the analysis above describes, so the survivor is still not observable at the ports.
No mutant was drawn in the new gate enables, so two were written by hand on copies of commit d26a17a and run with ``--only bench``: the status entry gate opened for the neighbouring entry (``write_tone == 6'(index ^ 1)``) and the tone information gate opened for the other bank (``~commit_bank``).
Each failed all 12 bench runs at the first tone (``MISMATCH tone 0 (number 0) beat 0``), because an entry without a hold multiplexer loads only when its own gate opens.
The copies were in /tmp and were not kept.

Release 2.2 unlocks the bench and adds a check for each of the two survivors.

The SRAM models now count their accesses.
``tb/nse_sram_access_pkg.sv`` holds a read and a write count for each of the six SRAMs, and each model finds its SRAM in its own instance path, which holds ``u_bank0_foreign``, ``u_bank0_own``, ``u_bank1_foreign``, ``u_bank1_own``, ``u_sram0`` or ``u_sram1`` in the RTL, in the flat copy that the mutants check simulates and, inside the escaped flat names, in the synthesized and final netlists.
A model counts at each edge of its gated clock, so its count is the one that sets the macro's power.
The bench fails unless each name is taken by exactly one model, clears the counts at edge B+3 of every reset, and compares them with the specification (section SRAM accesses) at every quiet point, where no tone is held and no packet is open.
Each tone taken since the reset must have made 8 writes and 8 reads on the foreign and the own SRAM of its feedback bank and on output SRAM t mod 2, and no SRAM may have any other access.
Every run checks at its end and at its quiet points before.
Where a reset falls in mid-traffic (``test=reset,malformed``, ``test=stress,seed=3``), each stretch after a reset is checked from zero, and a stretch that a reset cuts is checked only at its quiet points before the cut, because the specification leaves the accesses of a cut tone open.
The scan shift and four-state reset simulations compile the model too, so tools/tools.mk names the package ahead of it.
The name check was seen to fail on a copy in which output SRAM 1's instance was renamed ``u_sram_spare`` (``BENCH FAIL: 1 SRAM models have no known instance name``).

``read_hit`` stuck at 1 is now caught.
The mutants check draws it as ``'send_tone[0] == 1'(index)'`` stuck at 1 for index 0, so every word beat of an odd tone also reads output SRAM 0.
We wrote it by hand as ``(index == 0 ? 1'b1 : (send_tone[0] == 1'(index)))`` in a copy of the checkout, built the bench with sign-off's Verilator command line and ran the 12 plusargs entries at 0.833 ns.
All 12 runs failed at their first quiet point and passed without the change, for example:

.. code-block:: text

   BENCH FAIL: SRAM u_sram0 has 1000 writes and 2000 reads since the reset, expected 1000 of each, 8 per tone (test workload, edge 92835, 250 tones out)
   BENCH FAIL: SRAM u_sram0 has 32 writes and 56 reads since the reset, expected 32 of each, 8 per tone (test drops, edge 2726, 7 tones out)

The mutants check catches it in ``test=drops`` with the second line (mutant 20 in runs ``so_1200`` and ``so_943``).

``word_index[2]`` inverted while the ingest waits for a header is still a survivor.
We tried a checker module bound into ``nse_ingest`` that requires the index to be 0 in every cycle outside the fill state once a tone has committed since the reset (specification, section Ingest word index).
With the mutant written by hand (``else word_index_next[2] = ~word_index[2];`` on the header wait at ``nse_ingest.sv:156``) it failed all 12 runs, and it passed all 12 without it:

.. code-block:: text

   %Error: nse_word_index_check.sv:18: Assertion failed in hawthorn_nse_tb.dut.u_ingest.u_word_index_check: BENCH FAIL: ingest word index is 4 while no tone is filling, expected 0

Sign-off cannot use it, for two reasons:

- The design check counts a ``bind`` as the bench reaching inside the design (run ``so_bind_design``): ``fail bench/inside: 1 places where the bench reaches inside the design: tb/nse_word_index_check.sv:23 bind nse_ingest``.
- The mutants check simulates every mutant in a flat copy of the design (``mutants/mutated.v`` holds the one module ``hawthorn_nse``), where the bind finds no ``nse_ingest``. With the checker in the bench (run ``so_bind_1200``, ``--only bench,coverage,mutants``) the bench and coverage passed, the checker was missing from the build of the mutants' bench, and mutant 91 survived.

The checker is therefore one of the project's own checks, ``tests/word_index_check.sv``, run by ``make word-index-check`` in the simulator on all 12 runs of the bench at 0.833 ns, and by ``make signoff``.
A run passes only with the checker's closing line and at least one idle cycle checked, because the simulator only warns about a ``bind`` that finds no target (seen on a copy with ``nse_ingest`` renamed, where every run ended with ``BENCH PASS`` and the target failed all 12 with ``no idle cycles checked``).
On the RTL it passed 12 of 12 with 1,023,508 idle cycles checked in 20 s.
With ``WORD_INDEX_RTL_PATCH=tests/cases/word_index/mutant_91.patch`` it failed 12 of 12, about half of the idle cycles of each run being wrong, for example:

.. code-block:: text

   ERROR: tests/word_index_check.sv:21: WORD INDEX FAIL: ingest word index is 4 while the ingest is idle, expected 0 (hawthorn_nse_tb.dut.u_ingest.u_word_index_check, 920000)

``make word-index-proof`` shows that the mutant changes nothing that the rest of the design uses.
It puts the ingest beside its mutated copy, from one arbitrary state and on the same inputs, and proves by k-induction (depth 2, sby with Yices, 3 to 6 s) that every output is equal.
The exceptions are ``write_own``, ``write_address`` and ``write_data`` while ``write_enable`` is low, which the feedback buffer reads only for a write: ``write_own`` and ``write_address`` only through ``write_hit``, and the registered ``write_data`` only together with the registered ``write_hit``, as read in ``rtl/nse_feedback_buffer.sv`` and ``rtl/hawthorn_nse.sv``.
That reading, not a proof, carries the result from the ingest's outputs to the block's ports.
The same proof fails on ``tests/cases/word_index/fill_wait_bit2.patch``, where the index is inverted while a fill waits for a beat and is in use (``Assert failed in word_index_miter`` on the write address, the write data and the word index while filling).
Mutant 91 therefore stays a survivor of the mutants check, which cannot see the word index, answered by this check and this proof.
The flat netlists have no ``nse_ingest`` either, so the bound check does not apply there, and the equivalence runs (``make equiv-placed`` and ``make equiv-final``) hold the netlists' registers equal to the RTL's.

.. list-table:: Function checks before and after the 2.2 bench
   :header-rows: 1

   * - figure
     - 2.1 bench, 833 ps (``so_base_1200``)
     - 2.2 bench, 833 ps (``so_1200``)
     - 2.2 bench, 943 ps (``so_943``)
   * - mutants over all modules
     - 29 of 30
     - 30 of 30
     - 30 of 30
   * - mutants in control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - lines, branches
     - 100% of 894, 100% of 429
     - 100% of 894, 100% of 429
     - 100% of 894, 100% of 429
   * - simulation time of the 12 runs
     - 13.2 s
     - 12.3 s
     - 16.2 s
   * - tone and channel cycles
     - 369, 92,821
     - 369, 92,821
     - 369, 92,821

Runs ``so_1200`` and ``so_943`` are ``signoff run signoff/hawthorn_nse_1200.toml --only lock,design,bench,coverage,mutants`` and the same for ``signoff/hawthorn_nse.toml``, on the 2.2 bench, and both passed every check they ran.
Run ``so_base_1200`` is the same without lock on the specification commit before the bench change (ab6935d), which still has the 2.1 bench.
Each draw also set one mutant aside by rule (an address pin of output SRAM 1) and drew another in its place.
The simulation times come from a machine shared with other runs.

The access counts hold on the netlists too.
Run ``so_gatesim_1200`` (``signoff run signoff/hawthorn_nse_1200.toml --only gatesim`` with the 2.2 bench, on the synthesized netlist and the final layout of a clean-clone build of commit 39f30a0, whose RTL is that of release 2.1) passed 24 of 24 items in 764 s.
Each of the 12 runs passed on both netlists from three random starts and from all ones, and all 96 printed matching counts, for example on the final netlist:

.. code-block:: text

   INFO SRAM accesses matched at 1 quiet points, and since the last reset:
   INFO   u_bank0_foreign    1024 writes   1024 reads, 128 tones
   INFO   u_bank1_foreign     976 writes    976 reads, 122 tones
   INFO   u_sram0            1000 writes   1000 reads, 125 tones

The netlist simulation at 943 ps was not run.
