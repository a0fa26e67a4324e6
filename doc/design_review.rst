Hawthorn-NSE design review
==========================

The design review works concrete cases through the plan before design work starts, and keeps each fault that it could show with a failing case.
Each fault below has its fix, which the specification now carries, and the test or run that covers it.

Bench runs are named by their test plusarg (``test=workload``), and flow runs by their make target or check.
Figures name the run or commit that gave them.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - Output banks were sent only when full. The last 26 tones of a 250-tone channel (7 x 32 + 26) waited for the next sounding, and a one-tone sounding gave no output at all, so ``channel_cycles`` could not be printed.
     - serious
     - The two output SRAMs form a 64-tone buffer, and each tone is sent as soon as its words and status are written (specification, Output buffer).
     - ``test=soundings`` with soundings of 1, 31, 32 and 33 tones, and the 250-tone channel of ``test=workload`` (``channel_cycles`` 92,821 in run ``record_4cea7b2``)
   * - 2
     - With output sent a bank at a time, the port saw gaps of about 9,500 cycles between tones while the mean rate met 384, so ``tone_cycles`` measured bank gaps instead of tone time.
     - serious
     - Tones are sent one at a time (finding 1). ``tone_cycles`` is the largest interval between the last output beats of successive tones from the second on, with the sink always ready and the ingest never starved (specification, Throughput).
     - ``test=workload`` against the goal ``bench_tone_cycles`` of at most 384 (369 in run ``record_4cea7b2``)
   * - 3
     - The configuration was held per bank. One configuration packet ahead of a 250-tone sounding reached bank 0 only, so the 122 tones of bank 1 were solved with reset values, and a packet after tone 5 of a bank also changed tones 0 to 4.
     - serious
     - The ingest keeps one current configuration in stream order, a bank copies it at its first tone, and a configuration packet closes an open bank that holds tones (specification, Configuration order).
     - ``test=config`` with configuration before a sounding, in mid-bank and at a bank boundary, checked against the model applying it in stream order
   * - 4
     - The PDK's scan flops have no reset pin, so asynchronous assertion cannot be built. With a synchronous reset, ``s_axis_tready`` stayed high through the synchronizer and fan-out delay, beats were taken at the edge at which the ingest was reset, and ``m_axis_tvalid`` offered beats from logic in reset.
     - serious
     - Reset is synchronous throughout. ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge A+3 to edge B+3, cleared from the reset tree's first stage one edge before the units take reset, ``rst_n`` must stay low for at least 4 cycles, and a cut packet is discarded by a stated rule (specification, Reset).
     - ``test=reset`` with reset in mid-packet on the ingest, in mid-tone and mid-packet on the output, and a transfer offered in the first cycle after reset ends; ``make reset-handshake``, in which RTL assertions on both streams fail a transfer at an edge at which the unit behind the port takes reset
   * - 5
     - At 2 lanes only bits [63:0] entered a lane, so elements 2, 3, 6 and 7 were not used. At 3 lanes a cycle needed two words from one read port.
     - serious at ``LANES`` = 2
     - ``LANES`` is 4 or 2. At 2, lane L owns elements 2L and 2L+1, each word is held two cycles and results are gathered into whole words. Three lanes would run at the 2-lane rate and are not built (specification, Sizing parameter).
     - every bench run on the built width, ``LANES`` = 2 (tone_cycles 369 against 384 in run ``record_4cea7b2``)
   * - 6
     - Channels of 10 um with 2 um halos left 6 um rows beside the SRAMs, and such rows get no taps, so the read-data registers and about 1,400 hold buffers broke the tap rule. The stage-1 slot had no row, the output stream had no room under its SRAMs, and stage 2 needed a 78 um column where 60 um was free.
     - serious
     - Every slot beside an SRAM that holds cells is at least 18 um wide, both pass-through columns are folded in two, and the output stream sits above its SRAMs (specification, Floorplan).
     - tap distance of the rows beside the SRAMs in ``scripts/check_floorplan.tcl`` and ``signoff run --early`` on the stitched layout, both in ``make ci``, and sign-off's placement check
   * - 7
     - 128 slices across the 155 um datapath band give 1.21 um a bit, less than the 1.35 um of an SDFHx1, so legalizing the scripted sites would move flops several um, against the 1 um rule.
     - serious
     - Two bits to each slice column, about 2.4 um (specification, Floorplan).
     - the scripted-site item of ``scripts/check_floorplan.tcl`` after detailed placement and after routing (largest distance 0.000 um)
   * - 8
     - With f0 = (0.6, 0.8) and s0 = (0.99, -0.99), the update s0 - c q0 = (1.109, -0.832) saturated and left a null of -26 dB where exact arithmetic gives -115 dB. The bit-exact model saturates in the same way, so the comparison alone could not see it.
     - serious
     - Input vectors are unit-norm columns. An energy above 1.0 sets the tone's energy flag and the tone is solved with saturation. The bench also checks the output geometry of each unit-norm tone.
     - ``test=overflow`` with this tone as a directed case (flag set), and the geometry check in all runs with unit-norm tones
   * - 9
     - A tone with one foreign and one own vector arrives in 5 beats but needs 8 writes in each SRAM, so the next tone's header and words met the zero fill on one SRAM port.
     - serious
     - The ingest holds ``s_axis_tready`` low while it writes the zero fill (specification, Feedback banks).
     - ``test=sparse`` with back-to-back sparse tones at the full input rate
   * - 10
     - About 1.6 W/mm2 fed from bumps 50 um apart gives about 2.8 to 2.9% drop on ASAP7 before the rails and the SRAM supply pins are counted, against the 3% limit.
     - serious
     - Straps of about 1.6 um on M8 and M9, a via stack at least every 10 um along each rail, each bump site as points over a 16 um pad footprint and a site over each SRAM group. The grid is sized at the floorplan.
     - the ``ir`` check of sign-off, 2.67% on VDD and 2.10% on VSS in run ``record_4cea7b2`` (``runs/record_4cea7b2.rst``)
   * - 11
     - The size estimate left out the 576 pass-through flops, the per-tone information arrays and about 4,000 hold buffers at the SRAM inputs. It gave 5,700 flops and 50,000 cells where about 7,500 flops and 53,000 to 57,000 cells are likely.
     - moderate
     - Counts corrected and the outline derived from the first synthesis. The 2-lane synthesis counts 10,909 registers, so the 16 chains hold 681 or 682 flops.
     - cell and flop counts of each synthesis in ``runs/runs.csv`` and ``runs/synth_trial.rst``, and the placed-cell item of ``scripts/check_floorplan.tcl`` after routing (49,808 in run ``record_4cea7b2``)
   * - 12
     - An update issued at cycle t writes the register file at t+4, and a load issued at t+2 reached the write port at t+4 as well. That happens on each tone, because loads overlap the own sweep.
     - moderate
     - Every writer reaches the write port at the same latency after issue, so in-order single issue never presents two writes in one cycle. An RTL assertion flags a second write (specification, Lanes and schedule).
     - the assertion in all bench runs
   * - 13
     - The logic budget of about 780 ps a stage left out the 5% data derate. With 100 ps clock-to-output, 30 ps setup, 28 ps uncertainty and 20 ps of clock OCV, a stage has about 725 ps.
     - moderate
     - Budget restated as 725 ps. The complex multiply is checked against two stages at the trial synthesis.
     - slow-corner setup after detailed placement +43.5 ps with ideal clocks (run ``place_59c40f2``), and after routing +34.3 ps at 2 lanes in run ``record_4cea7b2``

