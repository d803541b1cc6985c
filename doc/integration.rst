Integration notes
=================

``pdcch_top`` goes to chip integration as one hard block with a die of
725.92 x 309.15 um, the outline fixed at RTL freeze (``spec.rst``, RTL
freeze). It holds eight placed copies of the hardened partition ``pdcch_part``
(175.23 x 117.45 um), four above a 64 um spine in orientation R0
(``u_part0`` to ``u_part3``, west to east) and four below it in MX
(``u_part4`` to ``u_part7``), so that every partition's port edge faces the
spine. The 64 register-file macros sit inside the partitions. The block has
one supply domain, three clocks asynchronous to each other and a TAP of its
own. Its ports, registers and reset behaviour are specified in
``interface.rst``. The partition is handed off as well, because the top's
views are built on its views and timing across the hierarchy needs both.

The figures below name their run. Record 014 (``runs/014-release-1-3.rst``)
is one ``make signoff`` on a clean clone of commit 384b882, which built
release 1.3's layouts of both levels, signed them off and ran the project
checks (the top's sign-off run again in the same clone); records 013 and 011
did the same for releases 1.2 and 1.0.

The kit gives the register files a typical Liberty view only, which stands in
at SS and FF with a 10% derate. Figures marked *est.* rest on that view.

Ports of the top
----------------

A budget is the delay allowed outside the block. It counts from the clock's
mean arrival at the level's registers, so the chip's flops at these ports
should be clocked near that arrival (see Clocks), or the difference must come
out of the budget. The minimum outside delay is 0 for every port. Inputs are
driven by a BUFx2 and outputs load 4 fF, except the DCI outputs at 15 fF.
Budgets are those of ``constraints/pdcch_top/func.sdc``, equal in the
``capture`` and ``mbist`` modes. In ``shift`` every port has 4 ns of the
10 ns cycle.

===========================================  ===  =====  ============  ====
Ports                                        Dir  Clock  Budget        Edge
===========================================  ===  =====  ============  ====
``clk``, ``tck``                             in                        west
``pclk``                                     in                        east
``rst_n``, ``trst_n``                        in   async  none          west
``presetn``                                  in   async  none          east
``s_axis_tdata[127:0]``, ``s_axis_tvalid``,  in   clk    450 ps        west
``s_axis_tlast``, ``s_axis_tuser[5:0]``
``s_axis_tready``                            out  clk    450 ps        west
``dci_data[127:0]``, ``dci_valid``           out  clk    500 ps        east
``dci_ready``                                in   clk    500 ps        east
``apb_paddr[11:0]``, ``apb_psel``,           in   pclk   4.5 ns        east
``apb_penable``, ``apb_pwrite``,
``apb_pwdata[31:0]``
``apb_prdata[31:0]``, ``apb_pready``,        out  pclk   4.5 ns        east
``apb_pslverr``, ``irq``
``tms``, ``tdi``                             in   tck    9 ns          west
``tdo`` (falling edge)                       out  tck    9 ns          west
``scan_in[103:0]``                           in   clk    400 ps        west
``scan_out[103:0]``                          out  clk    200 ps        west
``scan_en``, ``test_mode``                   in          set per mode  west
===========================================  ===  =====  ============  ====

Pins are on M4 and M6. The reset pins have no budget, so their paths to the
synchronizers and to the two gated outputs are bounded at 1.0 ns from the
clock's source instead. The scan budgets outside ``shift`` only keep those
paths timed, since the chains shift at the test clock.

Ports of the partition
----------------------

Every partition port is on ``clk`` and is registered inside at the port, and
``rst_n`` is a synchronous reset from the spine. 400 ps of each cycle are
left outside for the top's flop and the spine wire
(``constraints/pdcch_part/func.sdc``, equal in ``capture`` and ``mbist``), and
4 ns in ``shift``. Each chain leaves through a lockup latch that opens on the
falling edge, so ``scan_out`` keeps only 200 ps. All pins are on M5 along the
spine edge (south in R0). Inside ``pdcch_top`` the spine pipeline meets these
budgets, so only a reuse of the partition's views depends on them.

============================================  ===  ============
Ports                                         Dir  Budget
============================================  ===  ============
``sb_valid``, ``sb_first``, ``sb_abort``,     in   400 ps
``sb_data[127:0]``
``ds_valid``, ``ds_data[28:0]``               in   400 ps
``ds_engine_release[1:0]``,                   out  400 ps
``ds_half_release[7:0]``
``res_in_valid``, ``res_in_data[127:0]``,     in   400 ps
``res_out_ready``
``res_in_ready``, ``res_out_valid``,          out  400 ps
``res_out_data[127:0]``
``cfg_valid``, ``cfg_addr[3:0]``,             in   400 ps
``cfg_data[15:0]``, ``rst_n``
``bist_en``, ``bist_valid``, ``bist_write``,  in   400 ps
``bist_down``, ``bist_inv``,
``bist_index[6:0]``, ``bist_bg[2:0]``,
``bist_clear``
``bist_fail``, ``bist_fail_macro[2:0]``,      out  400 ps
``bist_fail_addr[6:0]``
``scan_in[11:0]``                             in   400 ps
``scan_out[11:0]``                            out  200 ps
``scan_en``, ``test_mode``                    in   set per mode
``clk``                                       in
============================================  ===  ============

Clocks
------

=========  ==================  =======  ========================================
Clock      func, capture,      shift    Domain
           mbist
=========  ==================  =======  ========================================
``clk``    1.0 ns (1 GHz)      10 ns    decode logic of both levels, MBIST
``pclk``   10 ns               10 ns    APB slave and its side of the crossing
``tck``    20 ns               10 ns    TAP and its side of the MBIST crossing
=========  ==================  =======  ========================================

Setup uncertainty is 30 ps and hold 10 ps in every mode. The APB and MBIST
crossings use request and acknowledge with the data held stable, so they are
bounded at 1.0 ns with no hold check, and the chip needs no phase relation
between the clocks in mission mode. The partition has ``clk`` only.

Each level's views start at its clock pins with no source latency, so the
chip's own insertion delay to ``clk`` adds to the figures below. They come from
``make clock-report`` (record 014), at the typical corner with the 5%
derates.

========================================  ==============  =========================================
Clock pins                                Latency (ps)    Note
========================================  ==============  =========================================
the top's own registers (7,525)           380.8 to 464.4  late mean of all 454.3, all within 17.3 ps
``clk`` of ``u_part0`` to ``u_part7``     210.1 to 250.0  slew 6.9 to 7.4 ps
registers inside the partitions,          376.1 to 465.3  166.1 to 215.3 ps inside the
through those pins                                        partition's view
the partition's flops, from its own       165.1 to 213.1  the partition alone, late mean
``clk`` pin                                               200.0
the partition's register files, likewise  192.0 to 235.7  *est.*, behind their port clock gates
========================================  ==============  =========================================

The top's tree drives each partition's ``clk`` pin from its own buffer or from
one stage up, whichever brings the registers behind the pin nearer the mean
of the top's registers (``flow/common/cts_post.tcl``), so that the window
holds them with room: in release 1.1 they arrived 30.0 ps after the mean, at
the window's edge.

The top's sign-off run of release 1.0 (record 011) gives the mean register
arrival of each clock at SS, TT and FF: ``clk`` 524.7, 398.4 and 327.5 ps,
``pclk`` 126.6, 96.2 and 78.8 ps, ``tck`` 183.3, 140.6 and 116.7 ps. Its
partition run gives 260.0, 192.7 and 155.5 ps for ``clk``. These were not
taken again for releases 1.2 and 1.3.

``trst_n`` is released only when the TAP is to be used. While it is low MBIST
never starts (``mbist.rst``).

Keep-outs and sensor access
---------------------------

Each partition reserves a 14 x 14 um box for the thermal sensor and process
monitor at the west corner of its spine edge, (1.08, 1.08) to (15.08, 15.08) um
in its own coordinates. Nothing is placed there. The chip places the sensor
and wires it, since it is not part of the block, and both levels leave its
wires a path on M1 to M4:

- The partition has no shapes on M1 to M4 (or V1 to V3) from (0, 0) to
  (15.08, 15.08) um, the box with a 1.08 um apron out to its spine edge and
  its west edge. Its M5 and M6 pass over.
- The top has a sensor corridor 0.8 um high along each spine edge, over the
  whole die width: y = 185.65 to 186.45 um under the upper row of partitions
  and y = 122.45 to 123.25 um over the lower row. The corridors hold no cells
  and no top shapes on M1 to M4, and each partition's apron opens onto one of
  them. Its M5 and above pass over.
- Both abstracts leave the boxes, aprons and corridors open on M1 to M4 and
  obstruct the rest of those layers. The top's ``.keepout`` file lists the
  eight boxes with their aprons in the top's coordinates, then the two
  corridors.

The chip enters a corridor at the top's west or east edge on M2 or M4, runs
along it and turns up (M3) into the box of each partition of that row. What
the chip must do:

- place the sensor inside the top's outline, in the box, which its placer
  must accept as an opening in the top's abstract on M1 to M4 (not tried
  with a chip-level tool here);
