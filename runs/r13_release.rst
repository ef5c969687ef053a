Run r13: release 1.1
====================

Release 1.1 was built and judged with one command::

    make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release HANDOFF_RUN=r13

It builds both levels from their RTL to GDS and hand-off views, runs the
sign-off command with the release bars on each level, and runs the project's
own checks on the final layouts. It ran twice on a host with 15 cores (Intel
Xeon at 2.00 GHz, as the manifests give it).

The first run started in a fresh clone of commit ``d3a190c``, with ``build`` a
link to an empty folder and an empty home folder. The hand-off passed in 1,317
s, and the partition gave SIGNOFF PASS with the release bars in 867 s. The
top's ``gatesim`` check failed all 24 runs::

    FAIL  gatesim      0 of 24 items passed, 357 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: bcp_linker.sv:403:
            Assertion failed in bcp_top_tb.dut.u_u_group0.u_linker.cell_used_on_release: cell_used_on_release:
            cell 131 released while free

The gate-level runs start every register at random values, and the partitions
stand as RTL beside the top's netlist, so the assertions of the partition ran
there for the first time. The top's reset pipeline reaches the partitions one
cycle after the run starts, and in that cycle the linker released a cell of its
random state. The other 20 checks of the top that had finished passed (lock,
size, structure, design, equiv, placement, crossings, parasitics, electrical,
slack, corners, bench, coverage, rtl, grid, power, macros, mutants, routing,
lvs). The run was stopped, the assertions were held until each module's first
reset (commit ``8ab55c3``), and the top's ``gatesim`` check then passed 24 of
24 on the same layout.

The second run is the release run. It ran in the same clone, pulled to commit
``8ab55c3``, with its build kept. Synthesis ran again on the changed RTL files
and wrote the same netlists, so no layout stage ran again, and every hand-off
view kept its hash. Its steps gave::

    signoff: handoff passed in 69 s
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: signoff-group passed in 928 s
    signoff: signoff-top started
    PASS  drc          3 of 3 items passed, 6626 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's sign-off took 6,626 s, nearly all of it in ``drc`` on the 668
windows of its layout. The ``final-checks`` step of the command had not ended
when this record was written, so the project's own checks given below come
from ``make -k final-checks`` on the same build in the same clone, run beside
the top's ``drc``.

Excerpts of the reports are in ``reports/r13_bcp_group.txt``,
``reports/r13_bcp_top.txt`` and ``reports/r13_own_checks.txt``, and the
hand-off manifests in ``r13_bcp_group.manifest`` and ``r13_bcp_top.manifest``.

Work before the release runs
----------------------------

The layouts of the release were first built in a development clone at the same
flow files, at 12 threads, and judged there. Those builds decided the
following.

- A first ``make signoff`` from a fresh clone of commit ``4674a8d`` gave the
  partition SIGNOFF FAIL on the record alone: the partition's sign-off now runs
  its own testbench, which prints no rates, so the three bench figures were no
  longer measured, and power (112.29 mW, +2.0%) and wire length (272,649 um,
  -2.7%) had moved with the new budgets. Every other check passed, with setup
  +40.2 ps at SS and hold +5.2 ps at FF. That run was stopped in the top's
  sign-off, since its top had the clock feed of that commit, in which
  ``u_group0`` and ``u_group7`` hung on leaf nets of the tree with no buffer
  and sat 18.6 and 6.1 ps after the strip's mean at SS and 23.1 and 18.4 ps at
  FF on the flow's extraction.
- With feeds of one to ten buffers from taps up to 700 um away (commit
  ``1828642``), all eight partitions lay within -7.0 and +1.0 ps at SS and
  -2.3 and +12.8 ps at FF on the flow's extraction. On the sign-off extraction
  the project's clock-tree check then failed ``u_group2``, ``u_group3`` and
  ``u_group5`` at SS, 11.1, 11.9 and 11.0 ps before the strip's mean against
  10 ps. The sign-off extraction put the strip's mean register 16.9 ps later
  at SS and 15.2 ps later at FF than the flow's extraction, and the partitions'
  registers 2.1 to 10.7 ps less late than that, the short feeds of the middle
  partitions least.
- With the feeds aimed 6 ps after the strip's mean on the flow's extraction
  (commit ``0f4e88b``), the clock-tree check passed all 40 items on the
  sign-off extraction of the development build.
- The recorded figures were renewed from that build with ``--record``: a whole
  run of the partition, and the top's ``bench``, ``size``, ``placement``,
  ``power``, ``slack`` and ``parasitics`` checks. The top's setup had moved
  from +21.8 to +62.0 ps, beyond the 2% of the period that the record allows.
  A first top power of 13.26 mW left out the partitions, because the
  partition's sign-off report in reach was of an earlier GDS; with the
  partition's run on the same GDS the top reads 911.54 mW.

Sign-off
--------

