Run r10: release bars on the closing layouts
============================================

The layouts of run r09 (commit ``026c117``), judged again by the sign-off
command with ``--release`` at commit ``8a39589``, whose changes since r09 are in
documents, the pending list and the Makefile's ``final-checks`` alone. The
partition and the top ran side by side, with 6 and 9 jobs. Excerpt in
``reports/r10_release_bcp_group.txt``.

The partition gives SIGNOFF PASS under the release bars, and its record check
finds all 17 figures within 2% of those recorded in r09::

    PASS  mutants      2 of 2 items passed, 1927 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run had passed every check up to the drop analysis after
31 minutes, and had not finished its DRC when the run was stopped, so it gives
no verdict. The top's release bars are not judged yet. The release is not
named, since the top's release run and the remaining hand-off items are open.
