First full sign-off run of the partition
========================================

The partition was taken from synthesis to GDS by the flow (``make signoff``
in ``flow/flow.mk``: placement with repair, its own clock tree with the
register files hung on buffers of their own, global and detailed routing),
and the sign-off command ran every check on it (``signoff run
signoff/pdcch_part.toml``, 55 minutes at four threads, RTL of commit
a287892 with the bench of commit 3e35664 taking over halfway).

Result: 25 checks passed, three failed.

::

    FAIL  structure    3 of 6 items passed
          fail latch: 12 latches not listed under [[allow]] what = "latch": scan_lockup_0_exit, ...
          fail unread_input: 13 unread inputs ...: scan_in[0], scan_in[10], ...
          fail undriven: 12 undriven nets and pins ...: scan_in_buffer_0.A, ...
    FAIL  gatesim      22 of 24 items passed
          fail synth/test=mbist_fault,...: BENCH FAIL ... check mbist_fail_flag_1 failed
    ERROR record       runs/signoff.csv has no row for pdcch_part

Causes and fixes:

- The lockup latches at the chains' exits are latches by design; they are
  now listed under ``[[allow]]``.
- The scan stitch put a buffer behind each ``scan_in`` port on a net of its
  own and left the port's original net in the database with no load, so the
  netlist written from the layout shows the port unread and the buffer
  undriven. This is a fault of the stitch script and is open.
- In gate-level simulation the generate scopes are escaped names, which the
  simulator prints with a ``u_`` prefix, so the first fault of the MBIST fault
  run never armed. The macro models now compare paths without backslashes and
  ``u_`` prefixes; ``signoff run --only gatesim`` then passed 24 of 24.
- The record is written once the figures are final.

Figures (slow corner SS for setup, FF for hold, 5% OCV, extracted):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, all four modes
     - +24.7 ps
   * - Hold slack
     - +6.9 ps
   * - Clock latency, skew (SS)
     - 295 ps, 21 ps
   * - Die
     - 175.2 x 117.5 um (core 173.1 x 115.3 um)
   * - Placed cells, cell area
     - 52,101, 7,934 um2
   * - Power (workload, typical corner)
     - 74.7 mW, of which 58.1 mW the register files' Liberty and fixed figures
   * - Static IR drop
     - 0.488% (limit 0.5%)
   * - Router violations, DRC
     - 0, 0
   * - Lines, branches covered
     - 100%, 99.6%
   * - Mutants caught
     - 86.7% of all, 70% in control

The register files have typical-only views, so the paths through them, their
power and the IR drop are estimates.
