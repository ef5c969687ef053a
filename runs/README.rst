Runs
====

Each row is one run of the flow. Setup slack is at the slow corner and hold
slack at the fast one, at the stage named: with ideal clocks before the clock
tree, and from the sign-off command from r02 on. A dash means that the stage was
not reached.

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
   * - `r02 <r02_first_signoff.rst>`_
     - ``a4758e8``
     - ``bcp_group``
     - sign-off
     - +35.8
     - 0
     - +1.0
     - 0 at detailed route
     - 0
     - 29,433
   * - `r02 <r02_first_signoff.rst>`_
     - ``a4758e8``
     - ``bcp_top``
     - sign-off
     - met
     - 0
     - -0.7
     - 0 at detailed route
     - 0
     - 317,760
