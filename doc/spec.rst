Sunbittern-PDCCH specification
==============================

Sunbittern-PDCCH is the LTE PDCCH blind decoder of a 5G handset modem. It
takes the control-region soft bits of up to 32 EN-DC anchor carriers, hashes
each carrier's search spaces, decodes every candidate (tail-biting
convolutional code, rate 1/3, constraint length 7) and reports each DCI whose
CRC matches one of eight RNTIs. The kit is ASAP7 and the clock 1.0 GHz, signed
off at SS 0.63 V 100 C with 5% OCV, and hold also at FF.

The design has two levels:

- ``pdcch_part``, a hardened partition placed eight times (``u_part0`` to
  ``u_part7``). It contains the de-matching engines, four candidate buffers,
  the ACS arrays with their survivor memories, traceback and CRC check, and
  one stop of the result collection chain.
- ``pdcch_top``, the spine between the two rows of partitions. It contains the
  APB slave and its crossing, the carrier table and hashing, the dispatcher,
  the spine pipeline, the DCI result queue, the MBIST controller and the TAP.

What is seen at the ports and registers is specified in ``interface.rst``, the
bit-exact decoding in ``algorithm.rst`` and the module contracts in
``microarchitecture.rst``. This document gives the plan behind them and
derives its sizes and margins.

Main sizes
----------

==================  ====================================================
Item                Value
==================  ====================================================
Partitions          8, each with two engines and ``ARRAYS`` = 2 ACS arrays
Macros              64, each partition 4 fakeregfile_64x64 and
                    4 fakeregfile_128x64
Cells               partition 45,571, top 18,905, about 383,000 in all
                    at synthesis (first estimate 27,000, 16,000 and
                    232,000, see Size of record)
Partition outline   175.23 x 117.45 um at RTL freeze (planned about
                    140 x 93 um)
Die                 725.92 x 309.15 um at RTL freeze (planned about
                    610 x 256 um)
Path metrics        12 bits, compared modulo 4096
Decode goal         1,408 decodes in at most 23,000 ``clk`` cycles
MBIST               8,960 cycles plus fewer than 100 of start and drain
==================  ====================================================

``ARRAYS`` (``rtl/pdcch_pkg.sv``) may be set from 1 to 3. Throughput scales
with it, and every array brings two survivor memories.

Size of record
--------------

The first estimate gave a partition 27,000 cells (arrays 16,000, engines
7,000, collars 2,000, the rest 2,000) and the top 16,000, so
8 x 27,000 + 16,000 = 232,000 in all. Synthesis gives far more, and the counts
below replace that estimate as the plan of record.

==============  ==============  =========  ===============
Level           First estimate  Synthesis  After routing
==============  ==============  =========  ===============
Partition       27,000          46,142     54,395
Top, own cells  16,000          19,120     36,135
All levels      232,000         388,256    471,295
==============  ==============  =========  ===============

A synthesis count is the standard cells of the level's netlist, and a routed
count is the components of its final DEF less fillers, decaps and tap cells.
Neither includes the macros or the partitions. Both are sign-off figures
(``synth_cells``, ``placed_cells``) from the runs of both levels in
``runs/015-release-1-4.rst``. The routed counts include the spare cells
(2,162 a partition, 4,416 at the top). The total counts every partition copy,
8 x 46,142 + 19,120 at synthesis. The sign-off's own figure for all levels,
387,726, leaves out buffers and tie cells.

Two things set the size.

- ``ARRAYS`` stays at 2. With one array a partition synthesizes to 33,394
  cells, but eight arrays would need about 37,000 cycles for the 1,408
  decodes against the goal of 23,000, and a partition would keep six macros,
  48 in all against 64 (``runs/001-first-synthesis.rst``).
- The de-matching engine is 8,436 cells against about 3,500 planned, and the
  two engines carry 9,900 of the partition's 18,600 excess. The rotation by
  K mod 16, the variable line taps and the lane adders cost about 1,270, 560
  and 670 cells, and the 1,925 flops alone are over half the plan. The
  variants costed in ``runs/002-engine-area.rst`` put a realistic floor at
  6,500 to 7,500 cells, so the engine stays as built. The two Viterbi units
  (11,101 cells each) take 6,200 more than the arrays' 16,000, and the result
  queue, context scheduler, crossbar and port registers about 2,800 more than
  the rest's 2,000.

The count is what the frozen RTL synthesizes to, with nothing added or removed
to move it. The outlines at RTL freeze (below) follow from it. Every count
stays under the locked limits of 54,000 cells for the partition and 32,000 for
the top.

Decode flow
-----------

