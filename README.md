# Sunbittern-PDCCH

Sunbittern-PDCCH is the LTE PDCCH blind decoder of a 5G handset modem, in
ASAP7 at 1.0 GHz. For each of up to 32 EN-DC anchor carriers it hashes the
search spaces, de-matches every candidate from its CCE soft bits, decodes it
with a 64-state tail-biting Viterbi decoder and checks the CRC against eight
RNTIs. The design has two levels: `pdcch_top`, the spine with the APB slave,
TAP, MBIST controller, dispatcher and DCI queue, and `pdcch_part`, a hardened
partition placed eight times, each with two de-matching engines, four
candidate buffers, two ACS arrays and eight register-file macros (64 in all).

![The routed top with its eight partitions](runs/pictures/pdcch_top_routed.png)

The top, 725.92 x 309.15 um, routed: four partitions above the 64 um spine
(R0) and four below it (MX). This is release 1.2's layout, from the
clean-clone run of record 013.

## Status

The current release is 1.2 (see Release 1.2 below). It lays out both levels
again from release 1.1's RTL, unchanged, with spare-cell clusters at both
levels and a sensor keep-out that the chip can reach, so that the next
functional fix can be made in metal only. One `make signoff` on a clean clone
of commit 993ca4c built both levels from the RTL to GDS and ran the
sign-off command on both (`runs/013-release-1-2.rst`):

- `pdcch_part` gives **SIGNOFF PASS**.
- `pdcch_top` gives **SIGNOFF OPEN**, so the top, and with it the design, is
  **not signed off**. Its 28 other checks pass. The open item is the
  top's static drop, the same tool item as in releases 1.0 and 1.1, now
  2.02% VDD in sign-off against 1.9% (VSS, 1.82%, passes; see Open).

Every project check of the layouts passed in the same run, the flat drop of
the whole hierarchy among them.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Decode throughput (`bench_decode_cycles`) | at most 23,000 | 18,296 | 013, 993ca4c (sign-off bench, both levels) |
| MBIST cycles, default algorithm | at most 15,000 | 9,101 at the bench's first status poll | 013 (bench, `make mbist-netlist`) |
| MBIST on the final netlists | all 64 macros, fault found | 64 pass; injected faults read back at the right partition, macro and address; a program start with no program is refused | 013 (`make mbist-netlist`, `make mbist-guide-netlist`) |
| MBIST status after `rst_n` | never running | idle or aborted in every case of the bench and the guide | 013 (bench, `make mbist-netlist`, `make mbist-guide-netlist`) |
| Setup and hold, four modes, partition | met at SS and FF | setup +29.8 ps, hold +9.4 ps (release 1.1: +26.8, +7.9) | 013 |
| Setup and hold, four modes, top | met at SS and FF | setup +58.1 ps, hold +9.2 ps (release 1.1: +57.2, +8.0) | 013 |
| Flat timing of the hierarchy | met | setup +21.6 ps, hold +9.3 ps, four modes at SS and FF (release 1.1: +14.9, +8.3) | 013 (`make flat-timing`) |
| Power, workload at TT | for the IR case | partition 74.44 mW, top 604.45 mW | 013 (estimate: typical-only register-file views) |
| IR case | higher of decode and MBIST | decode (MBIST draws 0.62 of it) | 013 (`make mbist-power`) |
| Static IR, partition share | at most 0.5% | 0.458% VDD, 0.488% VSS (estimate) | 013 |
| Static IR, top share | at most 1.9% | sign-off: 2.02% VDD (open, tool item), 1.82% VSS; `make ir-top`: 0.29% and 0.29% | 013 |
| Static IR, whole hierarchy, flat | at most 3% at 1.25 times the power | 2.40% VDD, 2.50% VSS | 013 (`make ir-flat`) |
| SLVT share | at most 25% | 8.3% (placed partition), 6.1% (partition synthesis) | 013 (`make slvt-check`) |
| Scan chains | within 2% of the mean | partition 12 of 797 to 798 flops, top 8 of 957 to 958; all 104 shift on the final netlists; spare flops off the chains | 013 (`make scan-check`, `make scan-check-top`) |
| Scan outputs in functional mode | held | every `scan_out` bit low with `scan_en` low, no unknown output | 013 (`make x-check-netlist`) |
| Clock window at the top | registers within 30 ps of the mean | 14.0 ps, partition clock pins included (release 1.1: 30.0); partition 13.7 ps | 013 (`make clock-report`) |
| Spare cells | a fix of release 1.1's size in metal | every kind within 25 um of the touched modules at both levels; 21,712 spares, 4.7% of all cells | 013 (`make spare-report`) |
| Sensor access | a path to every keep-out | open on M1 to M4 in both layouts and abstracts | 013 (`make check-keepout`) |
| Outline and pins | release 1.1's | equal at both levels, but the top's supply straps | 013 (`make footprint`) |
| Outline | at most 20,600 and 224,500 um2 | partition 175.23 x 117.45 um (20,581 um2), top 725.92 x 309.15 um (224,419 um2) | 013 (goals) |
| Partition cells | about 27,000 first estimated | 45,571 synthesized, 53,557 routed (2,162 spares) | 013; size of record in `doc/spec.rst` |
| Top cells | about 16,000 first estimated | 18,914 synthesized, 35,773 routed (4,416 spares) | 013 |

