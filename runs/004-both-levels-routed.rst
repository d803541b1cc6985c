Both levels routed, and the closure changes that got them there
===============================================================

The flow (``flow/flow.mk``) now takes both levels from synthesis to GDS,
redoing a stage only when the content of its inputs changes. From the
partition's floorplan to the top's GDS it takes about seven minutes at four
threads. This record lists what each failed attempt showed and what changed.

Partition
---------

- Placement repair and detailed placement took setup from -15.1 ps at global
  placement to +56.0 ps. The worst paths are the best-state search and the
  de-matching engine's lines, 18 to 25 levels.
- Hanging the 16 register-file clock pins straight on leaves of the register
  tree made those leaves 100 ps late, and hold repair then added 6,956 cells
  (56,271 cells, over the 54,000 plan). Each register file now has its own
  BUFx12f beside its pins, fed above the nearest ungated leaf: 1,970 hold
  buffers with an RVT tree and about 1,500 with an LVT one (latency 243 to
  257 ps).
- Detailed routing first left 268 violations, all at one survivor memory's
  pin column, whose vias reached the macro's own M4 rails. The macros are
  now placed so that each M4 pin's outer edge lies 18 nm inside its track
  (``flow/pdcch_part/macro_place.tcl``): 0 violations.
- The scan stitch left each scan input port on a new net with its old net
  dangling, and tied all scan outputs to one net; sign-off's structure check
  saw the ports unread and their buffers undriven. Each scan port now keeps
  a net of its own name (commit b502864).

Final partition (commit b502864): setup +14.9 ps, hold +10.1 ps at the
flow's SDC, 51,551 cells, 7,844 um2 of cells, 0 router violations.

Top
---

- With the repairs' cures against coupling on, repair added 18,166 buffers
  over the partitions; no sign-off limit asks for them, and they are off.
- 568 violations (minimum area and width) on the 142 M4 ports, whose pins
  were 32 nm wide: pins are now as wide as a wire of their layer.
- At a placement density of 0.60 half of the spine's logic sat in the middle
  150 um, and detailed routing stuck at about 400 violations there; at 0.25
  it routes clean.
- The partitions' scan ports missed the func-mode budget by up to 620 ps
  across the die. The RTL now gates them with scan_en at the top, so outside
  shift they carry no path; in shift the exit latch leaves 1 ns, which the
  flow's SDC gives them as an output delay of -500 ps at the mission clock,
  so that repair buffers them to that and no further.
- Hold delay cells on the spine's long wires broke the 320 ps slew limit on
  51 pins; they are barred at the top and hold repair uses buffers.
- With a 50 um spine the router did not settle (170 violations after seven
  passes, all at the control pins of the bottom partition beside the die's
  centre, where the carrier table and dispatcher sit; global route had 2.8%
  of the die over capacity). A 64 um spine (die 725.9 x 309.2 um) routes clean
  with nothing over capacity.
- The top's netlist ties its own scan outputs low from the same tie cell
  that drives other constant pins; the common stitch detached all pins of
  that net (132 unconstrained endpoints at sign-off). The top uses its own
  copy of the stitch, which keeps the constant loads.

Final top: setup +59.4 ps, hold +8.3 ps at the flow's SDC, 37,114 cells,
5,742 um2 of cells, 0 router violations.

Open
----

- The RTL pairs partitions p and p + 4 on spine stage p mod 4 (one stage at
  the west end, four at the east), and the collection chain runs 0, 4, 1, 5,
  2, 6, 3, 7 from west to east, but the floorplan places u_part0 and u_part1
  in the west column, u_part2 and u_part3 next, and so on. Partition 4 thus
  sits two columns from its spine stage. Timing closes, but this costs
  long-wire buffers (about 11,000 of the top's 37,000 cells) and spine
  routing; the floorplan should place column k as u_part{k} and u_part{k+4}.
- The top tree reaches the partitions' clock pins from 177 ps and the top's
  registers up to 621 ps; the tree builder does not hold its skew bound
  against the partitions' internal latency.
