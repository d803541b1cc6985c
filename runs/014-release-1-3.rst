014: release 1.3, register file port clock gates, both levels laid out again, make signoff on a clean clone
==========================================================================================================

Release 1.3 gates the clock of every register file port while the port is idle. Up to release 1.2
both ``rclk`` and ``wclk`` of all 64 macros were on ``clk``, and the register files' Liberty charges
each edge at each pin whether the port is used or not: 43 mW a partition went into clock pins. Each
wrapper now has a kit clock gate on each port, enabled by the collar's read or write enable of that
cycle and opened by ``test_mode``. The plan, its figures and the IR case are in ``doc/spec.rst``
(Register file clocks), and its review cases are R36 to R43 in ``doc/design_review.rst``. The
testbench and the test cases are the locked copies, unchanged; ``bench_decode_cycles`` stays 18,296
and MBIST 9,101 cycles.

Runs
----

A fresh clone of commit 384b882, with no ``build/`` folder and an empty ``HOME``, beside the
project's own checkout so that the locked limits were compared, ran::

    make signoff JOBS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It built both levels from the RTL to GDS, wrote the views and the hand-off with ``make
check-keepout``, ran the partition's sign-off (SIGNOFF PASS) beside the project checks of the
layouts (all PASS), and started the top's sign-off. That run was killed by the kernel's
out-of-memory killer 521 s in, after ``grid`` had passed, because other jobs of ours (a partition
``--release`` run, a drop analysis and a power run on the working build) ran beside it on the same
48 GB machine; ``make`` then ran ``make ir-top`` and ``make ir-flat``, which failed for want of the
top's report, and exited with status 2 after 3,707 s. The top's sign-off was started again in the
same clone, on the same build. Its second start was killed the same way 750 s in: the top's own
mutant proofs take about 11.5 GB each, two at once, beside its 12 GB main process and 7 GB routing
tiles, and the partition's ``--release`` run was still going beside it. That run was stopped, and
the third start ran alone through its mutant proofs; the partition's ``--release`` run was started
again beside it 20 minutes in, once the proofs were done::

    signoff run signoff/pdcch_top.toml -j 10 --record