Figures that rest on the register files' typical-only views (paths through
them, power, IR drop) are estimates. `runs/signoff.csv` holds both levels'
recorded figures from run 013.

**Size of record.** The partition is 45,571 cells at synthesis and 53,557
after routing, 2,162 of them spares (51,551 in release 1.1, without spares),
against about 27,000 in the first estimate; the top's own logic is
18,914 cells at synthesis and 35,773 after routing, 4,416 of them
spares (release 1.1: 18,911 and 30,824), against about 16,000. The whole design
is 383,482 cells at synthesis and 464,229 after routing (21,712
spares), against about 232,000. `ARRAYS` stays at 2,
because one array would need about 37,000 cycles against the 23,000 goal
(`runs/001-first-synthesis.rst`), and most of the excess is the de-matching
engine, 8,436 cells against about 3,500 planned (`runs/002-engine-area.rst`).
Nothing was added or removed to change the count (`doc/spec.rst`, Size of
record).

## Closed and open

Closed in release 1.2:

- Spare cells at both levels: clusters of 18 gates and flops with their tie
  cells, every 13 um in the partition and 15 um at the top, fixed,
  dont-touch and named `spare_*`. Release 1.1's change of the top (4
  registers, 231 gates) finds every kind it needs within 25 um of the
  modules it touches, and so does a change of that size in the partition's
  control logic (`make spare-report`).
- The sensor keep-outs can be reached: each partition's box opens through a
  1.08 um apron onto a sensor corridor along the spine, clear on M1 to M4 in
  the layouts and in both abstracts (`make check-keepout`, which fails on
  release 1.1's abstracts; `doc/integration.rst`, Keep-outs and sensor
  access).
- Each VDD and VSS bump pad lands on two or three M9 straps of its net (in
  release 1.1 each VSS pad landed on one).
- The top's clock pins to the partitions lie inside the clock report's 30 ps
  window, with 16.0 ps left (release 1.1: at its edge, 30.0 ps).
- The flat static drop of the whole hierarchy, with each partition's own grid
  and current, is a project check (`make ir-flat`): 2.40% VDD and 2.50% VSS at 1.25 times the
  power case against 3%.
