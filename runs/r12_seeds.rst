Run r12: testbench runs at 24 seeds
===================================

The top testbench ran each of the twelve runs of designs/bcp_top.json at seeds
1 to 24 with ``make seeds`` (two jobs, Verilator 5.046) at commit ``310575c``.
For comparison the same sweep ran with the testbench of release 1.0 (commit
``778fa7d``), through ``scripts/seeds.py --replace tb``. The RTL is that of
release 1.0 in both. The sign-off command's bench and mutants checks ran at
``310575c`` with
``signoff run signoff/bcp_top.toml --only bench,mutants --out build/so_top -j 2``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Failing seeds, testbench ``778fa7d``
     - Failing seeds, testbench ``310575c``
   * - ``test=workload``
     - 9, 12, 13, 14, 20
     - 9, 12, 13, 14, 20
   * - ``test=link``
     - 21, 24
     - 21, 24
   * - ``test=base_share``
     - 6
     - none
   * - the nine other runs
     - none
     - none
   * - all runs
     - 280 passed, 8 failed
     - 281 passed, 7 failed

Seed 6 of ``test=base_share``
-----------------------------

The release testbench failed ``test=base_share`` at seed 6 with::

    ERROR base_share cycle 17035: no request was issued with the reader idle

The RTL was not at fault. The Interface specification gives the read latency
for a request that finds the reader idle, and the testbench cannot see when the
reader has released the cells of a discarded frame. It therefore counts the
reader busy from such a release until 300 cycles in a row pass with no frame
outstanding. In ``test=base_share`` group 0 carries traffic for 1,500 cycles,
and the drain after it makes no request. At seed 6 the first frame to end was
an errored frame of port 3, whose release fell due in cycle 12,401, four cycles
before the first request. All 168 requests of the run then found the reader
busy by that measure. The testbench had assumed that the traffic of every run
makes at least one request that it can judge idle.

Each run now ends with one request for a frame of the first port with a link
and credit, made after 320 quiet cycles (commit ``dde6bd4``). At seed 6 that
request reads 4 cycles.

Seeds that still fail
---------------------

Both are listed misses, and neither is mended here.

``test=workload`` fails at five seeds because one port of one group stalls for
one cycle in the measured window::

    [workload 16531] window of 12000 cycles, 1 port-cycles stalled by the block, 0 waiting for credit
    [workload 16531] lowest group takes 47999 of 48000 words (group 3) and reads 12000 of 12000 rows (group 0)
    ERROR workload cycle 16531: group 3 writes 27.1994 GB/s, below 27.2

The port is 12 at seed 9, 25 at seed 12, 17 at seed 13, 5 at seed 14 and 28
at seed 20. The far end held credit and offered a word in that cycle, and the
block held ``mac_rx_ready`` low, so the group fell one word short of the 27.2
GB/s that the workload requires. This is a shortfall of the RTL's write path at
the traffic of those seeds, and its cause has not been traced.
The cause was later found in the write arbiter (Design review, R44). After the
fix, ``make seeds SEED_JOBS=6`` with the RTL of commit ``ab3eb6b`` passes
``test=workload`` at all 24 seeds with no stalled port-cycle (574 of 576 runs
pass, the two of ``test=link`` below still fail).

``test=link`` fails at seeds 21 and 24 on the ``CREDITS`` register of port 1,
read after the port went down with frames held::

    ERROR link cycle 3524: register 0x10e reads 0x00000700, expected 0x00000600 under mask 0xffffffff

The block counts seven queued frames, the testbench six. At seed 21 an errored
frame of port 1 (frame 2, ended in cycle 1,233) lies between good frames that
the switch core is told to hold, so its descriptor waits for the reader. Seed
24 fails on the same read and was not traced further. The block
counts it as queued until its cells are released, which the R_RDY rule needs so
that the descriptor queue cannot overflow. The reference model counts only
good frames. The Interface specification defines queued frames as frames stored
and not yet fully read or released, while a discarded frame is not stored, so
the definition does not settle the case. The model and the definition should be
brought into line with the block's count.

Mutants
-------

The top's mutants check caught every drawn mutant, against two survivors in
each draw at release 1.0::

    PASS  bench        16 of 16 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 1371 s
    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run r11
     - Run r12
   * - 2, packer passing term in the end check, group 0 port 1
     - survived
     - caught by ``test=one_row``
   * - 7, linker append window, group 2
     - survived
     - caught by ``test=max_frames``
   * - 90, ledger LIMIT state, clipping step
     - survived
     - caught by ``test=limits``
   * - 105, linker append window of list 0, group 6
     - survived
     - caught by ``test=max_frames``
   * - all, caught of drawn
     - 28 of 30
     - 30 of 30
   * - control, caught of drawn
     - 18 of 20
     - 20 of 20

``test=one_row`` now ends with one-word frames on local port 1 of each group
while the other ports end frames cut at one cell. ``test=max_frames`` holds a
maximum-size frame on each credit in every group, not only in groups 0 and 7,
before it lets the reader go. The emptiest pool then holds 187 of 256 cells by
the reference model's count, and the run does not show how full the free lists
of groups 2 and 6 were when it caught their mutants. ``test=limits`` brings the
links of group 0 up on their grants and checks that grants written in turn to
one group come 74 cycles apart. Without its step reset in LIMIT, the ledger
takes 82. That spacing was measured on the RTL and written into the Interface
specification with this change, so the check holds the design to its present
timing rather than to a requirement set beforehand.

The twelve runs took 35.9 s together in the bench check (``rtl_simulation_s``
35.939), against the limit of 40 s.

Planted fault
-------------

``make seeds-case`` applies tests/cases/seeds_lost_descriptor.patch, in which a
last row may be written in the cycle in which a cut frame ends, to a copy of the
RTL and runs seeds 1 and 2. The sweep failed, as the target requires, in
``test=one_row`` at both seeds and in four other runs at seed 1 only::

    FAIL  bcp_top test=one_row seed 1  1.3 s  ERROR one_row cycle 11567: port 5: frame credit of 5 bytes for port 5 frame 2136 (2 bytes)
    seeds: 18 passed, 6 failed
    seeds-case: the sweep failed on the planted fault

The fault is planted in every packer, so the release runs see it too, but
``test=core_reset``, ``test=reg_reset`` and ``test=errors`` see it at seed 1
and not at seed 2.

Not run
-------

The partition testbench does not exist yet, so only the top's bench is in the
sweep. Coverage, the four-state simulation and the rest of sign-off were not
run. A mutants check at release 1.0's testbench was started in this work and
stopped after ten mutants, in which 2 and 7 survived, so the r11 column comes
from that run's report.
