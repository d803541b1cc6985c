012: release 1.1, the functional patch of the routed top, and make signoff on a clean clone
==========================================================================================

Release 1.1 changes the top's MBIST controller, its status crossing and the TAP's status register
for two faults found in release 1.0 (``doc/design_review.rst``, R24 and R25). The change goes into
release 1.0's routed top as a functional patch, not a new layout. A fresh clone of commit 53a38f6,
with no ``build/`` folder and an empty ``HOME``, beside the project's own checkout so that the locked
limits were compared, ran::

    make signoff JOBS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It rebuilt the partition and release 1.0's top from the committed sources, synthesized the current
RTL, patched the routed 1.0 top, took the patched top through the ECO and finishing stages, wrote
both levels' views and hand-off, ran the partition's sign-off beside the project checks, then the
patched top's sign-off, then ``make ir-top``. It ran for 10,854 s (3 h 1 min). Both sign-off
runs and every project check of the layouts finished; the target then exited with status 2 because
``make ir-top``, its last step, still read the bump list from ``signoff/pdcch_top.toml``, which no
longer holds it (it moved to ``signoff/pdcch_top.common.toml``) and stopped on the missing key. The
check now names the shared file (commit after this run), and ``make ir-top`` was run again on the
clone's build with that change alone (below). ``runs/signoff.csv`` is this run's record.

Verdicts
--------