- Tests for three of the four partition mutants that release 1.1 listed as
  observable (`branch_metric.sv` `sum[4]`, the de-matching filler lane, the
  CRC check's compare phase), with a new case from the reference model
  (`tests/cases/punctured`).

Open, in `signoff/pending`:

- `pdcch_top:ir:drop/VDD` (tool): sign-off's drop analysis takes a hardened
  block's current at the middle of each of its supply pin shapes. The
  partition's 43 M6 straps a net span the block, so each copy's 106 mA enters
  the top's grid along one column, through the M6 pin from its middle to the
  nearest M7 strap of its net, and VDD reads 2.02% at the outer partitions'
  centres; VSS, 1.82%, now passes (release 1.1: 3.89% and 4.59%). With the
  straps given in 5.4 um pieces, so that the current spreads along them as the
  partition draws it, the same layout, bumps, powers and limit give 0.29% and
  0.29% (`make ir-top`, which stands in for the item, and is optimistic since
  it takes each partition as an ideal plane behind its pins). The flat drop
  of the whole hierarchy, with each partition's own grid, is 2.40% VDD and
  2.50% VSS at 1.25 times the power against 3% (`make ir-flat`). The sign-off
  command was tried again at version 1.6d.

Known weaknesses:

- The sensor has no supply: the box has no supply shapes, and the chip must
  bring one (`doc/design_review.rst`, R32; `doc/integration.rst`). No
  chip-level trial route of the corridors was made.
- No metal-only fix has been made on release 1.2. Release 1.1's change was
  counted against the spares in reach, not replayed as a metal fix, so its
  timing through spares is untried (R34).
- Spares are 4.7% of all cells (12.3% of the top's), more than the customary
  1 to 2%, because their count follows the reach that a fix of release 1.1's
  size needs.
- `make ir-top` models each partition as an ideal plane behind its pins (the
  pin pieces are tied by 1 mOhm), so its top share is optimistic;
  `make ir-flat` models the partitions' own grids.
- The hand-off constraints take each port's reference pin from one session
  with all three corners; sign-off chooses one for each corner.
- While `rst_n` is low, `MBIST_STATUS` may still show the lost run as
  running; after `trst_n` it reads 0 or the current status, depending on the
  handshake's phase (`doc/mbist.rst`).
- Mutant survivors remain at both levels; each is listed with its reason in
  `runs/013-release-1-2.rst`. The partition's `context_scheduler.sv:185`
  (`older`) is observable only as decode order and still survives.
- The de-matching engine is 8,436 cells against about 3,500 planned.
- `cand_buf_ram.sv` and `surv_ram.sv` share 57 lines, and `pdcch_top.sv`
  repeats its eight partition instances; both are frozen RTL.

## Hand-off

`make handoff` writes `build/handoff/LEVEL/` for both levels, with a manifest
(`MANIFEST.sha256`): GDS, abstract LEF with the keep-outs and the sensor
corridors left free on M1 to M4 (and a `.keepout` file of the clear regions),
Liberty for the slow, fast and typical corners (each written in a session of
its own), netlist, SPEF, and stand-alone constraints of every mode
(`constraints/*.sdc`, no sourced file). Each level's set is read back in a
plain OpenROAD session (`make check-handoff`), and both abstracts and layouts
are checked for the keep-outs and their open paths (`make check-keepout`).
The MBIST and TAP guide is `doc/mbist.rst`, and the integration notes are
`doc/integration.rst`.

## Release 1.2

Release 1.2 is commit 993ca4c, whose sign-off run is 013 (`runs/013-release-1-2.rst`). The
commits after it add that run's records, pictures and documents, narrow the pending row to the VDD
drop with this run's figures, let the CI check of the placed partition pass the spare flops'
unclocked clock pins (ef2a79b; it had failed on them, and `make signoff` does not run it), and add a
report of the buffer to branch metric margins (`make buffer-paths`); none is an input of a layout or
of the sign-off runs. It lays out both levels again from
release 1.1's RTL, unchanged (`doc/design_review.rst`, R27 to R34 from the review of the plan, and
R35, the mesh spacing that its first sign-off run found):

- Spare cells: 94 clusters in each partition and 192 at the top, each of an SDFHx1 flop, four
  inverters, two buffers, a NAND2, a NOR2, three AND2, three OR2, an AOI22, an OAI22 and an XOR2,
  with five tie cells that hold every input low, the flop's clock included. They are fixed and
  dont-touch, named `spare_<cluster>_<kind>_<n>`, off the clock tree and off the scan chains
  (`doc/spec.rst`, Spare cells, with the rules for a fix that uses them).
- Sensor access: each partition's box and its 1.08 um apron are clear on M1 to M4 out to the
  partition's spine edge, and the top has a 0.8 um corridor along each spine edge over the whole die
  width, clear on M1 to M4, onto which the aprons open. The chip places the sensor in the boxes and
  routes in the corridors from the top's west or east edge.
- Top grid: M8 and M9 straps of 1.96 um, a pair every 6 um (release 1.1: 1.6 um every 12.5 um),
  which the flat drop of the whole hierarchy needs; every bump pad lands on two or three straps.
- Top clock: each partition's clock pin is driven from its own tree buffer or one stage up,
  whichever brings its latency nearer the registers' mean.

What changes for an integrator:

- Outline, ports, signal pins and pin order of both levels: unchanged from release 1.1 (`make
  footprint` against a build of 53a38f6, record 013). The partition's supply pins are unchanged; the
  top's supply pins are its M9 straps, now 120 VDD and 121 VSS shapes (release 1.1: 58 of each).
- Abstracts: both leave the sensor boxes, aprons and corridors open on M1 to M4, and the `.keepout`
  files list them (`doc/integration.rst`, Keep-outs and sensor access, with their coordinates).
- New GDS, netlists, SPEF and Liberty views of both levels. Each netlist holds its spares, whose
  outputs are open and whose inputs are tied low.
- Bumps: the same 90 sites; source points are regenerated on the new straps.
- Timing: the top's worst setup margin is +58.1 ps (release 1.1: +57.2 ps), inside the
  dispatcher, and hold +9.2 ps (+8.0); the partition's +29.8 ps and +9.4 ps (+26.8, +7.9). The
  partitions' clock pins sit inside the clock report's window with 16.0 ps left.

## Release 1.1

Release 1.1 is commit 53a38f6, whose sign-off run is 012 (`runs/012-release-1-1.rst`), where the top stays open on its drop, a tool item, so the design is not signed off. The commits after it add that run's records and documents, the path fix of `make ir-top` (74a240c, which the run's last step needed; rerun on the run's build) and a cycle bound on one bench run (9044bad, bench and mutants rerun, not the whole sign-off). It fixes two
faults of the top's MBIST controller that the programming guide listed for release 1.0, as a
functional patch of the released, routed top rather than a new layout (`doc/design_review.rst`,
R24 to R26):

- A program start (`MBIST_CTRL` 101) with no program word taken since `rst_n` is refused: the
  controller stays idle and `MBIST_STATUS` reads 0x020003 (done, fail and the new bit 17,
  `no_program`). In release 1.0 it ran twelve empty elements and read pass.
- `MBIST_STATUS` reads idle within 10 `tck` cycles after `rst_n`, whatever the phase of the status
  handshake. In release 1.0 it could keep the lost run's status, running included.
- The TAP is described as what it is: IEEE 1149.1's state machine and instruction register with
  IDCODE, BYPASS and the MBIST registers, and no boundary register (no logic change).

What changes for an integrator:

- Ports, pins, outline and abstract LEF of both levels: unchanged. The partition's layout is release
  1.0's (final DEF byte for byte, GDS record for record with only its header dates differing; `make
  same-layouts`), and its hand-off views are written from that same layout.
- The top's GDS, netlist, SPEF and Liberty views are new. The patch added 237 cells and removed 76
  at the top, with no other cell moved or resized, and rerouted 588 nets.
- Timing: the top's worst setup margin is +57.2 ps (release 1.0: +111.1 ps), on the patched path into
  the MBIST state register; hold +8.0 ps (+8.0).
- The guide (`doc/mbist.rst`) gains the refused start, the status during and after `rst_n`, and
  status bit 17; a tester that reads done and fail now fails a part whose program load was skipped.

## Release 1.0

Release 1.0 is commit 69d495e. The clean-clone `make signoff` of record 011
ran at commit 751f7db. The commits from there to 69d495e change documents, run
records, pictures and the picture script's width, the CI target,
`runs/signoff.csv` (written by that run) and the wording of reasons in
`signoff/pending` and two sign-off entries, and no input of a layout or of the
sign-off runs. The last two also gather code that the project checks repeated
(the TAP master, the simulator runner, the hand-off libraries); every check
that they touch was run again with the same result. The clean run was not
repeated on these commits.

- `pdcch_part`: SIGNOFF PASS, and `signoff run --release` gives SIGNOFF PASS
  (28 passed, record compared).
- `pdcch_top`: SIGNOFF OPEN on its static drop, a tool item. Its best figure
  is 0.75% VDD and 1.30% VSS from `make ir-top`, against sign-off's 3.89% and
  4.59%, whose cause is above. `--release` was not run on it, since an open
  item fails the release bars.

**The design is not signed off**: the top, and so the whole, is released with
this item open. Every project check of the layouts passed in the same run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, algorithm, micro-architecture, MBIST and TAP guide, design review, integration notes |
| `rtl/` | SystemVerilog: `pdcch_pkg.sv`, `common/` wrappers, `part/`, `top/`, `models/` (simulation models of the register files) |
| `tb/` | self-checking top-level testbench |
| `tests/` | test cases from the reference model, and the project checks' benches |
| `model/` | bit-exact reference model; `make model` writes `tests/cases/` |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, power grid, macro placement, scan, placement, clock tree, routing, ECO and view scripts of each level |
| `tools/` | the synthesis script, the tool-specific make include and hooks, and the tools' versions and steps (`tools/README.rst`) |
| `scripts/` | the project's own checks and the hand-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, pictures, report excerpts and `signoff.csv` |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off. Where the command cannot judge an item, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and the project
check named there stands in for it.

    make test        # CI, about 16 minutes: model checks, bench and mutants at both levels, unknowns after reset, the
                     # MBIST guide on the RTL, the partition through placement with its checks,
                     # equivalence, SLVT share, scan shift, top synthesis, early sign-off of both levels
    make signoff     # both levels from the RTL to GDS with spare cells and their ECO stages, hand-off
                     # views with the keep-out check, the partition's sign-off run beside the project
                     # checks of the layouts, the top's run, the top's drop with spread partition current
                     # and the flat drop of the whole hierarchy (2 h 54 min on 15 cores)
    make model       # regenerate tests/cases from the reference model

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`.
`build/` holds all results and is never committed.
