Top on spine pairs, crossings clean, RTL freeze
================================================

The first sign-off run of the top (``005-top-first-signoff.rst``) left two
crossing faults and a floorplan that did not follow the RTL. This record
covers the layout of commit c846b7e and the checks run on it, before the
whole top run.

Causes and fixes
----------------

- Floorplan. The RTL serves partitions k and k + 4 from spine stage k, but
  the macro placement put u_part0 and u_part1 in the west column, so each
  pair's buses crossed the die. Column k now holds u_part{k} above the spine
  and u_part{k+4} below it (``flow/pdcch_top/macro_place.tcl``).
- Scan into a lockup latch. The stitch kept a synchronizer's first stage off
  the end of a chain, but not off the end of a run of one clock, so
  ``u_tap.u_status_sync.meta`` fed a lockup latch into the clk domain. Such a
  flop now moves to the front of its run. The top's copy of the stitch
  script, which kept constant loads on the tied scan-output net, replaced
  the common one, so both levels run one script.
- ``rst_n`` into func-mode registers. Dropping the test-mode selection of the
  internal reset (commit b02b987) moved the fault but did not cure it:

  ::

    fail reset/rst_n: rst_n to u_reset.count[0]: stage 1 of 2 (u_reset.count[0])
      must feed one flip-flop of its own clock and nothing else, ...

  Synthesis mapped the synchronizer's own test-mode selection as an inverted
  OA222 with the consensus term (~rst_n | ~stage1), which test_mode = 0 does
  not block. The decode reset feeds synchronous resets only and the stretch
  flop is a scan flop, so that synchronizer now has ``test_mode`` tied to 0
  (commit c846b7e). The APB reset keeps its bypass, and passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit f35a497 (record 005)
     - Commit c846b7e
   * - Top cells after routing
     - 37,114
     - 29,756
   * - Top cell area (um2)
     - 5,742
     - 4,800
   * - Flow setup / hold (ps)
     - +59.4 / +8.3
     - +41.5 / +4.1
   * - Sign-off slack, setup / hold (ps)
     - +71.9 / +8.2
     - +55.1 / +7.5
   * - Sign-off crossings
     - 11 of 13 items
     - all items pass
   * - Router violations
     - 0
     - 0
   * - Flat timing, worst of four modes, SS setup / FF hold (ps)
     - -57.1 (before the skid buffer)
     - +14.9 / +8.2
   * - Top clock tree, register latency (``make clock-report``)
     -
     - 362.1 to 450.5 ps, registers within 22.5 ps of the mean

The sign-off figures come from ``signoff run signoff/pdcch_top.toml --only
crossings,slack,electrical,clocks``; crossings failed there only on the
pending row that listed the old faults, which is now removed. The flat
timing (``make flat-timing``, all four modes at SS and FF, with both levels'
SPEF) finds its worst setup path inside the partition (the best-state search,
+14.9 ps, as alone) and its worst hold at +8.2 ps.

Project checks on the final databases: ``scan-check-top`` passes all 104
chains (84,258 flops, 8 s) once the kit's empty models serve every threshold,
``mbist-netlist`` passes (9,101 cycles, 64 macros, the injected fault found
exactly) once the fault path is compared without ``u_`` prefixes, and
``x-check-netlist``, ``slvt-check`` and ``bump-check`` pass.

Left open
---------

- ``power`` and ``ir`` of the top still stop on the locked ``[power]
  macro_mw`` (``signoff/pending``).
- The top's own eight chains are not gated with ``scan_en`` at their ports,
  unlike the partitions' 96; in func mode those eight outputs toggle with
  the last flop of each chain.