1. A carrier arrives on the AXI4-Stream input as one packet in CCE order,
   16 LLRs a beat, with ``s_axis_tuser[5]`` on its first beat. The beat map is
   in ``interface.rst`` (Soft-bit stream).
2. When the port accepts the first beat, the dispatcher copies the carrier's
   table entry, whose hashing was done when software wrote it (an entry still
   being hashed is copied once the hashing ends). It then expands the 22
   locations at two sizes each into at most 44 decodes. Unmonitored levels and repeated
   locations are dropped as ``algorithm.rst`` (Search spaces) states.
3. Before the first soft bit of a decode passes, the dispatcher issues its
   descriptor to a partition with a free engine and a free candidate-buffer
   half, and sets its own busy bits for both. It holds ``s_axis_tready`` low
   while the next beat is needed by a decode that has neither. Every beat is
   broadcast once along the spine to all eight partitions.
4. The engine takes its candidate's lanes, combines the repetitions into its
   3K-entry array, and unloads it sub-block de-interleaved into the half, 32
   words in 32 cycles. It then pulses its engine release.
5. A context hands a full half to a free ACS array, oldest first. An array runs
   K + 128 ACS steps and writes the decisions of the last 128 into one
   survivor memory. Traceback of that candidate then reads the memory while
   the array starts the next candidate on its other survivor memory.
6. The CRC check compares the de-masked parity with the eight enabled RNTIs.
   Every decode retires through the partition's result queue as a hit record,
   a no-hit marker or a cancel record, and the collection chain carries the
   eight queues to the top.
7. The DCI queue forwards the hit records, drops the others, counts each
   carrier's retirements, and sends the completion record after the last.

A buffer macro has one writer and one reader at a time. The dispatcher gives
no engine a half of buffer *b* while another engine holds a half of *b*, from
descriptor issue to that engine's release pulse, and the context scheduler
never starts an array on a buffer that the other array reads. Busy state lives
only in the dispatcher, because a free level sent back through the spine
pipeline would be stale by the time it arrived.

Errors, resets and aborts are specified in ``interface.rst``. An early
``tlast`` sends ``sb_abort``, which cancels every decode not yet fully fed,
and cancelled decodes retire as cancel records so that the completion record
still comes.

Decode schedule
---------------

Per candidate an array runs N = K + 128 steps (``algorithm.rst``, Schedule).
Lap one is K steps from equal metrics, which only acquire the state. The next
128 steps are stored: K steps of lap two and then T = 128 - K steps that wrap
round the codeword again. K runs from 24 to 80, so T runs from 48 to 104, and
for K < 64 the wrap passes step 0 more than once (K = 31 gives T = 97, K = 43
gives T = 85). A wrap counter must therefore hold 104.

Traceback takes 128 steps, one a cycle, and outputs the bits of addresses
K - 1 down to 0. It overlaps the next candidate's ACS, which takes at least
24 + 128 = 152 cycles, so traceback and the CRC check are hidden and a
survivor memory is always free before the array comes back to it.

At K = 80 the ACS takes 208 cycles. The read of the first buffer word comes
4 cycles before the first branch metric, and start, last decision write and
hand-over take about 3 more, so an array needs about 215 cycles a candidate
against the 256 allowed.

Path-metric width
-----------------

Combined soft values are limited to -63 to 63, so a branch metric of three of
them lies in -189 to 189 and two branches of one step differ by at most
2 x 63 = 126 for every code bit in which they differ, or 378 in all.

The textbook bound uses only the memory. Every state is reached from every
other in m = 6 steps, so the spread of the metrics is at most 6 x 378 = 2268.
That would not fit a 12-bit modulo compare, so we count the code bits that
really differ. Let D[a][c] bound pm[a] - pm[c] over every reachable metric
vector. At the start D = 0, and one step gives

  D'[a][c] = max over predecessors p of a, min over predecessors q of c, of
  D[p][q] + 126 h,

where h is the number of code bits in which branch p to a and branch q to c
differ. This holds for every sequence of soft values, because for any values
the two branch metrics differ by at most 126 h. Iterated from zero, D reaches
a fixed point after 17 steps (the script counts the one that confirms it), with a largest entry of 1512 (8 x 189). All
three generators have their oldest tap set, so the two branches into one state
differ in all three bits, and the operands of one compare differ by at most
1512 + 378 = 1890.

``model/metric_spread.py`` computes both figures. Both are below
2^11 = 2048, so 12-bit metrics compared modulo 4096
always order the operands correctly, and the final search for the best state
is also correct. A 10-bit metric fails (design review case R9).

Throughput
----------