Two-lane change
---------------

The change to ``LANES`` = 2 was read against the requirements by one reviewer with no part in it, who recomputed the cell estimate, the accumulator width, the tone margin, the channel figure, the outline and the lane width and found no breach there.
Two findings stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 14
     - Tone 249 ends a sounding in bank 7 while bank 0 is empty and filled by the ingest. A preload that waits for the next tone would hold tone 249 until the next sounding (about 1,060,000 cycles later at 1 ms, or for ever), and one that doesn't wait would read a bank being written. The same threatens the last tone before a configuration packet and tone 31 of a bank when feedback arrives slower than the solver.
     - serious
     - None in the design, which already follows the preload rule (readiness sampled once, no preload unless the next tone is in a closed bank). The specification now bounds every tone's last beat to 512 cycles after the later of its bank's closing beat and the tone before.
     - a monitor in every bench run that finds each bank's closing beat from the ingest stream and fails a tone past the bound, and three directed runs: ``test=idle`` (soundings of 250, 64 and 1 tones, each followed by an idle stream), ``test=reconfigure`` (configuration packets closing partly filled banks, and a no-op that must not) and ``test=slow`` (feedback at 450 to 600 cycles a tone across three banks). Worst latency 408 cycles and every tone bit-exact in run ``record_4cea7b2``, and each run failed on an RTL copy whose preload waits for the next tone (``runs/record_4cea7b2.rst``, Bench).
   * - 15
     - Superseded 4-lane figures (460 cycles a tone against a 640-cycle budget at 2 lanes, a 209 x 149 um core, chains of 470 flops) would give wrong limits at the new width. A channel limit taken from the 640-cycle budget would pass 115,000 cycles.
     - moderate
     - The specification gives the 2-lane figures alone, with the 4-lane build as history in its RTL freeze section. The bench holds 384 and 106,044 cycles at the built width, and the checks take their limits from the locked limits and the frozen outline.
     - the specification's Throughput, Floorplan and Size sections; ``scripts/check_floorplan.tcl`` on the 2-lane layout after placement and after routing (16 chains of 681 or 682 flops, the frozen outline) in run ``record_4cea7b2``

