Run r08: partitions clocked with the strip
==========================================

Commit ``82a4852`` (the partition of runs r05 and r07, the top's grid of run
r06, and the balance of the partitions against the strip), both levels built
with ``make handoff`` on 6 cores. Flat timing and the clock-tree check ran on
the routed layouts with the flow's extraction (``make flat-timing clock-tree``
with the final stage's settings). The top's r04 layout was timed flat the same
way, and again on the sign-off command's netlists and extraction of run r04.

Cause
-----

Flat timing missed on MAC inputs into the partitions, worst from
``mac_rx_bytes[42]`` into ``u_group3``, while the top's sign-off passed on the
same path. The view of the partition agrees with its layout on the path itself,
since its setup arc (318.2 ps) matches what flat timing reads through the cells
of the partition (318.4 ps). The two levels disagree on where the port budget
starts. The top counts it from the register nearest the mean of its own
registers, and flat timing from the register nearest the mean of all registers,
nine in ten of them inside the partitions. In r04 the registers of the
partitions sat 16.9 ps after the strip's at SS, and flat timing therefore
started the budget 16.5 ps later::

    top, sign-off r04:   0.6518 ^ u_bus6.back_eval_rtt[12]$_SDFF_PP0_/CLK        0.0018 slack (MET)
    flat, sign-off r04:  668.3 ^ u_group1/u_ingress....word_register[59]$_DFF_P_/CLK  -12.7 slack (VIOLATED)

The offset came from the balance itself. The tree builder placed each
partition's clock pin against the view's latest register (296.5 ps at SS), and
the flow then added buffers against the partition's mean latency at no clock
slew (246.9 ps), in whole buffers of about 25 ps, at the slow corner only and
on placement parasitics. The routed clock wires, the slew at the pin and the
fast corner were not counted.

Fix
---

The hand-off now measures the partition's mean register latency at each corner
for each clock slew of the view's table, in the session of that corner's view,
and writes it beside the views. The top balances the registers of each partition
against the strip's mean register after the tree, and again on the routed and
extracted tree. Small buffers are added or taken out ahead of the pin, and the
buffers that drive the pin alone are resized. Each step is kept when it lowers
the larger of the slow and fast offsets. The stages read the constraints again
after the balance, so that the port budgets start from the register nearest the
mean of that stage's tree. With the levels agreeing, the top's repair margins
fall from 10 ps of setup and 20 ps of hold to 3 and 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r08
   * - partitions after the strip, SS (flow's extraction)
     - +16.9 ps mean, +8 to +30 ps
     - -0.1 ps mean, -4.0 to +5.4 ps
   * - partitions after the strip, FF
     - +11.4 ps mean (the flow's final report)
     - +4.2 ps mean, +0.6 to +11.3 ps
   * - flat setup across the boundary, SS
     - -10.5 ps (flow's extraction), -12.7 ps (sign-off's)
     - +7.7 ps (flow's extraction)
   * - flat hold, FF, across the boundary and overall
     - +12.1 and +9.9 ps
     - +15.5 and +5.4 ps
   * - clock-tree check
     - 17 misses (r03)
     - 40 passed, none missed
   * - top repair margins, setup and hold
     - 10 and 20 ps
     - 3 and 5 ps

The sign-off command's timing of this top (``--only timing``) passes with
+12.6 ps of setup and +7.2 ps of hold. Flat timing on the extraction of the
sign-off command is given by the record of the closing sign-off run.

The fast corner is balanced less well than the slow one, because the wire to a
partition's pin does not speed up between the corners as the cells do.
``u_group4``, farthest from its trunk tap, ends 11.3 ps late at FF.