Sixteen arrays share the 1,408 decodes of 32 carriers, 88 each. At the
256-cycle limit that is 88 x 256 = 22,528 cycles. The workload run uses
K = 80 and K = 72 in equal numbers, about 215 and 207 cycles, so the arrays
need about 88 x 211 = 18,568 cycles. On top of this come:

- the start, until the first decodes are full (a common L8 candidate is
  36 beats, then 32 cycles of unload and 4 of read latency, about 75 cycles),
- the drain after the last ACS step (traceback 128, CRC, collection chain and
  DCI queue, about 160 cycles),
- uneven sharing of the last decodes between arrays, up to one decode time.

This gives about 19,000 cycles against the goal of 23,000, which the workload
run measures as ``FIGURE decode_cycles N`` from the first accepted beat to the
last completion record.

The input is not the bottleneck. A 64-CCE carrier is 288 beats, 9,216 beats
for 32 carriers, about half the decode time. The input therefore runs ahead
until the 64 buffer halves are full, about one and a half carriers of
decodes, and is then held by free halves to the decode rate. This back-pressure
is expected and costs nothing.

Engines can also stall the input. An engine holds a decode for 4.5L beats and
32 cycles of unload, 68 cycles at L8. Where the UE-specific space overlaps the
common one near CCE 0, up to 12 decodes take lanes from one beat and about 6
more are still unloading, about 18 against 16 engines. The input then stalls
for up to a few tens of cycles a carrier, which the filled halves hide from
the arrays.

Memories and derates
--------------------

================  ==================  ===========  ========  ==========================
Memory            Macro (1R1W)        Size (um)    Count     Use
================  ==================  ===========  ========  ==========================
Candidate buffer  fakeregfile_64x64   8.36 x 28.0  4         two halves of 32 words,
                                                             three steps a word
Survivor memory   fakeregfile_128x64  8.36 x 33.6  4         one step of 64 decisions
                                                             a word, two per array
================  ==================  ===========  ========  ==========================

Each macro sits behind its wrapper (``cand_buf_ram``, ``surv_ram``), which
contains the MBIST collar. The kit ships typical Liberty only for these
macros, so we apply a 10% derate to their arcs at every corner. Every figure
that rests on them (macro setup, access and hold, the hold buffers at their
inputs, and the power taken for the IR budget) is an estimate.

The shipped Verilog models have other ports than the LEF, so
``rtl/models`` holds our own, with the LEF's pins. The kit states no rule for
a read and a write of one address in one cycle. No function relies on one.
In mission mode a half is written only while filling and read only when full,
and the array writes one survivor memory while traceback reads the other. The
MBIST puts reads and writes in separate cycles (``mbist.rst``).

Clocks, resets and modes
------------------------

=========  ======  ==================================================
Clock      Period  Domain
=========  ======  ==================================================
``clk``    1.0 ns  all decode logic on both levels, MBIST controller
                   and collars
``pclk``   10 ns   APB slave and its side of the register crossing
``tck``    20 ns   TAP controller and its data registers
=========  ======  ==================================================

The three clocks are asynchronous to each other. APB accesses to *clk*
registers and the TAP's MBIST commands and status cross by request and
acknowledge, with the data held stable while the request is outstanding. The
partition has ``clk`` only. Setup uncertainty is 30 ps and hold 10 ps in
every mode.

===========  =======  ==============  ==================================  =================
Mode         clk      pclk, tck       Case analysis                       Use
===========  =======  ==============  ==================================  =================
``func``     1.0 ns   10, 20 ns       ``test_mode`` 0, ``scan_en`` 0      decoding
``shift``    10 ns    10, 10 ns       ``test_mode`` 1, ``scan_en`` 1      scan shift
``capture``  1.0 ns   10, 20 ns       ``test_mode`` 1, ``scan_en`` 0      at-speed capture
``mbist``    1.0 ns   10, 20 ns       ``test_mode`` 0, ``scan_en`` 0      March run
===========  =======  ==============  ==================================  =================

Each level has one SDC per mode. Port budgets are 450 ps for the soft bits,
500 ps for DCI, 4.5 ns for APB and ``irq``, 9 ns for the TAP and 4 ns for scan.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and the logic behind it resets synchronously,
because the ASAP7 scan flops have no reset pin. The TAP is the exception.
``trst_n`` resets it with no ``tck`` edge. The internal ``clk`` reset is held
32 cycles after ``rst_n`` rises, with ``s_axis_tready`` and ``dci_valid`` low
throughout, so that records from the far partitions drain before the top
restarts (review case R19). The partition gets its reset from the top as a
registered synchronous signal. What a reset of one domain alone does is
specified in ``interface.rst`` (Resets).

Partition floorplan
-------------------

