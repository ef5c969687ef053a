Runs r16 and r17: release 1.2
=============================

Release 1.2 closes the port spend that run r15 left open. With the strip's
clock ladder the partitions' feeds part from the top's tree at its root, so a
path from a partition's output register to a top output shares only the root
buffer with the register that the port budgets count from, and the top puts
hold cells on it. The partition's MAC outputs now get 680 ps outside and its
switch-core outputs 860 ps (commit ``45b1a1c``), derived from the builds of run
r15 as the Design specification gives under Port spend. No other design or flow
file changed since run r15's sixth build.

Both runs below ran at 12 threads on hosts with 15 cores: run r16 on an Intel
Xeon at 2.00 GHz and run r17 on an AMD EPYC, as their manifests give them.

The record run
--------------

The first run started in a fresh clone of commit ``45b1a1c``, with ``build`` a
link to an empty folder and an empty home folder::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record HANDOFF_RUN=r16

It took 2 h 13 min and passed every step::

    handoff              passed   1948 s
    signoff-group        passed    861 s
    signoff-top          passed   4784 s
    final-checks         passed    391 s
    signoff: 4 passed, 0 failed

Both levels gave SIGNOFF PASS (28 and 29 checks passed, the record written and
not compared). The partition's synthesis reads its constraints, so the new
output budgets gave a new netlist (23,460 cells against 23,083) and a new
layout, and the top was built again on its views. The figures moved beyond
the 2% that the record allows (top setup +69.6 to +58.3 ps, partition wire
266,598 to 281,444 um), so they were committed as runs/signoff.csv (commit
``f146693``) before the release run.

The release run
---------------

Run r17 started in a fresh clone of commit ``f146693`` on another host, with
``build`` a link to an empty folder and an empty home folder::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release HANDOFF_RUN=r17

It took 1 h 03 min (3,759 s) and passed every step::

    handoff              passed    985 s
    signoff-group        passed    331 s
    signoff-top          passed   2246 s
    final-checks         passed    196 s
    signoff: 4 passed, 0 failed

- ``bcp_group``: SIGNOFF PASS with the release bars, 29 checks passed, record
  14 of 14.
- ``bcp_top``: SIGNOFF PASS with the release bars, 30 checks passed, among
  them levels, goals and record 18 of 18; drc ended at 2,235 s.
- Own checks: the same figures as run r16's (below), and every check failed
  on its bad input.

Every hand-off view of both levels has the hash that run r16 gave on the other
host (``r16_bcp_group.manifest`` against ``r17_bcp_group.manifest``, and the
same for ``bcp_top``). The GDS files differ only in their dates: with the
dates zeroed their hashes agree. So the release layouts rebuilt bit for bit
from committed files on a different CPU model, and every sign-off figure of
run r17 equals run r16's.

Excerpts of the reports are in ``reports/r17_bcp_group.txt``,
``reports/r17_bcp_top.txt`` and ``reports/r17_own_checks.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - Run r15, sixth build
     - Runs r16 and r17
   * - partition setup at SS, hold at FF
     - +29.8 ps, +10.3 ps
     - r14's layout
     - +27.2 ps, +9.8 ps
   * - top setup at SS, hold at FF
     - +69.6 ps, +10.8 ps
     - not run
     - +58.3 ps, +12.2 ps
   * - flat timing, setup at SS and hold at FF
     - +64.5 ps, +4.9 ps
     - +62.0 ps, +10.3 ps
     - +47.2 ps, +9.9 ps (+59.7 and +14.6 ps across the boundary)
   * - clock-tree check
     - 37 of 40
     - 40 of 40
     - 40 of 40: -3.1 to +0.4 ps at SS, -2.0 to +4.4 ps at FF
   * - port spend
     - 35 of 35
     - 33 of 35 (MAC outputs 647.3 ps of 610, switch-core outputs 829.8 ps
       of 820)
     - 35 of 35 (MAC outputs 605.3 ps of 680, switch-core outputs 836.3 ps
       of 860)
   * - static IR drop, partition and top (sign-off command)
     - 0.43% and 1.54%
     - not run
     - 0.49% and 1.55%
   * - power at TT, partition and top
     - 112.2 and 910.8 mW
     - not run
     - 112.6 and 914.7 mW
   * - top wire
     - 584,301 um
     - not run
     - 603,640 um

The own checks of the final-checks step, in both runs: scan shift 133 of 133,
reset 63 of 63, flat timing 14 of 14, clock tree 40 of 40, ``make ir-band``
0.70% VDD and 0.64% VSS, both equivalence proofs EQUIVALENT (2,285 and 2,281
compare points), port spend 35 of 35, and every check failed on its bad input.

Findings
--------

- **The new budgets hold.** The largest figures asked are 605.3 ps of the MAC
  outputs' 680 ps and 836.3 ps of the switch-core outputs' 860 ps. The
  switch-core outputs of ``u_group0`` and ``u_group4`` to ``u_group7`` carry
  hold cells of up to 82.3 ps on a path, those of ``u_group1`` to
  ``u_group3`` up to 23.4 ps.
- **Global route padded less, the ECO more.** This top's tree put the
  partitions 13.2 ps after the strip on average before the ECO's balance (4.6
  to 30.2 ps), so global route's hold repair took 404 buffers (5,013 in run
  r15's sixth build). The ECO's hold repair on the sign-off extraction then
  found 70 endpoints within the 10 ps margin (worst -3.9 ps at
  ``scan_out[33]``) and inserted 6,465 buffers for them, most in steps that
  moved the worst slack by nothing. The final top holds 8,401 cells named as
  hold buffers against 3,755 in run r15's sixth build. The stock repair pads
  narrow ends in this way; it was not examined further.
- **The partition's drop is close to its limit.** 0.494% VDD and 0.485% VSS
  against 0.5%, at clock leaf buffers (0.43% and 0.45% in run r14).
- The sign-off command's drop analysis of the top was tried again on run r15's
  sixth build and in run r17, both with version 1.6d: 1.54% and 1.55% VDD,
  the worst at ``u_group7``, with each partition's current still drawn on its
  axis, so the ``tool:`` row stays.

Not run or not checked
----------------------

- A first release run in run r16's clone, at commit ``f146693`` with the
  build kept, ended when its host shut down during the top's drc, after the
  partition had passed with the release bars (29 passed, record 14 of 14).
  Run r17 replaced it from a fresh clone. Run r16's full reports were lost
  with that host; the excerpts in reports/ are run r17's, whose figures equal
  run r16's.
- ``make seeds`` and ``make targets`` were not part of the release run; the
  targets table of the README was measured on these layouts separately
  (``reports/r16_targets.txt``).
- The partition's mutant of the packer's ``row_urgent`` term survives the
  sign-off bench of this release (29 of 30).