- keep the sensor's layout on M4 and below, and its devices clear of the
  box edge, where the partition's cells start;
- use about 15 M4 and 20 M2 tracks a corridor (about 8 wires for each
  sensor of a row), for low-rate digital signals, and route no other chip
  net through the corridors;
- bring the sensor's supply itself. The box has no supply shapes, and a
  supply through the corridor drops too much over its length (open item).

The top's ports stop 1 um short of each corridor on the west and east edges,
and the top's own wires are kept off M2 to M4 over each partition's opening.
``make check-keepout`` checks
both abstracts, the open path from a die edge to every box, and both final
layouts for cells and shapes inside the clear regions; it fails on release
1.1's abstracts, which gave the sensor no way out.
``scripts/keepout_table.py`` gives the regions in the top's coordinates from
the top's final DEF:

.. list-table:: Sensor boxes and corridors in the top's coordinates (records 013 and 014)
   :header-rows: 1

   * - Region
     - Orientation
     - x1 (um)
     - y1 (um)
     - x2 (um)
     - y2 (um)
   * - ``u_part0`` box
     - R0
     - 6.120
     - 187.530
     - 20.120
     - 201.530
   * - ``u_part1`` box
     - R0
     - 186.312
     - 187.530
     - 200.312
     - 201.530
   * - ``u_part2`` box
     - R0
     - 366.552
     - 187.530
     - 380.552
     - 201.530
   * - ``u_part3`` box
     - R0
     - 546.792
     - 187.530
     - 560.792
     - 201.530
   * - ``u_part4`` box
     - MX
     - 6.120
     - 107.370
     - 20.120
     - 121.370
   * - ``u_part5`` box
     - MX
     - 186.312
     - 107.370
     - 200.312
     - 121.370
   * - ``u_part6`` box
     - MX
     - 366.552
     - 107.370
     - 380.552
     - 121.370
   * - ``u_part7`` box
     - MX
     - 546.792
     - 107.370
     - 560.792
     - 121.370
   * - north corridor
     - 
     - 0.000
     - 185.650
     - 725.922
     - 186.450
   * - south corridor
     - 
     - 0.000
     - 122.450
     - 725.922
     - 123.250

