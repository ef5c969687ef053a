Runs
====

Each row is one run of the flow on one level. Setup slack is given at the slow
corner and hold slack at the fast one, at the stage reached. Before the clock
tree the clocks are ideal, and from r02 on the slack is that of the sign-off
command. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - `r01 <r01_first_placement.rst>`_
     - ``5d4c602``
     - ``bcp_group``
     - placement
     - +82.3
     - 0
     - -12.0
     - -
     - -
     - 29,433
   * - `r01 <r01_first_placement.rst>`_
     - ``5d4c602``
     - ``bcp_top``
     - placement
     - -792.1
     - -159,018
     - +32.6
     - -
     - -
     - 317,751
   * - `r02 <r02_first_signoff.rst>`_
     - ``a4758e8``
     - ``bcp_group``
     - sign-off
     - +35.8
     - 0
     - +1.0
     - 0 at detailed route
     - 0
     - 29,433
   * - `r02 <r02_first_signoff.rst>`_
     - ``a4758e8``
     - ``bcp_top``
     - sign-off
     - met
     - 0
     - -0.7
     - 0 at detailed route
     - 0
     - 317,751
   * - `r03 <r03_group_signoff.rst>`_
     - ``95b6336``
     - ``bcp_group``
     - sign-off, PASS
     - +18.3
     - 0
     - +6.5
     - 0 at detailed route
     - 0
     - 29,433
   * - `r03 <r03_group_signoff.rst>`_
     - ``6681004``
     - ``bcp_top``
     - sign-off, stopped after slack
     - -1.7
     - -3.2
     - -1.5
     - 0 at detailed route
     - -
     - 317,751
   * - `r04 <r04_top_signoff.rst>`_
     - ``f9bef8e``
     - ``bcp_top``
     - sign-off
     - +1.8
     - 0
     - +2.7
     - 0 at detailed route
     - 26
     - 317,751
   * - `r05 <r05_buffers.rst>`_
     - ``bcf4a28``
     - ``bcp_group``
     - sign-off timing only
     - +38.9
     - 0
     - +1.0
     - 0 at detailed route
     - -
     - 29,433
   * - `r05 <r05_buffers.rst>`_
     - ``bcf4a28``
     - ``bcp_top``
     - sign-off timing only
     - +26.3
     - 0
     - +6.8
     - 0 at detailed route
     - -
     - 317,751
   * - `r06 <r06_top_grid.rst>`_
     - ``65366ce``
     - ``bcp_top``
     - sign-off IR drop only
     - -
     - -
     - -
     - 0 at global route
     - -
     - 317,751
   * - `r07 <r07_drc.rst>`_
     - ``34b496b``
     - ``bcp_group``
     - sign-off DRC, slack, grid, routing and IR drop
     - +1.5
     - 0
     - -10.5
     - 0 at detailed route
     - 0
     - 29,433
   * - `r08 <r08_clock_balance.rst>`_
     - ``82a4852``
     - ``bcp_top``
     - sign-off timing only
     - +12.6
     - 0
     - +7.2
     - 0 at detailed route
     - -
     - 317,751
   * - `r09 <r09_closing_signoff.rst>`_
     - ``026c117``
     - ``bcp_group``
     - sign-off, PASS
     - +56.9
     - 0
     - +9.4
     - 0 at detailed route
     - 0
     - 29,433
   * - `r09 <r09_closing_signoff.rst>`_
     - ``026c117``
     - ``bcp_top``
     - sign-off, PASS
     - +28.3
     - 0
     - +9.3
     - 0 at detailed route
     - 0
     - 317,751
   * - `r10 <r10_release.rst>`_
     - ``026c117``
     - ``bcp_group``
     - sign-off with the release bars, PASS
     - +56.9
     - 0
     - +9.4
     - 0 at detailed route
     - 0
     - 29,433
   * - `r10 <r10_release.rst>`_
     - ``026c117``
     - ``bcp_top``
     - sign-off with the release bars, PASS
     - +28.3
     - 0
     - +9.3
     - 0 at detailed route
     - 0
     - 317,751
   * - `r11 <r11_release.rst>`_
     - ``6eb4260``
     - ``bcp_group``
     - sign-off with the release bars, PASS
     - +33.7
     - 0
     - +8.1
     - 0 at detailed route
     - 0
     - 29,433
   * - `r11 <r11_release.rst>`_
     - ``6eb4260``
     - ``bcp_top``
     - sign-off with the release bars, PASS
     - +21.8
     - 0
     - +9.2
     - 0 at detailed route
     - 0
     - 317,751
   * - `r13 <r13_release.rst>`_
     - ``d3a190c``
     - ``bcp_group``
     - sign-off with the release bars, PASS
     - +40.2
     - 0
     - +5.2
     - 0 at detailed route
     - 0
     - 29,433
   * - `r13 <r13_release.rst>`_
     - ``d3a190c``
     - ``bcp_top``
     - sign-off with the release bars, PASS
     - +62.0
     - 0
     - +9.1
     - 0 at detailed route
     - 0
     - 317,751
   * - `r14 <r14_candidate.rst>`_
     - ``2604db1``
     - ``bcp_group``
     - sign-off, recording the figures, PASS
     - +29.8
     - 0
     - +10.3
     - 0 at detailed route
     - 0
     - 29,433
   * - `r14 <r14_candidate.rst>`_
     - ``2604db1``
     - ``bcp_top``
     - sign-off, recording the figures, PASS
     - +69.6
     - 0
     - +10.8
     - 0 at detailed route
     - 0
     - 317,751
   * - `r15 <r15_clock_ladder.rst>`_
     - ``8cbc22c``
     - ``bcp_group``
     - sign-off, recording the figures, PASS (the layout of run r14)
     - +29.8
     - 0
     - +10.3
     - 0 at detailed route
     - 0
     - 29,433
   * - `r15 <r15_clock_ladder.rst>`_, build 3
     - ``7163382``
     - ``bcp_top``
     - sign-off, recording the figures, FAIL on ``levels`` alone
     - +60.1
     - 0
     - +6.0
     - 0 at detailed route
     - 0
     - 317,751
   * - `r15 <r15_clock_ladder.rst>`_, build 6
     - ``42d9daf``
     - ``bcp_top``
     - hand-off, own checks on the sign-off extraction (clock tree, flat
       timing, port spend)
     - +62.0 (flat)
     - not read
     - +10.3 (flat)
     - not read
     - not run
     - 317,751
   * - `r16 <r17_release.rst>`_
     - ``45b1a1c``
     - ``bcp_group``
     - sign-off, recording the figures, PASS
     - +27.2
     - 0
     - +9.8
     - 0 at detailed route
     - 0
     - 29,433
   * - `r16 <r17_release.rst>`_
     - ``45b1a1c``
     - ``bcp_top``
     - sign-off, recording the figures, PASS
     - +58.3
     - 0
     - +12.2
     - 0 at detailed route
     - 0
     - 317,751
   * - `r17 <r17_release.rst>`_
     - ``f146693``
     - ``bcp_group``
     - sign-off with the release bars, PASS
     - +27.2
     - 0
     - +9.8
     - 0 at detailed route
     - 0
     - 29,433
   * - `r17 <r17_release.rst>`_
     - ``f146693``
     - ``bcp_top``
     - sign-off with the release bars, PASS
     - +58.3
     - 0
     - +12.2
     - 0 at detailed route
     - 0
     - 317,751
   * - `r18 <r18_eco.rst>`_
     - ``4f85018`` and eco/
     - ``bcp_group``
     - release 1.2 rebuilt, ECO configuration signed off: OPEN on the
       ``frozen`` tool row, every other check passed
     - +27.2
     - 0
     - +9.8
     - 0 at detailed route
     - 0
     - 29,433
   * - `r18 <r18_eco.rst>`_
     - ``4f85018`` and eco/
     - ``bcp_top``
     - functional ECO of 11 cells on the routed release layout, sign-off
       without the release bars (see the record)
     - +58.2
     - 0
     - +12.2
     - 0 at the ECO's detailed route
     - see the record
     - 317,751
   * - `r19 <r19_release.rst>`_
     - ``e9b686e``
     - ``bcp_group``
     - sign-off with the release bars
     - +18.7
     - 0
     - +10.9
     - 0 at detailed route
     - 0 in the sample; whole GDS from V0 up, stock rules only
     - 29,433
   * - `r19 <r19_release.rst>`_
     - ``e9b686e``
     - ``bcp_top``
     - sign-off with the release bars
     - +51.1
     - 0
     - +12.2
     - 0 at detailed route
     - 0 in the sample; whole GDS not checked
     - 317,751
   * - `r20 <r20_budget.rst>`_
     - ``baa9a96``
     - ``bcp_group``
     - sign-off with the release bars of release 1.4's layout against the
       760 ps MAC-output budget
     - +18.7
     - 0
     - +10.9
     - 0 at detailed route (run r19)
     - 0 in the sample
     - 29,433
   * - `r20 <r20_budget.rst>`_
     - ``eb8e360``
     - ``bcp_group``
     - layout with the mends of R66 and R67, sign-off stopped after slack
       (see the record)
     - +16.8
     - 0
     - +5.5
     - 0 at detailed route
     - not run
     - 29,433
   * - `r21 <r21_ring.rst>`_
     - ``42e6c1d``
     - ``bcp_group``
     - first layout of the descriptor ring, sign-off record stopped on the
       drop (0.512% VDD against 0.5%)
     - -
     - -
     - -
     - -
     - not run
     - 29,433
   * - `r21 <r21_ring.rst>`_
     - ``c546598``
     - ``bcp_group``
     - sign-off with the release bars, M5 straps at 2.7 um
     - +21.8
     - 0
     - +5.4
     - 0 at detailed route
     - 0 judged in the top's sample
     - 29,433
   * - `r21 <r21_ring.rst>`_
     - ``c546598``
     - ``bcp_top``
     - sign-off with the release bars
     - +51.7
     - 0
     - +11.8
     - 0 at detailed route
     - 0 judged in the sample
     - 317,751
   * - `r22 <r22_depth.rst>`_
     - ``292680d``
     - ``bcp_group``
     - sign-off with the release bars, ``DESC_DEPTH`` 12 (release 1.6)
     - +24.5
     - 0
     - +10.4
     - 0 at detailed route
     - 0 judged in the sample; whole GDS from V0 up, 0 rules failed
     - 29,433
   * - `r22 <r22_depth.rst>`_
     - ``292680d``
     - ``bcp_top``
     - sign-off with the release bars (release 1.6); the first record run at
       ``85c5743`` stopped on the bench
     - +59.4
     - 0
     - +12.3
     - 0 at detailed route
     - 0 judged in the sample
     - 317,751
   * - `r23 <r23_uncertainty.rst>`_
     - ``9a6d361``
     - ``bcp_group``
     - sign-off with the release bars, memory clock pins with a setup
       figure (release 1.7); views of run r22 but the SDC
     - +24.5
     - 0
     - +10.4
     - 0 at detailed route
     - 0 judged in the sample; whole GDS as run r22's (same bytes, dates
       zeroed)
     - 29,433
   * - `r23 <r23_uncertainty.rst>`_
     - ``9a6d361``
     - ``bcp_top``
     - sign-off with the release bars (release 1.7); views of run r22
     - +59.4
     - 0
     - +12.3
     - 0 at detailed route
     - 0 judged in the sample
     - 317,751
   * - `r24 <r24_write_path.rst>`_
     - ``a9a1179``
     - ``bcp_group``
     - sign-off with the release bars, the mended write path (release 1.8)
     - +32.1
     - 0
     - +5.0
     - 0 at detailed route
     - 0 judged in the sample; whole GDS from V0 up, 0 rules failed
     - 29,433
   * - `r24 <r24_write_path.rst>`_
     - ``79f8894``
     - ``bcp_top``
     - first build: a record run without DRC and mutants; the project's
       clock-tree check failed ``u_group1`` by 5.6 ps at SS and 0.5 ps at FF
     - +66.6
     - 0
     - +12.3
     - 0 at detailed route
     - not run
     - 317,751
   * - `r24 <r24_write_path.rst>`_
     - ``a9a1179``
     - ``bcp_top``
     - sign-off with the release bars, the feeds' second tap choice (release
       1.8)
     - +66.4
     - 0
     - +12.3
     - 0 at detailed route
     - 0 judged in the sample
     - 317,751

