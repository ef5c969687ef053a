Run r07: M4 spacing at the frame-store pins
===========================================

Commit ``34b496b`` (the frame-store memories with dedicated M5 straps), the
partition built with ``make bcp_group-handoff`` on 3 cores and checked with
``signoff run signoff/bcp_group.toml --only drc`` and ``--only
slack,grid,routing,ir``. The top was built on it with ``make bcp_top-final``
for the DRC debugging run alone.

Cause
-----

The 26 M4.S.2 markers of run r04 lie in the layout of the partition. All eight
partitions are placed in R0 at y = 41.04 um, and ``u_group5`` at x = 871.776 um.
The first marker, at (975.76, 146.45), therefore falls at (103.985, 105.408) in
the partition. That is the west pin edge of ``g_slice[2].g_bank[1]``, placed in
R0 at (103.928, 91.536).

The memory has no layout in the GDS, which holds only the wires and vias on its
pins. Its signal pins are 24 nm wide at the pin edge, and its M4 supply pins
start 48 nm inside it. The core M5 strap of VSS at x = 103.92 to 104.04 um
crosses that edge, and the power grid drops an M4 to M5 via onto the end of each
VSS pin under it. The via's M4 pad starts at 103.985, 33 nm from the end of the
router's wire into the signal pin on the same track (103.952), where the rule
asks 40 nm. The router takes the pad as part of the supply pin and does not flag
it. Only slice 2 is hit, because no other pin edge has a core strap over it.

The M4 rules of the flow's KLayout deck for ASAP7, run in debugging over the
whole partition GDS of r03, find 36 M4.S.2 markers at nine places on each of
banks 1 and 3 of slice 2, all on that edge. The same rules over the top's GDS of
r04 find those 36 in the partition's cell, which is placed eight times, and none
in the top's own cell. The sampled windows of r04 drew 26 of these 288 markers, in
``u_group0``, 2, 3, 5 and 7, and those of r03 drew none.

Fix
---

The frame-store memories now have M5 straps in a macro grid, as the link RAMs
do, with three straps of each net at the core pitch of 5.4 um centred on each
memory and vias up to the M6 straps. The core M5 straps are cut over the
memories, and no M5 strap comes within 2.8 um of a pin edge. The grid has no
halo, so the core straps in the 6 um pin channels stay. Run on the floorplan
of r03, the power grid placed 110 M4 vias 33 nm from the ends of the memories'
signal pins before the change, and none nearer than 64 nm after it. The same
M4 rules over the rebuilt top's GDS find no M4.S.2 marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 and r04
     - r07
   * - M4.S.2, whole partition GDS (KLayout, kit's M4 rules)
     - 36
     - 0
   * - M4.S.2, whole top GDS (same rules)
     - 288, in eight copies of the partition
     - 0
   * - M4.S.3, M4.S.4, M4.S.5, M5.S.5 (rules that stock blocks break), whole partition GDS
     - 132, 16, 1,826, 422
     - 43, 21, 1,934, 388
   * - V4.M5.AUX.2, V5.M6.AUX.2 (likewise)
     - 382, 3
     - 2, 9
   * - sign-off drc, partition, 65 of 323 windows
     - passed (r03)
     - passed, 947 s
   * - setup slack, SS
     - +18.3 ps
     - +1.5 ps
   * - hold slack, FF
     - +6.5 ps
     - -10.5 ps
   * - IR drop, worst rail
     - 0.32%
     - 0.46% (limit 0.5%)
   * - wire length
     - 267,087 um
     - 265,703 um

No other rule on V3 to M6 has a marker in either GDS. From the partition's
runs::

    PASS  drc          3 of 3 items passed, 947 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
    PASS  grid         7 of 7 items passed, 302 s
    FAIL  slack        34 of 36 items passed, 407 s
            fail hold/func/FF: -0.010511 ns (at least 0), sw_req_port[1] to u_egress.unrequested[14]$_SDFF_PP0_/D; 1 of 26436 endpoints miss, by 0.01051 ns in all
    PASS  routing      6 of 6 items passed, 812 s
    PASS  ir           2 of 2 items passed, 1151 s

Open
----

The rebuilt partition misses hold at FF by 10.5 ps on one port path, from
``sw_req_port[1]`` to ``u_egress.unrequested[14]``, and its worst setup path,
from ``sw_req_port[0]`` to ``u_egress.unrequested[9]``, keeps 1.5 ps. The input
delay of that port counts from a packer register 37 ps earlier on the tree than
the capturing register. A build of the commit before the fix gives the databases
of r03 byte for byte up to the clock tree, which shows that the new grid alone
moved the placement. In both runs the hold repair after the clock tree stops at
its buffer limit (6,222 buffers in r03, 6,197 now). In r03 the routed ECO found
nothing left to mend, and here it left this endpoint. The partition needs its
timing closed again before it can be signed off.

The drop rose from 0.32% to 0.46%. Its worst point is now a cell in the channel
between the link RAMs (80.2, 169.8), away from the frame store, and the worst
drop in the frame-store band rose from 2.20 to 2.50 mV.

Not run: the whole sign-off of the partition, its LVS, and the sign-off checks
of the rebuilt top, whose timing was not looked at.