It ran for 5,642 s (1 h 34 min) and gave SIGNOFF PASS. ``make ir-top`` and ``make ir-flat`` then ran
in the clone. ``runs/signoff.csv`` is the record of both levels from these runs (the partition's
from ``make signoff``, the top's from its third start). Sign-off's own figures of the top match the
working build's run of its ``power`` and ``ir`` on the same layout (390.29 mW, 1.29% and 1.17%).

Two earlier clean runs stopped. Commit c58e5b1's run stopped after 929 s in ``make check-keepout``:
the top's router had run one signal (``_11401_``) on M2 to M4 through ``u_part0``'s sensor opening,
which the partition's abstract leaves free on M1 to M4. Release 1.2's top had happened to leave the
openings free. Commit 8059fb1 gives each copy's 15.08 um opening routing obstructions on M2 to M4.
The run of 8059fb1 was stopped after a few seconds: the top's drop was expected to pass at the
lower power (about 1.3% VDD, scaling release 1.2's 2.02% by 390 against 604 mW), and sign-off wants a
pending row under which nothing fails removed, so 384b882 empties ``signoff/pending``. The top's
sign-off then read 1.29%.

The working build of the same commits gave the same final DEFs at both levels, byte for byte, as the
clean clone. Figures below marked "working build" come from it.

Verdicts
--------

::

    SIGNOFF PASS pdcch_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdcch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/pdcch_part.toml --release`` was started twice in the clone beside other runs
and stopped both times when the machine ran short of memory (the second time by a watchdog of ours,
while CI's mutant proofs and ``make ir-flat`` ran). Its third start ran alone after everything
else, in 1,742 s (``runs/excerpts/014_pdcch_part_release.txt``)::

    SIGNOFF PASS pdcch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing against this run's ``runs/signoff.csv``. The top's ``--release`` was not run
(below).

The IR case
-----------

Decode and all-macro MBIST were counted as sign-off counts power: every register file's Liberty
energy from its simulated pins plus the fixed figure (1.5 mW for a 64x64, 2.0 mW for a 128x64),
over each case's active window at the typical corner. Decode is the workload run from the edge that
takes the first soft bit to the edge that takes the last record (5,180 to 23,475 ns, 18,296
cycles); MBIST is the first March C- of the MBIST run (3,197 to 12,233 ns, 9,037 cycles), found by
``make port-activity``. Release 1.2's figures are sign-off's power check on a build of 993ca4c
(its partition) with the same two windows, in the same session.

.. list-table::
   :header-rows: 1

   * - Partition (mW, TT)
     - Decode, 1.2
     - Decode, 1.3
     - MBIST, 1.2
     - MBIST, 1.3
   * - register file clock pins (Liberty)
     - 43.04
     - 12.75
     - 43.16
     - 16.13
   * - register file leakage and fixed figures
     - 15.03
     - 15.03
     - 15.03
     - 15.03
   * - logic, flops and clock tree
     - 19.65
     - 19.77
     - 7.97
     - 8.12
   * - total
     - 77.72
     - 47.55
     - 66.16
     - 39.28

Decode stays the higher case, with MBIST at 0.83 of it, so ``[power] workload`` is the decode
window at both levels. ``make mbist-power``, which now counts the macros the same way on the final
netlists with 2,000-cycle windows, gives 48.8 against 38.8 mW a partition and 400.6 against
317.8 mW for the die (0.79), and passes because both configurations name decode. It failed, as it
should, with ``signoff/pdcch_part.toml`` set to the MBIST run (working build, ``--reuse``)::

    FAIL mbist-power: sign-off's power workload is not the higher case (workload): MBIST 317.8 mW
    against workload 400.6 mW for the die (0.79), 38.8 against 48.8 mW a partition (0.80); ...

Before release 1.3 that check took the macros at their fixed figures only and read MBIST at 0.62 of
the workload.

Power by register file port
---------------------------

Each port's share of cycles with its enable high is from ``make port-activity`` (the bench's runs on
the RTL, every macro; rising edges at the macro pins equal the enables in every cycle). Each pin
draws 2.69 mW at 1 GHz when clocked every cycle. The measured figures split each macro kind's
Liberty power by its pins' edges. Four macros of each kind, a partition:

.. list-table::
   :header-rows: 1

   * - Port
     - Decode share
     - 1.2 (mW)
     - 1.3 predicted
     - 1.3 measured
     - MBIST share
     - MBIST 1.3 measured
   * - buffer read
     - 0.491
     - 10.76
     - 5.28
     - 5.29
     - 0.248
     - 2.69
   * - buffer write
     - 0.077
     - 10.76
     - 0.83
     - 0.83
     - 0.248
     - 2.69
   * - survivor read
     - 0.308
     - 10.76
     - 3.31
     - 3.31
     - 0.496
     - 5.38
   * - survivor write
     - 0.308
     - 10.76
     - 3.31
     - 3.31
     - 0.496
     - 5.38

The decode saving is 30.3 mW a partition against 30.3 predicted, and the partition's total fell by
30.2 mW. The 16 gates (ICGx8DC) draw 0.09 mW together in decode, and the 8 macro clock buffers
0.10 mW (release 1.2's 0.25 mW, when they drove both pins in every cycle).

Margins against release 1.2
---------------------------

Sign-off, four modes, setup at SS and hold at FF, against release 1.2 (run 013), and the flat
timing of the whole hierarchy (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 1.2 (ps)
     - Setup, 1.3 (ps)
     - Hold, 1.2 (ps)
     - Hold, 1.3 (ps)
   * - ``pdcch_part``
     - +29.8
     - +28.3
     - +9.4
     - +7.5
   * - ``pdcch_top``
     - +58.1
     - +102.8
     - +9.2
     - +7.5
   * - flat, whole hierarchy
     - +21.6
     - +20.8
     - +9.3
     - +5.4

The partition's worst setup path is still inside an ACS array (``path_metric`` to ``best_state``)
and its worst hold at the input port ``res_in_data[66]``. The top's worst setup is now from the input
``dci_ready`` to ``u_dci.out_count[0]``; the dispatcher path that set release 1.2's +58.1 ps came out
faster in this layout. The top's worst hold is a scan path in the carrier table
(``entry_y[6]`` of entry 30 to entry 19). No margin fell by more than 10 ps.

Known-risk loops on the routed partition at SS (``make buffer-paths``: the flow's database,
constraints and SPEF, on a build of 993ca4c for release 1.2):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.2 (ps)
     - 1.3 (ps)
   * - ACS recursion, path metric to path metric
     - +25.9
     - +31.5
   * - survivor read to the traceback state
     - +202.7
     - +226.1
   * - candidate buffer read to the crossbar's registers
     - +506.0
     - +493.7
   * - crossbar to the branch metric
     - +599.4
     - +596.9
   * - port gate enables (16 gates)
     - none
     - +219.4

The buffer read lost 12.3 ps because the macro pins are now clocked one gate after their buffer:
33 ps after the flops' mean (release 1.2: 21 ps, ``make clock-report``), so the read launches that
much later against a capture that did not move. The traceback gained, since its state registers
sit on a later leaf in this tree. Two gate placements were tried first on the working build and
dropped. ICGx2 straight on the net above the leaf took 84 ps into the macro pin at SS (148 ps
slew), and the macro pins came 70 ps later than release 1.2's. ICGx8DC there took 36 ps, but its
6 fF clock pins, two a macro, slowed the leaves under that net, and the partition's registers
spread to 30.3 ps of their mean, over the 30 ps window. Each macro now keeps its own BUFx12f as in
release 1.2, and both gates sit on it.

Clock windows (``make clock-report``, registers within 30 ps of their mean late arrival at TT): the
partition 13.1 ps (1.2: 13.7), the top 17.3 ps with the partitions' registers through their views
(1.2: 14.0)::

    clock_report: flops pins 7525 latency early min 380.8, late mean 454.3, late max 464.4 ps; skew: late spread 27.4 ps, late max - early min 83.6 ps
    clock_report: partitions pins 8 latency early min 376.1, late mean 460.9, late max 465.3 ps; skew: late spread 9.6 ps, late max - early min 89.2 ps
    clock_report: registers within 17.3 ps of their mean late arrival 454.3 ps (window 30.0 ps)

The partition's own tree is 16 ps longer than release 1.2's (flops' late mean 200.0 ps against
183.9), and the top's tree is longer by as much (the top's flops' mean 454.3 ps against 415.5), so
the partitions' registers still sit within 11 ps of the top's mean. The gates' clock pins are not in
the window; sign-off times them as clock-gating checks in every mode, and the macro pins behind them
are reported beside it (33 ps after the partition's flops' mean).

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Share, limit
     - Figure
     - VDD 1.2
     - VSS 1.2
     - VDD 1.3
     - VSS 1.3
   * - partition, 0.5%
     - sign-off, decode
     - 0.458%
     - 0.488%
     - 0.209%
     - 0.223%
   * - partition, 0.5%
     - sign-off, MBIST (working build)
     -
     -
     - 0.207% (both rails, worst)
     -
   * - top, 1.9%
     - sign-off
     - 2.02%
     - 1.82%
     - 1.29%
     - 1.17%
   * - top, 1.9%
     - ``make ir-top``
     - 0.29%
     - 0.29%
     - 0.19%
     - 0.19%
   * - whole hierarchy, 3% at 1.25 times the power
     - ``make ir-flat``
     - 2.40%
     - 2.50%
     - 1.24%
     - 1.28%

The top's sign-off drop now passes, so the tool row that releases 1.0 to 1.2 carried for it
(``pdcch_top:ir:drop/VDD``) is removed and ``signoff/pending`` is empty. The cause recorded in that
row still holds: sign-off injects each partition's current at the middle of its M6 pin shapes, and
the top's VDD figure still peaks at the outer partitions. It now passes because the current is 0.65
of release 1.2's.

Footprint
---------

Release 1.2 was built from its commit (993ca4c, ``make layouts`` on a clone of it in the same
session), and ``scripts/footprint.py`` compared its final DEFs and abstracts with this run's::

    PASS footprint pdcch_part: die 175.230 x 117.450 um, 507 signal pins, 86 supply pin shapes, order equal
    PASS footprint pdcch_top: die 725.922 x 309.150 um, 568 signal pins, 241 supply pin shapes, order equal

The outlines, ports, pins, pin order and supply pins of both levels are release 1.2's, and so are
the partitions' places, the grids and the spare-cell plan (``make spare-report`` passes at both
levels; 94 clusters a partition, 192 at the top). The partition's outline is now held by
``PART_CORE_SIZE``: with the gates, the netlist's area alone would have given a die of
175.61 x 117.72 um. Sensor access: ``make check-keepout`` passes on both layouts and abstracts.

Tests
-----

- The locked bench passes unchanged at both levels on the RTL and, in sign-off's ``gatesim``, on the
  synthesized and final netlists.
- ``make port-gates`` (``tests/gates/port_gate_tb.sv``) drives both wrappers on their own and
  watches the macro's clock pins: no edge on an idle port in mission mode or MBIST, one edge and its
  data for every access (first after reset, back to back, after a long idle), a March with and
  without a stuck bit, and both clocks on every edge with ``test_mode`` high. ``make
  port-gates-bad`` runs it on four miswired copies, and each fails the checks its fault breaks: the
  read gate's enable tied high (check 1), the write gate's tied low (checks 2 to 4), the read gate
  on the write enable (checks 1 to 3), the test pin tied low (check 4).
- ``make port-activity`` counts, on every macro, the edges at each clock pin against the enables in
  every cycle of the workload and MBIST runs; they are equal. A throwaway run that forced
  ``test_mode`` high for 100 ns showed the difference.
- Mutants, partition: 29 of 30 (one other proved equivalent) and 17 of 20 in control logic. The four
  survivors are release 1.2's (``dematch_engine.sv:101``, ``mbist_collar.sv:127``,
  ``context_scheduler.sv:185`` and ``:152``); none lies in the new logic. Two of the draw did: the
  read gate's enable inverted in ``g_buffer[2]`` (caught by ``test=stream,case=basic``) and the write
  gate's output inverted at ``wclk`` of a survivor memory (caught by ``test=mbist_rst_n``). A mutant
  that only adds edges changes no output, and sign-off would replace it by its proof; ``make
  port-gates`` catches that kind. Mutants, top: 28 of 30 and 19 of 20. Its survivors are release
  1.2's ``carrier_table.sv:352`` (``sum``) and ``mbist_crossing.sv:68`` (``prog_data``), and
  ``mbist_collar.sv:133`` with the condition ``mismatch & ~bist_fail`` stuck at 1 in the logic of
  ``u_part2.g_buffer[1]``'s ``bist_fail_addr``: that register then follows every returned address,
  but ``part_bist`` reads it only in the cycle in which the collar's ``bist_fail_new`` rises, when it
  holds the same address as without the mutant, so no output can show it (by reasoning, not proved;
  sign-off did not try survivors for unused differences on a design this size). It is not in the
  new logic, and the draw differs from release 1.2's.
- Project checks of the layouts, all PASS in the clean run: bump check, unknowns after reset on both
  final netlists, SLVT share (6.2% synthesis, 9.0% placed), scan shift of both levels (12 chains of
  797 to 798 flops, 104 at the top), MBIST on the final netlists and by the guide (9,101 cycles,
  faults found at their partition, macro and address), MBIST power, flat timing, clock report and
  spare report.

Not run or left open
--------------------

- ``signoff run --release``: the partition's passed (see Verdicts); the top's was not run: a whole top run takes about
  an hour and a half, and did not fit in this session after the top's third start.
- ``make signoff`` itself exited with status 2 because the top's first run was killed for memory;
  the top's sign-off, ``make ir-top`` and ``make ir-flat`` were then run by hand in the same clone.
- The partition's placed utilization is 49.1%, over the 48% sizing target's 1-point band, because
  the outline of record is held for the footprint. ``make check-floorplan`` failed on it in CI, and
  commit 8e63d02 (after the release commit; not a layout input) makes it judge the core against the
  outline of record and report the utilization when the flow holds the outline.
- The MBIST case's drop at the top was not run through sign-off; its partition power is 0.83 of
  decode, and the top's drop scales with it.
- ``make ir-flat`` and ``make ir-top`` have no MBIST-case run either.
- A gate stuck open costs only power and is seen by no functional test, scan or MBIST; only ``make
  port-gates`` and ``make port-activity`` watch the edges, on the RTL.

Pictures: ``runs/pictures/pdcch_part_routed.png``, ``pdcch_top_routed.png`` and the placed and spare
maps, made from this release's layouts (working build, same final DEFs).
