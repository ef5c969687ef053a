Run r05: buffers cut at their causes
====================================

Commit ``bcf4a28``, built with ``make NUM_CORES=4 bcp_group-final`` from
synthesis on and ``make NUM_CORES=4 bcp_top-final`` on the partition's
hand-off, against the routed layouts of r03 and r04 (commit ``ab6de59``, from
which the partition was rebuilt with the same counts). The buffers were counted
on the final layouts with ``scripts/buffer_count.tcl``, run in the layout tool
with ``ODB_FILE`` set, or in OpenROAD on a DEF with ``DEF_FILE`` and
``PLATFORM_DIR``. It sorts each inserted buffer by the endpoints and driver of
the path it sits on, and by the step that made it (hold and setup repair, port
buffers, long wires, clock tree)::

    buffers: bcp_group, 28445 cells without taps and fill, 3917 of them buffers
    class                     count      um2        hold     setup      wire      port     clock
    scan Q to SI                324     24.8         323         1         0         0         0
    memory inputs               460     38.3         437        23         0         0         0
    port inputs                1466    117.8        1070        68         0       328         0
    buffers: cells 16953 um2 with the macros, core 29433 um2, utilization 57.6%

Causes
------

Four causes made the partition's 10,230 hold buffers.

- All paths were repaired to 15 ps of hold. A scan shift path from ``QN`` to
  the next ``SI`` keeps about 13 ps at FF when both flops hang on one leaf
  buffer, and nearly all of the 8,318 shift paths took a buffer. The margin is
  now 5 ps, which covers reading the partition flat inside the top.
- The chains were stitched by location alone and stepped from one clock gate's
  branch to another's at most flops. Each chain now takes the flops behind one
  gate one after another. With the chains restitched this way on the r03
  placement, the shift paths under 5 ps of hold at FF after the tree fell from
  2,882 to 87.
- Each memory hung on a separate buffer beside the nearest leaf, which clocked
  the memories 19 ps after the registers' mean at FF (33 ps at SS), and their
  50 ps hold was therefore met in buffers. The memories now join the register
  tree as it is built, with 45 ps of skew allowed, and the tree builder clocks
  them 4 ps ahead of the registers' mean at FF (13 ps at SS), from placement
  parasitics after the tree.
- Each ``mac_rx_data`` input reaches about twelve registers and may arrive 30 ps
  before the clock by the partition's input delay. Hold repair buffered each
  register separately. Two buffers behind each port buffer now serve all twelve.

The memories' clock pins also get 5 ps more hold uncertainty than the clock, a
tenth of their typical-only 50 ps hold, since the 5 ps margin no longer covers
them.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class of path
     - r03 buffers (hold)
     - r05 buffers (hold)
   * - scan ``QN`` to ``SI``
     - 7,013 (7,010)
     - 324 (323)
   * - memory inputs
     - 1,314 (1,293)
     - 460 (437)
   * - port inputs, with 328 port buffers
     - 1,927 (1,530)
     - 1,466 (1,070, of which 512 shared at the MAC pins)
   * - port outputs, all port buffers
     - 421
     - 420
   * - reset and scan enable
     - 157 (3)
     - 97 (1)
   * - long wires
     - 15
     - 21
   * - clock tree
     - 489
     - 619
   * - other register paths
     - 743 (394)
     - 510 (167)
   * - total
     - 12,079 (10,230)
     - 3,917 (1,998)
   * - cells without taps and fill
     - 36,649
     - 28,445
   * - utilization with the memories
     - 59.9%
     - 57.6%

Each step was judged at the clock tree with a count of the hold misses under
5 ps by class, then routed. The routed counts of the steps, in order:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Buffers
     - Utilization
   * - ``ab6de59``
     - r03 flow
     - 12,079
     - 59.9%
   * - ``5ebce90``
     - chains by clock gate, 5 ps margin, memories on the tree
     - 5,355
     - 58.0%
   * - ``9bc161d``
     - 45 ps of skew for the partition's tree
     - 4,608
     - 57.8%
   * - ``34aba1c``
     - two delay buffers at each MAC data input
     - 4,116
     - 57.7%
   * - ``3a9e4b6``
     - 15 ps hold uncertainty at the memories
     - 3,917
     - 57.6%

Sign-off
--------