The partition is a 1.5:1 rectangle at 48% utilization (cells, taps and macros
over the core), routed on M1 to M6, with every port on the long edge that
faces the spine. A 14 x 14 um keep-out (placement and M1 to M4 routing
blockage) at the west corner of that edge holds the thermal sensor and
process monitor. M1 to M4 stay clear from it out to the spine edge and the
west edge (Sensor access).

The outline comes from the area to be placed:

=============================  ============================================  ===========
Item                           Estimate                                      Area (um2)
=============================  ============================================  ===========
Macros                         4 x 8.36 x 28.0 + 4 x 8.36 x 33.6             2,060
Combining arrays               2 engines x 240 values x 7 bits, 3,360 flops  1,220
Path metrics                   2 arrays x 64 x 12 bits, 1,536 flops          560
Port registers                 about 480 flops                               175
Other logic                    about 21,600 cells at 0.09 um2                1,950
Hold buffers at macro inputs   8 macros x about 80 inputs x 5                235
Total                                                                        6,200
=============================  ============================================  ===========

Flops are counted as SDFHx1 (1.35 x 0.27 um, 0.3645 um2). At 48% the core
needs 6,200 / 0.48 = 12,900 um2, and at 1.5:1 that is
sqrt(1.5 x 12,900) = 139 by 93 um. We start from 140 x 93 um and set the
outline from the first placed run (175.23 x 117.45 um at RTL freeze, Size of
record). The keep-out takes 1.0% of that core. From release 1.3 the flow holds
that outline for the integrators' footprint (``PART_CORE_SIZE``), and the
netlist with the port clock gates fills it to 49.1% at global placement, 1.1
points over the sizing target; ``make check-floorplan`` then judges the core
against the outline and reports the utilization.

Placement, with the port edge drawn at the bottom:

- The four survivor memories stand along the north edge, two over each array,
  with their pins facing the array that owns them (R0 or MY only, so that the
  M4 pins stay horizontal).
- ACS array 0 fills the west half and array 1 the east half.
- The candidate buffers stand in the centre column, with the crossbar and
  branch-metric registers between them. The four-cycle path from buffer read
  to branch metric thus stays clear of the keep-out corner.
- The engines, port registers and result queue lie along the port edge, and
  the low-traffic pins (scan, MBIST status, reset) lie next to the keep-out.
- Each macro's pin edge keeps a channel of free rows for its hold buffers.

Top floorplan
-------------

The partitions stand in two rows of four about a spine that runs west to
east. The lower row is mirrored (MX), so that every port edge faces the spine.
Soft bits, TAP and scan enter on the west edge, DCI and APB leave on the east.
Channels between partitions and to the die edge are 10 um.

The spine width follows from its wire count, taken from the partition ports
in ``interface.rst`` as if every bus crossed one cut:

==================================================  =====
Bus                                                 Wires
==================================================  =====
Soft-bit broadcast (valid, first, abort, 128 data)    131
Descriptors (29 data, a valid per partition)           37
Release pulses (8 x 10)                                80
Collection chain link (valid, ready, 128 data)        130
RNTI writes                                            21
MBIST broadcast (15) and status (8 x 11)              103
Partition scan (8 x 24)                               192
Total                                                 694
==================================================  =====

The busiest real cut, between the first and second columns, carries about
610. Only M2, M4 and M6 run west to east. Their tracks are 6 per 0.27 um row
on M2 and pitches of 48 and 64 nm on M4 and M6, about 22 + 21 + 16 = 59 tracks
a micron. We give the long buses a quarter of them, about 15 a micron, and
leave the rest to the spine's own cells, pin access and power straps. Then
694 / 15 = 46 um, and the spine is 50 um high. Its 16,000 cells fill only a
small part of 50 x 590 um, so the spine is set by wires, not cells.

The die is then 4 x 140 + 5 x 10 = 610 um wide and 2 x 93 + 50 + 2 x 10 =
256 um high. The broadcast, descriptor and collection buses are pipelined
with a register stage about every 150 um, which is one cycle from flop to flop
across each hop. M7 carries signals at the top, and M8 and M9 carry power from
bumps at 50 um pitch.

Sensor access
-------------

The chip places the thermal sensor and process monitor in each partition's
keep-out and wires them, since neither is part of this block. Both levels
leave the wires a path on M1 to M4 from the top's west or east edge:

- In the partition, M1 to M4 stay clear from (0, 0) to (15.08, 15.08) um, the
  14 x 14 um keep-out with a 1.08 um apron out to the spine edge and the west
  edge. Only the keep-out itself bars placement, and the apron lies outside
  the core, so the outline and the utilization do not change.