The partition gives SIGNOFF PASS with the release bars, with every recorded
figure within 2% of runs/signoff.csv::

    PASS  gatesim      24 of 24 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 865 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top gives SIGNOFF PASS with the release bars as well::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 6626 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
            note: survivor 28 (all): rtl/bcp_gcfg.sv:213: bit 0 of 'others + (COUNT_BITS+4)'(held_cells[port])'
            inverted in 'with_held <= (COUNT_BITS+4)'(CELLS)', in the logic of u_group1.u_gcfg.base_fits

The release run read every recorded figure of both levels back within 2%. Its
timing reports and power table are byte for byte those of the ``--record``
runs on the development build, whose layout is the same.

The checks that passed are lock, size, structure, design, placement,
crossings, equiv, parasitics, bench, electrical, slack, corners, coverage,
grid, gatesim, rtl, macros, power, mutants, lvs, routing, ir, exceptions,
clocks, constrained, sdc, drc, levels, goals and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (release 1.0)
     - r13 (release 1.1)
   * - partition setup at SS, hold at FF
     - +33.7 ps, +8.1 ps
     - +40.2 ps, +5.2 ps
   * - top setup at SS, hold at FF
     - +21.8 ps, +9.2 ps
     - +62.0 ps, +9.1 ps
   * - partition IR drop
     - 0.42%
     - 0.41% (VDD 0.410%, VSS 0.408%)
   * - top IR drop, VDD and VSS
     - 1.51%, 1.42%
     - 1.54%, 1.45%
   * - workload power at TT, partition and top
     - 110.1 mW, 893.7 mW
     - 112.3 mW, 911.5 mW
   * - cells at synthesis, partition and top
     - 23,451, 25,003
     - 23,153, 25,003
   * - wire length, partition and top
     - 280,183 um, 551,481 um
     - 272,649 um, 551,497 um
   * - partition testbench, coverage of lines and branches
     - the top testbench on group 0
     - ``bcp_group_tb``, 99.6% and 99.4%
   * - mutants caught, partition and top (all and control)
     - 90% and 90%, 93% and 90%
     - 97% and 100%, 97% and 100% (29 of 30 and 20 of 20 at each level)
   * - registers proved against the RTL by the ``rtl`` check, partition
     - 8,318, with 14 points left to random cycles
     - 8,318 of 8,318, none left
   * - DRC markers at both levels
     - 0
     - 0

Project checks
--------------

``make -k final-checks`` on the release build::

    scan_shift: 133 passed, 0 failed
    reset_check: 63 passed, 0 failed
    flat_timing: PASS SS setup slack of every path 61.2 ps
    flat_timing: PASS FF hold slack of paths that cross a partition boundary 9.9 ps
    flat_timing: PASS FF hold slack of every path 6.2 ps
    flat_timing: 14 passed, 0 failed
    clock_tree: 40 passed, 0 failed
    ir-band: PASS VDD 0.70% against 2.5% with band currents
    ir-band: PASS VSS 0.64% against 2.5% with band currents
    equivalence: EQUIVALENT, 2285 of 2285 compare points compared, 16.5 s
    equivalence: EQUIVALENT, 2281 of 2281 compare points compared, 28.7 s
    port_spend: 31 passed, 4 failed

The clock-tree check passes all 40 items on the sign-off extraction for the
first time. The partitions' registers lie from -9.1 ps (``u_group2``) to +2.5
ps (``u_group7``) of the strip's mean register at SS, and from -7.6 ps
(``u_group4``) to +11.3 ps (``u_group7``) at FF, with 8.1 to 13.0 ps of clock
slew at the pins at SS (59.6 ps at ``u_group7`` in run r11). Flat hold at FF is
+6.2 ps against +6.3 ps in run r11, on a path inside ``u_group3`` between two
packer registers, whose partition keeps +5.2 ps of its own. Across the
partition boundary hold is +9.9 ps (r11: +13.7 ps). Each check, port spend
included, also failed on its bad input (``check-cases``).

Port spend
~~~~~~~~~~

The partition's budgets were derived from the spend of the release tops of
run r11. On the layouts of release 1.1 the flat paths ask::

    port_spend: FAIL bcp_top SS mac_inputs need a budget of at least 600.7 ps (u_group0 mac_rx_err[0]),
                and the partition's max delay is 600.0 ps, 1 pins short
    port_spend: PASS bcp_top SS mac_outputs need a budget of at least 593.2 ps (u_group6 mac_rrdy[0])
    port_spend: PASS bcp_top SS switch_inputs need a budget of at least 666.9 ps (u_group0 sw_req_port[0])
    port_spend: PASS bcp_top SS switch_outputs need a budget of at least 782.1 ps (u_group6 sw_row_data[126])
    port_spend: FAIL bcp_top SS strip_inputs need a budget of at least 590.2 ps (u_group0 cfg_wdata[5]),
                and the partition's max delay is 470.0 ps, 19 pins short
    port_spend: FAIL bcp_top SS strip_outputs need a budget of at least 733.1 ps (u_group7 stat_rdata[26]),
                and the partition's max delay is 470.0 ps, 75 pins short
    port_spend: FAIL bcp_top FF switch_inputs need a budget of at most -32.9 ps (u_group7 sw_req_port[1]),
                and the partition's min delay is -30.0 ps, 3 pins short

