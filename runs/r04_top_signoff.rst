Run r04: top repaired with margin, whole sign-off
=================================================

Commit ``f9bef8e`` (the partition of r03 unchanged, the top repaired after the
clock tree to 10 ps of setup and 20 ps of hold margin) was built with ``make
bcp_top-handoff`` on 8 cores. The sign-off command ran whole on the top with
``--record`` (71 min on 10 cores, excerpt in ``reports/r04_bcp_top.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (stopped)
     - r04
   * - setup slack, SS
     - -1.7 ps, 2 endpoints
     - +1.8 ps
   * - hold slack, FF
     - -1.5 ps, 4 endpoints
     - +2.7 ps
   * - IR drop, VDD and VSS
     - not reached
     - 3.37% and 3.12% (limit 2.5%)
   * - coverage, mutants
     - not reached
     - passed, passed

The timing, crossing, layout, LVS and function checks all pass. The drop from
the bump pads still misses::

    FAIL  ir           0 of 2 items passed, 1660 s
            fail drop/VDD: 3.3659 % (at most 2.5), 23.6 mV at u_group7 (1297.08, 132.117)
            fail drop/VSS: 3.1249 % (at most 2.5), 21.9 mV at u_group1 (265.032, 134.433)

Widening the M8 and M9 straps took the drop from 7.7% (r02) to 3.4%. The worst
points now lie over the partitions, where the current passes from the M8 mesh
through M7 straps of 0.544 um every 10.8 um to the M6 pins of the partitions.
The next step is denser or wider M7 straps over the partitions. Because M7 also
carries the top's signal routes there, that step needs a routing check at
global route first. The drop stays in signoff/pending.

DRC took most of the top's run time (42 of its 71 minutes, on a fifth of the
windows of the die) and found one rule broken that stock blocks keep::

    FAIL  drc          3 of 4 items passed, 4245 s
            fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (975.76, 146.45) in bcp_top ... and 23 more

The markers lie over ``u_group5`` on M4, where only the layout of the partition
and the pins of the memories are drawn. The DRC of the partition samples 65 of
its 323 windows and passed. The markers may therefore lie in the layout of the
partition, in a window that its run did not draw. They are not traced yet and
stay in signoff/pending. The levels and goals checks pass (the partition's run
r03 on this GDS, and the three throughput and latency goals), and the verdict is
SIGNOFF FAIL on ir and drc.