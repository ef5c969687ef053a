Run r15: the strip's clock ladder
=================================

Run r15 set out to close the clock-tree miss of run r14 (Design review, R50)
and then build release 1.2 with one ``make signoff``. The clock feed now closes
on every build below, but the port spend fails on every build with the ladder
(R53), so no build of this run is a release candidate and release 1.1 (run r13)
stays the latest release. Every build ran on the host of run r14 (15 cores,
Intel Xeon at 2.00 GHz), each in a clone of its own with ``build`` a link to a
folder under /var/cache, an empty home folder and only ``PATH`` in the
environment. The own checks of each build ran on the sign-off command's
extraction (``signoff run signoff/bcp_top.toml --only parasitics`` with an
``--out`` of its own), with the partition's extraction of run r14, whose
layout every build repeated (all hand-off views of the partition equal those
of run r14, the GDS compared with its dates zeroed).

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Build
     - Commit, threads
     - What it tried
   * - 1
     - ``caa7232``, 12
     - the strip's ladder alone, the feeds tapping it
   * - 2
     - ``6c94f05`` (``16250ea`` on main), 12
     - a ladder of the feeds' own, every feed sized again once all are in
       place
   * - 3
     - ``7163382``, 12
     - the feeds' ladder with its nets named apart from its buffers
   * - r15
     - ``8cbc22c`` (``496d013`` on main), 12
     - setup alone at global route, hold left to the ECO; built by
       ``make signoff NUM_CORES=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record
       HANDOFF_RUN=r15`` in a fresh clone
   * - 4
     - r15's layout, ECO again
     - the feeds trimmed on OpenROAD's extraction of the top's DEF
   * - 5
     - r15's layout, ECO again
     - the whole ECO timed on OpenROAD's extraction
   * - 6
     - ``7163382`` with the ECO of commit ``941e7a3`` and a second ECO pass
       (the code of the commit that adds this record), 8
     - the ECO on OpenROAD's extraction, with global route's hold repair back

Build 6 ran at eight threads and repeated the partition and the top's
placement, tree and global route of builds 2 and 3, which ran at twelve (the
same balance lines, the same repair counts and equal partition views): this
run does not show a second placement.

Results
-------

The clock-tree check's items of the top, flat timing and the port spend, on
the sign-off command's extraction. Offsets are the partitions' mean registers
after the top's mean register (limits 10 ps at SS, 15 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 38

   * - Build
     - Clock-tree check, top
     - Flat timing, setup SS and hold FF
     - Port spend
   * - 1
     - 26 of 26: -5.3 to +6.0 ps at SS, -6.4 to +11.3 ps at FF
     - +65.7 ps, +10.3 ps
     - 34 of 35: MAC outputs ask 640.9 ps of 610 ps
   * - 2
     - not run: the extraction left net ``feed_ladder_1`` without parasitics
       (R52)
     - not run
     - not run
   * - 3
     - 26 of 26: -7.1 to +6.4 ps at SS, -7.7 to +12.3 ps at FF
     - +59.0 ps, +8.4 ps
     - 33 of 35: MAC outputs 645.9 ps of 610 ps, switch-core outputs 828.3
       ps of 820 ps
   * - r15
     - 25 of 26: ``u_group4`` -12.8 ps at SS
     - +60.3 ps, +1.9 ps (a ``u_group4`` output)
     - 34 of 35: MAC outputs 627.7 ps
   * - 4
     - not run (the ECO's own reading: -2.5 to +6.5 ps at SS, -5.2 to
       +13.4 ps at FF)
     - not run
     - not run
   * - 5
     - 26 of 26: -0.7 to +6.5 ps at SS, -7.0 to +12.8 ps at FF
     - +59.1 ps, +1.2 ps (a ``u_group2`` output)
     - 33 of 35: MAC outputs 619.6 ps, switch-core outputs 842.9 ps
   * - 6
     - 40 of 40 with the partition's own items: -1.1 to +6.1 ps at SS, -4.3
       to +12.1 ps at FF
     - +62.0 ps, +10.3 ps (inside ``u_group7``; +22.1 ps across the
       boundary)
     - 33 of 35: MAC outputs 647.3 ps of 610 ps, switch-core outputs 829.8
       ps of 820 ps