Each box's clear region adds the 1.08 um apron on its west side and on its
spine side, which meets the corridor: for ``u_part0``, x = 5.04 to 20.12 um
and y = 186.45 to 201.53 um, and for ``u_part4``, y = 107.37 to 122.45 um.

Supplies
--------

There is one domain, VDD and VSS, with no switched or retained supply.

- Partition (``flow/pdcch_part/pdn.tcl``). M1 and M2 followpins and M5 and M6
  straps, with M5 straps over each macro down to its M4 rails. The supply pins
  are the M6 straps, 43 for VDD and 43 for VSS, running east to west over the
  whole core (0.288 um wide, a pair every 2.7 um). Signals use M1 to M6.
- Top (``flow/pdcch_top/pdn.tcl``). The spine has the partition's grid. M7
  straps (0.544 um, a pair every 5.4 um) run north to south and drop onto the
  partitions' M6 pins. An M8 (east to west) and M9 (north to south) mesh of
  1.96 um straps, 1.04 um apart and a pair every 6 um, carries the supply
  from the bumps, and its M9 straps are the block's supply pins, 120 for VDD
  and 121 for VSS
  (release 1.1: 1.6 um straps, a pair every 12.5 um, 58 for each net).
  Signals use M1 to M7.
  The abstract obstructs M1 to M9 apart from the keep-outs and corridors.

