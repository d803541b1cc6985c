013: release 1.2, both levels laid out again with spare cells and sensor access, make signoff on a clean clone
==============================================================================================================

Release 1.2 lays out both levels again from release 1.1's RTL, unchanged, so that the next functional
fix can be made in metal only: both levels carry spare-cell clusters, each partition's sensor box
opens onto a corridor along the spine that the chip can route in, the top's M8 and M9 mesh is
denser for the flat drop of the whole hierarchy, and the top's clock pins to the partitions are
balanced inside the clock report's window. The plan is in ``doc/spec.rst`` (Sensor access, Spare
cells, Power grid and IR drop), and its review cases are R27 to R34 in ``doc/design_review.rst``.

A fresh clone of commit 993ca4c, with no ``build/`` folder and an empty ``HOME``, beside the
project's own checkout so that the locked limits were compared, ran::

    make signoff JOBS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It synthesized both levels, laid them out to GDS with their ECO stages, wrote the views and the
hand-off (with ``make check-keepout``), ran the partition's sign-off beside the project checks of the
layouts, then the top's sign-off, then ``make ir-top`` and ``make ir-flat``. It ran for 10,457 s (2 h 54 min) and exited with status 0.
``runs/signoff.csv`` is this run's record.

A first clean run, of commit a7a64ae, had a mesh of 1.6 um straps 0.9 um apart every 5 um. Its
partition gave SIGNOFF PASS on the same partition layout as this run's (final DEF equal byte for
byte), but each of the 59 DRC windows of its top checked by then showed M8.S.8 and M9.S.8 (three
to five markers each): straps of 1 um or wider need 1 um between them on M8 and M9, which the
router's own check had not reported. It was stopped, and commit 993ca4c gave the mesh 1.96 um straps 1.04 um apart every 6 um (``doc/spec.rst``,
Power grid and IR drop). That run's sign-off drop of the top read 1.98% VDD and 1.76% VSS.

Verdicts
--------

