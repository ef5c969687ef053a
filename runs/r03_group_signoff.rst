Run r03: partition signed off, top stopped on slack
===================================================

Commit ``95b6336`` for the partition (link RAMs with dedicated M5 straps, the
reserved configuration bits listed, scan inputs with 30 ps of hold margin) and
``6681004`` for the top (M8 and M9 straps of 2 um every 6 um, bump points on
each strap under each pad), built with ``make handoff`` on 6 cores.

The partition gives SIGNOFF PASS in a whole run with ``--record`` (22 min 51 s
on 8 cores, excerpt in ``reports/r03_bcp_group.txt``)::

    PASS  slack        36 of 36 items passed, 134 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1366 s
    SIGNOFF PASS bcp_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - setup slack, SS
     - +35.8 ps
     - +18.3 ps
   * - hold slack, FF
     - +1.0 ps
     - +6.5 ps
   * - IR drop, worst rail
     - 0.67%
     - 0.32%
   * - power, workload
     - 110.2 mW
     - 110.2 mW
   * - placed cells, utilization
     - 36,457, 59.8%
     - 36,631, 59.9%
   * - coverage, lines and branches
     - passed
     - 99.0%, 98.5%
   * - mutants caught, all and control
     - passed
     - 86.7%, 90.0%

The top's whole run was stopped after its slack check, which missed by less
than 2 ps on port paths into the partitions (excerpt in
``reports/r03_bcp_top_stopped.txt``)::

    fail setup/func/SS: -0.001686 ns (at least 0), mac_rx_bytes[42] to u_group3/mac_rx_bytes[6]; 2 of 25906 endpoints miss
    fail hold/func/FF: -0.001511 ns (at least 0), sw_req_port[0] to u_group0/sw_req_port[0]; 4 of 25821 endpoints miss

The flow's timing had these paths met. The top now repairs to 10 ps of setup
and 20 ps of hold margin. The crossings check passed with the register
port's crossings listed (5 of 5).

On these layouts, the project's scan shift check passed 133 items and its
reset check 63. Flat timing, with the flow's extraction, missed by 14.2 ps at
SS on paths that cross a partition boundary, the worst from
``mac_rx_bytes[42]`` into ``u_group3``, and passed hold at FF with 8.5 ps::

    flat_timing: FAIL SS setup slack of paths that cross a partition boundary -14.2 ps
    flat_timing: PASS FF hold slack of paths that cross a partition boundary 11.3 ps
    flat_timing: PASS FF hold slack of every path 8.5 ps

The clock-tree check had 17 misses. The partition's view states 296.5 ps of
latency against a measured mean of 261.8 ps at SS, and the registers of the
partitions sit 50 to 77 ps (SS) and 31 to 47 ps (FF) after the mean of the
top's own registers, against 30 ps. Each check also failed on its bad input.
