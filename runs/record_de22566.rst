Closing run of releases 1.0 and 1.1: record_de22566
====================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit de22566 with an empty build folder.
It built release 1.0 from the RTL, then the patched sources, their synthesis and the ECO layout of release 1.1, and ran the whole sign-off and the project's own checks on each.
The layout of each release took about three minutes, and each sign-off about half an hour.
The runs/signoff.csv that it wrote was committed as 9c8bc7d, and ``signoff run signoff/hawthorn_nse_eco.toml --release`` on the same build at that commit (run ``release_9c8bc7d``) gave SIGNOFF PASS with 31 checks passed, the record check among them (17 of 17 figures within 2%), and nothing pending.

Verdicts
--------

::

   SIGNOFF PASS hawthorn_nse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hawthorn_nse-eco: 31 passed; not applicable: antenna, levels, faults       (release_9c8bc7d)

The project's own checks passed on both layouts.

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - scan shift, all 16 chains of the routed netlist
     - pass
     - pass
   * - four-state reset, RTL and synthesized netlist
     - pass
     - pass
   * - SLVT share (limit 32%)
     - 7.26%
     - 7.29%
   * - floorplan after placement (1.1: the ECO's placed database)
     - 21 of 21
     - 21 of 21
   * - floorplan after routing, scripted registers from their sites
     - 22 of 22, 0.000 um
     - 22 of 22, 0.000 um
   * - clock tree, skew at SS / TT / FF (ps)
     - 22.7 / 18.5 / 18.2
     - 22.7 / 18.5 / 18.2
   * - LEF view
     - pass
     - pass
   * - Liberty views, worst difference at SS / TT / FF (ps)
     - -0.18 / +0.11 / +0.26
     - -0.18 / +0.11 / +0.27

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, func, SS / TT / FF (ps)
     - +34.3 / +218.1 / +269.5
     - +34.3 / +216.4 / +268.9
   * - hold, func, SS / FF (ps)
     - +21.3 / +9.3
     - +21.5 / +8.8
   * - setup, shift, SS (ps)
     - +875.3
     - +875.3
   * - port register skew, SS / TT / FF (ps)
     - 7.0 / 9.9 / 11.9
     - 7.0 / 9.9 / 11.9
   * - static drop, VDD / VSS
     - 2.67% / 2.10%
     - 2.67% / 2.10%
   * - power on the workload, TT (mW)
     - 61.9
     - 61.9
   * - tone_cycles / channel_cycles
     - 369 / 92,821
     - 369 / 92,821
   * - synthesized cells (sign-off's count)
     - 41,349
     - 41,354
   * - placed cells (own count after routing)
     - 49,808
     - 49,824
   * - DRC markers of stock rules, beyond them
     - 58,389, 0
     - 58,416, 0
   * - ECO: cells added, removed, moved, resized; nets rerouted
     -
     - 16, 0, 0, 0; 43

The 1.0 figures equal those of run ``record_4cea7b2``, so runs/signoff.csv kept its 1.0 rows and gained those of ``hawthorn_nse-eco``.

Checksums
---------

The final DEF of release 1.0 is the same as before the ECO work, and so is its GDS once the stream's time stamps are set aside (``make checksums``, scripts/gds_digest.py).

.. list-table::
   :header-rows: 1

   * - file
     - digest
   * - 1.0 final DEF, SHA-256
     - ``cbacd304f33eb51215e7228d5fc1b77991743186eadfd6562796405ce7a8e586``
   * - 1.0 GDS without time stamps
     - ``f0983c492cdff803e692f9bcd0055c65879956540eee2f55a78942e253501d3d``
   * - 1.1 final DEF, SHA-256
     - ``1285cd248f491213776d3a4c38d2ca2299c263856093b2793c65db0ef8ba238a``
   * - 1.1 GDS without time stamps
     - ``5d155b02259d7ab1522ff30f2985c9144ec1ebe6b28775dd61fab09258166d9d``

The build of run ``record_4cea7b2`` (commit 4cea7b2, before the ECO work) gives the same two 1.0 values.
The plain SHA-256 of a GDS differs between two streams of the same DEF, because each carries the time it was written.
The digest script was seen to refuse a GDS cut at 1 MB (``bad record length``, exit 1).

Not run
-------

- The worst-path reports (``make paths``) were not run on the 1.1 layout, since sign-off's worst paths are the 1.0 ones.
- Antennas are not checked, because the PDK has no antenna rules.