- At the top, a corridor 0.8 um high runs along each spine edge over the
  whole die width, just inside the spine. It holds no cells, no rows and no
  top wires on M1 to M4, and every partition's apron opens onto it. The
  corridor lies in the 1 um row halo that the partitions already leave, so it
  costs the spine no placement sites there, only the M2 and M4 tracks next to
  the partition edge, which no top route needs since the partition pins are
  on M5.
- Both abstracts leave the clear regions and the corridors open on M1 to M4,
  and the top's ``.keepout`` file lists the eight clear regions, then the two
  corridors. ``make check-keepout`` checks both levels' abstracts and layouts.

Once spacing to both edges is kept, a corridor has about 15 M4 and 20 M2
tracks, about 8 wires for each of the four sensors of a row, for low-rate
digital signals. The sensor's supply is not provided: the box has no supply
shapes, and a supply through up to 720 um of corridor would drop too much.
Feeding the box from the partition's M5 straps over it would add supply pin
shapes to both abstracts, which this release keeps as released (open item).
The partition's buffer-to-branch-metric paths do not pass the west corner
(Partition floorplan), so the wider clear region does not move them.

Spare cells
-----------

Both levels carry spare clusters so that a later functional fix can be made
in metal only. The plan is sized from a real fix, release 1.1's MBIST change
at the top's ``u_mbist``, ``u_mbist_crossing`` and ``u_tap``: 4 registers
(plain enable flops, no reset) and 231 gates as synthesized (87 inverters,
80 ANDs and ORs of two to five inputs, 60 AND-OR and OR-AND gates, 3 NANDs
and NORs and 1 XOR). In metal the same logic must be built from the spare
kinds. An n-input AND or OR then takes n - 1 two-input gates, and an AND-OR
gate takes an AOI22 or OAI22 for each two terms, a two-input gate for each
input beyond two in a term and an inverter. Mapped so
(``scripts/spare_report.py`` on ``runs/release-1.1-change.txt``), the change
needs 146 inverters, 229 two-input ANDs and ORs, 73 AOI22 and OAI22 gates,
3 NANDs and NORs, 1 XOR and 4 flops. A NAND2 or NOR2 with an inverter can
stand in for an AND2 or OR2. The partition is sized for a change of the same
size in its control logic (context scheduler, CRC check, traceback control).

Each cluster holds 18 cells and 5 tie cells (2.14 um2, two rows of 4 um), in
about the proportions of that demand:

=============  =========  ==================================================
Kind           Cells      Use
=============  =========  ==================================================
SDFHx1         1          a new register, as scan flop like every other
INVx1, INVx4   3, 1       inversions, and a stronger driver
BUFx2, BUFx4   1, 1       repeaters on a new long wire, hold delay
NAND2x1        1          general logic, AND with an inverter
NOR2x1         1          general logic, OR with an inverter
AND2x2         3          wide ANDs as trees
OR2x2          3          wide ORs as trees
AOI22x1        1          AND-OR, a two-input mux with an inverter
OAI22x1        1          OR-AND
XOR2x1         1          parity and compare
TIELOx1        5          ties the 36 inputs, at most 8 on each
=============  =========  ==================================================

A spare counts as within reach of a module when it lies within 25 um of one
of the module's own cells. The demand in reach is 38 clusters (229 / 6 ANDs
and ORs, 146 / 4 inverters, 73 / 2 AOI22 and OAI22). At the top the three
modules of the 1.1 change spread over x = 3 to 305 um of the 64 um spine,
which at a 16 um grid would put about 80 clusters in reach if the modules
filled that band. They do not, and the laid-out 16 um grid gave 35 clusters
in reach (208 ANDs and ORs, 136 inverters). In the partition the control
logic lies among the arrays. An 18 um grid gave 479 spares in reach of it
(25 clusters), and a 14 um grid 35 clusters (210 ANDs and ORs, 141
inverters). Each level's pitch is the one that covers the demand with some
room: 15 um at the top and 13 um in the partition, where the count in reach
grows with the square of the pitch. The top's utilization is low, and it
holds the control logic that a fix is most likely to touch. The figures of record, spares by kind and level,
utilization with and without spares and the count in reach against the
demand, come from ``make spare-report`` on the routed layouts, which fails
where a kind falls short.

The stage ``flow/common/spares.tcl`` runs before global placement. It steps
the grid over the core, from half a pitch inside it, finds two abutting rows
with room at each point by query (rows, fixed cells, placement blockages,
and 3 um around each macro, which keeps the macros' pin-edge channels free
for hold buffers), places the cluster there as fixed and dont-touch, ties its
inputs low and leaves its outputs open. The placer then spreads the logic
around the clusters, and repair, the ECO stage and fill leave them alone.
Every spare cell is named ``spare_<cluster>_<kind>_<n>``, its tie nets
``spare_<cluster>_lo<n>``, so ``spare_*`` finds all of them.