Second reading of the plan
--------------------------

A second reading of the plan, against the drafted specification, found three more cases.
Each of them was a fault of the plan, and each is fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 16
     - The plan preloads the next tone during the current one but says nothing for the case in which no next tone is ready. The sequencer could then hang after the last tone of a sounding or solve the next tone with stale words, and a bank that closes between two preloads could give a tone two old and two new foreign vectors.
     - serious
     - Whether the next tone is ready is sampled once, where the first of its foreign words would be preloaded. If it is not, no word is preloaded, and the next tone loads all of its words before its first energy operation (specification, Preload of the next tone).
     - ``test=drain``, which sweeps the arrival of the next sounding over 0 to 400 cycles after the last tone's header and checks that a missed preload costs the reload, and the latency monitor of every bench run (finding 14)
   * - 17
     - A reset in mid-packet loses the framing at both streams. Taking the next beat as a header corrupts a tone, discarding up to TLAST after a reset between packets swallows a whole packet (a configuration among them), and a sink that holds part of a cut output packet joins it to the next one.
     - serious
     - After each reset the ingest discards through the first TLAST, and the source sends a one-beat no-op configuration packet before its next packet. Each output packet starts with the status beat, marked by ``m_axis_tuser`` = 1, which restarts the sink's packet (specification, Reset and Output interface).
     - ``test=reset`` and ``test=stress``
   * - 18
     - The M8 straps run parallel to the M1 and M2 rails, and a 1.6 um strap covers rails of both nets. A rail under a strap of the opposite net then has no room for a via stack.
     - serious
     - Under each M9 strap a short M7 jumper takes the covered rails to M9 beyond both edges of the M8 strap, and over the SRAMs the M8 strap becomes a bridge whose other-net stacks stop at M7 (``runs/power_grid_m8.rst``). The case was seen on a built grid, with 315 VDD and 316 VSS rail pieces unfed.
     - the rail-feed and SRAM-stripe items of ``scripts/check_floorplan.tcl`` (every rail fed within 10 um), the power grid stage's own checks, and sign-off's grid and routing checks

1.2 GHz speed grade
-------------------

