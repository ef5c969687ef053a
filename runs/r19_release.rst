Run r19: release 1.4
====================

Release 1.4 lays out both levels anew from RTL that mends the reader's bank
claim during a held row (R62), the bring-up retry with new settings (R63), the
first register access after a short core reset (R64) and the release of
discarded frames alongside the reads (R65), and holds the ledger's hold of
settings writes (R55). Each mend has a test that failed on the RTL before it
and passes after it (Design review). The write arbiter's stalls with frames of
one to four rows (R66) are not mended, and ``test=short_frames`` fails.

The record runs
---------------

In a fresh clone of commit ``ce832c4``, with ``build`` a link to an empty
folder and an empty home folder, ``make handoff NUM_CORES=12 HANDOFF_RUN=r19``
built both levels on an AMD EPYC with 15 cores. The sign-off command then ran
with ``--record`` on the partition (SIGNOFF PASS, 27 checks) and on the top
with every check but ``drc`` (27 passed). The figures moved beyond the 2% that
the record allows (partition synthesis 23,460 to 24,249 cells, setup +27.2 to
+18.7 ps), and were committed as runs/signoff.csv (commit ``05a0ea1``).

The release run
---------------

In the same clone, at commit ``e9b686e`` (only the recorded figures and the
pending list differ from ``ce832c4``)::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release HANDOFF_RUN=r19

The hand-off step found every stage up to date and wrote the manifests
(r19_bcp_group.manifest, r19_bcp_top.manifest)::

    handoff              passed     24 s
    signoff-group        passed    585 s
    signoff-top          passed   3031 s
    final-checks         failed    782 s
    drc-die              stopped, not ended

- ``bcp_group``: SIGNOFF PASS with the release bars, 29 checks passed, record
  14 of 14, mutants 30 of 30 and 20 of 20, lines 99.7% and branches 99.5%.
- ``bcp_top``: SIGNOFF PASS with the release bars, 30 checks passed, among
  them levels, goals and record 18 of 18.
- Own checks: scan shift 133 of 133, reset 63 of 63, flat timing 14 of 14
  (+43.4 ps setup, +10.9 ps hold, +16.4 ps hold across the boundary), clock
  tree 40 of 40, band drop 0.70% VDD and 0.64% VSS. The port spend failed on
  the MAC outputs, where the top spends up to 709.8 ps before ``mac_rrdy[3]``
  of ``u_group5`` against 680 ps (3 pins). Both equivalence proofs failed,
  INCONCLUSIVE, because the job at this commit took the reference's unknowns
  as values of their own, and the reader's skid index reads an unused entry as
  x (tools README). With ``golden_x: dont_care`` restored for that cause, the
  proof of the placed partition is EQUIVALENT (2,284 compare points). Every
  check failed on its bad input.
- Whole-die DRC: the deck's rules from V0 up on the whole partition GDS took
  1,187 s and marked only rules that the sign-off sample also holds (M1.S.2,
  M4.S.3 to 5, M5.S.5, V0.S.1 and three via rules of the supply grid). On the
  whole top GDS the deck had not ended after 27 minutes (52 of 911 operations,
  23 GB) and was stopped, and the release run's own deck run of the top was
  stopped at landing.

Every hand-off view of the development build at 6 threads for the partition
and 12 for the top had the same hash as this run's, the GDS with dates zeroed.

Excerpts of the reports are in ``reports/r19_bcp_group.txt``,
``reports/r19_bcp_top.txt`` and ``reports/r19_own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r16 (release 1.2)
     - Run r19 (release 1.4)
   * - partition setup at SS, hold at FF
     - +27.2 ps, +9.8 ps
     - +18.7 ps, +10.9 ps
   * - top setup at SS, hold at FF
     - +58.3 ps, +12.2 ps
     - +51.1 ps, +12.2 ps
   * - partition cells at synthesis, cell area
     - 23,460, 5,211.8 um2
     - 24,249, 5,418.3 um2
   * - power at TT, partition and top
     - 112.6 mW, 914.7 mW
     - 112.7 mW, 915.9 mW
   * - read latency, every request with no frame of its group outstanding
     - not measured (4 cycles for idle requests outside a window)
     - 4 cycles
   * - port spend
     - 35 of 35
     - 31 of 35, MAC outputs 709.8 ps against 680 ps

Not run: ``make targets`` on the new layouts (started, not ended at landing),
the whole-die DRC of the top, and a CI run of the landing commit as a whole
(the step that failed in a CI run of ``3744799``, the placed partition's
equivalence proof, passed after the job was mended).