Power
-----

Both figures are for sustained decode, the workload run from the edge that
takes the first soft bit to the edge that takes the last record (18,296
cycles of ``+test=workload``), at the typical corner, 0.70 V, with activity
from a run without cell delays, so glitch power is left out. Each register
file port is clocked only in the cycles in which it is used (``spec.rst``,
Register file clocks).

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Made by
   * - ``pdcch_part``, one copy
     - 47.55 *est.*: register files 27.87 (14.0 of it the fixed figures),
       flops 8.34, other logic 7.99, clock tree 3.35 (spare cells draw
       leakage only)
     - the partition's sign-off run (record 014)
   * - ``pdcch_top``, whole block
     - 390.29 *est.*: the eight copies at 47.55 each, 380.39, and the top's
       own logic 9.90 (flops 4.44, other logic 1.70, clock tree 3.77)
     - the sign-off power check of the top (record 014), with every pin
       annotated

Release 1.2 gave 74.44 and 604.45 mW over the whole workload run, with every
register file port clocked in every cycle. All-macro MBIST, counted the same
way over its first March C-, draws 39.28 mW a partition, 0.83 of decode
(``signoff/pdcch_part_mbist.toml``, record 014), and ``make mbist-power``
finds 0.79 for the die, so decode is the power case for the IR limit. With
``test_mode`` at 1 every port gate is open, so a scan pattern clocks every
macro on every edge.

Static IR drop
--------------

The specification allows 3% static drop per rail at 1.25 times the higher of
sustained decode and all-macro MBIST power. Static drop is linear in current,
so at 1.0 times that power the limit is 2.4%, counted from the bumps. The
locked limits share it as 1.9% in the top's mesh, from the bumps to the
partition pins, and 0.5% inside each partition, from its M6 pins to the
followpins. The drop in the package and above the bumps is not included.
Percentages are of the 0.70 V typical supply. Every drop below rests on the
register files' power and is *est.*

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - VDD
     - VSS
     - Made by
   * - partition
     - 0.5%
     - 0.209%
     - 0.223%
     - the partition's sign-off run (record 014)
   * - top
     - 1.9%
     - 1.29%
     - 1.17%
     - the sign-off drop analysis of the top (record 014)
   * - top
     - 1.9%
     - 0.19%
     - 0.19%
     - ``make ir-top``, record 014 (optimistic, below)
   * - sum of the shares, with sign-off's top
     - 2.4%
     - 1.50%
     - 1.39%
     -
   * - whole hierarchy, flat, at 1.25 times the power
     - 3%
     - 1.24%
     - 1.28%
     - ``make ir-flat``, record 014

The sign-off analysis injects a hardened block's current at the middle of each
of its supply pin shapes. The partition's straps span the whole block, so each
copy's current enters the top's grid along one column, at the nearest M7
strap of each net, and the drop peaks at the partitions' centres. Until
release 1.2 this left the top's VDD drop over 1.9% (2.02% at 604 mW) as an
open tool item. At release 1.3's power sign-off's own figure passes, so the
item is closed, though the model still concentrates each partition's current
as before. ``make ir-top`` runs the same
layout, bumps, powers and limit with the partition's straps cut into 5.4 um
pieces, the M7 strap pitch, so that the current enters along the straps as
the partition draws it; it ties the pieces of each pin through 1 mOhm, so each
partition acts as an ideal plane behind its pins, and its figure is
optimistic. ``make ir-flat`` is the project's figure for the target as a
whole: the top's grid and bumps with every partition copy's own grid (placed
and mirrored as in the top), each partition's register files drawing their
share of its power where they sit and its cells the rest by area, and the
top's cells by area, at 1.25 times the power case against 3%. It fails with
one-cut M8 to M9 vias (``make ir-flat-bad``).

Bump map
--------

``scripts/bump_sources.py`` lays 90 bumps on a 50 um grid centred on the die,
15 columns at x = 12.96 + 50\ *i* um and 6 rows at y = 29.575 + 50\ *j* um,
VDD where *i* + *j* is even and VSS elsewhere, so the nets alternate in both
directions (45 of each). The package is not given, so we assume 16 um pads.
Sign-off takes a source point every 4 um along each M9 strap under a pad, and
the script writes them into the generated block of
``signoff/pdcch_top.common.toml`` from the top's final DEF (``make bump-check``
compares the two).