The strip ports miss as in run r11. The MAC input of ``u_group0`` and the
switch-core inputs of ``u_group7`` are new misses: the clock feed moves the
registers of the end partitions, whose feeds are longest, within the
clock-tree limits, and the budgets' margin of 10 ps was taken from the tops of
run r11. Flat timing passes on all of them.

Hand-off views
--------------

``make handoff`` wrote into build/handoff, for each level, the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners, each written in a
session of its own, the netlist, the SPEF, the SDC of the ``func`` and
``shift`` modes and a manifest. Each manifest gives the hash of every view,
commit ``8ab55c3``, run r13, the thread count and the host's CPU, and a hash
of the GDS with its write dates zeroed. The partition's ``bcp_group.latency``
gives its mean register latency by corner and clock slew::

    slow {0 243.70 5 245.09 10 246.51 20 249.47 40 255.21 80 263.82 160 275.06 319.049 289.76}
    typical {0 183.92 5 185.23 10 186.56 20 189.32 40 193.86 80 199.81 160 207.58 319.01 216.58}
    fast {0 150.64 5 151.87 10 153.08 20 155.30 40 158.69 80 163.07 160 168.30 318.951 173.97}

Every view of both levels in the release build has the hash that the
development build of the same flow files gave, except the GDS, whose hash
changes with its write dates; with the dates zeroed, both levels' GDS hashes
are equal (``5c9cb86c62ac2112...`` for bcp_group and ``6edf052b22c68...`` for
bcp_top). The partition's GDS had the same dates-zeroed hash in a third build,
the stopped run from commit ``4674a8d``, whose partition inputs are those of
the release. The release run therefore repeated the layouts on which the
figures were recorded.

Release 1.0's views cannot be compared by hash with these: every view of both
levels changes in 1.1 (new partition RTL and budgets, new clock feed). The GDS
hashes that a clean build of release 1.0 gave were ``0d3c12394f626f5d...``
(bcp_group) and ``0f1540ae9ed19277...`` (bcp_top), with dates in the file.
The cause of the top's once unrepeated global placement, noted in run r11, is
still not found; neither build of release 1.1 showed it.

Seeds
-----

``make seeds`` at commit ``4674a8d``, whose design and testbenches are those
of the release, ran every run of both testbenches at seeds 1 to 24, two at a
time. The release's only later RTL change holds the assertions until the first
reset (review item R43), which every RTL run applies at its start::

    seeds: 569 passed, 7 failed

.. list-table::
   :header-rows: 1

   * - Bench
     - Run
     - Seeds that fail
   * - ``bcp_top_tb``
     - ``test=workload``
     - 9, 12, 13, 14, 20: one group takes 47,999 of 48,000 words in the
       window (27.1994 GB/s against 27.2), since the block held
       ``mac_rx_ready`` low for one cycle with credit and a word offered
   * - ``bcp_top_tb``
     - ``test=link``
     - 21, 24: ``CREDITS`` of port 1 reads seven queued frames, the model six;
       an errored frame between held good frames counts as queued until its
       cells are released, and the Interface specification does not settle
       whether it should
   * - ``bcp_group_tb``
     - all twelve runs
     - none

These are the seven failures of run r12 at the same seeds, and no assertion of
the partition fired in any of the 576 runs. ``test=base_share`` passes at every
seed.

The workload's stall was then traced in a copy of the RTL with probes. At
seed 9 port 12 held two staged rows, both on bank 2. One cycle before the stall
it had two writable rows and was not put in the arbiter's second class, since
both were clear of the bank after the reader's, and port 1 won the write. The
reader was then on row 3 of its cell and moved to the next cell's start bank,
bank 2, instead of bank 1. Port 12 completed a row in that cycle with no
eligible row, and ``mac_rx_ready`` fell. The other four seeds show the same at
a cell end (seed 13) or a frame end (seeds 12, 14 and 20). In all five the
reader's output buffer was full. A packer whose second class counts a full
port as at risk unless it has a ready row for a new cell, or two ready rows on
different banks, passed 286 of the 288 runs of the top testbench at seeds 1 to
24, failing only the two ``test=link`` runs above. It was not synthesized,
timed or run on the partition testbench, and is not in release 1.1 (review
item R44).

Fresh clones
------------

``make ci`` passed all 11 steps in 883 s (14.7 minutes) in a fresh clone of
commit ``838d048``, with an empty home folder and only ``PATH`` in its
environment; the commits after it change the back-end flow, the recorded
figures and documents, which CI does not run.

Not run
-------

- The release run judged the layouts once; the mutant and bench checks of
  each level ran only at seed 1, as sign-off requires.
- ``make assertion-cases`` ran at commit ``25ed403`` and again on the
  release RTL, where each of the twelve assertions fired on its planted fault
  and none fired on the unmodified RTL in ``test=one_row`` and
  ``test=workload``.
- The four-state simulation of the testbenches with the assertions was not run
  on the release RTL.
