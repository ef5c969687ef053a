Run r24: a port's writable rows kept off the reader's bank
==========================================================

With all four ports sending frames of one to four whole rows at one word per
cycle, and the switch core requesting the lowest port that has a frame credit,
release 1.7 still stalled single port-cycles. The new
``test=short_frames_lowest`` stalls port 1 of release 1.7 at cycle 24,603,
two port-cycles. The trace of the partition's write arbiter there:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Port 1
     - Arbiter and reader
   * - 24,595
     - the last row of a three-row frame waits for bank 2, a one-row frame
       behind it passes and its end is held
     -
   * - 24,596 to 24,598
     - the older row is writable, the port has one staged row and is neither
       urgent, cornered nor full
     - full ports 3, 2 and 0 are written
   * - 24,599
     - a second one-row frame may not pass, as the port's one held-end
       register is taken
     - the reader stays on bank 2 from here on
   * - 24,603
     - ``mac_rx_ready`` low for two cycles
     -

The traces of the other stalls showed the same lone row passed over, with
either a second short frame behind it or a younger frame whose later row fell
on the same bank (``test=short_frames``, seed 375 of the lowest-port order).

The mend
--------

Four changes to the write path, at ``7407fe3`` (Design specification, Frame
store; Design review, R68):

- Each port holds two frame ends behind its older end, and the cells of each
  finished frame come from its bytes, so the held ends and the staged rows
  keep no cell count.
- A lone row of an allocated cell is exposed when the row being packed falls
  on its bank or both held ends of its port are taken, and goes first among
  the ports that are not full.
- A full port counts as full once its next row has begun or its next word
  starts a frame, so a lone row may go ahead of a port that has just staged
  its second row inside a frame.
- A new cell of a port whose other staged row waits on a bank starts on that
  bank, or the next when the reader has it.

Orders tried on the way, as stalled port-cycles in runs of 100,000 cycles at
the seeds given, with the bench's seed drawing each run's load:

.. list-table::
   :header-rows: 1

   * - Order
     - Seeds
     - Switch core at random
     - Lowest port first
     - Credit order
   * - release 1.7
     - 1 to 240
     - 3
     - 10
     - 0
   * - exposed rows as a class ahead of the full ports, one held end
     - 1 to 240
     - 164
     - 59
     - 55
   * - two held ends alone
     - 1 to 240
     - 1
     - 3
     - 1
   * - two held ends and exposed rows, a port full only once its next row has
       begun
     - 1 to 240
     - 0
     - 0
     - 0, but ``test=urgent_row`` stalled on a one-word frame
   * - as above, a port also full when its next word starts a frame
     - 1 to 720
     - 1
     - 3
     - 0
   * - as above, with the start-bank rule (the mend)
     - 1 to 720
     - 0
     - 0
     - 1

The exposed rows ahead of the full ports took write cycles from ports that
then became urgent together. A port full only once its next row has begun
lost ``test=urgent_row``, where a one-word frame ends a row on the first word,
so a port whose next word starts a frame stays full.

Results at the ports
--------------------

Each load at the seeds given, counted as runs with a stalled port-cycle. The
lowest-port and credit-order tests draw their load from their own seed plus
the bench's seed less one, so seeds 1 to 1,440 are 1,440 loads of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.7
     - ``7407fe3``
   * - ``test=short_frames``, 100,000 cycles
     - 3 of seeds 1 to 480 (53, 132 and 216)
     - 1 of seeds 1 to 1,440 (813)
   * - ``test=short_frames_lowest``, 30,000 cycles
     - 7 of 1,500 loads, the test's own (stall at cycle 24,603) among them
     - none of 1,440
   * - ``test=short_frames_credits``, 50,000 cycles
     - none of 720
     - none of 1,440
   * - ``test=two_row_frames``, 50,000 cycles
     - none at seeds 1 to 48
     - none at seeds 1 to 48

At seed 813 port 0's older row, the last row of a frame on bank 2, waits from
cycle 82,483 to the stall at 82,497. Two one-row frames pass it and take both
held ends (cycles 82,485 and 82,489). From 82,490 the row is exposed and
writable on three cycles, and each goes to a full port. A third one-row frame
then cannot pass, and the reader stays on bank 2 from 82,493 to 82,496. Making
such a port full as well stalled seed 813 three times and was not kept.

The twelve runs of the partition's sign-off bench pass at seed 1. ``make
group-bench-cases`` caught 18 of 18 planted faults, among them release 1.7's
write arbiter (``test=short_frames_lowest``, a rate miss at cycle 24,603) and
a second held end's discard bit lost (``test=short_frames_errors``, a frame
credit with no good frame ended at cycle 5,502). With the new write order,
the planted stored-discard fault first shows as a frame whose row 0 never
comes, and the linker's release assertion stops the run before the release
check, so that case now expects the frames check.

Synthesis and layout
--------------------

Synthesis of the partition: 24,218 cells, 15,501.6 um2, against 24,381 cells
and 15,512.5 um2 in release 1.7. The second held end adds 24 registers a
port, and the cell counts of the staged rows, the held row and the held ends
(20 registers a port) and of the pushed descriptor (5) are gone.

