Run r14: candidate for release 1.2
==================================

Run r14 built and judged the changes after release 1.1 with one command, in a
fresh clone of commit ``2604db1`` with ``build`` a link to an empty folder, an
empty home folder and only ``PATH`` in the environment::

    make signoff NUM_CORES=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record HANDOFF_RUN=r14

The figures had moved with the new partition, so the sign-off command recorded
them (``--record``) instead of applying the release bars, which refuse to
record. The run took place on a host with 15 cores (Intel Xeon at 2.00 GHz, as
the manifests give it). Its steps gave::

    signoff: handoff passed in 2796 s
    SIGNOFF PASS bcp_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: signoff-group passed in 923 s
    signoff: signoff-top started
    PASS  drc          3 of 3 items passed, 5626 s
    SIGNOFF PASS bcp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: signoff-top passed in 5651 s
    signoff: final-checks started
    signoff: final-checks failed in 511 s
    signoff: 3 passed, 1 failed

The whole command took 9,881 s. Its own checks failed on the clock-tree check
alone. The hand-off took 2,796 s against 1,317 s in run r13, 2,057 s of it in
the top's clock-tree step, whose feed chooser now tries six buffer sizes
instead of four.

Excerpts of the reports are in ``reports/r14_bcp_group.txt``,
``reports/r14_bcp_top.txt``, ``reports/r14_own_checks.txt`` and
``reports/r14_targets.txt`` (``make targets`` afterwards on the same build: 39
met, 18 without a limit, 0 failed), and the hand-off manifests in
``r14_bcp_group.manifest`` and ``r14_bcp_top.manifest``.

What changed after release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commits
   * - The write arbiter's second class counts a full port as at risk unless
       it has a ready row for a new cell or two ready rows on different banks
     - ``test=workload`` stalled one port-cycle at seeds 9, 12, 13, 14 and 20
       (R44)
     - ``ab3eb6b``, ``19786ed``
   * - ``test=base_share`` brings a port up on a base share that fills the
       pool exactly, and two RTL assertions check the ledger's count during a
       cut and the top's hold of a settings write
     - the top's surviving mutant of run r13, and the two rules that the
       Interface specification gave as checked only at the partition (R49)
     - ``e129d0f``, ``23ef94b``, ``4d907d6``, ``c80abc5``
   * - The partition testbench's base-fit case planted again on the present
       ``base_fits``
     - ``make group-bench-cases`` counted the case as not applying since the
       pool count became two sums
     - ``86205fe``
   * - Each bus register at a partition pin is moved under that pin after
       global placement
     - the strip ports asked up to 590.2 and 733.1 ps of 470 ps (R45)
     - ``2d58629``
   * - MAC inputs 620 ps, MAC outputs 610 ps, switch-core inputs from 40 ps
       before the clock
     - one MAC input and three switch-core hold budgets missed in run r13
       (R46)
     - ``2d3d695``
   * - Hold repaired to 7 ps in the partition and 10 ps at the top
     - flat hold at FF fell to +6.2 ps in run r13, and to 0.2 ps at a scan
       output in the first development build below (R47)
     - ``81866be``
   * - Partition feeds may use buffers up to x24
     - the end feeds missed at FF in the first development build (R48)
     - ``c5e2582``
   * - Every input port that meets logic keeps a buffer of its own
     - the partition's ``electrical`` check failed in the second development
       build
     - ``2604db1``

Development builds
------------------

Two builds in the development clone, both at 12 threads, decided the changes
above. Their own checks ran on the sign-off command's extraction
(``signoff run --only parasitics`` on each level).

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 1: bus registers moved, new budgets, partition hold 7 ps
     - Build 2: with the arbiter fix, top hold 10 ps, feeds up to x24
   * - strip's mean register at SS, after the tree and final
     - 552.7 and 538.3 ps
     - 582.4 and 559.7 ps
   * - flat timing: setup at SS, hold at FF, hold across the boundary
     - +47.1, +0.2 (``scan_out[33]``), +10.8 ps
     - +58.2, +6.8, +7.3 ps
   * - clock-tree check
     - 38 passed, 2 failed: ``u_group0`` +19.7 and ``u_group7`` +15.3 ps at
       FF against 15 ps
     - 40 passed: -3.7 to +4.3 ps at SS, -3.3 to +11.6 ps at FF
   * - port spend
     - 35 passed: strip ports 205.4 and 218.8 ps asked
     - 35 passed: strip ports 198.8 and 207.1 ps asked, MAC 594.5 and
       589.1 ps, switch-core 676.1 and 805.5 ps, hold -19.2 ps (MAC) and
       -26.8 ps (switch core)
   * - partition sign-off (``--record``)
     - not run
     - 27 passed, ``electrical`` failed: ``mac_rx_sof[0]`` met logic with no
       buffer. Setup +28.4 ps, hold +3.2 ps