::

    SIGNOFF PASS pdcch_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pdcch_top_patch (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

``lock`` passed at both levels (the clone lay beside the project's checkout). The partition's
figures equal release 1.0's (setup +26.8 ps, hold +7.9 ps, 74.46 mW, drop 0.458% and 0.488%). The
patched top: setup +57.2 ps, hold +8.0 ps, 604.7 mW (eight partitions 595.7, own logic 9.0), 30,824
placed cells, 0 router violations, mutants 28 of 30 and 19 of 20, DRC clean (6,581 s).

The top's one open item is ``ir``, the same tool item as release 1.0's top (``signoff/pending``,
``pdcch_top_patch:ir``); the sign-off command, now at version 1.6d, gives the same figures::

    fail drop/VDD: 3.8911 % (at most 1.9), 27.2 mV at u_part7 (633.327, 63.773)
    fail drop/VSS: 4.5933 % (at most 1.9), 32.2 mV at u_part4 (92.655, 64.157)

and the check that stands in for it, on the patched layout::

    ir-top: partition 74.46 mW a copy, top cells 9.03 mW, 2752 supply strap pieces of about 5.4 um, limit 1.9 %
    PASS ir-top VDD: 0.75 % (at most 1.9), 5.3 mV at u_part5 (272.8470, 63.7730)
    PASS ir-top VSS: 1.30 % (at most 1.9), 9.1 mV at u_part5 (272.8470, 64.1570)

Project checks of the layouts in the same run (``runs/excerpts/project_checks.txt``): bump check,
unknowns after reset on both final netlists with ``scan_out`` held low, SLVT share, scan shift of the
partition and of the top with its partitions (top chains 957 to 960 flops), MBIST on the final
netlists with the refused start and five ``rst_n`` cases, the guide's bench on the final netlists,
MBIST power (0.62 of the workload), flat timing in four modes at SS and FF (setup +14.9 ps, hold
+8.3 ps), the clock report and ``same-layouts``, all PASS. ``make handoff`` wrote both levels' views
(the top's from the patched layout), read each back and checked the keep-outs.

The patch
---------

The two syntheses differ in structure far beyond the change: 1,867 register and macro input pins
have cones of another shape, because synthesis maps unchanged logic differently once the design
changes. ``flow/common/patch_cones.py`` therefore compares each cone by value, on 8,192 random
patterns of its leaves (register outputs, ports and macro outputs, named alike in both netlists),
and takes a cone that reads a new register as changed however rarely the new leaf decides it. The
plan is 26 changed register pins and 4 new registers:

- ``u_mbist``: ``done``, ``fail``, ``hold``, ``running``, ``state[2:0]`` (the refused start), and the
  new ``prog_loaded`` and ``no_program``.
- ``u_mbist_crossing``: ``status_held[16:0]`` and ``status_req`` (the status now has 18 bits, and
  bit 3 is set in reset), and the new ``status_held[17]``.
- ``u_tap``: ``dr_shift[17]`` (the capture of bit 17) and the new ``status_tck[17]``.

Their cones hold 231 cells. ``flow/common/patch.tcl`` copies them into release 1.0's routed top
(after its ECO stage), moves each changed register pin to its new cone, removes the 76 old cells
that then drive nothing (among them ten of the old repair buffers), and makes each new register the
scan flop of its drive on the clock net and chain of an old register of the same clock (entering its
chain just ahead of it, so no lockup latch is needed). New cells start at the mean place of their
neighbours and are legalized with every other cell locked. The eight chains then hold 957 to 960
flops (0.23% from the mean). The touched nets (494) were destroyed and rerouted incrementally with no
router violation, and every change is listed in ``5_5_patch.changes.txt``.

The ECO stage then found five slew misses on the new cones and setup at -59.5 ps at the router's
extraction, on the new cone into ``u_mbist.state[0]``. One resize and two buffers repaired them
(+49.7 ps, hold +8.3 ps). Its first version padded 206 endpoints for hold all over the block, because
it ran hold repair after any setup repair; it now repairs hold only when hold is below its margin.

Sign-off's ``frozen`` check compares the patched top with release 1.0's final DEF, keeping ports,
pins, pin order, outline, placement and clock tree, except the 76 removed cells and the 4 registers
added to the clock tree (``signoff/pdcch_top_patch.frozen.toml``). ``equiv`` proves the patched
netlist against the current RTL's synthesis:

::

    PASS  frozen       7 of 7 items passed
          cells_added 237, cells_removed 76, cells_resized 0, cells_moved 0, nets_rerouted 588
    PASS  equiv        6 of 6 items passed
          7704 of 7704 registers' next states, 166 of 166 outputs, 2752 of 2752 macro inputs proved
          equal to the synthesised netlist

Margins of the top before and after the patch (sign-off, four modes, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
   * - Release 1.0 (run 011)
     - +111.1
     - +8.0
     - 
   * - Release 1.1 (this run)
     - +57.2
     - +8.0
     - ``u_dispatcher.slot_busy[0]`` to ``u_mbist.state[0]``, through the new cone

The new cone into ``u_mbist.state[0]`` computes the decoder's idle flag again from the
dispatcher's busy flags (the five-input AND that the ECO stage moved to SLVT), so that path now sets
the top's worst setup, with positive margin. The clock report
is release 1.0's to the picosecond (registers within 30.0 ps of the mean, latency 351.2 to
448.8 ps), so the patch did not widen the clock window.

Two faults of the first patched layout were found by sign-off runs of its groups and fixed at their
cause before this run (commit 7bf9d10): the two new registers with a bus index had been named with
plain brackets, which the DEF reads as a bus bit, so ten nets read as partly open in extraction; and
``tdi`` met new logic with no buffer, because the plan's port reference took the port's own net
where the flow had put an inverter pair. Both checks pass here.

Release 1.0 unchanged
---------------------

``make same-layouts`` compares the rebuilt partition and release 1.0's top with run 011's digests
(``runs/release-1.0-layouts.txt``): final DEFs byte for byte, GDS record for record with the header
dates left out (``scripts/gds_digest.py``)::

    PASS same-layouts: 4 files equal the release

So the partition's layout, and with it its sign-off, is release 1.0's, and the patch started from
the released top. Given a manifest with one wrong digest, the check fails::

    FAIL same-layouts: build/flow/pdcch_part/results/asap7/pdcch_part/base/final.def differs from the release (sha256 2c56cefc204826dc, expected 0c56cefc204826dc)

The clone's DEFs of all three layouts (partition, 1.0 top, patched top) were also identical to the
working build's.

Tests
-----

Each new case was run on release 1.0's RTL (``rtl/v1_0`` in place of the four changed files) and
netlists, where it must fail, and on 1.1's, where it must pass:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.0
     - Release 1.1
   * - Sign-off bench ``+test=mbist_refused`` (RTL)
     - 13 checks fail, e.g. ``refused_start: FAIL (MBIST_STATUS 000001, expected 020003)``,
       ``refused_start_no_hold: FAIL (s_axis_tready low in 156 of the 600 clk cycles after the start)``
     - every check passes
   * - Sign-off bench ``+test=mbist_rst_n`` (RTL)
     - 7 checks fail, e.g. ``rst_n_failed: FAIL (MBIST_STATUS 019366 captured 13 tck after rst_n rose,
       2 status changes before it)``; the odd-phase cases pass
     - every check passes
   * - ``make mbist-netlist`` (final netlists)
     - ``refused start MBIST_STATUS 000001, expected 020003``; the failed and restarted-failed rst_n
       cases read 0137e6
     - PASS in this run (below)
   * - ``make mbist-guide`` and ``make mbist-guide-netlist``
     - refused run reads 000001, reset with a fault found reads 00a8b6, APB STATUS not done and fail
       (RTL and 1.0 netlists)
     - PASS on the RTL (13 s) and in this run on the patched netlists

The 1.0 runs were made in the working build with ``rtl/v1_0`` substituted (RTL) and with the
netlists written from release 1.0's databases.

The bench had to change two older checks. At most 12 bench runs are allowed, so the stream and stall
runs each take two cases (``+case=nedge,malformed``). The ``mbist`` run's read after ``trst_n`` now
accepts 0 or the finished run's 0x000001: every ``rst_n`` now hands over one more status, which
turns the handshake's phase, and the phase decides which of the two is read (``doc/mbist.rst``).
``+test=mbist_refused`` ends with a ``trst_n`` at a known phase, which must read 0.

Mutants. On the 1.1 RTL with the new cases only, the top caught 25 of 30 (below its bar of 85%);
the tests added for the survivors brought it to the run's figures below. Survivors left, with the
reason each survives:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why it survives
   * - top
     - ``carrier_table.sv:352``, case match ``2'd0`` stuck at 1 (``u_table.sum``)
     - The low sum is computed again from unchanged inputs, so the stored value is the same
       (reasoning, not proved).
   * - top
     - ``mbist_crossing.sv:68``, ``toggles_late[1]`` inverted (``prog_data``)
     - Differs only if ``tck`` ran faster than ``clk``, which the interface rules out (reasoning).
   * - top (control)
     - ``mbist_collar.sv:133``, ``mismatch & ~bist_fail`` stuck at 1 (``bist_fail_addr``)
     - The address is read only in the cycle a new fail is flagged (reasoning).
   * - partition
     - ``branch_metric.sv:48``, ``sum[4]`` stuck at 0
     - Observable, but needs a case from the reference model (punctured L1 or K over 72) that the
       bench does not have.
   * - partition
     - ``surv_ram.sv:64``, capture-gate clock inverted at the macro's write clock
     - No word is read and written in the same cycle (reasoning).
   * - partition
     - ``dematch_engine.sv:299``, a constant bit inverted in the filler lane
     - Observable, needs a model-made case (step-0 state with SIZE 3).
   * - partition
     - ``dematch_engine.sv:101``, ``carrier[0]`` stuck at 0
     - The top never reads the cancel record's carrier field (reasoning).
   * - partition (control)
     - ``mbist_collar.sv:127``, ``!rst_n`` stuck at 0 (``bist_fail``)
     - ``bist_en`` always arrives with ``bist_clear`` (reasoning).
   * - partition (control)
     - ``crc_check.sv:97``, ``phase == COMPARE`` stuck at 1
     - Observable: needs an RNTI write while a checked record waits in an array-0 CRC unit; the
       bench's held records wait further down the pipeline.
   * - partition (control)
     - ``context_scheduler.sv:185``, ``filled[6]`` stuck at 1 (``older``)
     - Observable only as decode order, and it makes decoding faster, which no bound catches.
   * - partition (control)
     - ``context_scheduler.sv:152``, ``filled[4]`` stuck at 0 (``state``)
     - Needs a half filled and started in the same cycle (reasoning).
   * - partition (control)
     - ``viterbi_unit.sv:77``, ``next_memory`` inverted
     - Killed after this run by the threshold run's cycle bound (commit 9044bad); it survived here.

The reasons marked "reasoning" were not proved. The partition's 26 of 30 is 1.7 points over its bar.

Not run
-------

- ``signoff run --release`` was not run on either level in this session; release 1.0's partition
  passed it on the same layout (run 011).
- The bench change after this run (commit 9044bad, a cycle bound on the threshold run) was checked
  by the sign-off bench and mutant runs at both levels, not by a whole sign-off run.
- No close view of the patch was drawn: the picture script runs without a window, where OpenROAD
  cannot highlight a selection.
