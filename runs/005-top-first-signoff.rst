First sign-off run of the top
=============================

The top's layout of commit f35a497 (64 um spine, 0 router violations, flow
setup +59.4 ps and hold +8.3 ps) was given to ``signoff run
signoff/pdcch_top.toml``, with the partition's signed-off views and GDS as
its hardened block. The run was stopped after 65 minutes inside the DRC
check, whose pace (136 of 453 windows) pointed to about 2.5 hours at four
threads, so it left no report of its own; the figures below come from its
check folders and from runs of single checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures or cause
   * - lock, size, structure, placement, design, equiv, grid, macros,
       parasitics, corners, lvs, bench, rtl, coverage, routing
     - pass
     -
   * - slack, electrical, clocks, sdc, constrained, exceptions
     - pass
     - func setup +71.9 ps (SS), shift setup +238.8 ps, hold +8.2 ps (FF);
       clock skew 25 ps, port skew 13 ps
   * - crossings
     - fail
     - no entries at the start. With the entries added since, 11 of 13
       items pass (``--only crossings``). Left: a scan chain runs from
       ``u_tap.u_status_sync.meta``, a synchronizer's first stage, into a
       lockup latch; and ``rst_n`` reaches about 980 registers in func mode
       through a redundant consensus term that synthesis put into the reset
       selection of ``reset_ctrl`` (OA222, with test_mode at 0 functionally
       off)
   * - gatesim
     - fail, then pass
     - only the MBIST fault run failed: sign-off's flattened netlist names
       the partitions ``u_u_part0`` and so on, and the models' fault paths
       did not match them. The models now drop every ``u_`` after a dot, and
       ``--only gatesim`` then passed 24 of 24 on the synthesis and final
       netlists
   * - power, ir
     - error
     - the locked ``[power] macro_mw`` names the two register files, which
       sit inside the partitions and are not macros of the top's layout
   * - drc
     - not finished
     - markers so far in rules that the partition's passing run also shows,
       and two via rules (V6.M7.AUX.2, V7.M8.AUX.2) not yet judged
   * - mutants, levels, goals, faults, record
     - not run in this run
     - mutants pass in CI at this RTL (26 of 30, 18 of 20)

Next work: drop the test-mode selection of the internal reset (its stretch
flop is itself on the chains), keep synchronizers' first stages off chain
ends and lockup latches in the top's stitch, a new layout, and the whole
run again.