The strip's mean register at SS read 529.8 ps after the tree on the placement
that every build shares, 592.7 ps after the four buffers of the ladder, and on
the routed layout 578.4 ps on the layout tool's extraction and 594.3 ps on the
sign-off command's (build 3). In build 1 the feeds' load on the strip's own
ladder made the strip read 620.9 ps after the feeds (R51); with the feeds'
own ladder it read 599.1 ps.

Findings
--------

- **The ladder closes the clock feed.** Both end feeds start from the feeds'
  ladder with ten buffers, and every build with the ladder that was checked
  kept every partition within the limits but r15, whose ECO judged the feeds
  on the layout tool's extraction with no hold repair at global route
  (R50, R54).
- **The sign-off command's extraction is OpenROAD's.** The layout tool's
  extraction of the same layout, with the same rules and via resistances,
  gave the strip's trunk nets 3 to 10% less capacitance, and the strip's
  mean register 15.9 ps earlier at SS (build 3). An extraction of the flow's
  own DEF with OpenROAD gave the sign-off figures exactly (599.8 and 383.9 ps
  on r15's layout). The ECO of the top now times on that extraction and aims
  the feeds at the strip's mean itself (builds 5 and 6).
- **The partitions' outputs need hold cells at the top.** With the ladder the
  feeds part from the strip's tree at its root, so a path from a partition's
  register to a top output shares only the root buffer with the register that
  the budgets count from, and the 5% derates apply to about 380 ps of clock on
  each side at FF. On the sign-off extraction the top's ECO found hold misses
  of up to 28.3 ps before mending (build 5), and the partitions' MAC and
  switch-core outputs then ask more than the partition's budgets. Global
  route reads the strip's tree about 55 ps late (634.0 ps at SS), and its
  hold repair pads those outputs further (4,173 buffers in build 1 and 5,013
  in builds 2, 3 and 6, 825 before the ladder). Left to the ECO alone (r15), the outputs asked less, but
  flat hold fell to +1.9 ps. The port spend stays open (R53).
- **Flat hold.** The ECO mends against the register nearest the mean on the
  tree it times, the sign-off command chooses that register again on the
  final layout, and flat timing counts from the register nearest the mean of
  both levels, inside a partition. Built first with one pass of the ECO on
  OpenROAD's extraction (the same layout up to the ECO), build 6 kept 4.4 ps
  of hold at the top at an input (``mac_echo_rx[22]``) and flat hold +5.2 ps. The second pass that the
  ECO now makes after the trim found 5.7 ps there, mended it, and flat hold is
  +10.3 ps (build 6).

Top sign-off of build 3
-----------------------

``signoff run signoff/bcp_top.toml --record -j 12`` on build 3 (commit
``7163382``), beside the other builds: SIGNOFF FAIL, 28 checks passed, DRC
among them (5,352 s), setup +60.1 ps and hold +6.0 ps. The one failed check is
``levels``: no sign-off of the partition had run in that clone, so no run had
judged its GDS there. That GDS equals the partition of run r14 (dates zeroed),
which gave SIGNOFF PASS with the release bars in run r14. The record written
in that clone was not kept: with the partition's own sign-off out of reach its
power figure read 14.294 mW, the top's cells alone. Excerpt:
``reports/r15_build3_bcp_top.txt``.

r15 itself
----------

The command's hand-off took 2,033 s and the partition's sign-off gave SIGNOFF
PASS (28 checks passed, 815 s). It was stopped during the top's sign-off once
the own checks, run by hand on the top's extraction, had failed (clock tree
and port spend above), so that the builds after it could use the cores.

Not done
--------

- No ``make signoff`` of the code on main ran to its end, and neither level
  was judged with the release bars.
- The partition's own items of the clock-tree check ran on build 6 only.
- Every build had run r14's placement of the top, so the ladder was not seen
  on a second tree. Build 6 ran at eight threads meaning to give one, and
  repeated the others up to global route.
- On build 6 only the clock-tree check, flat timing and the port spend ran;
  scan shift, the reset check, ``make ir-band`` and the equivalence proofs did
  not. Its hand-off manifest is ``r15_build6_bcp_top.manifest``; it names
  commit ``26bbe43`` with local changes, the two files that commit ``42d9daf``
  then changed.