Run r12 built no layout and has no row above. Its records are `r12_equivalence
<r12_equivalence.rst>`_, on the equivalence of the partition's pool counts, and
`r12_seeds <r12_seeds.rst>`_, on the testbench runs at seeds 1 to 24. The
hand-off manifests of release 1.1 are ``r13_bcp_group.manifest`` and
``r13_bcp_top.manifest``, and those of run r14 ``r14_bcp_group.manifest`` and
``r14_bcp_top.manifest``. Run r15 keeps the top's manifest of its sixth build,
``r15_build6_bcp_top.manifest``; its partition views equal those of run r14.
The manifests of release 1.2 are ``r16_bcp_group.manifest`` and
``r16_bcp_top.manifest`` (run r16, commit ``45b1a1c``), and
``r17_bcp_group.manifest`` and ``r17_bcp_top.manifest`` (run r17, commit
``f146693``, another host), which give the same hash for every view.
The manifests of run r18 are ``r18_bcp_group.manifest``, whose views equal
release 1.2's, and ``r18_bcp_top.manifest``, the top after the ECO of release
1.3.
The manifests of release 1.4 are ``r19_bcp_group.manifest`` and
``r19_bcp_top.manifest`` (run r19, commit ``e9b686e``).
Run r20 rebuilt the layouts of release 1.4, whose views equal those of the
r19 manifests, and wrote no manifest of its own. The manifests of run r21 are
``r21_bcp_group.manifest`` and ``r21_bcp_top.manifest`` (commit ``c546598``).
The manifests of run r22 are ``r22_bcp_group.manifest`` and
``r22_bcp_top.manifest`` (commit ``6c0f4b3``), and those of run r23
``r23_bcp_group.manifest`` and ``r23_bcp_top.manifest`` (commit
``9a6d361``), which equal run r22's but for the partition's SDC of each mode.
The manifests of run r24 are ``r24_bcp_group.manifest`` and
``r24_bcp_top.manifest`` (commit ``a9a1179``).
