Runs
====

One line for each run that reached a stage. Timing is at the slow corner with
OCV derates and uncertainty; hold at the fast corner. Records of the runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 32a3774
     - pdcch_part
     - synthesis
     -
     -
     -
     -
     -
     - 8,690 (cells)
     - ``001-first-synthesis.rst``
   * - 1
     - 32a3774
     - pdcch_top
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``001-first-synthesis.rst``