In build 1 the strip's registers were clocked about 20 ps earlier than in run
r13, and the feeds of the end partitions, the longest, could not come as early
at FF. Build 2 passed every own check. Its partition then failed one sign-off
item: after setup repair at placement no buffer was left among the loads of
``mac_rx_sof[0]``, and in the final netlist a remapped gate (``remap3863``)
sits on the port beside the buffer that a later repair added.
The placement step now buffers such a port again, moves other loads of a
buffered port behind its buffer and keeps later repairs off the port's net. On
the partition it buffered ``mac_rx_sof[0]`` and ``mac_rx_data[207]`` again. That
change reached both levels, so run r14 built a new partition and a new top.

Sign-off
--------

Both levels give SIGNOFF PASS. Every check that gives a figure recorded it in
runs/signoff.csv, and the ``record`` check, which compares the figures with
that file, did not apply. Neither level was judged with the release bars
within the command.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release 1.1)
     - r14
   * - partition setup at SS, hold at FF
     - +40.2 ps, +5.2 ps
     - +29.8 ps, +10.3 ps
   * - top setup at SS, hold at FF
     - +62.0 ps, +9.1 ps
     - +69.6 ps, +10.8 ps
   * - partition IR drop, VDD and VSS
     - 0.41%, 0.41%
     - 0.43%, 0.45%
   * - top IR drop, VDD and VSS
     - 1.54%, 1.45%
     - 1.54%, 1.45%
   * - workload power at TT, partition and top
     - 112.3 mW, 911.5 mW
     - 112.2 mW, 910.8 mW
   * - cells at synthesis, partition and top
     - 23,153, 25,003
     - 23,083, 25,003
   * - cell area at the final layout, partition and top
     - 5,073.8 um2, 5,566.5 um2
     - 5,104.5 um2, 5,614.4 um2
   * - wire length, partition and top
     - 272,649 um, 551,497 um
     - 266,598 um, 584,300 um
   * - coverage of lines and branches, partition and top
     - 99.6% and 99.4%, not recorded
     - 99.6% and 99.4%, 98.0% and 95.5%
   * - mutants caught, partition and top (all and control)
     - 29 of 30 and 20 of 20 at each level
     - partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20
   * - DRC markers at both levels
     - 0
     - 0

The top's wire grew by 6% with the bus registers under their partitions: the
wires from the register port to each stage are now longer, and those to the
partition pins shorter. The partition's survivor is the one of run r13, the
packer's ``row_urgent`` term (``bcp_packer.sv:286``). The top's testbench took
57 s in all, against the 40 s beyond which the command warns that gate-level
runs and mutants slow down.

After the command, in the same clone pulled to commit ``df883b5`` (the
recorded figures) with its build kept, the partition was judged with the
release bars (``signoff run signoff/bcp_group.toml --release -j 12`` with an
``--out`` of its own)::

    PASS  gatesim      24 of 24 items passed, 655 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
--------------

The ``final-checks`` step of the command gave::

    scan_shift: 133 passed, 0 failed
    reset_check: 63 passed, 0 failed
    flat_timing: PASS SS setup slack of every path 64.5 ps
    flat_timing: PASS FF hold slack of paths that cross a partition boundary 10.5 ps
    flat_timing: PASS FF hold slack of every path 4.9 ps
    flat_timing: 14 passed, 0 failed
    clock_tree: 37 passed, 3 failed
    ir-band: PASS VDD 0.70% against 2.5% with band currents
    ir-band: PASS VSS 0.64% against 2.5% with band currents
    equivalence: EQUIVALENT, 2285 of 2285 compare points compared, 14.5 s
    equivalence: EQUIVALENT, 2281 of 2281 compare points compared, 26.7 s
    port_spend: 35 passed, 0 failed
    check-cases: every check failed on its bad input

