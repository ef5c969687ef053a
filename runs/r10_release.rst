Run r10: release bars on the closing layouts
============================================

The layouts of run r09 (commit ``026c117``) were judged again by the sign-off
command with ``--release`` at commit ``8a39589``, which since r09 changes only
documents, the pending list and the ``final-checks`` target of the Makefile.
The partition and the top ran side by side, with 6 and 9 jobs (excerpt in
``reports/r10_release_bcp_group.txt``).

The partition gives SIGNOFF PASS under the release bars, and its record check
finds all 17 figures within 2% of those recorded in r09 (the slacks within 2%
of the period)::

    PASS  mutants      2 of 2 items passed, 1927 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures match those of r09, since the layouts are the same. The items of
the record check in the command's report.json read, for example::

    setup_slack_ns: 0.056859, recorded as 0.056859 (within 0.0235)
    power_mw: 110.43, recorded as 110.43 (within 2.21)

The top's release run passed all 26 checks that it finished, the drop
analysis after 31 minutes and the last, mutants, after 38 minutes (excerpt in
``reports/r10_release_bcp_top_stopped.txt``)::

    PASS  ir           2 of 2 items passed, 1835 s
    PASS  sdc          21 of 21 items passed, 2016 s
    PASS  mutants      2 of 2 items passed, 2282 s

It was stopped while its DRC ran and gave no verdict. The top's release run
was then made again on the same layouts at commit ``f676255``, with 8 jobs
beside the layout runs of r11, and gives SIGNOFF PASS: 30 checks pass, the
record check finds all 18 figures within 2% of those of r09, and the DRC took
85 minutes of the run (excerpt in ``reports/r10_release_bcp_top.txt``)::

    PASS  drc          3 of 3 items passed, 5074 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This run also tried the pending item of the drop analysis again with version
1.6d of the command. The current of each partition still enters at one node a
pin on the partition's axis (about 4.5 mA a VDD pin of ``u_group0``), so the
item stays pending, with the project's check ``make ir-band`` standing in.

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
     - none when stopped during DRC, then SIGNOFF PASS with the release bars,
       30 checks