The M9 straps of one net repeat every 6 um and VSS lies 3 um from VDD, so
every pad lands on at least two straps of its net: 30 pads of each net on
three and 15 on two, which gives 480 VDD points and 480 VSS points. In
release 1.1 (a pair every 12.5 um) each VSS pad landed on one strap. The chip
must put its bumps on these sites, and the drop must be run again once the
package fixes the pad size and position.

Test
----

=========  ===============  =============  ==============================
Mode       ``test_mode``    ``scan_en``    Clocks
=========  ===============  =============  ==============================
func       0                0              ``clk`` 1 ns, ``pclk`` 10 ns,
                                           ``tck`` 20 ns
shift      1                1              all three at 10 ns, the
                                           top's ``rst_n`` held at 1
capture    1                0              as func
mbist      0                0              as func
=========  ===============  =============  ==============================

These are the ``set_case_analysis`` settings of ``constraints/*/*.sdc``,
equal at both levels. ``scan_en`` enables the logic's clock gates and selects
the scan inputs. In the partition ``test_mode`` opens the register files' port
clock gates, so every macro is clocked on every shift and capture edge; it must
be 0 in MBIST, or every port's clock runs and MBIST no longer exercises the
gates' enables.

The chains are mux-D with SDFHx1 flops, whose QN output inverts along the
chain, so patterns must follow the netlist's chain order. A DLLx1 lockup latch
sits at each chain's exit and where a chain changes clock tree. Every
``scan_out`` bit is gated with ``scan_en``, so it stays low in mission mode.

=================  ==================  ======  ==========  ===================================
Chains             Ports               Flops   Length      Made by
=================  ==================  ======  ==========  ===================================
top, 8             ``[7:0]``           7,658   957 to 958  the top's scan stitch in placement
partition *p*, 12  ``[12p+19:12p+8]``  9,575   797 to 798  the partition's scan stitch in
                                                           placement, ``make check-floorplan``
all, 104           ``[103:0]``         84,258              ``make scan-check-top``, current
                                                           layout, every chain shifts
=================  ==================  ======  ==========  ===================================

Ports are bits of ``scan_in`` and ``scan_out``, and the flops are those of
one copy for the partition. The top's chains 0 and 1 hold six more lockup
latches where they change clock tree. Each level's chains are within 2% of its
own mean. The block has no
boundary-scan cells, so a chip boundary-scan chain passes it by. The TAP
(``tms``, ``tdi``, ``tdo``, ``tck``, ``trst_n``) can be chained with others or
given its own pins. Running MBIST is described in ``mbist.rst``.

Hand-off views
--------------

``make handoff`` collects both levels in ``build/handoff`` with a
``MANIFEST.sha256`` of every file.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the level's layout, the top's with the eight partitions merged
   * - LEF
     - abstract with the keep-outs open on M1 to M4, and a ``.keepout`` file
       with the boxes (one for the partition, eight for the top)
   * - Liberty
     - slow (SS 0.63 V 100 C), fast (FF 0.77 V 0 C) and typical (TT 0.70 V
       25 C), each written in a session of its own from the routed database
       and the ``func`` constraints, the top's with the partition's Liberty of
       the same corner. Arcs through the register files are *est.*
   * - Netlist
     - Verilog with the scan chains, macros and partitions as cells
   * - SPEF
     - one file from the routed database, which stops at the partition pins
   * - SDC
     - ``func``, ``shift``, ``capture`` and ``mbist``, written to stand alone
       with each port delay tied to its reference register pin

Flat timing therefore needs both levels' netlists and SPEF. ``make
flat-timing`` met all four modes at SS and FF (setup +20.8 ps, hold +5.4 ps,
record 014).

``make handoff`` wrote the stand-alone constraints and read each level's views
back in a plain session for each mode, and both passed (record 014).

The register files come from the kit without layout, so the GDS cannot hold
them, and chip DRC and LVS must treat them as black boxes. Nothing in the
design relies on a read and a write of one address in the same cycle.

The README gives the current sign-off state of both levels.