``make handoff NUM_CORES=11 HANDOFF_RUN=r24`` at ``79f8894``, in a fresh
clone on an AMD EPYC with 15 cores, took about 19 minutes, and every view of
both levels changed. On that first top, the project's clock-tree check failed
two of 40 items: the registers of ``u_group1`` came 15.6 ps after the strip's
mean at SS and 15.5 ps at FF, against 10 and 15 ps. Its feed kept two buffers
from a tap of the tree that the feeds chosen after it had made late::

    balance: u_group1/clk feed BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L, registers after the strip's by slow 13.5 fast 12.3 ps
    balance: u_group1/clk feed BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L, registers after the strip's by slow 22.1 fast 18.0 ps
    trim: u_group1/clk feed BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL, registers after the strip's by slow 15.6 fast 16.0 ps

The first line is the sizing at placement with every feed in place, the second
the ECO's sizing on the routed extraction, the third after the trim to SLVT.
Sizing cannot bring a chain early once its tap comes late, so the balance now
chooses the tap again for a feed that sizing leaves more than 5 ps from its aim
(``a9a1179``; the aim is 6 ps after the strip's mean before routing, and
u_group1 lay 7.5 ps from it, the other feeds 0.1 to 3.2 ps). The top was built
again from its floorplan at ``a9a1179``. The partition's back end ran again
with it and gave every view of the first build but the GDS, whose bytes differ
in their dates (``r24_bcp_group.manifest``, ``r24_bcp_top.manifest``).

The second top moved u_group1's feed to eight buffers from an earlier tap of
the tree::

    balance: u_group1/clk feed BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L ..., registers after the strip's by slow 6.8 fast 7.3 ps

and after the ECO's sizing and trim it lay -0.2 ps at SS and 0.6 ps at FF from
the strip's mean on the flow's extraction.

Sign-off and own checks
-----------------------

The partition's first sign-off run with the release bars failed only its
record, whose wire length had moved by 2.4%. A run with ``--record`` wrote the
partition's figures (``b3b6f05``), and the top's record run, without DRC and
mutants, wrote the top's, its power taken from a run of the power check alone
since the first had read the partition's report while that was being written
(``151b346``). The first draw of the partition's mutants left a second held
end's discard bit lost as it moves up, and ``test=short_frames_errors`` was
added for it (``532a376``).

``make signoff-group SIGNOFF_FLAGS=--release`` on the partition of the second
build, at ``a9a1179`` with 8 jobs: SIGNOFF PASS, 29 checks, record 14 of 14
(reports/r24_bcp_group.txt)::

    figures: synth_cells=24218 ... cell_area_um2=5082.6 wire_length_um=2.7424e+05 power_mw=112.75
             setup_slack_ns=0.032118 hold_slack_ns=0.004969
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants check caught 28 of 30, and 20 of 20 in control logic. The
survivors are port 1's frame end crossing held off in one slot (as in runs r22
and r23) and one bit of port 3's bank held at 0 where the arbiter looks for
rows that share a bank.

``make signoff-top SIGNOFF_FLAGS=--release`` after it, at 11 jobs, 3,035 s to
its last check: SIGNOFF PASS, 30 checks, goals 4 of 4, record 18 of 18
(reports/r24_bcp_top.txt)::

    figures: bench_write_gbps=27.2 bench_read_gbps=27.2 bench_read_latency_cycles=4 synth_cells=24835
             ... cell_area_um2=5859.2 wire_length_um=5.8597e+05 power_mw=915.95 setup_slack_ns=0.066377
             hold_slack_ns=0.012255
    SIGNOFF PASS bcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The recorded figures of the top are those of the first build's record run,
which the second build's lie within (cell area 0.65% more). Its mutants check
caught 28 of 30, and 19 of 20 in control logic. Survivor 100 of runs r21 to r23
is still one (the discard head's bypass from the push), and two lie in the
partition's new write path, which the top's bench does not load fully: a
second held end of port 1 set along with another port's, which made by hand
fails the partition's full-load run at seed 1, and the row being packed taken
out of the exposed-row rule, which made by hand passes every run of the
partition's bench at seed 1.

``make final-checks`` at 4 jobs on the second build, with the sign-off
command's netlists and extraction (reports/r24_own_checks.txt): scan shift 133
of 133, reset 63 of 63, flat timing 14 of 14 (+32.0 ps setup at SS and +7.2 ps
hold at FF, +68.8 and +20.1 ps across a partition boundary), clock tree 40 of
40 (partitions -2.3 to +1.0 ps from the strip at SS, -1.1 to +7.7 ps at FF),
port spend 35 of 35 (MAC outputs 613.3 ps against 760, switch-core outputs
826.8 ps against 860), equivalence EQUIVALENT at synthesis (2,144 compare
points) and on the final netlist (2,140), and every check failed on its bad
input. Its ir-band step ran before the top's sign-off run had written its
power and drop reports, and ran again after them with its two bad inputs:
0.70% VDD and 0.64% VSS, against 2.5%.

``make targets``: 41 met, 18 without a limit, none failed
(reports/r24_targets.txt). The partition's cells and macros fill 55.9% of its
outline at the final layout, against 56.3% in release 1.7.

``make drc-die-bcp_group`` at 4 threads on the partition's GDS of the second
build: the deck's rules from V0 up ran in 2,335 s and no rule failed.

Not run
-------

``make drc-die-bcp_top``: no whole-die run of the deck on the top has ever
ended (``drc_die_top`` in signoff/pending). The device-layer rules ran only in
the sign-off command's sample (``drc_die_device_rules``). The seed sweeps ran
on the bench alone, not on netlists.