The spare flops have D, SE, SI and the clock tied low, so they are in no
clock tree, add no load to a leaf and do not enter the clock report. A
dont-touch flop on a clock net stops the tree builder, and spares on the
leaves would load them unevenly. Spare flops stay off the scan chains, so
the chains keep their lengths. A fix that uses spares keeps to these rules:

- A spare flop's clock goes onto the nearest leaf of the same clock and clock
  gate as the registers it joins, never the nearest leaf alone (in the MBIST
  crossing both ``clk`` and ``tck`` leaves lie close).
- A used flop joins a scan chain only between two flops of the same leaf, so
  that no lockup latch is needed. The clusters hold none. Otherwise it stays
  off the chains, and the scan check reports it.
- A register with an asynchronous reset cannot be made from a spare, since
  ASAP7's scan flops have none. Release 1.1's four registers had no reset.
- Each spare gate is a logic level with up to 25 um of wire on each side, so
  the fix's paths must have the slack for it. At the top the MBIST state
  paths had +57 ps in release 1.1.

Register file clocks
--------------------

The register files' Liberty charges 1.345 pJ for each edge at ``rclk`` and
at ``wclk``, whether the port is enabled or not, so a pin on the free-running
clock draws 2.69 mW at 1 GHz. Up to release 1.2 both pins of every macro were
on ``clk``: the eight macros of a partition drew 43 mW through their clock
pins, and the register files 58.15 of the partition's 74.44 mW (record 013),
of which only 14 mW is the fixed figures. From release 1.3 each port has its
own clock gate, and an idle port's pin sees no edge.

=================  ==========  ==========  ================  ================
Port (4 of each)   Decode      MBIST       Predicted decode  Gate
                   per cycle   per cycle   saving (mW)
=================  ==========  ==========  ================  ================
buffer read        0.491       0.248       4 x 1.37 = 5.5    ``u_read_gate``
buffer write       0.077       0.248       4 x 2.48 = 9.9    ``u_write_gate``
survivor read      0.308       0.496       4 x 1.86 = 7.5    ``u_read_gate``
survivor write     0.308       0.496       4 x 1.86 = 7.5    ``u_write_gate``
=================  ==========  ==========  ================  ================

The columns are the share of cycles in which the macro's enable pin is high,
counted on every macro by ``make port-activity`` over the bench's own runs:
decode is the workload run from the edge that takes the first soft bit to the
edge that takes the last record (18,296 cycles), and MBIST is the first March
C- of the MBIST run (9,037 cycles). March C- gives every macro one operation a
cycle, five reads and five writes for each address, and a 64-word buffer idles
while the index is at 64 or above. The saving is each pin's 2.69 mW times its
idle share, 30.3 mW a partition in all. Every port is worth its gate, and
none lies in a loop whose margin the gate would take (see below).

The gates are placed as follows:

- Each wrapper (``cand_buf_ram``, ``surv_ram``) has a kit clock gate (ICG)
  on ``rclk`` and one on ``wclk``. The enable is the collar's ``mem_ren`` or
  ``mem_wen``, the same net as the macro's enable pin, so the gate passes
  exactly the edges on which the macro acts and no access loses its edge.
  Both nets are decoded from registers (the engines' and the traceback's
  registered enables, and the MBIST broadcast registers) through the collar's
  mux.
- The ICG latches its enable while ``clk`` is low, so the enable path is a
  full cycle to the gate's clock pin, less the gate's setup. As before, each
  macro has a clock buffer of its own, fed from the net above the nearest
  register leaf, and both its gates hang on that buffer beside the pins they
  drive. The gates are ICGx8DC, whose 36 ps into a macro pin at SS equals the
  buffer's own, so the macro pins are clocked about one buffer delay later
  than in release 1.2. The survivor read, which the traceback's state loop
  takes in the same cycle, launches that much later, against about 200 ps of
  margin.
- The test pin is ``test_mode``, which is 1 in shift and capture, so both
  gates are open on every edge of a scan pattern. No scan flop is behind
  these gates.
- In MBIST the collar drives the enables from the broadcast, so a port's clock
  runs in every cycle in which the collar uses that port, and both ports of
  every macro are exercised as before. A read's data is captured by the
  collar's own capture gate, which is unchanged.
- The first access after reset or after a long idle needs nothing of its
  own: the enable of the cycle before the edge opens the gate for that edge.

The IR case is the higher of sustained decode and all-macro MBIST, each
counted as sign-off's power check counts it: every register file's Liberty
energy from its simulated pins, plus the specification's fixed figure, over
the two windows above at the typical corner. Until release 1.2,
``make mbist-power`` took the macros at their fixed figures alone, which left
out the 43 mW of clock pins that both cases then shared.

