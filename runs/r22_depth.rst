Run r22: descriptor depth 12 and the write arbiter's order
==========================================================

Run r21's partition filled 57.8% of its outline at the final layout, against
the required 56%, and its write arbiter still stalled single port-cycles with
frames of one to four whole rows (Design review, R66). The second store write
that ended those stalls (commit ``7ef2f67``) adds about 354 um2 at synthesis,
which the outline has no room for.

Two changes came in together. ``DESC_DEPTH`` is 12, within the accepted 8 to
24, and the write path takes four changes to its order: a rotating start bank,
rows sharing a bank first, a frame end that may pass the older end of its
port, and, among urgent or cornered ports, a port whose rows all wait on one
bank first (Design specification, Frame store).

Synthesis and a trial layout
----------------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis, cells and macros
     - Final layout, cells over the outline
   * - run r21, depth 24
     - 15,931.8 um2
     - 57.8% (5,653.8 um2 of cells)
   * - depth 16, rotation and held end, trial layout outside a clone
     - 15,656.4 um2
     - 56.9% (5,375.4 um2)
   * - run r22, depth 12, all four changes
     - 15,512.5 um2
     - 56.3% (5,180.7 um2)

At depth 16 the partition would not round to 56%, so the depth is 12.

The tests
---------

``test=short_frames`` (100,000 cycles) and ``test=two_row_frames`` (50,000
cycles) in the partition bench, at each seed, with misses counted up to the
bench's limit of 10 a run:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=short_frames``
     - ``test=two_row_frames``
   * - release 1.5
     - fails at seeds 1 to 24, 116 misses
     - fails at seeds 1 to 24, 240 misses
   * - depth 12, rotation and held end only
     - 5 single stalls at seeds 1 to 240
     - not run
   * - run r22
     - 3 single stalls at seeds 1 to 240 (53, 132, 216), none at seed 1
     - none at seeds 1 to 48
   * - one-bank rule in every class
     - none at seeds 1 to 120
     - not run; ``test=urgent_row`` stalled at every seed

The twelve sign-off runs of the partition bench passed at seed 1, and every
planted fault of ``make group-bench-cases`` (16 of 16) was caught.
``make assertion-cases`` stopped in its control run on the top's
``test=base_share``, before the bench's fix, and was not run again.

Layout and sign-off
-------------------

``make handoff NUM_CORES=11 HANDOFF_RUN=r22`` at commit ``85c5743``, in a
fresh clone on an AMD EPYC with 15 cores, took 2,291 s. A later ``make
handoff`` at ``6c0f4b3`` rebuilt nothing and rewrote the manifests
(``r22_bcp_group.manifest``, ``r22_bcp_top.manifest``), whose second line
names 12 cores from that command line.

``bcp_group`` with ``--record`` passed (28 checks), and with ``--release`` at
``6c0f4b3`` gave SIGNOFF PASS, 29 checks, record 14 of 14
(reports/r22_bcp_group.txt)::

    figures: synth_cells=24363 ... cell_area_um2=5180.7 ... power_mw=113.08 period_ns=1.176
             setup_slack_ns=0.024533 hold_slack_ns=0.010395
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants check passed with one survivor in control logic: port 1's frame
end crossing held off (rtl/bcp_packer.sv:266). No sign-off run needs the
crossing; ``test=short_frames``, outside the sign-off bench, is where it acts.
No test was written for it.

``make drc-die-bcp_group`` on the partition's whole GDS took 3,109 s at six
threads: 0 rules failed, and three rules of the sample (GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5) lie outside the whole-die deck.

The top's record run (all but drc and the release checks) failed its bench,
5 of 16 runs, since the top bench still set login credits, frame sizes and
the evaluation pace of depth 24. Its other figures were recorded: setup
+59.4 ps, hold +12.3 ps, 6,024.2 um2 of the top's own cells (5,674.9 in run
r21). Its power (14.48 mW) was read while the partition's report was being
written and was not recorded. Four of the five runs pass after the bench's
fix at seed 1. ``test=ledger_hold`` still fails and left the sign-off bench
(signoff/pending).

Sign-off at 292680d
-------------------

