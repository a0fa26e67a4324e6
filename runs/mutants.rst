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
