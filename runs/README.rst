Runs
====

Each row is one run of the flow. Slack is at the slow corner (setup) and at the
stage named, with ideal clocks before the clock tree. A dash means that the
stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - `r01 <r01_first_placement.rst>`_
     - ``5d4c602``
     - ``bcp_group``
     - placement
     - +82.3
     - 0
     - -12.0
     - -
     - -
     - 29,433
   * - `r01 <r01_first_placement.rst>`_
     - ``5d4c602``
     - ``bcp_top``
     - placement
     - -792.1
     - -159,018
     - +32.6
     - -
     - -
     - 317,760
