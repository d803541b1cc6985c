015: release 1.4, four faults at the top's ports mended in the RTL, the top laid out again
==========================================================================================

Release 1.4 mends four faults of ``pdcch_top`` against ``doc/interface.rst``. All four lie in the
top's own RTL; the partition's RTL and layout are release 1.3's. The top was laid out once more from
the RTL for all four, and both levels were signed off again.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - ``CARRIER[c].HASH`` read Y\ :sub:`k` in [15:0], valid in [16] and busy in [17], and
       Y\ :sub:`k` = 65536 read as 0
     - ``carrier_table`` kept Y\ :sub:`k` in 16 bits; the model's register case and the bench's
       HASH checks expected the same layout
     - Y\ :sub:`k` in 17 bits, the word as the table in ``interface.rst`` gives it; model case
       ``apb`` and the bench mended with it
   * - A carrier whose first beat waited in the input register took its entry when the beat left
       it, so a ``SIZE`` or ``CFG`` write in between changed the carrier
     - ``dispatcher`` read the table only in HUNT, READ and CHECK, when it let the held beat go
     - The entry is copied when the port accepts the first beat: the sizes from the first read, the
       CFG part from the first read after any hashing, read again every cycle while the entry is
       hashed so that a CFG write waiting for the engine cannot land first. ``cand_expand`` and the
       framing take the copy
   * - An MBIST start could run the March between a carrier's first beat and its last
     - ``idle`` was true while an accepted first beat waited in the input register, HUNT started
       no carrier under the hold, and the registered ``tready`` took a beat in the cycle in which
       the hold rose
     - ``mbist_ctrl`` gives the start one cycle ahead of the hold (``hold_start``), which closes the
       port at once between carriers; a first beat already accepted starts its carrier under the
       hold; ``idle`` also needs no beat held, no carrier open at the port and the port closed
   * - An APB write answered with PSLVERR across a short ``rst_n`` was performed after the reset
     - ``apb_crossing``'s ``clk`` side took any request it saw after its reset, though the ``pclk``
       side ends a request that stood across the reset with PSLVERR
     - After a reset the ``clk`` side takes a request only once it has seen ``req`` low
       (``req_low_seen``); the ``pclk`` side is unchanged, so every access still completes

The decode figure and the MBIST run hold: ``bench_decode_cycles`` 18,296, MBIST done 9,041 cycles
after the Update-DR of the default March (a probe in the bench on release 1.3's RTL and on this
one, the same cycle) and 9,101 at the bench's first status poll. No other RTL changed.

Tests
-----

Each fault has checks in ``tb/pdcch_tb.sv``, inside the existing runs (sign-off takes at most
twelve). On release 1.3's RTL they fail; on this RTL all twelve runs pass. The failing lines on the
old RTL, from the simulator:

::

    CHECK hash_value: FAIL (HASH 0001e4cd, Y0 0e4cd)
    CHECK hash_value_65536: FAIL (108 reads 00010000, expected 00030000 under mask ffffffff)
    CHECK entry_copied_at_first_beat: FAIL (first beat of entry 0 held 169 clk cycles up to the end of a SIZE write, then one more carrier, 88 errors)
    CHECK entry_copied_during_hashing: FAIL (first beats offered 0 to 48 clk cycles after a CFG write's PSEL, 4 of 7 still held when a SIZE write began, 256 errors)
    CHECK entry_copied_before_mbist: FAIL (SIZE of entry 7 written during each run, 144 errors)
    CHECK mbist_start_near_first_beat: FAIL (2 of 7 carriers with the March inside, 0 runs not passed; ...)
    CHECK mbist_after_held_carrier: FAIL (first beat held at the start, tlast taken 1306 clk cycles after the Update-DR, MBIST done within 1121, STATUS 00000200)
    CHECK apb_write_across_short_rst_n: FAIL (80 writes: 72 refused, 0 taken before the reset, 0 after it, 8 with RNTI_EN wrong afterwards)

With the HASH checks mended, ``wait_hashing`` also fails every run that calls it on the old RTL
(the stream, stalls, resets and mbist runs). On this RTL the same checks read::

    CHECK hash_value_65536: pass (108 reads 00030000, expected 00030000 under mask ffffffff)
    CHECK entry_copied_at_first_beat: pass (first beat of entry 0 held 169 clk cycles up to the end of a SIZE write, then one more carrier, 0 errors)
    CHECK entry_copied_during_hashing: pass (first beats offered 0 to 48 clk cycles after a CFG write's PSEL, 4 of 7 still held when a SIZE write began, 0 errors)
    CHECK apb_write_across_short_rst_n: pass (80 writes: 80 refused, 0 taken before the reset, 0 after it, 0 with RNTI_EN wrong afterwards)
    CHECK mbist_start_near_first_beat: pass (0 of 7 carriers with the March inside, 0 runs not passed; offer:first-tlast/done from Update-DR 2:2-171/1751 3:3-173/1751 4:4-173/1751 5:5-175/1751 6:978-1148/1051 7:978-1147/1051 8:978-1148/1051)
    CHECK entry_copied_before_mbist: pass (SIZE of entry 7 written during each run, 0 errors)
    CHECK mbist_after_held_carrier: pass (first beat held at the start, tlast taken 250 clk cycles after the Update-DR, MBIST done within 1891, STATUS 00000200)

A first beat offered 5 cycles after the Update-DR is now taken with its carrier before the March; from
6 cycles on it waits for the end of the run. Weak points of these checks:

- ``entry_copied_during_hashing`` lands its ``SIZE`` write about 6 cycles before the hashing ends,
  so a change of the APB latency or of the hashing time could let it pass without testing the race.
- ``entry_copied_before_mbist`` tests nothing once the March cannot begin inside a carrier; it
  stays as a guard.
- The MBIST checks judge each trial by timing (the run's done after the carrier's ``tlast``, or the
  first beat after the run), because ``STATUS.mbist_running`` rises at the accepted start. The sweep
  of offers is 2 to 8 cycles after the Update-DR.
- In ``apb_write_across_short_rst_n`` every one of the 80 writes ended with PSLVERR, so the branch
  in which a write completes after the reset and must read back is not exercised.
- ``HASH`` bit 18 (busy) is not read while hashing: an APB access takes longer than the hashing.

Runs
----

All runs are on the working build of this checkout (``build/`` under ``/var/cache``), whose stages
are keyed by the content of their inputs, at the commits named below; no clean clone was run for
this release.

#. The partition's layout stages were rebuilt from the RTL and gave release 1.3's final DEF byte for
   byte (compared with a build of 384b882 made in the same session); its GDS differs only in its
   header's dates.
#. The top, laid out at 6518e3e (RTL), reached GDS in 4 min 28 s. Its sign-off timing (``--only
   slack,clocks,electrical``) passed at setup +56.1 ps and hold +9.4 ps. The flat timing then
   failed at the fast corner: hold -0.2 ps (shift -0.6 ps) from ``scan_in[2]`` to a top scan
   flop. Timed flat, the registers' mean arrival that the port budgets count from includes the
   partitions' registers and lies 15.7 ps earlier at FF (307.6 ps, a partition register, against the
   top's 323.3 ps); the path had +9.9 ps at the top alone. Of the top's other inputs, the tightest
   flat hold was ``dci_ready`` at +19.5 ps.
#. 688fd93 gives the scan inputs 20 ps more hold in the top's flow constraints
   (``flow/pdcch_top/flow.sdc``). The top, laid out again from the floorplan, reached GDS in 4 min
   33 s, and the flat timing passed in all four modes at both corners.
#. ``signoff run signoff/pdcch_part.toml -j 10 --record`` at 1447ecd (the bench is part of the
   partition's run): SIGNOFF PASS, 2,433 s. Its recorded figures equal release 1.3's, so
   ``runs/signoff.csv`` did not change for it.
#. ``signoff run signoff/pdcch_top.toml -j 10 --record`` at 688fd93: SIGNOFF PASS, 5,601 s.
   Nothing else ran beside it for its first 15 minutes; the project checks of the final top
   layout, the hand-off and the partition's ``--release`` run went beside its later checks and DRC.
#. ``make ir-top``, ``make ir-flat``, ``make mbist-power``, the hand-off and the project checks of
   both layouts, on the same build.
#. ``.ci/run`` on a clean clone of 3850c86 with an empty ``HOME``: ``make test`` passed in 1,139 s.
#. After the release commit, the two bench tasks that hold a first beat behind eight small carriers
   share one setup task (``hold_first_beat``), with the same checks. All twelve runs passed again
   on the simulator with the same check lines and figures, and sign-off's bench check (``make
   bench-top``, 17 items) passed in Verilator. The sign-off runs above used the bench before this
   change.

Verdicts
--------

::

    SIGNOFF PASS pdcch_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdcch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts: ``runs/excerpts/015_pdcch_part_signoff.txt``, ``015_pdcch_top_signoff.txt`` and
``015_project_checks.txt``.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 1.3 (ps)
     - Setup, 1.4 (ps)
     - Hold, 1.3 (ps)
     - Hold, 1.4 (ps)
   * - ``pdcch_part``
     - +28.3
     - +28.3
     - +7.5
     - +7.5
   * - ``pdcch_top``
     - +102.8
     - +58.0
     - +7.5
     - +9.6
   * - flat, whole hierarchy
     - +20.8
     - +20.8
     - +5.4
     - +8.0

