Run r11: release 1.0
====================

Both levels were built again from a fresh clone with ``make handoff`` on 12
cores, judged by the sign-off command with ``--record`` on the checks that give
the recorded figures, then whole with ``--release``, and the project's own
checks ran on the same layouts with ``make final-checks``. The layouts come
from commit ``6eb4260`` and the testbench from commit ``23e2146``. Excerpts are
in ``reports/r11_bcp_group.txt``, ``reports/r11_bcp_top.txt`` and
``reports/r11_own_checks.txt``.

Changes since r09
-----------------

A first rebuild at commit ``8ebc04d``, whose changes since r09 were in comments
only, gave the partition's databases bit for bit at every stage. The top's
global placement did not repeat r09's: the first timing-driven repair of the
placer added 222.214 um2 where r09's added 222.053 um2, from the same floorplan
database. A second build of the same commit in another clone gave the same
databases as the first, so the r09 top was not reproduced and its cause was not
found. On that top ``u_group0`` was clocked 14.2 ps after the strip's mean
register at SS and 21.6 ps at FF, and its pin was driven by a tree buffer of
its own, with no added buffer to take out. The clock balance now bypasses such
a buffer where the offsets less its delay cost less (review item R33), which
brought ``u_group0`` to -1.6 and +12.5 ps.

``test=meets`` then found that a frame starting at credit count zero in the
cycle in which the port's R_RDY is at the pin was stored, against the rule of
the Interface specification (review item R32). The credit unit now starts a
frame only against the count before that R_RDY. The new netlist of the
partition lost the port buffer of ``mac_rx_data[227]`` to an inverter in the
repair after global placement, which the placement script now buffers again
before the hold delays.

With the new partition the top met setup with only 0.7 ps at sign-off
(``--only slack``), on its 3 ps repair margin. The partition's timing view asked
up to 38 ps more setup at the MAC inputs (``mac_rx_valid`` 319.5 ps against
281.2 ps at 0 ps of slew), and the top spends about 83 ps of input and hold
buffers before the partition pins. The top now repairs setup to 20 ps.

A first release run of the partition failed only the sign-off command's
design check, because the testbench read the partition ports of group 0
(``bench/inside``). Those checks were taken out, and ``test=meets`` now starts
its frame in the cycle of an R_RDY that the MAC model sees at the pin. It
still fails on the credit RTL before the fix::

    ERROR meets cycle 18026: port 3: frame credit of 2140 bytes with no stored frame

Sign-off
--------

The ``--record`` runs renewed the recorded figures of both levels
(runs/signoff.csv). The release runs then read them back within 2%, and give
SIGNOFF PASS at both levels. The partition's run took 16 minutes and the top's
54 minutes on 14 jobs, with DRC last::

    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3240 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - partition setup at SS, hold at FF
     - +56.9 ps, +9.4 ps
     - +33.7 ps, +8.1 ps
   * - top setup at SS, hold at FF
     - +28.3 ps, +9.3 ps
     - +21.8 ps, +9.2 ps
   * - partition IR drop
     - 0.48%
     - 0.42%
   * - top IR drop, VDD and VSS
     - 1.52%, 1.42%
     - 1.51%, 1.42%
   * - workload power at TT, partition and top
     - 110.4 mW, 896.6 mW
     - 110.1 mW, 893.7 mW
   * - cells at synthesis, partition and top
     - 23,232, 25,003
     - 23,451, 25,003
   * - partition utilization, routed
     - 58.0%
     - 57.9%
   * - mutants killed, partition and top (all and control)
     - 90% and 95%, 93% and 90%
     - 90% and 90%, 93% and 90%
   * - DRC markers at both levels
     - 0
     - 0

Hand-off views
--------------

``make handoff`` wrote into build/handoff, for each level, the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own), the netlist, the SPEF, the SDC of the ``func`` and
``shift`` modes and a manifest with the hash of each view, commit ``6eb4260``
and run r11. The kit has one set of RC rules, so one extraction serves every
corner. The abstract of the partition obstructs M1 to M6 over its whole outline
(162 x 186.3 um), and ``bcp_group.latency`` gives its mean register latency by
corner and clock slew::

    slow {0 232.44 5 233.96 10 235.46 20 238.14 40 242.35 80 247.88 160 255.10 318.76 264.04}
    typical {0 177.11 5 178.56 10 179.92 20 182.01 40 184.91 80 188.60 160 193.14 318.676 197.78}
    fast {0 146.16 5 147.29 10 148.34 20 149.92 40 151.94 80 154.48 160 157.30 318.545 159.49}

Project checks
--------------

Scan shift passes through all 41 chains (133 items), the four-state reset
check passes (63 items), and flat timing over both netlists on the sign-off
extraction passes with +15.9 ps of setup at SS and +6.3 ps of hold at FF. The
top's drop with the partition currents in place reads 0.69% on VDD and 0.64% on
VSS. The clock-tree check misses four of its 40 items: ``u_group4``,
``u_group5`` and ``u_group7`` sit 11.6, 13.4 and 13.1 ps after the strip's mean
register at SS against 10 ps, and ``u_group7`` 17.9 ps after it at FF against
15 ps. After the balance bypassed its leaf buffer, the pin of ``u_group7`` sees
59.6 ps of clock slew at SS, which the flow's own estimate did not show. Each
check failed on its bad input. The misses stay in signoff/pending.

Fresh clones
------------

The README's commands were tried in fresh clones. ``make ci`` passed all 11
steps in 30 minutes at commit ``6aaeb16``, beside the top's release run. ``make
bench-rate`` printed 27.2000 GB/s for write and read, ``make model`` found no
error (linker 17 s, messages 94 s), and ``make place top-units`` ran at 4
threads, where the partition synthesizes to 23,469 cells instead of 23,451.
``make handoff`` and ``make final-checks`` are the steps of this run. ``make
signoff`` was not run as one command, because the release bars and the record
cannot be written in one run of the sign-off command.