===================  ===========  ===========
Partition (mW)       Decode       MBIST
===================  ===========  ===========
release 1.2 layout   77.72        66.16
release 1.3 layout   47.55        39.28
===================  ===========  ===========

After the change MBIST clocks 16.1 mW of macro pins in a partition against
12.8 mW in decode, but decode adds the engines' logic, so decode stays the
higher case, with MBIST at 0.83 of it. Sign-off's ``[power] workload`` is the
decode window at both levels, so that ``power`` and ``ir`` judge it, and
``signoff/pdcch_part_mbist.toml`` gives the MBIST case's power and drop beside
it. A further saving in decode lowers the drop only down to MBIST's 39.3 mW.
The figures are from record 014.

Power grid and IR drop
----------------------

The limit is 3% static drop per rail at 1.25 times the higher of sustained
decode and all-macro MBIST power, taking 1.5 mW for each 64x64 macro and
2.0 mW for each 128x64 (112 mW for all 64 macros at once). Static drop is
linear in current, so at 1.0 times that power the limit is 3 / 1.25 = 2.4%.

The drops of the two levels add, so we share out the 2.4%:

- 0.5% inside the partition, from its M6 supply pins to the M1 and M2
  followpins. A partition carries only its own current over at most 93 um, and
  its grid needs about 0.3% (review case R10).
- 1.9% at the top, from the bumps through the M8 and M9 mesh and the M7
  straps to the partition pins. This mesh carries the whole die's current.

The partition grid has M1 and M2 followpins and M5 and M6 straps, with M5
straps over each macro down to its M4 supply pins, and its M6 straps are its
supply pins. The top has M7 straps down to those pins and an M8 and M9 mesh
fed at 15 x 6 bump sites, VDD and VSS alternating. Sign-off is given
several source points under each bump pad.

