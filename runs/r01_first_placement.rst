Run r01: first placement of both levels
=======================================

Commit ``5d4c602`` (RTL with ``DESC_DEPTH`` 24) and flow ``c4ace31``, built
with ``make NUM_CORES=8 place`` in 2 min 48 s. Both levels were synthesized,
floorplanned, placed with scan flops swapped in and stitched, resized and
legalized. Timing is at the slow corner with ideal clocks, 5% derates and
35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Instances placed
     - Utilization
     - Worst setup slack
     - Setup TNS
     - Worst hold slack
   * - ``bcp_group``
     - 20,443
     - 27,571
     - 55%
     - +82.3 ps
     - 0
     - -12.0 ps
   * - ``bcp_top``
     - 19,681
     - 55,322
     - 78% of the die with the partitions
     - -792.1 ps
     - -159,018 ps
     - +32.6 ps

The partition meets its period. Its worst path is the credit update with the
same-cycle release bypass, as expected among the known risks::

    Startpoint: u_egress.release_valid$_SDFF_PP0_
    Endpoint: u_credit.held_cells[8]$_SDFF_PP0_
    ...
    worst slack max 82.3

The top misses by 792 ps on three paths, each of which selects the status of
one port out of 32 across the whole strip in one cycle. They lie in the ledger
(``u_ledger.scan_port`` to ``fetch_held``), in the read select of the register
port and in the operand select of the multiply-divide unit. The slack above is
taken after placement repair, which left these paths 792 ps short. That places
the cause in the RTL rather than in the layout. The fix that followed selects
the word of each group under its partition and brings eight registered words
west, so that each segment that crosses the die runs from register to
register.

The placement picture of the partition shows the frame store in its middle
band with the four slice units and their pin channels, the link RAMs in the
north band, and the standard cells packed towards the middle of each band
(``r01_group_placed.png``). Hold was not repaired, because no clock tree was
built yet.

Not run: the clock tree, routing, extraction and the sign-off checks after
placement.