::

    SIGNOFF PASS pdcch_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pdcch_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` passed at both levels (the clone lay beside the project's checkout). The top's ``drc``
passed (5,511 s into its run), ``levels`` passed on the partition's run, and its one open item is
the VDD drop, the same tool item as in releases 1.0 and 1.1 (``signoff/pending``). The run still
held that item's release 1.0 row, ``pdcch_top:ir``, whose figures were 1.1's; the row is now
narrowed to ``pdcch_top:ir:drop/VDD`` with this run's figures, since VSS passes; a run of the top's
``levels``, ``power`` and ``ir`` alone on the clone's build with the narrowed row read the same
2.0164% and took it as open under that row. Short excerpts of
both runs are in ``runs/excerpts/013_pdcch_part_signoff.txt`` and ``013_pdcch_top_signoff.txt``,
and the project checks of the layouts in ``013_project_checks.txt``, all PASS: bump check, unknowns
after reset on both final netlists with ``scan_out`` held low, SLVT share, scan shift of the
partition and of the top with its partitions, MBIST on the final netlists and by the guide, MBIST
power (0.62 of the workload), flat timing in four modes at SS and FF, the clock report and the spare
report, then ``make ir-top`` and ``make ir-flat``. ``make handoff`` wrote both levels' views, read
each back in every mode and ran ``make check-keepout``.

Rows of the retired configuration ``pdcch_top_patch`` (release 1.1's patched top) were removed from
``runs/signoff.csv``, which now holds this run's two levels only.

Margins against release 1.1
---------------------------

Sign-off, four modes, setup at SS and hold at FF, against release 1.1 (run 012) and the flat
timing of the whole hierarchy (``make flat-timing``, both netlists with their SPEF):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 1.1 (ps)
     - Setup, 1.2 (ps)
     - Hold, 1.1 (ps)
     - Hold, 1.2 (ps)
   * - ``pdcch_part``
     - +26.8
     - +29.8
     - +7.9
     - +9.4
   * - ``pdcch_top``
     - +57.2
     - +58.1
     - +8.0
     - +9.2
   * - flat, whole hierarchy
     - +14.9
     - +21.6
     - +8.3
     - +9.3

The partition's worst setup path lies inside an ACS array (``path_metric`` to ``best_state``), its
worst hold on the scan input of a de-matching engine's register. The top's worst setup is inside the dispatcher
(``u_dispatcher.u_issue.choice_load`` to ``half_busy``); release 1.1's was the patched cone into
``u_mbist.state[0]``, which this layout builds anew. The top's worst hold lies in the carrier table.
The flow's own figures: partition setup +12.5 ps after routing and +21.6 ps after its ECO stage
(``ECO_SETUP_MARGIN`` of 20 ps, 30 cells changed), hold +8.2 ps; top +40.6 ps and +9.3 ps after
routing, nothing for the ECO stage to mend.

Spare cells
-----------

``flow/common/spares.tcl`` runs as the hook before global placement at both levels. Each cluster
holds 18 cells (SDFHx1, three INVx1, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, three AND2x2, three
OR2x2, AOI22x1, OAI22x1, XOR2x1) and five TIELOx1, which tie every input, the flop's clock
included, with at most eight inputs on each. The outputs are open. The clusters stand on a grid of
13 um in the partition and 15 um at the top, fixed and dont-touch, named ``spare_*``.

``make spare-report`` on the final DEFs (``scripts/spare_report.py``, in ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition, a copy
     - Top
     - Whole design (8 copies and the top)
   * - SDFHx1 (flop)
     - 94
     - 192
     - 944
   * - INVx1 and INVx4
     - 282 and 94
     - 576 and 192
     - 3,776
   * - BUFx2 and BUFx4
     - 94 and 94
     - 192 and 192
     - 1,888
   * - NAND2x1 and NOR2x1
     - 94 and 94
     - 192 and 192
     - 1,888
   * - AND2x2 and OR2x2
     - 282 and 282
     - 576 and 576
     - 5,664
   * - AOI22x1 and OAI22x1
     - 94 and 94
     - 192 and 192
     - 1,888
   * - XOR2x1
     - 94
     - 192
     - 944
   * - TIELOx1
     - 470
     - 960
     - 4,720
   * - All (clusters)
     - 2,162 (94)
     - 4,416 (192)
     - 21,712 (944)
   * - Share of the level's cells
     - 4.04% of 53,557
     - 12.35% of 35,773
     - 4.68% of 464,229
   * - Share of standard-cell area
     - 2.5% (201.5 of 8,163.2 um2)
     - 7.2% (411.5 of 5,702.3 um2)
     - 

Utilization with and without spares:

- Partition: 51.235% with spares, 50.226% without (core 173.070 x 115.290 um, standard cells
  8,163.2 um2, macros 2,059.9 um2). The floorplan check judges its target without spares.
- Top: 76.669% with spares, 76.483% without, where the eight partitions count as macros
  (164,646.1 um2). The spine's own logic is 5,702.3 um2 of standard cells, about 10% of the
  57,541 um2 that the partitions leave.

The whole design's share, 4.7% of its cells, is over the customary 1 to 2% because the count follows
reach, not a share: release 1.1's change, mapped onto the spare kinds, needs 146 inverters, 229
two-input ANDs and ORs and 73 AOI and OAI gates within 25 um of the modules it touches
(``doc/spec.rst``, Spare cells), and the modules' cells are spread. The top holds the fewest cells
and the control logic most likely to be fixed, so its share is the highest.

Spares within 25 um of the modules' own cells, against release 1.1's change
(``runs/release-1.1-change.txt``, 235 added cells):

.. list-table::
   :header-rows: 1

   * - Kind
     - Demand
     - Top: ``u_mbist``, ``u_mbist_crossing``, ``u_tap`` (434 cells)
     - Partition: ``u_contexts``, ``u_crc_check``, ``u_traceback`` of both arrays (656 cells)
   * - flop
     - 4
     - 56
     - 42
   * - inverter
     - 146
     - 227
     - 168
   * - buffer
     - 0
     - 115
     - 82
   * - NAND2 and NOR2
     - 3
     - 112
     - 82
   * - AND2 and OR2
     - 229
     - 344
     - 246
   * - AOI and OAI
     - 73
     - 116
     - 81
   * - XOR
     - 1
     - 60
     - 40

Every kind is within reach at both levels, so release 1.1's change of the top could have been made
in metal on this layout, as far as the count of spares goes; its timing was not tried (below).

The spare flops have their clock tied low, so they sit on no clock net and stay out of the tree
and the clock report; the scan checks skip them (94 in the partition and 192 at the top, off the
chains), and the chains stay within their lengths (partition 797 to 798, top 957 to 958).

Sign-off's ``[[allow]]`` lists were not given ``spare_*`` entries. With ``constant_output`` and
``unread_input`` entries named ``spare_*``, a trial run of the partition's ``structure`` check failed
with "2 [[allow]] names that match no finding": the check finds no constant output or open pin on
the spares, which drive nothing and read only tie cells. Without the entries ``structure`` passes
at both levels (below), and ``equiv`` and ``rtl`` prove the netlists with spares against the RTL,
the spare flops being neither compared nor left unmatched.

Pitch history, each judged by ``make spare-report`` on a laid-out partition or top:

- Partition at 18 um: 78 inverters, 100 ANDs and ORs and 49 AOI and OAI gates within reach of the
  control logic, against 146, 229 and 73.
- Partition at 14 um, clusters inserted after detailed placement: the flow's setup fell to 9.4 ps;
  inserted before global placement: 141, 210 and 70, still short.
- Top at 16 um: 136, 208 and 71, short.
- Partition at 13 um and top at 15 um: this run.

Sensor keep-out
---------------

The chip places and wires the sensor. In each partition the 14 x 14 um box at (1.08, 1.08) to
(15.08, 15.08) um and a 1.08 um apron out to the spine edge and the west edge, (0, 0) to (15.08,
15.08) um, hold no cell, pin or shape of the partition on M1 to M4 (an obstruction on those layers
in the layout, rows removed). At the top a 0.8 um corridor runs along each spine edge over the whole
die, y = 185.65 to 186.45 um and y = 122.45 to 123.25 um, with no rows, cells or top shapes on M1 to
M4, and each partition's apron meets one of them. The chip enters a corridor at the west or east
edge of the top and turns into each box of its row (``doc/integration.rst``, Keep-outs and sensor
access, with the coordinates of every region).

``make check-keepout`` (in ``make handoff``)::

    abstract .../pdcch_part.lef (pdcch_part, 175.23 117.45 um): 1 boxes, 1 clear regions
    open paths from the west or south or east or north edge to all 1 boxes
    PASS abstract pdcch_part
    layout .../pdcch_part/base/6_final.def (pdcch_part): 124103 components, 509 pins
    clear regions free of wire and via shapes
    clear regions free of pin shapes
    clear regions free of components
    PASS layout pdcch_part
    abstract .../pdcch_top.lef (pdcch_top, 725.922 309.15 um): 8 boxes, 10 clear regions
    open paths from the west or east edge to all 8 boxes
    PASS abstract pdcch_top
    layout .../pdcch_top/base/6_final.def (pdcch_top): 237203 components, 570 pins
    clear regions free of wire and via shapes
    clear regions free of pin shapes
    clear regions free of components
    PASS layout pdcch_top

It checks both abstracts (the regions open on M1 to M4, everything else obstructed), an open path
from a die edge to every box, and both final DEFs for cells, pins and shapes in the clear regions.
On release 1.1's abstracts (``make check-keepout-bad``) it fails, since they obstruct every layer
over the boxes.

The four-cycle path from the candidate buffers to the branch metric runs from the buffers in the
partition's centre column through the crossbar's registers to the arrays, past the keep-out's
corner. It keeps its margin. ``make buffer-paths`` (``scripts/buffer_paths.tcl``, a report of the
routed database with its final constraints and SPEF at SS) gives, on this run's partition and on
release 1.1's (``BUFFER_PATHS_RESULTS`` set to the build of 53a38f6 below):

.. list-table::
   :header-rows: 1

   * - Stage, worst setup margin at SS
     - Release 1.1
     - Release 1.2
   * - Buffer read to the crossbar's registers
     - +512.5 ps
     - +506.0 ps
   * - Through the crossbar to the branch metric registers
     - +662.8 ps
     - +599.4 ps

The report fails where it finds no buffer macro, crossbar or branch metric (seen on the top's
database).

Clock window
------------

``make clock-report`` at the typical corner with the 5% derates (in ``make signoff``)::

    clock_report: flops pins 7525 latency early min 348.4, late mean 415.5, late max 423.7 ps
    clock_report: partitions pins 8 latency early min 352.2, late mean 425.6, late max 429.4 ps
    clock_report: registers within 14.0 ps of their mean late arrival 415.5 ps (window 30.0 ps)
    PASS clock-report pdcch_top: latency 348.4 to 429.4 ps, registers within 14.0 ps of the mean
    clock_report: registers within 13.7 ps of their mean late arrival 183.9 ps (window 30.0 ps)
    PASS clock-report pdcch_part: latency 149.5 to 197.5 ps, registers within 13.7 ps of the mean

In release 1.1 the top's registers were within 30.0 ps, the partitions' clock pins at the edge.
``flow/common/cts_post.tcl`` (``CTS_BLOCK_BALANCE``, top) now drives each partition's clock pin from
its own tree buffer or from one stage up, whichever brings the pin's slow-corner latency nearer the
registers' mean. The report counts the partitions' registers through their pins, at the pin's
latency plus the 153 to 192 ps inside the partition's view. They now arrive 3.8 to 13.9 ps after
the mean (a late spread of 10.1 ps among the eight pins), and the register farthest from the mean
is 14.0 ps from it, which leaves 16.0 ps of the window. The stopped run of a7a64ae, with the same
tree stage, read 16.3 ps. The partition's own report holds its registers within 13.7 ps.

Static drop
-----------

At 1.0 times the power case each level has its share (0.5% partition, 1.9% top), and the flat
check judges the hierarchy as a whole at 1.25 times the power against the specification's 3%:

.. list-table::
   :header-rows: 1

   * - Drop
     - Limit
     - VDD
     - VSS
     - Release 1.1 (VDD, VSS)
   * - Partition, sign-off ``ir``
     - 0.5%
     - 0.458%
     - 0.488%
     - 0.458%, 0.488%
   * - Top, sign-off ``ir`` (VDD open, tool item)
     - 1.9%
     - 2.02%
     - 1.82% (passes)
     - 3.89%, 4.59%
   * - Top, ``make ir-top``
     - 1.9%
     - 0.29%
     - 0.29%
     - 0.75%, 1.30%
   * - Whole hierarchy, ``make ir-flat``, at 1.25 times the power
     - 3%
     - 2.40%
     - 2.50%
     - 4.4%, 5.4% (working build, not a release run)

Sign-off's top drop::

    fail drop/VDD: 2.0164 % (at most 1.9), 14.1 mV at u_part0 (92.655, 245.127)
    (VSS: 1.82 %, 12.8 mV at u_part7 (633.327, 64.157); pass)

and the project checks::

    ir-top: partition 74.44 mW a copy, top cells 8.94 mW, 2752 supply strap pieces of about 5.4 um, limit 1.9 %
    PASS ir-top VDD: 0.29 % (at most 1.9), 2.1 mV at u_part1 (272.8470, 245.1270)
    PASS ir-top VSS: 0.29 % (at most 1.9), 2.0 mV at u_part6 (453.0870, 64.1570)
    ir-flat: 8 copies of pdcch_part (4 R0, 4 MX), 35773 top and 428456 partition instances, 765790 fillers, decaps and taps left out
    ir-flat: at 1.25 x power: each copy 93.05 mW, its 8 register files 72.69 mW in the ratio of their fixed figures and the rest by cell area; top cells 11.17 mW by cell area; limit 1.25 x (0.5 + 1.9) = 3 %
    PASS ir-flat VDD: 2.40 % (at most 3), 16.8 mV at u_part0/g_buffer[1].u_buffer.u_macro (101.854, 288.690), 755.6 mW; 716 s, 9.0 GB peak
    PASS ir-flat VSS: 2.50 % (at most 3), 17.5 mV at u_part7/g_buffer[0].u_buffer.u_macro (624.170, 20.210), 755.6 mW; 708 s, 9.0 GB peak

The two per-level figures that sign-off gives add to 2.48% VDD and 2.31% VSS at 1.0 times the
power, 3.10% and 2.89% at 1.25 times; with ``make ir-top`` in place of sign-off's top they add to
0.75% and 0.78% (0.94% and 0.97% at 1.25 times). The flat figure lies between them: sign-off's
top injects each partition's current at one column, which is pessimistic, and ``make ir-top`` ties each partition's pin pieces through
1 mOhm, so that the partition acts as an ideal plane behind its pins, which is optimistic. The
flat check spreads the current where the partition's cells and register files draw it, through
the partition's own M5 and M6 grid, and so counts the two levels' drops where they add.

The sign-off drop peaks at the four outer partitions' centres (14.1 mV) and is 10.1 to 10.5 mV at
the inner four. At each centre the current enters the M6 pin at its middle and flows 0.73 um along
it to the nearest M7 VDD strap, and 0.22 um to the nearest VSS strap, which is why VDD reads higher
than VSS there. With the 5 um mesh (stopped run) sign-off read 1.98% and 1.76%.

The flat check fails when the top's M8 to M9 via arrays are given one cut each (``make
ir-flat-bad``, seen in this release's work on release 1.1's layout: 7.64% VDD and 11.47% VSS).

Footprint against release 1.1
-----------------------------

Release 1.1 was built from its commit (53a38f6, ``make views-part views-patch`` on a clone of it,
with its patched top) on the same machine in the same session, and ``make footprint`` compared it
with this release's layouts and abstracts (``FOOTPRINT_REF`` set to the copied files). It ran on the
working build of commit 993ca4c, whose final DEFs equal this run's byte for byte (sha256
82fe3cb8e75c1fd5... for the partition, 2ea9a9faa96bd92c... for the top)::

    PASS footprint pdcch_part: die 175.230 x 117.450 um, 507 signal pins, 86 supply pin shapes, order equal
    FAIL footprint pdcch_top: 2 differences; die 725.922 x 309.150 um, 568 signal pins, 241 supply pin shapes, order equal
        LEF supply pin VDD: 58 shapes in the reference, 120 shapes now
        LEF supply pin VSS: 58 shapes in the reference, 121 shapes now

Outline, ports, signal pins (layer and rectangle) and pin order equal release 1.1's at both levels.
The partition's supply pins are unchanged too. The top's supply pins are its M9 mesh straps, and
the mesh now has a pair every 6 um in place of every 12.5 um, so they are 120 VDD and 121 VSS
shapes where release 1.1 had 58 of each. This follows from the flat drop (below, and ``doc/spec.rst``,
Power grid and IR drop): the chip's bumps land on the same straps and no other pin moves. The check
fails on a partition DEF with one pin moved by one and a half pin pitches (``make footprint-bad``,
run in this session).

Tests
-----

The RTL is release 1.1's, unchanged. The bench gained three tests for partition mutants that
run 012 listed as observable, and a check of the clock ratio that one top survivor's argument rests
on (commits 5360b42 and 0446e79, ``tb/README.rst``):

- ``tests/cases/punctured``, a case made by the reference model and streamed in the ``highsnr``
  run: L1 decodes whose word depends on the exact step-0 start metrics and on punctured entries of
  0. It kills ``branch_metric.sv:48`` (``sum[4]`` stuck at 0) and ``dematch_engine.sv:299`` (a
  constant bit inverted in the filler lane).
- The ``apb`` run holds 56 all-zero decodes behind a low ``dci_ready`` until the last checked
  record waits in a CRC unit of array 0, then disables its RNTI, and every record must still
  report it. It kills ``crc_check.sv:97`` (``phase == COMPARE`` stuck at 1).
- Every run fails if a ``tck`` phase holds fewer than four ``clk`` edges, the condition that the
  MBIST crossings rely on and that the top's survivor ``mbist_crossing.sv:68`` is argued from. It
  failed once with ``+period_ns=6`` on the ``mbist`` run.

The fourth, ``context_scheduler.sv:185`` (``filled[6]`` stuck at 1 in ``older``), still survives:
it changes only which of two ready contexts decodes first, and so the order of DCI records. The
interface's order rules (``doc/interface.rst``, DCI output) bind only the completion records and let
DCI records leave in any order, and the mutant makes decoding no slower, so neither an order check
nor a cycle bound can catch it.

Mutants in this run (sign-off ``mutants``):

::

    pdcch_part: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                85 % (at least 70), 17 of 20 control mutants caught
    pdcch_top:  28 of 30 and 19 of 20 control mutants caught (both bars passed)

In run 012 the partition caught 26 of 30 and 16 of 20, the top 28 of 30 and 19 of 20.

Survivors, with the reason each survives (reasons marked "reasoning" were not proved):

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why it survives
   * - partition
     - ``surv_ram.sv:64``, capture-gate clock inverted at the macro's write clock
     - No word is read and written in the same cycle (reasoning).
   * - partition
     - ``dematch_engine.sv:101``, ``carrier[0]`` stuck at 0
     - The top never reads the cancel record's carrier field (reasoning).
   * - partition (control)
     - ``mbist_collar.sv:127``, ``!rst_n`` stuck at 0 (``bist_fail``)
     - ``bist_en`` always arrives with ``bist_clear`` (reasoning).
   * - partition (control)
     - ``context_scheduler.sv:185``, ``filled[6]`` stuck at 1 (``older``)
     - Observable only as the order of DCI records, which the interface leaves free; it makes
       decoding no slower.
   * - partition (control)
     - ``context_scheduler.sv:152``, ``filled[4]`` stuck at 0 (``state``)
     - Needs a half filled and started in the same cycle (reasoning).
   * - top
     - ``carrier_table.sv:352``, case match ``2'd0`` stuck at 1 (``u_table.sum``)
     - The low sum is computed again from unchanged inputs, so the stored value is the same
       (reasoning, not proved).
   * - top
     - ``mbist_crossing.sv:68``, ``toggles_late[1]`` inverted (``prog_data``)
     - Differs only if ``tck`` ran faster than ``clk``; every bench run now fails if a ``tck`` phase
       holds fewer than four ``clk`` edges, which shows the argument's condition on every run.
   * - top (control)
     - ``mbist_collar.sv:133``, ``mismatch & ~bist_fail`` stuck at 1 (``bist_fail_addr``)
     - The address is read only in the cycle a new fail is flagged (reasoning).

No bench assertion shows the partition's "reasoning" survivors' arguments on every run: each argument
is about signals inside the partition that the bench, which drives the top, does not see.

Pictures
--------

``runs/pictures/`` holds this run's pictures, drawn from the clean clone's build (``make
pictures-part pictures-top``): ``pdcch_part_routed.png`` and ``pdcch_top_routed.png``, the placed
pictures, and ``pdcch_part_spares.png`` and ``pdcch_top_spares.png``, maps of the spare clusters
(red) and the keep-out boxes and corridors (blue) from the final DEFs (``scripts/spare_map.py``).
The partition's pictures equal those drawn from the working build before this run, byte for byte.

Not run and open
----------------

- ``signoff run --release`` was not run on either level: the top has an open item, which fails the
  release bars.
- No metal-only fix was made. Release 1.1's change was counted against the spares in reach, not
  replayed as a metal fix on this layout, so the cost of its paths through spares is untried
  (``doc/design_review.rst``, R34). The patch stage (``make patch-top``) was run on this release's
  routed top in the working build of commit 993ca4c with the current RTL on both sides: its plan
  was empty and it reported "0 cells added, 0 removed, 0 resized, 0 moved, 0 nets routed again",
  with the eight chains at 957 to 958 flops. It was not run with a changed RTL.
- No chip-level placement of the sensor or trial route of the corridors was made; the sensor's
  supply stays open (R32).
- ``make ir-top`` ties each partition's pin pieces through 1 mOhm, so each partition acts as an ideal
  plane behind its pins and its top share is optimistic; ``make ir-flat`` models the partitions'
  own grids and is the figure for the target as a whole.
- Before this run's own figures, ``make ir-top`` and ``make ir-flat`` were run on the working build
  of 993ca4c (the same final DEFs), with the top's power from a sign-off run of ``power`` and
  ``ir`` alone; they gave the same figures as this run.