The plan for the 833 ps grade and the grade's limits were read by one reviewer with no part in them, who hunted failures against the budgets, across the modes and across the two configurations that read one layout.
The reviewer recomputed the setup arithmetic (908.7 ps needed, a 75.7 ps miss, about 625 ps of logic), the tone and channel times, the power at 1.2 GHz and the die, and found them correct.
Five findings stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 19
     - The shift constraints bound ``rst_n`` by a fixed 943 ps, and the grade allows at most 833 ps, so the grade's constraint check fails in ``shift`` with a recorded bound of 0.943 ns. With one design description the bench would also run the power workload at 943 ps, 13% off the grade's period.
     - serious
     - Both modes' constraints take the period from ``CORE_PERIOD`` and bound ``rst_n`` by it. Each configuration sets the period for its modes and has a design description of its own, ``design.json`` at 943 ps and ``design_1200.json`` at 833 ps (specification, Speed grades).
     - sign-off's ``sdc``, ``constrained`` and ``power`` checks of ``hawthorn_nse_1200`` in ``func`` and ``shift``, and of ``hawthorn_nse`` at 943 ps, in run ``record_8619552``
   * - 20
     - The port shares at 833 ps were given without the 28 ps of uncertainty (453, 383 and 363 ps instead of 425, 355 and 335 ps), and ``m_axis_tready``, the one input with logic behind its pin, was left out of the path families.
     - moderate
     - Shares restated (specification, Speed grades). The ``m_axis_tready`` cone is a family of the baseline list.
     - the baseline at 833 ps (``m_axis_tready`` to ``m_axis_tdata`` at -3.6 ps, depth 5, on the 1.1 layout, runs/baseline_833.rst) and sign-off's port slack under ``hawthorn_nse_1200`` in run ``record_8619552``
   * - 21
     - A scan-port budget written as 208 ps is below the grade's floor of 25% of 833 ps (208.25 ps), so it fails on every scan port.
     - moderate
     - The budget is a quarter of the period as computed in ``constraints/func.sdc``.
     - sign-off's ``sdc`` check of ``hawthorn_nse_1200`` in run ``record_8619552``
   * - 22
     - The drop at 1.2 GHz was estimated as an average. Where logic current dominates, 2.67% scales by 1.132 to about 3.02%, over the limit before any cell is added for timing.
     - moderate
     - The grid is sized at the floorplan to at most 2.8% at placement at the 833 ps activity. The 1.1 layout read 3.01% at 833 ps (run ``base833_signoff``), and the first 2.0 layout 3.02% on VDD and 4.08% on VSS (run ``grid_1_1``), at cells at rail ends beside the SRAM halos. M8 straps are now every 10 um, and an M7 column stands at every rail end more than 2.5 um from a stack of its net (runs/power_grid_833.rst).
     - ``make ir-placed`` (the project's drop estimate of the placed layout with sign-off's power table, at most 2.8%) and sign-off's ``ir`` of ``hawthorn_nse_1200`` on the final layout, in run ``record_8619552``
   * - 23
     - A new M9 pitch breaks the common footprint. The M9 straps are 1.6 um wide on a 4.992 um step from x = 3.520 um, and the bump feed points stand on them. At another pitch a feed point lies on neither net's strap, so bumps placed for one grade miss the other.
     - moderate
     - M9 keeps the 1.0 centres, pitch and width, with the first centre fixed in the settings. A wider M9 was tried and left some rail pieces 10.8 um from a stack. The added conductance comes from M8 and the M7 columns.
     - ``make footprint-check`` (signal pins and M9 supply shapes against the 1.0 table, seen to fail on a moved pin), sign-off's ``rebuilt`` check of ``signoff/power_sources.toml`` and its ``ir`` with the unchanged feed points, in run ``record_8619552``

Power recovery
--------------

The plan for release 2.1 (clock gates on the SRAMs and on the entries of the per-tone information arrays) was read by one reviewer with no part in it, who hunted failures in normal operation, at reset and mode changes, and against the budgets.
The reviewer worked the SRAM gate edge by edge (writes, reads, back-to-back accesses, the first access after idle, the output SRAM's delayed read, a reset in mid-traffic and shift), found it equal to release 2.0, and recomputed the savings from the kit's Liberty (about 19.0 mW at 833 ps and 16.7 mW at 943 ps from the SRAMs, at least 5 mW from the arrays).
Two findings stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 24
     - A gated register loses its synchronous reset. The scan flops have no reset pin, so a reset acts through D and needs a clock edge. A 40-bit threshold register gated by its load enable would keep the last configuration's value through a reset in mid-traffic with no configuration beat after it, and the first tone after the reset would drop vectors that release 2.0 keeps. In the four-state run such a register stays unknown after reset.
     - serious
     - A gated group with a reset value is enabled by its load or by its local reset, or is not gated. The groups gated in release 2.1 (the SRAM macros, the tone information entries and the status entries) have no reset value, and every register with a reset stays on the free-running tree (specification, Clock gates).
     - the bench's reset runs in mid-traffic with an access in the first cycle after each reset (``test=reset``, sign-off's ``bench`` and ``gatesim``), the four-state reset check on the final netlist (``make xcheck``) and the scan shift simulation of the final netlist, in run ``record_30362ad``
   * - 25
     - The cell count and the SLVT share move. Removing the hold multiplexers of the 4,160 information-array flops takes out about 4,000 cells and the gates add about 150, so the block lands near 46,500 placed cells against the plan's 50,000, and the SLVT cells, unchanged in number, rise in share.
     - moderate
     - The planned size is restated from the 2.1 count as about 45,000 placed cells, and the floorplan check holds the count within 10% of it. The SLVT share is checked at the 2.1 count (specification, Size).
     - the synthesis and placed counts in runs/runs.csv, the floorplan check's ``placed_cells`` and ``make vt-share``, in run ``record_30362ad``
