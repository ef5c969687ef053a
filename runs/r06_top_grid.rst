Run r06: the top's grid over the partitions
===========================================

Commit ``65366ce`` (the RTL, partition flow and top flow of r04 with a new
power grid at the top), built on 4 cores with ``make bcp_group-handoff`` and
then ``make bcp_top-final``. The partition came out with the same abstract as
in r04. The sign-off command then ran ``--only ir`` on the routed top (27 min,
most of it in the workload and the two drop analyses).

In r04 the drop from the bumps read 3.37% on VDD and 3.12% on VSS, both at a
partition's vertical axis. Sign-off draws the current of a partition through one
terminal per net, which joins each M6 supply pin at its midpoint on that axis.
On ``u_group7`` the nearest VDD strap lay 2.8 um east of the axis, and 3.1 mA of
each pin therefore ran 2.8 um along a 0.288 um pin (11.3 mV, half the drop) and
then through a V6 array of 6 cuts (3.4 mV). The M7 straps were core straps every
10.8 um, placed without regard to the partitions, and their V6 arrays used a cut
pitch of 0.34 by 0.08 um where 28 cuts fit.

The top now lays a VSS and VDD pair of 0.544 um straps every 5.4 um over each
partition, with one pair centred on the partition's axis, a pair in each
channel and at each end, and V6 arrays of 4 by 7 cuts at 0.078 um. The
derivation is in the specification (Power grid). Trial grids were compared with
OpenROAD's drop analysis at the bump feed points, which read 3.36% on r04 where
sign-off read 3.37%. A first build had the straps in a macro grid. Its straps
cut the core's, and pdngen fed the stubs left above the partitions with M8
slivers 0.12 um apart, against 1 um for long M8 edges. The straps are
therefore now core straps over the height of the die.

At global route M7 lost 12% of its tracks and its signal demand fell to 0.49%,
with no overflow on any layer::

    M7             4551441         22407            0.49%             0 /  0 /  0
    Total         14726393        969584            6.58%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (275.9, 39.9) (278.2, 42.2) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area is the same M6 corner at ``u_group1``'s south edge as in r04.
Detailed routing ended with no violations. The bump feed points, regenerated
from the routed DEF, came out unchanged, since M9 did not move. Both rails now
pass, and the one failure left is the open row that this run closes::

    FAIL  ir           2 of 3 items passed, 1604 s
            pass drop/VDD: 1.5137 % (at most 2.5), 10.6 mV at u_group7 (1297.08, 132.117)
            pass drop/VSS: 1.42 % (at most 2.5), 9.94 mV at u_group4 (780.84, 134.433)
            fail pending/*: nothing fails under the pending row bcp_top:ir: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - M7 over a partition
     - 0.544 um every 10.8 um
     - 0.544 um every 5.4 um, a pair on the axis
   * - V6 array
     - 6 cuts, 1.37 ohm
     - 28 cuts, 0.29 ohm
   * - M7 tracks at global route
     - 5,154,704
     - 4,551,441
   * - M7 signal demand at global route
     - 0.74%
     - 0.49%
   * - IR drop, VDD
     - 3.37% (23.6 mV), ``u_group7``
     - 1.51% (10.6 mV), ``u_group7``
   * - IR drop, VSS
     - 3.12% (21.9 mV), ``u_group1``
     - 1.42% (9.9 mV), ``u_group4``
   * - setup and hold slack, flow's final report
     - +7.5 ps, -1.0 ps
     - +16.0 ps, +8.7 ps

A top run with ``--only`` does not find the power of the partition. A first
run took each partition at 0 mW and read 0.22% on VDD before it was stopped. The
partition's power was taken with ``signoff run signoff/bcp_group.toml --only
power`` (110.25 mW, as in r03), and the run above used a configuration that
includes ``signoff/bcp_top.toml`` and adds ``power.macro_mw`` of 110.25 for
``bcp_group``, kept outside the repository. That is the figure that the whole
run of r04 took from the partition's run.

Sign-off cannot represent the density of the frame-store band. The pins of a
partition share its current about evenly (4.6 mA each), while the pins over the
band feed 8.1 mA. The derivation puts the part of the band itself at 0.7 mV with
this grid,
but no run has checked the drop with the current placed where the cells and
memories draw it. Only ``ir`` (with ``power``) ran, and timing, DRC and LVS were
not run on this layout. The flow's DRC deck ran on three clipped windows of the
top's GDS (the south and north edges of ``u_group7`` on its axis, and the east
end) and marked no width or spacing on M7 to M9 or their vias, beyond polygons
cut at the window edges. It marks each via of a wide strap with its V6 and V7
alignment rules (AUX.2), as it does on the layout of r04. Sign-off's DRC of
r04 lists AUX.2 markers as well, and it failed only on rule M4.S.2, with 26
markers.
