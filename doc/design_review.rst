Design review
=============

The plan of the buffer-credit pool was checked against the requirements before
any design work, by working concrete cases through it. That check found R1 to
R12, and R13 to R18 are the decisions that amended the plan afterwards. The
protocol models found R19 to R22. The testbench runs and mutants found R23 to
R26 after the RTL was frozen, and the layouts and netlists at the first whole
sign-off gave R27 to R31. A new testbench run and the rebuilt top before
release gave R32 and R33. The partition testbench gave R34 and R35 after
release 1.0, the items closed for release 1.1 are R36 to R42, and the release
run and the seeds of ``test=workload`` gave R43 and R44. The port spend, flat
timing, clock-tree check and mutants of release 1.1 gave R45 to R49, run r14
gave R50, and the builds of run r15 gave R51 to R54. The tests of the ledger's
hold on release 1.2 gave R55 to R58, and the review of its fix, by a reviewer who
had no part in it and worked cases through the patch and the changed
specifications, gave R59 to R61. Cases worked at the ports of ``bcp_top`` on
input that the Interface specification allows gave R62 to R67, and runs with
the switch core reading the lowest port first gave R68. Each fix is given in the
Design specification or the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Credits reserved by the average frame size (4 cells for 512 bytes) let
       the far end spend 16 credits on 17-cell frames, 272 cells of a 256-cell
       pool, and a frame finds no cell.
     - high
     - Each credit reserves the cells of the largest legal frame, the unused
       ones return at EOF, and a longer frame is cut and discarded.
     - ``test=max_frames``, ``model/messages.m``
   * - R2
     - A grant is cut to zero with 96 cells borrowed. The port waits for its
       borrowed cells to fall below zero and hangs, and the ledger lends the
       cells again.
     - high
     - R_RDY is sent while held cells plus one credit fit base share plus
       grant. The ledger counts the larger of grant and borrowed cells.
     - ``test=grants``, ``model/messages.m``
   * - R3
     - With a free list of head, one prefetch and tail, allocating the head
       prefetches the stale link of the tail into a live frame, and two frames
       share a cell.
     - high
     - Valid bits and a free count, no prefetch from the tail, a release into
       the register window fills the first empty register.
     - ``test=drain``, ``model/linker.m``
   * - R4
     - One-row frames write a link entry and append a release every cycle, both
       on one link RAM, which halves the write rate.
     - high
     - Per-frame fields in the descriptor, releases appended per parity, a
       write queue per RAM.
     - ``test=one_row``, ``model/linker.m``
   * - R5
     - One prefetched free list refills one cell per two cycles, and one-row
       frames on four ports run at half rate.
     - high
     - Two lists, one per parity, allocated in turn.
     - ``test=one_row``
   * - R6
     - Each credit holds a descriptor, so a port's reach on small frames
       depends on ``DESC_DEPTH``.
     - medium
     - None, because a credit is a buffer. The row rate of the group does not
       depend on the depth, and the Design specification tabulates the reach.
     - ``test=workload``
   * - R7
     - With two staged rows including the packing row, four aligned ports
       lose a write slot in cycle 9 and port 3 stalls in cycle 12.
     - medium
     - A packing row plus two staged rows per port.
     - ``test=workload``
   * - R8
     - A core reset alone leaves the far end and the switch core with credits
       the block has forgotten, and a request for an empty port walks a stale
       head.
     - high
     - The MACs and the switch core share the core reset. A request for an
       empty port is dropped and counted, an access in flight completes after
       the reset, and a sticky status bit is added.
     - ``test=core_reset``, ``test=reg_reset``, ``test=errors``
   * - R9
     - A frame with ``mac_rx_err`` at EOF is credited to the switch core and
       read out as good.
     - high
     - Errored and cut frames are discarded, their cells released by the
       reader and their credit returned.
     - ``test=errors``, ``test=max_frames``
   * - R10
     - By the plan's estimate, the frame-store band draws about 3.7 W/mm2,
       and the top alone reads about 2.7% of IR drop against a 2.0% share.
     - high
     - Split 2.5% top and 0.5% partition, top grid sized for the band.
     - sign-off IR at both levels, and the project's check of the top's drop
       with the partition currents in place (``make ir-band``)
   * - R11
     - The top's registers sit at the trunk taps, 150 to 200 ps ahead of the
       partition's, so a ``mac_rrdy`` path meets the partition budget and
       misses the top's.
     - medium
     - Strip registers clocked at the mean latency of the partitions, and all
       MAC and switch-core outputs registered at the partition pin.
     - sign-off timing at the top, flat timing run
   * - R12
     - A cell ceiling of twice the estimate lets three times the planned
       count pass.
     - low
     - None, because the ceiling only stops a runaway netlist. The
       utilization check holds the outline.
     - utilization check
   * - R13
     - A grant that grows lets R_RDYs raise the credit count above the login
       credits. An R_RDY that answers no frame is a protocol error at the far
       end.
     - high
     - The credit count does not exceed the login credits, and a larger grant
       is used through a new login.
     - ``test=grants``, ``model/messages.m``
   * - R14
     - A port reconfigured or logged in again while frames are stored or in
       flight returns reservations at a size other than the one taken.
     - high
     - A link bring-up handshake drains the port, applies the settings, and
       loads and reserves the login credits. Link down clears the count and
       returns the reservation.
     - ``test=link``, ``model/messages.m``
   * - R15
     - The ledger forgets a cut grant before the partition applies it, and
       lends cells the port still reserves under the old grant.
     - high
     - The old grant stays in the sum until ``stat_lend_ack``, then the
       borrowed count taken after the cut is used.
     - ``test=grants``, ``model/messages.m``
   * - R16
     - The list whose turn it is has no cell while the other has some, and the
       allocation waits.
     - medium
     - The list of the other parity gives the cell.
     - ``test=drain``, ``model/linker.m``
   * - R17
     - An allocation and a release meet in one cycle and the release is
       appended, not handed over, so a link write and an append fall in one
       cycle and runs of such cycles fill a write queue.
     - medium
     - The released cell goes straight to the allocation, whatever its parity.
     - ``test=one_row``, ``model/linker.m``
   * - R18
     - A request of credits x ``cells_per_credit`` asks again for the base
       share, and a grant clipped to part of a credit lends cells that no
       credit can use.
     - low
     - Request max(0, credits x ``cells_per_credit`` - base share), clipped to
       whole credits.
     - ``test=grants``, ``model/messages.m``
   * - R19
     - A release meets the prefetch that returns the tail and is appended
       through the write queue. The next prefetch reads that entry before the
       write lands and takes a stale cell.
     - high
     - The prefetch takes matching data from the write queue.
     - ``test=drain``, ``model/linker.m``
   * - R20
     - An R_RDY sent while a frame is in progress lets the far end run the
       descriptor queue one past ``DESC_DEPTH``.
     - high
     - The R_RDY rule counts the frame in progress as a queued frame.
     - ``test=errors``, ``model/messages.m``
   * - R21
     - A grant sized for the old base share arrives after a larger base share
       is applied, and the group's commitments exceed the pool.
     - high
     - Settings writes wait while a grant awaits its acknowledge, and a larger
       base share is applied only when the commitments fit.
     - ``test=grants``, ``model/messages.m``
   * - R22
     - With one parity empty, the other list gives one cell per two cycles
       after its three registers, and one-row frames run at half rate.
     - medium
     - A prefetch that lands addresses the next read from the RAM output, so
       one list alone gives one cell per cycle.
     - ``test=drain``
   * - R23
     - A write of 1 to ``STATUS`` is cut by a core reset after the core side
       has performed it and before its acknowledge reaches the register side.
       The core side runs it again after the reset and clears the
       ``CORE_RESET`` bit that the reset has just set, and software does not
       see the reset. A cut ``SCRATCH`` write lands on the reset state.
     - high
     - The core side holds a ready flag low until 64 cycles after its reset,
       and the register side acknowledges a request still waiting when the
       flag falls as lost, with zero read data, and withdraws it. The access
       is not run after the reset. That flag also cut the first access after
       a core reset shorter than its synchronizer, so the core side now lowers
       it only for a request that it sees in the first three cycles of its
       reset, until the request falls. A later request waits for the 64
       cycles.
     - ``test=core_reset``, which fails on the frozen RTL for cuts 0 to 7 core
       cycles after the request
   * - R24
     - Port 0's base share is raised from 32 to 64 while ports 1 and 2 borrow
       the rest of the pool. The ledger goes on lending against the active
       base shares, so the new value never fits, and the link stays down with
       no rule that ends the wait.
     - medium
     - None in the RTL. The Interface specification gives the rule. Room is
       made by turning off the automatic grants of the group, and writing the
       old value back ends the wait. A base share with which the four base
       shares of the group exceed 256 never fits.
     - ``test=base_share``
   * - R25
     - The top's mutants met their bars with no margin in run r04, and missed
       them at 25 of 30 and 13 of 20 in a mutants-only sign-off run on commit
       ``ab6de59``. Among the survivors were a ``GRANT_CFG`` write decoded
       wrongly for one port, reads of the partition registers of one group,
       the base-share check of one port, the discard of a frame with no credit
       on one port, and the reservation returned at link loss on local port 3
       of one group.
     - medium
     - Runs aimed at each survivor. The settings of each port are written and
       read back, grants are made in groups 4 to 7, a frame is sent with no
       credit on each port, local port 3 of each group is taken down, base
       shares that never fit are written on three ports, and all pools are
       drained. The grant sum is judged on a set that two passes agree on.
     - ``test=limits``, ``test=errors``, ``test=link``, ``test=base_share``,
       ``test=drain`` and ``test=grants``. The top's mutants reach 29 of 30
       and 16 of 20, and the partition's 26 of 30 and 18 of 20 (CI function
       checks of both levels on commit ``87474bf``).
   * - R26
     - In ``test=workload`` the block stalls the MAC streams on 23 port-cycles,
       and group 1 takes 47,994 of 48,000 words (27.1966 GB/s). The rows that
       the testbench counted came to one per cycle at the window's edges, and
       the printed rate rounded to 27.20.
     - medium
     - A frame's last row may pass the older row of its frame, which then
       carries the frame's end. A port whose older row waits for the reader's
       bank can therefore still write. The arbiter serves a full port that would
       have no writable row on the reader's next bank before the other full
       ports, and prefers a row on the bank after the reader's. The testbench
       counts words and fails below 27.2 GB/s. The partition was hardened
       again in run r09.
     - ``test=workload``, ``make bench-rate``, which passes with no stalled
       port-cycle and 48,000 of 48,000 words in every group at commit
       ``ad127ac``
   * - R27
     - Flat timing missed by 12.7 ps at SS on MAC inputs into the partitions
       while the top's sign-off passed. The registers of the partitions were
       16.9 ps after those of the strip, and flat timing therefore started the
       port budgets later than the top did. The clock-tree check compared the
       mean register latency with the view's latest register.
     - high
     - The hand-off measures the mean latency by corner and clock slew, the
       top balances each partition against the strip at both corners after
       the tree and on the routed tree, and the stages count the port budgets
       from the balanced tree. The top's repair margins fall to 3 and 5 ps.
     - run r08, flat timing and the clock-tree check in ``make signoff``
   * - R28
     - The top's static drop read 3.37% against 2.5%. The current of each
       partition reached its M6 supply pins through M7 straps of 0.544 um
       every 10.8 um, none of them over the partition's axis, where the
       sign-off command draws the current.
     - high
     - M7 straps as a pair every 5.4 um over each partition, one pair on its
       axis, with 28-cut via arrays, derived in the Design specification
       (Power grid).
       The command cannot represent the frame-store band's density,
       which is listed as pending, with the project's check ``make ir-band``
       standing in.
     - run r06, the ``ir`` check of the top
   * - R29
     - 26 M4.S.2 markers over one partition appeared in all eight copies. A
       core M5 strap crossed a memory's pin edge, and its M4 vias were 33 nm
       from the router's wires into the signal pins. The partition-level DRC
       sampled no window there.
     - high
     - The frame-store memories get M5 straps of their own, centred on each
       memory, so that no strap crosses a pin edge.
     - run r07, the ``drc`` check of both levels
   * - R30
     - A quarter of the routed partition's cells were delay buffers, most of
       them on scan shift paths that stepped between clock-gate branches and
       under a 15 ps hold margin applied to all paths.
     - medium
     - Chains stitched gate by gate in placement order, a 5 ps hold margin,
       the memories on the register tree as it is built, one shared delay per
       MAC data input, and hold repair at the top's global route only where it
       misses. Partition buffers 12,079 to 3,917.
     - run r05, ``scripts/buffer_count.tcl``
   * - R31
     - The top-level logic synthesized to 24,961 cells against about 16,000
       planned.
     - low
     - None in the RTL: the bus stages carry the status probe both ways and
       the partitions' inputs and status, and the RTT timers keep the last
       measurement. The planned size is corrected to 25,000 cells.
     - ``make top-units``
   * - R32
     - A frame that starts at credit count zero in the cycle in which the
       port's R_RDY is at the pin was stored, against the rule that the frame
       start sees the count before that R_RDY. The count already held the
       R_RDY decided one cycle earlier.
     - medium
     - A frame start needs a count above the R_RDY at the pin in that cycle
       (``bcp_credit``).
     - ``test=meets``, which failed on the RTL before the fix
   * - R33
     - The rebuilt top clocked ``u_group0`` 14.2 ps after the strip at SS and
       21.6 ps at FF on the flow's extraction. Its pin was driven by a tree
       buffer of its own with no added buffer to take out.
     - medium
     - The clock balance bypasses such a buffer where the offsets less its
       delay cost less.
     - the clock-tree check of the release run
   * - R34
     - A port's request falls in the cycle in which its bring-up is decided.
       The link stays down and the reservation is returned in the next cycle,
       but the credit count keeps the login credits, so ``CREDITS`` reads 3
       with the link down, against the rule that link down clears the count.
     - medium
     - The count is loaded at bring-up only while the request is still high
       (``bcp_credit``). The reservation of that cycle is kept, which keeps
       the request off the R_RDY decision.
     - ``bcp_group_tb`` ``test=link``, which failed on the RTL before the fix
       in its ``registers`` check, and the planted fault
       ``group_abandoned_credit``
   * - R35
     - The base-fit flag is a register and lags a ``BASE_SHARE`` write by a
       cycle. A port waiting in link down for its reservation to return, or
       leaving link down in the cycle of the write, applies a base share one
       cell over the pool (69 cells) and comes up.
     - high
     - The flag is cleared in the cycle after a ``BASE_SHARE`` write, and a
       bring-up applies the settings only with the flag set, going back to
       link down otherwise (``bcp_gcfg``, ``bcp_credit``).
     - ``bcp_group_tb`` ``test=base_share``, which failed on the RTL before
       the fix in its ``link`` check, and the planted fault
       ``group_base_fit_lag``
   * - R36
     - On the sign-off extraction of run r11 the registers of ``u_group4``,
       ``u_group5`` and ``u_group7`` sat up to 13.4 ps after the strip's at SS
       (limit 10 ps) and ``u_group7``'s 17.9 ps at FF (limit 15 ps). The
       balance stepped in buffer-sized quanta, bypassed leaf buffers, was
       judged before the ECO reroute, and left 59.6 ps of slew at a pin.
     - medium
     - Each partition pin has a feed of its own: one to ten buffers, evenly
       spaced from a chosen tap of the tree up to 700 um away, the last below
       the pin, sized on the estimate and again on the routed extraction, and
       trimmed in threshold voltage after the ECO reroute on the final
       extraction. The tree's trunks run on M6 and M7, and the feeds aim
       6 ps after the strip's mean on the flow's extraction, which times the
       strip's trunks faster than the sign-off extraction does. In run r13
       all 40 items pass on the sign-off extraction: -9.1 to +2.5 ps at SS
       and -7.6 to +11.3 ps at FF, with 8.1 to 13.0 ps of slew at the pins
       at SS. Flat hold at FF is +6.2 ps (r11: +6.3 ps), on a path inside
       ``u_group3``; across the partition boundary it is +9.9 ps (r11:
       +13.7 ps).
     - the clock-tree check of run r13
   * - R37
     - The top's global placement once did not repeat across sessions, and a
       rebuild could be compared only by its figures.
     - low
     - Each hand-off manifest gives the hash of every view, the commit, the
       thread count and the host's CPU, with the GDS hashed with its dates
       zeroed, and each release's manifests are kept in runs/. The cause of
       the earlier non-repeat is not found. No view of release 1.0 is
       unchanged in release 1.1, so the comparison is between builds of 1.1.
     - runs/r13_bcp_group.manifest, runs/r13_bcp_top.manifest
   * - R38
     - The partition's MAC input budget was 500 ps in the specification,
       530 ps in its constraints and 500 ps in its sign-off configuration,
       while the top spends up to 85 ps before the pins, so the two levels
       could each close and fail together.
     - medium
     - The budgets are derived from the spend measured flat at each pin
       (Design specification, Port spend): MAC ports 600 ps, switch-core
       inputs 690 ps and outputs 820 ps, the same in all three places, and
       the partition closes to them. The partition closes with +40.2 ps of
       setup at SS (run r13). On the layouts of run r13 the strip ports, one
       MAC input and three switch-core hold budgets still missed, which R45
       and R46 close.
     - ``make port-spend``
   * - R39
     - The rules of requests that meet on cells, lists, banks and the link
       RAM, and the partition-port rules (``lend_valid``, the cut, the old
       grant until ``stat_lend_ack``, the round-robin order, the settings
       hold, the release of discarded cells) were checked by no test.
     - medium
     - Twelve assertions in the partition RTL, run in every testbench run,
       and the partition testbench ``bcp_group_tb`` at the partition's ports,
       which the partition's sign-off configuration runs. It found R34 and
       R35.
     - ``make assertion-cases``, ``make group-bench-cases``, the Checked by
       column of the Interface specification
   * - R40
     - ``test=base_share`` failed at seed 6 (no request found the reader
       idle), and only seed 1 ran in sign-off.
     - low
     - A fault of the testbench: each run now ends with a request made with
       the reader idle. ``make seeds`` runs every run of both testbenches at
       seeds 1 to 24. On the release RTL 569 of 576 runs pass; the seven
       that fail are listed in run r13 (a write rate of 27.1994 GB/s at five
       seeds of ``test=workload``, and a queued-frame count of seven against
       the model's six at two seeds of ``test=link``).
     - ``make seeds``, ``make seeds-case``
   * - R41
     - The README's targets table left out targets of the requirements and
       gave the utilization only as met within 2 points.
     - low
     - ``make targets`` prints each target's figure, limit and state from the
       final layouts and reports, and fails on a target missed or not shown.
     - ``make targets``, ``make targets-case``
   * - R42
     - The sign-off RTL check left 14 of 26,866 points of the partition's
       pool count, held counts and ``base_fits`` to random cycles, among them
       the count that keeps credits off cells not yet free.
     - low
     - The credit unit selects the one reservation returned and the one
       claim of each cycle instead of summing all four, and ``base_fits``
       tests two sums against the pool instead of the larger of two, which
       is the cleaner design. The check then proves all 8,318 registers'
       next states with no point left to random cycles (run r13).
     - run r12 (equivalence), the ``rtl`` check of run r13
   * - R43
     - The partition's assertions fired in the first cycle of every gate-level
       run of the top, where registers start at random values and the
       partitions had not yet seen a reset.
     - low
     - Each module holds its assertions until its first reset. The design is
       unchanged, since the assertions are left out of synthesis.
     - the ``gatesim`` check of the top in run r13, which failed 24 of 24
       runs before the change
   * - R44
     - At five seeds of ``test=workload`` one port stalls for one cycle at full
       load. The write arbiter's second class assumes that the reader steps
       to the next bank, but at a cell or frame end it moves to the next start
       bank, which in each case held every ready row of a full port.
     - medium
     - Fixed after release 1.1 (commit ``ab3eb6b``). The second class counts a
       full port as at risk unless it has a ready row for a new cell or two
       ready rows on different banks, which no single bank can block. The
       reader's next bank is no longer assumed.
     - ``make seeds``, where ``test=workload`` failed at seeds 9, 12, 13, 14
       and 20 before the fix and passes at all 24 seeds after it
   * - R45
     - The strip ports asked up to 590.2 ps (``cfg_`` inputs) and 733.1 ps
       (``stat_`` outputs) of their 470 ps partition budget (run r13), since
       global placement left each bus register anywhere along its wire.
     - medium
     - After global placement the top moves each bus register that drives or
       samples a partition pin under that pin, with the cells between them,
       before the chains are stitched. The strip ports then ask at most 242.7
       ps (``cfg_`` and ``lend_`` inputs) and 141.2 ps (``stat_`` outputs) in
       run r14.
     - ``make port-spend``
   * - R46
     - One MAC input asked 600.7 ps against 600 ps and three switch-core
       inputs a hold budget of -32.9 ps against -30 ps (run r13), since the
       clock feed of release 1.1 moves the end partitions within the
       clock-tree limits.
     - low
     - The budgets are derived again from the spend of run r13 by a stated
       rule (Design specification, Port spend): MAC inputs 620 ps, MAC
       outputs 610 ps, switch-core inputs from 40 ps before the clock. Every
       interface keeps its budget in run r14.
     - ``make port-spend``
   * - R47
     - Flat hold at FF fell from +6.3 ps (run r11) to +6.2 ps (run r13) inside
       a partition repaired to 5 ps, and a development build of run r14 kept
       0.2 ps at a scan output of the top repaired to 5 ps.
     - low
     - The partition's hold is repaired to 7 ps and the top's to 10 ps. Flat
       hold at FF was +6.8 ps in the second development build of run r14 and
       +4.9 ps in run r14 itself, at a scan output (R50).
     - ``make flat-timing``
   * - R48
     - On that development build the feeds of ``u_group0`` and ``u_group7``
       came 19.7 and 15.3 ps after the strip's mean at FF against 15 ps,
       since its strip registers were clocked 20 ps earlier than in run r13.
     - low
     - The feeds may choose buffers up to x24. The clock-tree check passed
       all 40 items in the second development build, whose strip registers
       were clocked at about the time of run r13, so that build does not show
       how much the larger sizes gave. Run r14 misses again (R50).
     - ``make clock-tree``
   * - R49
     - The top's surviving mutant of run r13 (bit 0 of the held-cell sum in
       ``base_fits`` of ``u_group1``) was killed by no run, and two rules of
       requests that meet (the ledger's count during a cut, the top's hold of
       a settings write) were checked only at the partition's ports.
     - low
     - ``test=base_share`` brings a port up on a base share that fills the
       pool exactly, which the mutant delays by one cycle. Two RTL assertions,
       ``cut_counts_old_grant`` in the ledger and ``settings_held_for_grant``
       at the top, check the two rules in every testbench run, each seen to
       fire on a planted fault. No run at seed 1 reaches either case, so each
       fault patch also delays the acknowledge. The partition's survivor, the
       packer's ``row_urgent`` term, is still killed by no run.
     - ``make assertion-cases``; mutants of the top in run r14
   * - R50
     - In run r14 the tree builder gave the strip 7 to 14 levels of clock
       buffers, against 9 to 19 in the development builds, and the strip's
       mean register came about 50 ps earlier at SS (508.9 ps at the end of
       the flow, against 538.3 to 559.7 ps). The feeds of the end
       partitions could not come that early: on the sign-off extraction
       ``u_group7`` is 17.2 ps after the top's mean at SS (limit 10 ps) and
       ``u_group0`` and ``u_group7`` are 15.2 and 18.7 ps after it at FF
       (limit 15 ps). Flat hold at FF is then +4.9 ps, at a scan output timed
       against the mean of both levels.
     - medium
     - A ladder of buffers behind the root delays the strip's tree until its
       mean register at SS comes no earlier than 580 ps after the tree, and a
       second ladder from the root gives the feeds taps one buffer apart. On
       the same placement as run r14 the ladder took four buffers (529.8 to
       592.7 ps), both end feeds start from the feeds' ladder, and the top's
       items of the clock-tree check pass: -7.1 to +6.4 ps at SS and -7.7 to
       +12.3 ps at FF, flat hold +8.4 ps (third build of run r15).
       Every build of run r15 ran on that one placement; the build that
       repaired no hold at global route missed at ``u_group4`` (R54).
     - ``make clock-tree``, ``make flat-timing``
   * - R51
     - In the first build with the ladder the end feeds tapped the strip's
       own ladder. On the flow's estimate each feed's load then delayed the
       strip (592.7 ps before the feeds, 620.9 ps after; 589.4 ps on the
       routed layout), the feeds chosen later were aimed at that strip, and
       the port budgets read after the tree counted from it.
     - low
     - The feeds tap a ladder of their own and never the root's net, unused
       rungs are taken out, and every feed is sized again once all are in
       place: the strip read 599.1 ps after the feeds.
     - balance lines of the clock-tree step
   * - R52
     - The feeds' ladder named each net like the buffer that drives it. A
       Verilog netlist allows no such pair, and the sign-off extraction left
       net ``feed_ladder_1`` without parasitics.
     - low
     - The ladder's nets are ``feed_tap_N``.
     - ``parasitics`` of the sign-off command
   * - R53
     - With the ladder the feeds part from the strip's tree at its root, so a
       path from a partition's register to a top output shares only the root
       buffer with the register that the port budgets count from, and the 5%
       derates act on about 380 ps of clock on each side at FF. The top then
       needs hold cells on the partitions' MAC and switch-core outputs, and
       these outputs ask more than the partition's budgets: 647.3 ps against
       610 ps and 829.8 ps against 820 ps (sixth build of run r15). Global route's parasitics also read the strip's tree about 55 ps
       late (634.0 ps at SS, against 578.1 ps routed), and its hold repair took
       5,013 buffers (825 before the ladder).
     - medium
     - Run r15 first repaired setup alone at global route and left hold to
       the ECO: the outputs asked 627.7 ps and 751.9 ps, but ``u_group4`` then
       sat 12.8 ps before the strip at SS and flat hold fell to +1.9 ps, so the
       change was taken back. Timed on the sign-off extraction, the ECO alone
       still found hold misses of up to 28.3 ps, so the outputs need hold
       cells. The output budgets were derived again from the builds with the
       ladder (Design specification, Port spend): 680 ps for the MAC outputs
       and 860 ps for the switch-core outputs. In run r16 they ask 605.3 ps
       and 836.3 ps, and every interface keeps its budget.
     - ``make port-spend``
   * - R54
     - The sign-off command extracts with OpenROAD, and the layout tool's own
       extraction of the same layout, with the same rules and via
       resistances, gives the strip's trunk nets 3 to 10% less capacitance: the
       strip's mean register read 578.4 ps at SS against 594.3 ps on the
       sign-off extraction (third build of run r15). The feeds,
       mostly cells, moved less, and the fixed 6 ps aim covered that only on
       average: in run r15 ``u_group4`` ended 12.8 ps before the strip at SS.
     - medium
     - The top's ECO writes its DEF, extracts it with OpenROAD as the sign-off
       command does, times, sizes, mends and trims the feeds on that
       extraction, aims them at the strip's mean itself, and mends a second
       time after the trim. On r15's layout that brought every partition within
       -0.7 and +6.5 ps at SS and -7.0 and +12.8 ps at FF; on the sixth build
       of run r15 the clock-tree check passes all 40 items and flat hold is
       +10.3 ps.
     - ``make clock-tree``
   * - R55
     - A ``BASE_SHARE`` write that reaches the partition while the ledger
       evaluates a port of its group passes the register port, which held such
       a write only from DECIDE to the acknowledge. The grant is then sized
       with the old base share: in ``test=ledger_hold`` on the frozen RTL, 51 of
       56 placements fail, the first with a grant of 56 cells on a base share
       of 12 where 48 is expected, and the group committing 260 cells of 256
       (run r18).
     - high
     - The ledger marks a group busy from its grant request until the
       acknowledge of its grant write, and the request waits at least eight
       cycles before the ledger takes it.
     - ``test=ledger_hold``
   * - R56
     - ``test=link`` fails at seeds 21 and 24: ``CREDITS`` of port 1 reads seven
       queued frames where the testbench expects six, because an errored frame
       waits for release behind frames held by the switch core.
     - low
     - The RTL is right. A waiting discarded frame takes a descriptor entry,
       so the R_RDY rule must count it. The Interface specification now counts
       it as a queued frame until its cells are released, and the reference
       model does so.
     - ``test=link`` at seeds 21 and 24, and ``tests/cases/queued_discard_uncounted.patch``
       (run by hand)
   * - R57
     - The write arbiter's second class assumes that a ready row stays ready,
       which ``end_blocked`` or ``alloc_ready`` can change. At full load
       ``alloc_ready`` never falls, since each credit reserves a whole frame,
       and ``end_blocked`` rises only while a cut frame is closed, whose port
       then holds ``mac_rx_ready`` low, so the group cannot keep 27.2 GB/s.
     - low
     - None needed on the evidence: in ``test=arbiter_blocked`` a counted
       frame end was blocked 42 times and no port but the closing one
       stalled. The run is weak, since it still passes with the second class
       removed.
     - ``test=arbiter_blocked``, open as a weak test
   * - R58
     - The first class counts a full port as urgent only at word index 3. A
       full port whose row ends at a frame end before word index 3 is not
       urgent, and in runs with frames that end in a partial row, ports
       stalled (9 stalled port-cycles in one run outside the committed runs).
     - medium
     - Open. The full load of the specification is frames of whole rows, at
       which no run stalls. No committed run covers partial rows at full
       load.
     - none
   * - R59
     - A larger base share that a link bring-up applies while the ledger
       evaluates a port of the same group is not seen by the evaluation. With
       base shares 32, 32, 32 and 32, port 1 brought up on 96 twelve cycles
       after the ledger took port 0's request for 172 cells, and the grant of
       121 cells took the group to 313 cells of 256.
     - high
     - Open. The hold of register writes cannot reach it, since no write is
       involved. The suggested fix holds the application in the partition
       while its group is busy, which needs a new partition port and a change
       at both levels. The Interface specification states the exception, and
       the free cells still bound every R_RDY.
     - none
   * - R60
     - The Interface specification said that ``CONFIG_PENDING`` can rise up
       to about 80 cycles after ``reg_ack``. It is set before ``reg_ack``, and
       the hold delays ``reg_ack`` itself, by up to about 305 core cycles when
       the four ports of the group change their grants in turn (219 cycles
       measured in one access).
     - medium
     - The Interface specification gives the wait before ``reg_ack``.
     - none beyond the measured access
   * - R61
     - The multiply-divide unit reads the base share of local port 0 of a
       group while the previous group's last port is evaluated, before the
       group is busy. A write there gives port 0 a grant sized for the old
       base share, 4 cells too large in one run, within the pool.
     - low
     - Open. The suggested fix takes the ledger's base from its own scan of
       the port. The Design specification states the case.
     - none
   * - R62
     - The switch core holds ``sw_row_ready`` low with row 0 of local port 0
       valid, and ports 1 to 3 start 512-byte frames at one word per cycle.
       The reader keeps its bank claimed while it waits, a new cell starts two
       banks after the reader, so row 2 of each new cell finds its bank taken,
       and ``mac_rx_ready`` of ports 1 to 3 falls within one cell and stays low
       for as long as the row waits.
     - high
     - The reader claims its bank only in a cycle in which it reads a row. Its
       output buffer has four slots, and it reads when the buffer had room at
       the start of the cycle, so no read decision depends on
       ``sw_row_ready``.
     - ``bcp_group_tb`` ``test=row_held``
   * - R63
     - A port refused at bring-up for settings that cannot fit, or waiting for
       free cells, stays in the check while ``mac_link_req`` is high and tests
       only the settings applied before. A later ``PORT_CFG`` or
       ``BASE_SHARE`` write is never applied, and the link stays down.
     - high
     - A port in the check with settings pending goes back through the
       application, which applies them and checks a larger base share as
       before. The port comes up five cycles after the write.
     - ``bcp_group_tb`` ``test=bring_up_retry``
   * - R64
     - A core reset shorter than the register port's synchronizer leaves the
       synchronized ready high, so the first access after it starts, is then
       taken for one that the reset cut, and is acknowledged with nothing
       done. ``SCRATCH`` reads 0 after the write, and ``STATUS`` reads 0 as the
       first access.
     - high
     - The core side decides which accesses a reset cut: only one already
       requested in the first cycles of the reset is acknowledged as lost.
       The request crosses through a synchronizer that the core reset does
       not clear, and every other access waits out the 64 cycles and is
       performed.
     - ``bcp_top_tb`` ``test=short_core_reset``
   * - R65
     - An idle reader with no request walks a discarded frame's chain at
       about two cycles a cell, and a request accepted meanwhile waits for the
       last cell: row 0 came 46 cycles after an idle request in random
       traffic, and a queued request behind a discarded frame of its own port
       left a gap of about twice the cells.
     - high
     - Discarded frames are released alongside the reads. The reader takes
       the chain-read port and the cell release first, and the walk uses the
       cycles that the reader leaves (Interface specification, Switch core).
     - ``bcp_group_tb`` ``test=discard_reads``
   * - R66
     - All four ports send frames of one to four whole rows at one word per
       cycle with one cell per credit. A port often holds the last row of a
       frame with a one-row frame behind it, which may not pass that row, so
       several full ports each have one writable row, and the reader's bank
       can block it. The arbiter takes one of them, and another stalls for a
       cycle: 4 stalled port-cycles in 100,000 cycles at seed 1, and some at
       every seed from 1 to 24.
     - medium
     - Fixed, with R68. At full load rows arrive at one per cycle, so a cycle
       in which every staged row waits for the reader's bank is never made
       up. Four changes in the write path order the rows: a rotating start
       bank, so that cells allocated while the reader sits on one bank no
       longer all start on one bank; an order among equal ports that takes
       rows sharing a bank first and rows for a new cell last; a frame end
       that may pass the older end of its port, with its descriptor held in a
       register of the port; and, among urgent or cornered ports, a port whose
       rows all wait on one bank first. A second store write that parks such a
       row also ends the stalls, but adds about 1,900 cells and 354 um2, more
       than the partition's outline has room for at 56%.
     - ``bcp_group_tb`` ``test=two_row_frames`` (frames of one or two rows at
       three cells per credit) and ``test=short_frames``, in the sign-off bench
   * - R67
     - Ports 1 to 3 each end an errored frame of 17 cells and one of one
       cell, and local port 0 then ends an errored frame and a 32-byte frame,
       which is requested with the reader idle. The reader holds five
       discarded frames, so the discarded frame of port 0 stays at the head
       of its queue ahead of the good frame, and row 0 comes 19 cycles after
       the request. Three frames of one port requested in consecutive cycles,
       with k discarded frames between the second and the third, give row 0
       of the third k cycles late.
     - high
     - Each port keeps good and discarded frames in one ring of
       ``DESC_DEPTH`` entries with a head register for each kind, refilled
       by a search from the ring's tail, so neither kind waits for the
       other. Entries taken past an older one stay held until the tail
       passes them and count in the R_RDY rule (Interface specification,
       Credit rules). A queue of discarded frames of its own per port would
       take about 1,250 registers more than the ring's 177.
     - ``bcp_group_tb`` ``test=discard_idle``, ``test=discard_queued``,
       ``test=discard_release`` and ``test=discard_random``; assertions
       ``ring_push_free`` and ``ring_counts``
   * - R68
     - All four ports send frames of one to four whole rows at one word per
       cycle with one cell per credit, and the switch core requests the lowest
       port that has a frame credit. A port holds the last row of a frame on
       the reader's bank with a one-row frame behind it, which passes and has
       its end held. The older row then waits while full ports are served, a
       second one-row frame finds the port's one held-end register taken, and
       the reader stays on that bank for four cycles, so the port stalls for a
       cycle. A younger frame whose later row falls on the older row's bank
       does the same (3 of 240 seeds of ``test=short_frames``).
     - medium
     - Each port holds two frame ends behind its older end. A lone row of an
       allocated cell whose port's next row could not leave on another bank
       goes first among the ports that are not full. A full port counts as
       full once its next row has begun or a frame starts, so such a row can
       go ahead of a port that has just staged its second row. A new cell of
       a port with a row waiting on a bank starts on that bank, or the next
       when the reader has it. The cells of a finished frame come from its
       bytes, so held ends and staged rows keep no cell count, and the
       partition is 10.9 um2 smaller at synthesis. A frame of 4k + 1 words
       can now stall its port for a cycle when it ends in the one cycle that
       its full port waits in the last class.
     - ``bcp_group_tb`` ``test=short_frames_lowest``, which stalls release
       1.7 at cycle 24,603, ``test=short_frames_credits`` and
       ``test=short_frames``, in the sign-off bench
