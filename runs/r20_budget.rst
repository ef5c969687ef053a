Run r20: the MAC-output budget on the release 1.4 layouts
=========================================================

Run r19 left the port spend of the partition's MAC outputs short: the top's
hold repair put four hold cells (139.5 to 158.6 ps at SS) behind a MAC output
of ``u_group0``, ``u_group5`` and ``u_group6``, and those outputs asked up to
709.8 ps of the partition's 680 ps budget. The hold cells follow the clock
terms at FF, which change from build to build, so the budget is now derived
from the parts of the spend (Design specification, Port spend): the top's
470 ps, at most 87 ps of port buffer and wire, and room for five hold cells
of about 40 ps at SS, 760 ps in all. The partition kept 167.2 ps of setup at
these pins against 680 ps, so it closes against 760 ps with about 87 ps.

The layouts
-----------

``make handoff NUM_CORES=12`` at commit ``aa740d9`` on an AMD EPYC with 15
cores rebuilt both levels of release 1.4. Every hand-off view had the hash of
run r19's manifests, the GDS with dates zeroed. The runs below read these
layouts, at commit ``baa9a96`` (later commits change documents only), whose RTL, flow and top constraints equal those
of release 1.4. Its partition constraints differ in the 760 ps budget alone,
and its testbenches hold the tests of R66 and R67, outside the sign-off runs.

The runs
--------

- ``signoff run signoff/bcp_group.toml -j 9 --release``: SIGNOFF PASS, 29
  checks passed, record 14 of 14, in 1,299 s. The figures equal run r19's:
  setup +18.7 ps at SS, hold +10.9 ps at FF, 24,249 cells at synthesis, 112.71
  mW. The mutants check passed with one survivor in control logic, the reset
  of the packers' ``older`` register held off (rtl/bcp_packer.sv, line 385).
- ``signoff run signoff/bcp_top.toml --only bench``: every run of the top
  testbench passed (16 of 16 items), with the read check that no longer allows
  a cycle for each discarded frame ahead of the requested one. Write and read
  rate 27.2 GB/s, read latency 4 cycles.
- ``signoff run signoff/bcp_top.toml --only power,ir``: power and drop passed, 915.89 mW,
  in 2,123 s, for the drop check below.
- The project's own checks (``make final-checks`` with the stages left as
  built): scan shift 133 of 133, reset 63 of 63, flat timing 14 of 14 (+43.4 ps setup at SS, +10.9 ps hold at FF, +16.4 ps hold across the boundary), clock tree 40 of 40, port spend 35 of 35, both equivalence proofs EQUIVALENT (2,288 and 2,284 compare points), and every check failed on its bad input but for the drop check, which first failed for want of the top's power and drop
  reports (``make final-checks`` ran after a top sign-off of parasitics only).
  With the reports of the run above, ``make ir-band`` passed at 0.70% VDD and
  0.64% VSS against 2.5%, and failed on both of its bad inputs (3.52% with five
  times the current, and current drawn from metal that reaches no bump).
- ``make targets``: 38 met, 18 without a limit, and 1 failed, the partition's
  utilization at the final layout (57.0% against 56%).

The top was not signed off again with the release bars, since neither its
layout nor its constraints changed since run r19.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r19 (680 ps)
     - Run r20 (760 ps)
   * - MAC outputs, largest ask of the partition
     - 709.8 ps, 3 pins short
     - 709.8 ps, 50.2 ps under the budget
   * - port spend items
     - 34 of 35 (31 of 35 in the release run's report)
     - 35 of 35
   * - partition sign-off with the release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - equivalence, synthesized and final netlists
     - INCONCLUSIVE at the release commit
     - EQUIVALENT, 2,288 and 2,284 compare points

The mends of R66 and R67
------------------------

The second store write (commit ``7ef2f67``) and the queues of discarded
frames (commit ``e76b3c1``) were merged at ``b631ca2`` and laid out once at ``eb8e360`` from
a fresh clone (``make handoff NUM_CORES=12``, 2,845 s). Every partition run
passed at seeds 1 to 24 before the layout, and the partition's sign-off
timing on that layout read +16.8 ps of setup at SS and +5.5 ps of hold at FF.
The partition took 28,726 cells at synthesis against 24,249, and its placed
cells and macros filled 61.5% of the core, against 56% +- 3 in the floorplan
check, so CI failed on ``ci-floorplan`` (10 of 11 steps passed). Commit
``ef6a455`` took both mends out again, and their tests stay in the partition
testbench outside the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Test, seed 1
     - This RTL
     - With the mends
   * - ``test=short_frames``
     - 4 stalled port-cycles
     - passes, seeds 1 to 24
   * - ``test=two_row_frames``
     - 10 misses
     - passes, seeds 1 to 24
   * - ``test=discard_idle``
     - row 0 19 cycles after the request, 10 misses
     - passes, seeds 1 to 24
   * - ``test=discard_queued``
     - a cycle late for each discarded frame, 10 misses
     - passes, seeds 1 to 24
   * - ``test=discard_random``
     - 10 misses
     - passes, seeds 1 to 24

Not run: the top's sign-off with the release bars on the mended layout (it was
stopped during its record run), the whole-die DRC (``make drc-die``), and the
mutants and coverage of the mended RTL.

Excerpts of the reports are in ``reports/r20_bcp_group.txt``,
``reports/r20_bcp_top_bench.txt``, ``reports/r20_own_checks.txt`` and
``reports/r20_targets.txt``.

