Run r10: release bars on the closing layouts
============================================

The layouts of run r09 (commit ``026c117``) were judged again by the sign-off
command with ``--release`` at commit ``8a39589``, which since r09 changes only
documents, the pending list and the ``final-checks`` target of the Makefile.
The partition and the top ran side by side, with 6 and 9 jobs (excerpt in
``reports/r10_release_bcp_group.txt``).

The partition gives SIGNOFF PASS under the release bars, and its record check
finds all 17 figures within 2% of those recorded in r09::

    PASS  mutants      2 of 2 items passed, 1927 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After 31 minutes the top's release run had passed all checks up to the drop
analysis. It was stopped before its DRC had finished and gives no verdict, and
the release bars of the top are not judged yet. The release is not named while
the top's release run and the remaining hand-off items are open.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - partition verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS with the release bars, 29 checks
   * - partition record check
     - not applicable
     - 17 of 17 items passed
   * - top verdict
     - SIGNOFF PASS, 29 checks
     - none, stopped during DRC
