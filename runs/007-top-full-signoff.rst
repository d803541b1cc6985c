Whole sign-off run of the top
=============================

The top's layout of commit c846b7e, with the partition's routed views and
GDS as its hardened block, was given to ``signoff run
signoff/pdcch_top.toml -j 10 --record`` (92 minutes, 58 of them in DRC over
453 windows). The partition's own whole run on the same GDS and RTL gave
SIGNOFF PASS just before (51 minutes at ``-j 8``), which the levels check
reads. Short excerpts of both logs are in ``excerpts/``.

The verdict is SIGNOFF OPEN: 27 checks pass, and power and IR stay open on
their pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures or cause
   * - slack, clocks, electrical, corners, sdc, constrained, exceptions
     - pass
     - setup +55.1 ps (SS), hold +7.5 ps (FF), 72,864 timed endpoints, four
       modes
   * - crossings
     - pass
     - 13 of 13 items, with the fixes of record 006
   * - drc
     - pass
     - 258 rules, no marker beyond the rules that stock blocks break
   * - lvs, routing, grid, placement, macros, parasitics
     - pass
     -
   * - bench, gatesim, coverage, mutants
     - pass
     - lines 99.1%, branches 97.1%; mutants 26 of 30 and 18 of 20
   * - levels, goals
     - pass
     - the partition's run says PASS; decode cycles 18,296 (at most 23,000)
   * - power, ir
     - open
     - the locked ``[power] macro_mw`` names the register files, which are not
       macros of the top's layout (``signoff/pending``)

::

  OPEN  power        0 of 1 items passed, 1175 s
          error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
          with a power above zero
  PASS  drc          3 of 3 items passed, 5512 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN pdcch_top (not signed off): 27 passed; open: power, ir

The partition's locked limits carry the same ``macro_mw`` entries, and its
run counts the register files' power and IR there (74.46 mW, 0.488%). The
top's drop on its M7 to M9 mesh from the 90 bumps is therefore not measured.