The partition's figures are release 1.3's, from the same layout. The top's worst setup path is now
from the soft-bit input ``s_axis_tdata[6]`` into the dispatcher's input register
(``g_entry[1].data[6]``), through ten hold buffers that the flow's hold repair put on the port at the
fast corner, where the port's minimum delay is 0 against the registers' mean arrival and the input
register takes its clock behind its gate. In release 1.3's layout this port was not among the flow's
reported worst paths, and sign-off's worst was ``dci_ready`` to ``u_dci.out_count[0]``. The port's constraints did not
change, and the first layout of this release, before the scan-input margin, gave the same path
+56.1 ps, so the fall of 44.8 ps comes with the re-placed dispatcher. We did not trace further why
this layout needs more hold delay on that port. The flow's hold repair after the tree inserted 2,187
buffers (release 1.3: 1,995), the scan inputs' extra margin included. The
top's worst hold is a scan path in the carrier table (``entry_sizes[12]`` of entry 13 to entry 9).

Clock windows (``make clock-report``): partition 13.1 ps (unchanged), top 13.4 ps (release 1.3:
17.3 ps), both against 30 ps.

Power and drop
--------------

Sign-off's power on the workload's decode window at TT: partition 47.55 mW (release 1.3: 47.55),
top 389.97 mW (390.29). The top's own cells draw 9.58 mW. ``make mbist-power``, with the macros counted alike (Liberty power plus the fixed
figures), gives MBIST 317.4 mW against decode 400.3 mW for the die (0.79; release 1.3: 317.8
against 400.6), so decode stays the IR case and sign-off's power workload.

.. list-table::
   :header-rows: 1

   * - Drop
     - Limit
     - Release 1.3
     - Release 1.4
   * - partition, sign-off
     - 0.5%
     - 0.209% VDD, 0.223% VSS
     - 0.209% VDD, 0.223% VSS
   * - top, sign-off
     - 1.9%
     - 1.29% VDD, 1.17% VSS
     - 1.29% VDD, 1.17% VSS
   * - top, ``make ir-top``
     - 1.9%
     - 0.19%, 0.19%
     - 0.19%, 0.19%
   * - whole hierarchy flat at 1.25 x power, ``make ir-flat``
     - 3%
     - 1.24% VDD, 1.28% VSS
     - 1.24% VDD, 1.28% VSS

Footprint
---------

Release 1.3 was built from its commit (384b882, ``make final-part views-part final-top views-top``
on a clone of it in the same session), and ``scripts/footprint.py`` compared its final DEFs and
abstracts with this run's::

    PASS footprint pdcch_part: die 175.230 x 117.450 um, 507 signal pins, 86 supply pin shapes, order equal
    PASS footprint pdcch_top: die 725.922 x 309.150 um, 568 signal pins, 241 supply pin shapes, order equal

The outlines, ports, pins, pin order and supply pins of both levels are release 1.3's, and the
partitions' places, the grids and the spare-cell plan are unchanged (``make spare-report`` passes at
both levels). Sensor access: ``make check-keepout`` passes on both layouts and abstracts.

Mutants
-------

Partition: 29 of 30 (one other proved equivalent) and 17 of 20 in control logic. Top:
28 of 30 and 19 of 20. The survivors at both levels are release 1.3's, with their reasons in records 013 and
014: ``dematch_engine.sv:101``, ``mbist_collar.sv:127``, ``context_scheduler.sv:185`` and ``:152``
in the partition, ``carrier_table.sv:352``, ``mbist_crossing.sv:68`` and ``mbist_collar.sv:133``
at the top. None lies in the changed logic.

Layout scripts no longer needed
-------------------------------

Release 1.1's functional patch of the routed top (its rules, ``patch.tcl``, the cone plan
``patch_cones.py`` and the frozen-cell list ``patch_frozen.py``) moved to ``flow/patch/``, outside
the build and CI, with its content unchanged. It runs at commit 53a38f6. Releases 1.2 and 1.3 only
planned an empty patch in CI.

Not run or left open
--------------------

- ``signoff run --release`` on the top was not run: a whole top run takes about an hour and a half,
  and a second one after the recorded run did not fit in the session. The partition's passed on the same build (``signoff run
  signoff/pdcch_part.toml -j 6 --release``, its own output folder, 3,510 s beside the top's DRC):
  SIGNOFF PASS, 29 passed, record compared (``runs/excerpts/015_pdcch_part_release.txt``).
- No clean-clone ``make signoff`` was run for this release; the runs above are on the working build.
  Both this and the top's ``--release`` run were made afterwards, in record 016.
- The MBIST case's drop was not run again at either level; the partition's layout is unchanged and
  decode stays the higher case (``make mbist-power``).
- Weak points of the new checks are listed under Tests.
