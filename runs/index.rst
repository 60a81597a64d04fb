Runs
====

Each row is a run of the flow at full size that decided something. The
record named in the last column gives the paths, the diagnosis and the fix.
WNS and TNS are setup figures at SS from the flow's own timing after
detailed placement, with ideal clocks and placement parasitics. Hold,
overflow and DRC counts need a clock tree and routing, which these runs did
not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - c9bac41
     - ``cabac_lane``
     - synthesis, ``COPIES`` 2 to 5
     - --
     - --
     - --
     - --
     - --
     - 8,141 to 13,045
     - `sizing <sizing.rst>`_
   * - 2
     - 547fe1a
     - ``cabac_lane``
     - detailed placement
     - +36.5
     - 0
     - not run
     - not routed
     - not routed
     - 10,184 (62%)
     - `first placement <first_placement.rst>`_
   * - 2
     - 547fe1a
     - ``afyon_cabac``
     - detailed placement
     - −505.7
     - −738.6
     - not run
     - not routed
     - not routed
     - 135,191 (73%)
     - `first placement <first_placement.rst>`_
   * - 3
     - 8bba656
     - ``afyon_cabac``
     - detailed placement
     - +22.2
     - 0
     - not run
     - not routed
     - not routed
     - 135,191 (73%)
     - `first placement <first_placement.rst>`_
