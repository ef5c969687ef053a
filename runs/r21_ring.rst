Run r21: the descriptor ring, release 1.5
==========================================

A good frame reached the reader only once the reader had taken every
discarded descriptor ahead of it on its port, one a cycle, with at most four
waiting for release (Design review, R67). An idle request behind a discarded
frame of its port, with six discarded frames of other ports waiting, gave row
0 19 cycles after the request, and three requests of one port in consecutive
cycles gave the third row 0 a cycle late for each discarded frame between the
second and third frame.

A queue of discarded frames of its own per port, as deep as the good one,
ended both cases but took about 1,250 registers and placed the partition past
its floorplan check (run r20). Each port now keeps both kinds in one ring of
``DESC_DEPTH`` entries, with a head register for the next good frame and one
for the next discarded frame, each refilled by a search in ring order from
the tail (Design specification, Descriptor queues). An entry taken past an
older one stays held until the tail passes it, and the held entries count in
the R_RDY rule (Interface specification, Credit rules).

The first layout of the ring (commit ``42e6c1d``) failed the partition's drop
check: 0.512% on VDD at the clock leaf buffer ``clkbuf_leaf_148_clk`` at
(79.6, 170.4), against 0.5%. Runs r14 and r17 had read 0.43% and 0.49% at the
same spot, midway between two M5 straps 5.4 um apart. The M5 straps of the
partition now stand 2.7 um apart (commit ``c546598``), and the drop fell to
0.35% on VDD and 0.28% on VSS. That first layout was not signed off further.

The layouts
-----------

``make handoff NUM_CORES=12 HANDOFF_RUN=r21`` at commit ``c546598``, in a
fresh clone on an AMD EPYC with 15 cores, took 2,045 s. The manifests are
``r21_bcp_group.manifest`` and ``r21_bcp_top.manifest``. The hand-off SDC of
the partition gives the 760 ps MAC-output budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (runs r19 and r20)
     - Run r21
   * - partition cells at synthesis
     - 24,249
     - 26,271
   * - partition placed, cells and macros over the core (floorplan check)
     - 57.9%
     - 58.6%
   * - partition setup at SS and hold at FF, sign-off
     - +18.7 and +10.9 ps
     - +21.8 and +5.4 ps
   * - partition drop, sign-off
     - 0.49% VDD and 0.49% VSS
     - 0.35% VDD and 0.28% VSS
   * - partition power
     - 112.71 mW
     - 112.87 mW
   * - ``test=discard_idle``, seed 1
     - 10 misses, the first row 0 late
     - passes, seeds 1 to 24
   * - ``test=discard_queued``, seed 1
     - 10 misses
     - passes, seeds 1 to 24
   * - ``test=discard_random``, seed 1
     - 10 misses
     - passes, seeds 1 to 24

The runs
--------

- ``signoff run signoff/bcp_group.toml --record`` and then ``--release`` (at
  commit ``9ea415b``, whose RTL, flow and constraints equal ``c546598``):
  SIGNOFF PASS, 29 checks passed, record 14 of 14, in 1,994 s. The mutants
  check left no survivor. An earlier draw, before ``test=discard_idle`` took
  every port in turn, left two in the index of the discard head refilled from
  the ring, and both now stop the run through ``ring_counts``.
- ``signoff run signoff/bcp_top.toml --record`` on every check but ``drc``
  and those of the release alone, and ``--record --only power`` once the
  partition's release run had ended. The first record read 13.2 mW for the
  top, because the partition's report was being written by its own record
  run at the time.
- The project's own checks on the final layouts: scan shift 133 of 133,
  reset 63 of 63, flat timing 14 of 14 (+26.8 ps setup at SS, +9.5 ps hold
  at FF, +53.3 and +22.7 ps across the partition boundary), clock tree 40 of
  40, port spend 35 of 35 (the MAC outputs need at most 693.4 ps, at
  ``u_group0`` ``mac_rrdy[3]``, against 760 ps), and both equivalence proofs
  EQUIVALENT (2,288 and 2,284 compare points).

- ``make ir-band`` with the top's reports of its release run: 0.71% VDD and
  0.64% VSS against 2.5%, and ``check-cases``: every check failed on its bad
  input. The sign-off command's own top drop read 1.55% and 1.45%, as in
  earlier runs (the ``tool:`` row).
- ``make targets``: 38 met, 18 without a limit, and 1 failed, the partition's
  utilization at the final layout (57.8% against 56%).

- ``signoff run signoff/bcp_top.toml --release`` at commit ``1ad027b``:
  SIGNOFF PASS, 30 checks passed, levels, goals 4 of 4, record 18 of 18, 0
  judged DRC markers in the sample of 668 windows. Its mutants check left two
  survivors in control logic, which the README lists.

The whole-die DRC (``make drc-die``) was not run.

Excerpts of the reports are in ``reports/r21_bcp_group.txt`` and
``reports/r21_bcp_top.txt``, ``reports/r21_own_checks.txt`` and
``reports/r21_targets.txt``.