The M8 and M9 mesh has a VDD and a VSS strap of 1.96 um every 6 um, 1.04 um
apart. On M8 and M9 a strap of 1 um or wider needs 1 um to its neighbour
(the deck's M8.S.8 and M9.S.8) and may be at most 2 um wide, so 1.96 um is
about the most metal that a 6 um pair gives each net (32.7% of the layer). A
pad is 16 um wide and takes a strap of its net when the strap's centre lies
within 8 um of its own, so at a pitch P a pad takes at least two straps of
each net wherever it lies when 2P <= 16 um. With a pair every 12.5 um
(release 1.1), VSS 3.6 um from VDD, a pad took two straps of both nets only
if 12.5 + 3.6 <= 16 um, so no pad did, and every VSS pad landed on one
strap. At 6 um, 30 pads of each net land on three straps and 15 on two.

The denser mesh is set by the whole hierarchy's drop, with each partition's
current where its cells and register files draw it (``make ir-flat``). The
register files drew 58 of each partition's 74 mW in release 1.2 and sit in its centre
column and along its north edge, and a pair of 1.6 um M8 and M9 straps every
12.5 um read 4.4% VDD and 5.4% VSS at 1.25 times the power. A pair every
6.25 um read 2.7% and 3.2%, and every 5 um 2.4% and 2.4%, against 3%; that
mesh had its straps 0.9 um apart, which the deck forbids. The mesh of
record, 1.96 um every 6 um, reads 2.40% VDD and 2.50% VSS at 1.25 times the power (record 013), and at release 1.3's lower power 1.24% and 1.28% (record 014). The M9 straps are
the top's supply pins, so their shapes change with the mesh.

Test
----

Scan is full scan with mux-D flops (SDFHx1, whose QN output inverts along the
chain). The partition has 12 chains and the top 8, each within 2% of its
level's mean length and ordered by placement. A lockup latch (DLLx1) sits
where a chain moves from one clock tree to another and at every chain's exit
from a partition. In test mode the APB reset synchronizer passes ``presetn``
through, the logic's clock gates are enabled by ``scan_en``, and the register
files' port gates by ``test_mode``. The decode reset
feeds only synchronous resets, so its synchronizer is not bypassed: the tester
holds ``rst_n`` high and sets the internal reset through the stretch flop,
which is on the chains. The TAP's state and
instruction registers stay off the chains so that test mode is stable during
shift. Each partition's chains come out to their own top ports
(``scan_in[12p+19:12p+8]``).

MBIST has one controller at the top and a collar on each of the 64 macros.
The default algorithm is March C- over seven data backgrounds, one operation a
cycle on one port of every macro at once: 10 x 128 x 7 = 8,960 cycles, plus
fewer than 100 of start and drain, against 15,000 allowed. Its derivation and
the TAP programming notes are in ``mbist.rst``. A loaded program runs only if
a program word has been taken since ``rst_n``. Otherwise the start is refused
and reads as a fail with its own status bit, so that a missed load cannot
pass. ``rst_n`` returns the MBIST status seen at the TAP to idle within 10
``tck`` cycles.

The TAP follows the state machine and instruction register of IEEE 1149.1,
with IDCODE, BYPASS and three MBIST instructions (``interface.rst``, TAP). It
has no boundary register and no EXTEST, SAMPLE or PRELOAD, because boundary
scan belongs to the chip's pads, so it is not an 1149.1-compliant TAP.

Verification plan
-----------------

The reference model in ``model/`` follows ``algorithm.rst`` bit for bit and
writes the test cases in ``tests/cases``. The top-level testbench is
self-checking, written from ``interface.rst`` and the test cases, not from
the RTL, and runs under Verilator on the RTL and on the netlists. Its runs:

=======================  ========================================================
Run                      What it checks
=======================  ========================================================
``+test=workload``       32 carriers of 64 CCEs, K = 80 and 72 in both spaces,
                         distinct locations, prints ``FIGURE decode_cycles N``
                         (goal 23,000) and gives the activity for power
``+test=basic``          hits at every L and at odd CCEs, K = 31, 43 and 80,
                         record fields
``+test=nedge``          N_CCE edge values, unmonitored levels, repeated and
                         overlapping locations
``+test=highsnr``        saturated L8 candidates at K = 80, largest metric spread
``+test=malformed``      early and late ``tlast``, unwritten entries,
                         ``s_axis_tuser[5]`` within a carrier, error flag, ``irq``
``+test=stalls``         long ``dci_ready`` and ``tvalid`` gaps, back-to-back
                         carriers, record order
``+test=resets``         each reset alone in mid-traffic, short ``rst_n`` pulses,
                         ``trst_n`` without ``tck``, an access in the first cycle
                         after each reset
``+test=apb``            register map, refused writes, PSLVERR cases, hashing busy
``+test=mbist``          default and loaded programs on all 64 macros, injected
                         faults, abort, cycle count
``+test=mbist_refused``  program start with no program loaded, before and after
                         a load and ``rst_n``, abort while refused
``+test=mbist_rst_n``    ``MBIST_STATUS`` after ``rst_n`` for odd and even numbers
                         of status changes before it
=======================  ========================================================

Assertions in the bench and wrappers check one writer and one reader per
buffer macro and that no descriptor goes to a busy engine or half. Short
project scripts cover the targets that the sign-off command does not measure:
a scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, flat timing across the hierarchy,
the SLVT share, chain balance, the MBIST run on the final netlist, and the
register files' port clock gates (a bench of their own with four miswired
copies that must fail, and an edge count at every macro's clock pins over the
bench's workload and MBIST runs). Every
design review case has a covering run in ``design_review.rst``.

RTL freeze
----------

The RTL is frozen at commit 84ade32 (design files last changed in c846b7e,
the macro simulation models in 84ade32). From there on, an RTL change needs a
reason from a report, a review or a failing test, and its run record names
that reason. The outlines below were measured on the frozen netlists and are
the ones for the limits:

=========  ==================  ==================  ===================================
Level      Die (um)            Core (um)           Basis
=========  ==================  ==================  ===================================
Partition  175.23 x 117.45     173.07 x 115.29     48.9% at global placement (cells,
                                                   taps and macros over the core),
                                                   aspect 1.50
Top        725.92 x 309.15     723.8 x 307.0       two rows of four partitions, 5 um
                                                   channels, 64 um spine
=========  ==================  ==================  ===================================

The partition's core is sized at 48% from the synthesized area (7,407 um2 of
cells with port buffers, 2,060 um2 of macros and about 112 um2 of taps), and
the die adds the 1.08 um margin on each side.

Open points
-----------

- The partition's count of record, 45,571 cells against the first estimate of
  27,000, makes its die larger than the planned 140 x 93 um. The top's 64 um
  spine is wider than the planned 50 um because at 50 um the router did not
  settle at the control pins beside the die's centre.
- The spine count uses 80 release wires, which can be encoded per partition
  if the spine is tight.
- ``make mbist-power`` shows that MBIST draws 0.62 of the decode workload's
  power, so the workload sets the IR power.
- Macro timing and power rest on typical-only views with a 10% derate.
- The number of hold buffers at the macro inputs is an estimate until the
  first routed run.
- A loaded MBIST program of more than 16 operations runs past 15,000 cycles.
  This is allowed for diagnosis, and the target applies to the default.
- The sign-off state of both levels is in the README.