Every interface of every copy keeps its partition budget for the first time.
The strip ports ask at most 242.7 ps (``u_group0`` ``lend_cells[2]``) and
141.2 ps (``u_group2`` ``stat_rvalid``) of their 470 ps, against 590.2 and
733.1 ps in run r13. The MAC ports ask at most 577.9 and 582.7 ps of 620 and
610 ps, the switch-core ports 656.5 and 691.0 ps of 690 and 820 ps, and the
earliest inputs a hold budget of -23.3 ps (MAC) and -30.6 ps (switch core)
against -30 and -40 ps.

Clock tree
~~~~~~~~~~

On the sign-off extraction the partitions' registers lie, against the top's
mean register (527.3 ps at SS, 340.4 ps at FF)::

    clock_tree: FAIL bcp_top SS u_group7 registers at 544.5 ps (pin 309.0 + partition 235.5 at 9.8 ps of slew),
                within 10.0 ps of the top's mean 527.3 ps
    clock_tree: FAIL bcp_top FF u_group0 registers at 355.6 ps (pin 207.9 + partition 147.7 at 6.6 ps of slew),
                within 15.0 ps of the top's mean 340.4 ps
    clock_tree: FAIL bcp_top FF u_group7 registers at 359.1 ps (pin 211.3 + partition 147.7 at 6.4 ps of slew),
                within 15.0 ps of the top's mean 340.4 ps
    clock_tree: 37 passed, 3 failed

The other partitions lie within -5.6 and +6.6 ps at SS and -10.5 and +5.0
ps at FF. The tree builder gave the strip of this build 7 to 14 levels of
clock buffers (365 buffers), against 9 to 19 in the second development build
(391) and 9 to 18 in run r13 (441), and the strip's mean register came out
early::

    strip's mean register at SS      after the tree    at the end of the flow
    run r13                          572.2 ps          554.0 ps
    development build 1              552.7 ps          538.3 ps
    development build 2              582.4 ps          559.7 ps
    run r14                          529.8 ps          508.9 ps

The feed chooser then hung ``u_group7`` on a leaf net with one buffer, 14.9 ps
after the strip at SS on the estimate, since no feed from a net within 700 um
came earlier at both corners, and ``u_group0`` reached -0.1 ps at SS but 10.9
ps at FF. After routing and the trim the flow's extraction read ``u_group0`` at
+10.2 and +19.5 ps and ``u_group7`` at +18.3 and +20.3 ps, and the sign-off
extraction 1.1 to 4.3 ps less. The feeds balance a partition against whatever
latency the strip's tree has, and the end feeds can reach it only while the
strip is slow. Flat hold at FF falls to +4.9 ps with them, at ``scan_out[33]``,
whose output delay counts from the mean register of both levels. The miss
stands in signoff/pending (Design review, R50).

Seeds and assertions
--------------------

``make seeds`` with the RTL and testbenches of commit ``2604db1`` (run in the
development clone at commit ``da65475``, whose RTL and testbenches are the
same) ran every run of both testbenches at seeds 1 to 24::

    seeds: 574 passed, 2 failed

``test=workload`` passes at all 24 seeds with no stalled port-cycle. The two
failures are ``test=link`` at seeds 21 and 24, the queued-frame count of run
r12 that the Interface specification does not settle. ``make
assertion-cases`` at the same RTL fired each of the 14 assertions on its
planted fault, and none fired on the unmodified RTL in ``test=base_share``,
``test=meets``, ``test=one_row`` and ``test=workload``.

Drop analysis
-------------

The ``tool:`` row of the top's drop was tried again with version 1.6d of the
sign-off command on the release layouts of run r13 (``signoff run --only
ir``): VDD 1.54% and VSS 1.45%, the figures of run r13, with each partition's
current still drawn on its axis. The command has no setting for where a
hardened partition draws its current, so the row stays, and ``make ir-band``
stands in.

Fresh clones
------------

A fresh clone of commit ``da65475``, whose inputs are those of the second
development build, repeated that build's partition views bit for bit (netlist,
LEF, Liberty, SPEF and latency table compared by hash). It was stopped in the
top's clock-tree step when the port-buffer change came in.

``make ci`` (through ``.ci/run``) passed all 11 steps in a fresh clone of
commit ``2604db1`` with an empty home folder, in about 1,600 s beside the
top's sign-off.

Not run
-------

- The release bars on the top, since its ``drc`` alone takes about 95
  minutes and the clock-tree check had already failed.
- The mutant and bench checks of each level ran at seed 1 only, as sign-off
  requires.
- The four-state simulation of the testbenches with the new assertions.
- The development builds ran no ``drc``, ``lvs`` or mutants; they decided
  only the timing, the clock feed and the port spend.
