Run r18: the runs of release 1.3 and the top's ECO
==================================================

Release 1.3 adds runs for the functional items that release 1.2 left open,
shows each on the frozen design, and fixes by ECO the one that failed. The
release 1.2 layouts were rebuilt from a clean build folder at commit
``4f85018`` with ``make handoff`` (NUM_CORES=12, Intel Xeon host, 15 cores),
and ``make release-check`` found every hand-off view of both levels equal by
hash to run r17, the GDS with its dates zeroed.

Runs on the frozen design
-------------------------

``make eco-tests-frozen`` runs the new runs with the patched testbenches and
model on the RTL of release 1.2, at seeds 1, 21 and 24, and ``test=link`` of the
release testbench on the same RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Frozen RTL
     - Patched RTL
   * - ledger hold
     - ``bcp_top_tb`` ``test=ledger_hold``
     - fails at every seed
     - passes
   * - write arbiter
     - ``bcp_group_tb`` ``test=arbiter_blocked``
     - passes
     - passes
   * - queued frames
     - ``bcp_top_tb`` ``test=link``, seeds 21 and 24
     - fails with the release model, passes with the patched one
     - passes
   * - core reset
     - ``test=core_reset_settings`` at both levels
     - passes
     - passes
   * - assertions reached
     - ``bcp_top_tb`` ``test=assertions_reached``
     - passes, both cases reached
     - passes
   * - survivor
     - ``bcp_group_tb`` ``test=urgent_row``
     - passes, and fails on the mutant
     - passes

The ledger hold run writes the base share of local port 3 of each group at
one of 56 steps of the evaluation that grows its grant (steps -40, -20 and 0
to 53, each met once, with 56 of 56 trials planned), and then brings the link
up on it. On the frozen RTL the register port held such a write only from
DECIDE to the acknowledge. The run stops at its limit of 20 errors, the first
of them::

    ERROR ledger_hold cycle 5343: port 3: GRANT reads 56 cells requesting 56 on base share 12 after a write at step 33, expected 48 requesting 48
    ERROR ledger_hold cycle 5343: group 0: commitments of 260 cells exceed the pool after a write at step 33
    ERROR ledger_hold cycle 5649: port 7: GRANT reads 56 cells requesting 56 on base share 12 after a write at step 4, expected 48 requesting 48

With the error limit raised in a debug build, an earlier form of the run judged
every placement, and the writes at steps -40 to 50 failed while those at 51 to
53 passed, since from step 51 the write is either held or reaches the partition
after the grant. That form planned its trials with a recursive function, which
the sign-off command's Verilator build could not compile. The committed form
plans them by a breadth-first search, so the order of the writes differs.

The release testbench fails ``test=link`` at seeds 21 and 24 as before::

    ERROR link cycle 3524: register 0x10e reads 0x00000700, expected 0x00000600 under mask 0xffffffff

The block is right (Design review, R56). A trace of both seeds shows an errored
frame of port 1 (315 bytes at seed 21, 270 at seed 24) waiting for release
behind frames that the switch core holds. The Interface specification now
counts it as a queued frame, and the model does so.

The arbiter run cannot reach the item as written. ``end_blocked`` rises only
while a cut frame is closed, whose port holds ``mac_rx_ready`` low, so the group
took 82,493 of 82,892 words (27.08 GB/s), all 399 missing on the closing port.
A frame end that the second class counted on was blocked 42 times, and no
other port stalled. ``alloc_ready`` fell only during the free list's
initialization. The run still passes with the second class removed, so it is a
weak test (R57).

``test=urgent_row`` fails on the mutant that survived run r17
(``MISS cycle 712: rate: port 2 stalled at full load``) at seeds 1 to 24, and
passes on the frozen RTL. ``test=assertions_reached`` holds 15 settings writes
behind an open grant write and counts a cut port 4 times during its cut at
seed 1 (``make assertion-reach``). ``test=core_reset_settings`` passes on the
frozen RTL at both levels, and fails on each of 14 planted faults
(``make eco-cases``).

The fix and the review
----------------------

The ledger now marks a group busy from its grant request until the
acknowledge of its grant write. With it every write of ``test=ledger_hold`` waits
until step 75, and the run passes. The review of the fix found that a larger
base share applied by a link bring-up during an evaluation can still take the
group above the pool (R59, open), that the register wait is up to about 310
core cycles (R60, specification corrected), and that local port 0 can still get
a grant sized for the old base share (R61, open).

The ECO
-------

``make eco-top-layout`` runs flow/eco_functional.tcl with
flow/bcp_top/eco_ledger_hold.tcl on the routed release database of the top, in
39 s at NUM_CORES=12::

    eco: 11 cells added
    eco: 25 nets touched
    eco: 0 start cells moved, 0 resized

The router left no violation. The sign-off command's ``frozen``, ``equiv`` and
``slack`` checks on the result (``--only``, build/so_teco_eco):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run r17)
     - After the ECO
   * - cells added, removed, moved, resized
     - 
     - 11, 0, 0, 0
   * - nets rerouted
     - 
     - 27
   * - setup slack at SS
     - +58.3 ps
     - +58.2 ps
   * - hold slack at FF
     - +12.2 ps
     - +12.2 ps
   * - equivalence with the patched synthesis
     - 
     - 6 of 6 items

The partition is unchanged and keeps its release 1.2 views. The top's LEF and
mode constraints keep their hashes, and its GDS, netlist, extraction and
timing views change (manifest r18_bcp_top.manifest).

Sign-off of the ECO configurations
----------------------------------

``bcp_group_eco`` ran whole with ``--record`` on the release 1.2 layout
(runs/reports/r18_bcp_group_eco.txt): SIGNOFF OPEN, 28 checks passed, and the
only miss is the ``frozen`` check, which stops with "frozen.start is the final
layout itself" because the partition is unchanged (a ``tool:`` row). Its
mutants check caught 30 of 30 and 20 of 20, the ``row_urgent`` mutant by
``test=urgent_row``.

``bcp_top_eco`` ran every check but ``drc`` with ``--record``
(runs/reports/r18_bcp_top_eco.txt): 28 checks passed, among them frozen
(11 cells added, none removed or moved, 27 nets rerouted), equiv, rtl, slack
(+58.2 ps setup, +12.2 ps hold), mutants (30 of 30 and 20 of 20), coverage,
gatesim, lvs, routing, ir and the goals. ``levels`` is open, because the
partition's ECO configuration ended OPEN. ``drc`` ran in a run of its own beside
it and had not ended when this record was written, so the DRC of the ECO
layout is not known. The ECO's router reported no violation.

Not run
-------

No whole ``make signoff`` of release 1.3 has run, and neither ECO configuration
has run with the release bars. ``make eco-cases`` has not run as one target,
and ``make ir-band`` has not run on the ECO layout. The runs of release 1.3
stand as an extra bench of each ECO configuration, because the sign-off
command's bench check takes at most 12 runs, so they count for coverage and
mutants but not at a release, where ``make eco-tests`` judges them.
