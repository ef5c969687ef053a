Run r02: both levels routed, first whole sign-off
=================================================

Commit ``a4758e8`` (RTL of ``7669011``) was built with ``make NUM_CORES=8
handoff`` in 5 min 5 s. The build ran the clock tree, repair at SS and FF,
global and detailed routing, ECO, fill, GDS and hand-off views of the
partition, and then the top on those views. The sign-off command ran whole on
the partition (23 min 24 s on 8 cores) and then on the top, and the project's
checks ran on both final layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bcp_group``
     - ``bcp_top``
   * - setup slack, SS (sign-off)
     - +35.8 ps
     - met (hold below)
   * - hold slack, FF (sign-off)
     - +1.0 ps
     - -0.7 ps, one endpoint
   * - router violations
     - 0
     - 0
   * - placed cells, utilization
     - 36,457, 59.8%
     - 78% of the die with the partitions
   * - clock latency, skew at SS
     - 243 ps, 29.7 ps
     - see the clock-tree check below
   * - power (workload), IR drop
     - 110.2 mW, 0.59% VDD and 0.67% VSS
     - 7.71% VDD and 7.30% VSS

Sign-off of the partition failed on three items::

    FAIL  structure    fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[12] ...
    FAIL  ir           fail drop/VDD: 0.58757 % (at most 0.5), 4.11 mV at u_linker.u_link_ram1.u_macro (88.204, 155.904)
                       fail drop/VSS: 0.67443 % (at most 0.5), 4.72 mV at u_linker.u_link_ram1.u_macro (88.204, 155.52)
    ERROR record       runs/signoff.csv has no row for bcp_group

The unread inputs are the reserved bits of the configuration word, now listed
with that reason. The drop sat on the link RAMs, which are 8.4 um wide and lie
under one or two core M5 straps of each net. They now get dedicated M5 straps
at a quarter of the core pitch. A trial build with that grid read 0.32% on
``--only power,ir``. The record needs a run with ``--record``.

On the top, the crossings check found the register port's handshake unlisted
(``u_regs.request``, ``u_regs.core_ack`` and the held address, data and read
data). They are now listed as a synchronizer and two qualified crossings, and a
``--only crossings`` run passes 5 of 5. Hold missed by 0.7 ps on a scan path
from a top pin straight into a partition::

    fail hold/func/FF: -0.000673 ns (at least 0), scan_in[15] to u_group3/scan_in[3]

The partition's scan inputs now carry 30 ps of hold margin, as its MAC and
switch-core inputs already do.

The top's drop from the bump pads was far over its share::

    fail drop/VDD: 7.7063 % (at most 2.5), 53.9 mV at u_group0 (93.096, 132.117)
    fail drop/VSS: 7.297 % (at most 2.5), 51.1 mV at u_group1 (265.032, 134.433)

Its M8 and M9 straps were 1.6 um wide every 25 um. One strap of each net lay
under a 16 um pad, and the mesh carried the current of each pad through a
sixteenth of its area. They are now 2 um wide every 6 um, the widest the rules
allow. The top's run was stopped during DRC, once these results were in
(excerpts in
``reports/r02_bcp_top_stopped.txt`` and ``reports/r02_bcp_group.txt``).

The project's checks gave these results on the final layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, both levels, 41 chains
     - 133 passed, 0 failed
   * - four-state reset, RTL and netlists
     - 63 passed, 0 failed
   * - flat timing, SS setup and FF hold
     - 12 passed, 2 failed (-2.7 ps at SS on paths that cross a partition
       boundary)
   * - clock tree, insertion delay and skew
     - 23 passed, 17 failed. The partition's view gives 290 ps of latency
       against a measured mean of 245 ps, and the registers of the partitions
       read 40 to 75 ps later than the top's mean.

The clock-tree misses come from the latency that the partition's view states,
which the top's tree balances against. They and the flat setup miss stay open.