``signoff run signoff/bcp_group.toml --only timing`` on the routed partition of
commit ``3a9e4b6``, whose layout ``bcf4a28`` leaves unchanged, passed all eight
checks in 11 minutes on 4 cores::

    PASS  slack        36 of 36 items passed, 277 s
    PASS  clocks       10 of 10 items passed, 651 s
    PASS  sdc          20 of 20 items passed, 652 s
    figures: period_ns=1.176 setup_slack_ns=0.03888 hold_slack_ns=0.001008

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - setup slack, SS, both modes
     - +18.3 ps
     - +38.9 ps
   * - hold slack, FF, both modes
     - +6.5 ps
     - +1.0 ps, at a memory input with the memories' 15 ps of hold uncertainty
       (+6.0 ps against the clock's 10 ps)

Without the memories' extra uncertainty (commit ``9bc161d``) the same check read
+39.5 ps and +6.5 ps. The thin hold figure lies only on memory inputs, where
routing took about 2 ps from what global route promised, and the five worst
ends at FF are all memory ``wd_in`` pins. The scan shift check
(``scripts/scan_shift.py`` with ``tests/scan_shift_tb.sv``) passed all four
partition chains on the routed netlist, 15 of 15 items. A run with ``--only
placement,routing`` passed both checks, with a standard-cell area of 5,016 um2
against 5,697 um2 in r03::

    PASS  placement    4 of 4 items passed, 17 s
    PASS  routing      6 of 6 items passed, 313 s

Top
---

The top was built on the partition's hand-off of ``3a9e4b6`` with its
settings unchanged (30 ps skew bound, 20 ps hold margin). It takes the shared
changes, which stitch the chains clock gate by clock gate and repair hold at
global route only at the ends that miss. At its global route that repair took
803 buffers where it had taken 7,386 with the padding, on the same tree. With
the padding, 5,751 hold buffers sat on the top's output paths, 4,884 of them on
``sw_row_data``. The routed top ended at +28.1 ps of setup and +9.7 ps of hold
in the flow's final report, with no routing violation.

The r04 layout was counted with the first version of the script (commit
``ac7b5b4``), which does not follow paths through inverters, before the build
folder was rebuilt. Both columns therefore use that version.

.. list-table::
   :header-rows: 1

   * - Class of path
     - r04 buffers (hold)
     - r05 buffers (hold)
   * - scan ``QN`` to ``SI``
     - 6,502 (6,427)
     - 6,046 (5,975)
   * - port inputs, with 2,393 port buffers
     - 2,818 (227)
     - 2,627 (24)
   * - port outputs, with 2,363 port buffers
     - 2,578 (60)
     - 3,007 (489)
   * - partition inputs
     - 218
     - 233
   * - reset and scan enable
     - 438 (10)
     - 416 (6)
   * - long wires
     - 2,561
     - 2,461
   * - clock tree
     - 483
     - 491
   * - other register paths
     - 4,458 (2,287)
     - 2,801 (601)
   * - total
     - 20,056 (9,011)
     - 18,082 (7,095)
   * - cells without taps and fill
     - 45,026
     - 43,058
   * - utilization with the partitions
     - 78.1%
     - 78.0%

The top's shift paths keep their buffers, because its 20 ps hold margin lies
above the 13 ps that a shift path on a shared leaf keeps. A margin on the port
paths alone, as in the partition, would release most of the 5,975.

``signoff run signoff/bcp_top.toml --only timing`` on this top passed all
eight checks in 31 minutes on 4 cores, at +26.3 ps of setup at SS and +6.8 ps of
hold at FF, against +1.8 ps and +2.7 ps in r04. The partitions are timed there
by their views::

    PASS  slack        36 of 36 items passed, 274 s
            note: timed by the project's Liberty views as given, not flat: bcp_group
    PASS  sdc          21 of 21 items passed, 1863 s
    figures: period_ns=1.176 setup_slack_ns=0.026335 hold_slack_ns=0.00683

The project's checks ran on the final layouts of both levels, with the
hand-off parasitics as ``make signoff`` passes them. Scan shift passed through
all 41 chains, 133 of 133 items. Flat timing passed, 14 of 14, where r03 missed
by 14.2 ps::

    flat_timing: PASS SS setup slack of paths that cross a partition boundary 14.3 ps
    flat_timing: PASS FF hold slack of paths that cross a partition boundary 14.0 ps
    flat_timing: PASS FF hold slack of every path 6.0 ps

The clock-tree check passed the partition and missed 9 of 40 items at the top,
against 17 in r03. The partitions' registers sit 25 to 40 ps after the top's
own at SS and 17 to 31 ps at FF, against 30 ps.

Not done
--------

- ``scan_en`` is not held at 0 in the function mode. The partition's timing
  views are written from the function-mode constraints, so the scan inputs'
  checks would drop out of the views with which the top times its scan paths.
  The reset and scan enable class holds 97 buffers, 94 of them from setup
  repair.
- Feeding each memory's clock buffer from higher levels of the register tree,
  by script after the tree, was tried and dropped. The longer wires and the
  memory pins loaded those levels, which made the registers under them later
  and cost 30 ps of setup.
- The clock-tree step still pads narrow hold ends. Its repair call sits in the
  clock-tree completion script, which this change leaves alone. In the
  partition the padding at global route is kept on purpose (see its settings).
- The MAC and switch-core inputs keep their 30 ps early budget, which the top's
  clocking sets (open item clock_tree), so 558 hold buffers stay at the
  partition's port inputs besides the 512 shared delays.
- The clock tree of the partition grew from 489 to 619 buffers with the wider
  skew bound.
- The global-route digest did not list ``tools/hold_repair.tcl``, so an edit
  to that hook alone did not rerun global route. Commit ``82a4852`` added it.
- Not run on these layouts: the whole sign-off of either level, the reset
  check, DRC, LVS, IR drop and the equivalence check. The status table of the
  README and the open items were brought to the figures of run r09 later
  (commits ``7ce4341`` and ``83d8d9a``).
