Run r09: closing sign-off of both levels
========================================

Commit ``026c117`` was built from a clean checkout. ``make handoff`` built both
levels from the RTL to GDS and hand-off views on 12 cores (about 9 minutes from
synthesis, and 3.3 minutes again from the ECO stage after the change below). The
sign-off command then ran whole on the partition and on the top, each with
``--record`` and 12 jobs, and ``make -k final-checks`` ran the project's checks
on the same layouts and on the sign-off command's netlists and extraction.
Excerpts are in ``reports/r09_bcp_group.txt``, ``reports/r09_bcp_top.txt`` and
``reports/r09_own_checks.txt``.

A first ``make signoff`` of commit ``d0d2d4e`` stopped the partition at
SIGNOFF FAIL on routing. Detailed routing had left three M4 spacing markers on
one net at a pin of ``u_linker.u_link_ram1``, and the ECO stage saw nothing to
mend. The ECO stage now routes again the nets that the router left with
violations (commit ``ce842c2``). The second run, at ``026c117``, failed only on
the record check, because the figures had moved from those of runs r03 and r04.
Both levels were therefore judged again with ``--record``.

Partition
---------

``bcp_group`` gives SIGNOFF PASS. Its 28 checks pass, and frozen, antenna,
rebuilt, levels, faults and record have nothing to judge::

    PASS  slack        36 of 36 items passed, 130 s
    PASS  routing      6 of 6 items passed, 427 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1056 s
    SIGNOFF PASS bcp_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

``bcp_top`` gives SIGNOFF PASS. Its 29 checks pass, among them levels on the
partition's passing run, and frozen, antenna, rebuilt, faults and record have
nothing to judge. The drop from the bump pads now passes at the worst points of
r04, and DRC finds no marker::

    PASS  slack        36 of 36 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 1197 s
    PASS  routing      6 of 6 items passed, 1457 s
    PASS  ir           2 of 2 items passed, 1730 s
            drop/VDD: 1.516 % (at most 2.5), 10.6 mV at u_group7 (1297.08, 132.117)
            drop/VSS: 1.422 % (at most 2.5), 9.95 mV at u_group4 (780.84, 134.433)
    PASS  drc          3 of 3 items passed, 3686 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bcp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole run took 61 minutes on 12 jobs, and DRC finished last. The ir check
draws the current of each partition on its axis and does not represent the
frame-store band inside a partition. The band stays in signoff/pending as a tool
limit, and the project check that would stand in for it is not written.

Project checks
--------------

Scan shift passes through all 41 chains (133 items) and the four-state reset
check passes (63 items). Flat timing over both netlists, with the parasitics
of each copy from the sign-off command's extraction and 5% OCV, passes with
+28.0 ps of setup at SS and +8.6 ps of hold at FF. The clock-tree check misses
one of its 40 items. The registers of ``u_group7`` sit 12.1 ps after the mean of
the top's own registers at SS, against 10 ps, where the flow's extraction read
8.8 ps after the routed balance::

    clock_tree: FAIL bcp_top SS u_group7 registers at 593.4 ps (pin 357.2 + partition 236.2 at 12.2 ps of slew), within 10.0 ps of the top's mean 581.3 ps

The clock pin of ``u_group7`` is fed by a dedicated leaf buffer, with no added
buffer to take out and no faster size left. The miss stays in signoff/pending.
Each of these checks failed on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 and r04
     - r09
   * - partition setup at SS, hold at FF
     - +18.3 ps, +6.5 ps
     - +56.9 ps, +9.4 ps
   * - top setup at SS, hold at FF
     - +1.8 ps, +2.7 ps
     - +28.3 ps, +9.3 ps
   * - partition IR drop
     - 0.32%
     - 0.48% (limit 0.5%)
   * - top IR drop, VDD and VSS
     - 3.37%, 3.12%
     - 1.52%, 1.42% (limit 2.5%)
   * - top DRC
     - 26 M4.S.2 markers in the sampled windows
     - 0 markers
   * - flat timing, SS setup and FF hold
     - -14.2 ps, +8.5 ps (flow's extraction, r03)
     - +28.0 ps, +8.6 ps (sign-off's extraction)
   * - clock-tree check
     - 17 misses
     - 1 miss
   * - partition cells, inserted buffers, utilization
     - 36,649, 12,079, 59.9%
     - 29,034, 4,584, 58.0%
   * - top cells, inserted buffers, utilization
     - 45,026, 20,056, 78.1%
     - 37,453, 12,416, 77.9%
   * - partition power, workload
     - 110.2 mW
     - 110.4 mW
   * - mutants, partition and top (all, control)
     - 26/30 and 18/20; 26/30 and 14/20
     - 27/30 and 19/20; 28/30 and 18/20

The IR drop of the partition rose from 0.32% to 0.48% with the dedicated M5
straps of the memories (run r07), and now lies 0.02 points below its limit.
Not run: the release bars of the sign-off command (``--release``).

Hand-off views
--------------

``make handoff HANDOFF_RUN=r09`` at commit ``6a777de`` wrote the views of both
levels from these databases into build/handoff, with a manifest for each level
that names each view with its hash, the commit and the run. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``bcp_group``
     - ``bcp_top``
   * - layout
     - ``bcp_group.gds``
     - ``bcp_top.gds``
   * - abstract
     - ``bcp_group.lef``, obstructing M1 to M6 (all the layers the partition
       routes on)
     - ``bcp_top.lef``
   * - timing by corner
     - ``bcp_group_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``bcp_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - mean register latency by corner and clock slew
     - ``bcp_group.latency``: 235.6, 179.2 and 147.3 ps at 10 ps of slew
     - none (the top's registers are the block's)
   * - netlist
     - ``bcp_group.v``
     - ``bcp_top.v``
   * - parasitics, one extraction for all corners
     - ``bcp_group.spef``
     - ``bcp_top.spef``
   * - constraints of each mode, resolved on the final layout
     - ``bcp_group_func.sdc``, ``bcp_group_shift.sdc``
     - ``bcp_top_func.sdc``, ``bcp_top_shift.sdc``

Because the kit has one set of RC rules, one SPEF serves all corners, as the
manifests state.