The top bench's ``test=ledger_hold`` took a request of 12 credits of four
cells at depth 12, so the grant and the new base share fitted together and
the link came up at the write. It now takes five cells per credit at depth 12
(four at 15 and more), and the even and odd groups take part in turn, since
one port's grant read, link drop and base-share write outlast the four
evaluations of a group at 42 cycles each. It passes at seeds 1 to 5, meeting
all 44 steps (-40 to 41). With the register port's wait on ``group_busy``
removed it stops on the ``settings_held_for_grant`` assertion, and with the
assertions compiled out (``-DSYNTHESIS``) on its own check, at cycle 4,144::

    ERROR ledger_hold cycle 4144: group 0: commitments of 260 cells exceed the pool after a write at step 4

``signoff run --record --only bench,power`` on the top at ``40cb4a6``: bench
16 of 16, power 919.14 mW (``runs/signoff.csv``).

The partition's sign-off bench now begins ``+test=short_frames,pool`` with
``test=short_frames`` at seed 1. Taking the frame-end crossing out of both
slots of port 1's packer makes that run stall port 1 at cycle 57,221. The
mutant that the draw keeps (survivor 23) takes it out of one slot only; each
one-slot form passes at seed 1 and stalls port 1 at 2 and 4 of seeds 1 to 60
(43 and 48; 33, 51 and 59), so survivor 23 stands.

``make signoff-group SIGNOFF_FLAGS=--release`` at ``292680d`` in the same
clone, 1,020 s at 12 jobs: SIGNOFF PASS, 29 checks, record 14 of 14, lines
99.5%, branches 99.3%, mutants 29 of 30 and 20 of 20 in control logic.

``make signoff-top SIGNOFF_FLAGS=--release`` at ``292680d`` in the same
clone, 6,230 s at 12 jobs: SIGNOFF PASS, 30 checks, record 18 of 18, goals
4 of 4, 0 judged DRC markers in the sample of 668 of 3,336 windows, lines
97.4%, branches 95.7%, mutants 30 of 30 and 18 of 20 in control logic
(reports/r22_bcp_top.txt)::

    figures: bench_write_gbps=27.2 bench_read_gbps=27.2 bench_read_latency_cycles=4 synth_cells=24835
             cell_area_um2=6024.2 power_mw=919.14 setup_slack_ns=0.059445 hold_slack_ns=0.012254
    SIGNOFF PASS bcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two control survivors are those of run r21 (the discard head's bypass from
the push in rtl/bcp_desc.sv, and the same-cycle restaging in rtl/bcp_egress.sv
``stage_load``); no test was written for them. The sign-off command's top drop
reads 1.55%, as in runs r16 to r21 (the ``tool:`` row top_ir_band).

``make final-checks`` on these layouts, 480 s (reports/r22_own_checks.txt):

- scan shift 133 of 133, reset 63 of 63;
- flat timing 14 of 14: +33.0 ps setup at SS and +10.4 ps hold at FF, +61.0
  and +15.5 ps on the paths that cross a partition boundary;
- clock tree 40 of 40: the top's registers at a mean of 576.5 ps at SS and
  364.0 ps at FF, each partition's registers within 2.8 ps (SS) and 9.1 ps (FF)
  of it;
- port spend 35 of 35: MAC inputs 576.1 ps against 620, MAC outputs 591.5
  against 760, switch-core inputs 657.1 against 690, switch-core outputs
  858.7 against 860 (``u_group4`` ``sw_row_bytes[4]``, 1.3 ps to spare),
  strip ports 232.1 and 216.4 against 470;
- ir-band 0.70% VDD and 0.64% VSS against 2.5%;
- equivalence EQUIVALENT, 2,144 compare points at synthesis and 2,140 on the
  final netlist;
- check-cases: every check failed on its bad input.

``make targets`` on these layouts: 39 met, 18 without a limit, 0 failed
(reports/r22_targets.txt). The partition's cells and macros fill 56.3% of
its outline at the final layout (55.0% placed), which the check rounds to the
56% of the requirements.

Not run
-------

``make drc-die-bcp_top`` was not run on these layouts: no whole-die run of
the top's GDS has ended (signoff/pending, drc_die_top).

``make assertion-cases`` at ``c86c9dc``: the unmodified RTL passed every run
named by a case with no assertion, and each of the 16 planted faults fired
its assertion.
