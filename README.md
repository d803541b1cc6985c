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
(R0) and four below it (MX). This is release 1.1's patched layout, from the
clean-clone run of record 012.

## Status

The current release is 1.1 (see Release 1.1 below). Its RTL differs from the
frozen RTL of release 1.0 (commit 84ade32, `doc/spec.rst`, RTL freeze) only in
the MBIST controller, its status crossing and the TAP's status register, for
two faults found in release 1.0 (`doc/design_review.rst`, R24 and R25). The
top is release 1.0's routed layout with a functional patch, not a new layout.
One `make signoff` on a clean clone of commit 53a38f6 rebuilt the partition
and release 1.0's top from the committed sources, patched the top and ran the
sign-off command on both levels (`runs/012-release-1-1.rst`):

- `pdcch_part` gives **SIGNOFF PASS**. Its layout is release 1.0's, byte for
  byte in its final DEF (`make same-layouts`).
- `pdcch_top_patch`, the patched top, gives **SIGNOFF OPEN**, so the top, and with it the design, is
  **not signed off**. Its 29 other checks pass, `frozen` and `equiv` among
  them. The open item is the top's static drop, the same tool item as in
  release 1.0 (see Open).

Every project check of the layouts passed in the same run.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Decode throughput (`bench_decode_cycles`) | at most 23,000 | 18,296 | 012, 53a38f6 (sign-off bench, both levels) |
| MBIST cycles, default algorithm | at most 15,000 | 9,101 at the bench's first status poll (9,041 from start to done) | 012 (bench, `make mbist-netlist`); `make mbist-guide` |
| MBIST on the final netlists | all 64 macros, fault found | 64 pass; injected faults read back at the right partition, macro and address; a program start with no program is refused | 012 (`make mbist-netlist`, `make mbist-guide-netlist`) |
| MBIST status after `rst_n` | never running | idle within 10 `tck` in every case of the bench and the guide | 012 (bench, `make mbist-netlist`, `make mbist-guide-netlist`) |
| Setup and hold, four modes, partition | met at SS and FF | setup +26.8 ps, hold +7.9 ps | 012 |
| Setup and hold, four modes, top | met at SS and FF | setup +57.2 ps, hold +8.0 ps (release 1.0: +111.1, +8.0) | 012 |
| Flat timing of the hierarchy | met | setup +14.9 ps, hold +8.3 ps, four modes at SS and FF | 012 (`make flat-timing`) |
| Power, workload at TT | for the IR case | partition 74.46 mW, top 604.7 mW (eight copies 595.7, own logic 9.0) | 012 (estimate: typical-only register-file views) |
| IR case | higher of decode and MBIST | decode (MBIST draws 0.62 of it) | 012 (`make mbist-power`) |
| Static IR, partition share | at most 0.5% | 0.458% VDD, 0.488% VSS (estimate) | 012 |
| Static IR, top share | at most 1.9% | sign-off: 3.89% VDD, 4.59% VSS (open, tool item); `make ir-top`: 0.75% VDD, 1.30% VSS | 012 |
| SLVT share | at most 25% | 9.5% (placed partition), 6.1% (partition synthesis) | 012 (`make slvt-check`) |
| Scan chains | within 2% of the mean | partition 12 of 797 to 798 flops, top 8 of 957 to 960; all 104 shift on the final netlists | 012 (`make scan-check`, `make scan-check-top`) |
| Scan outputs in functional mode | held | every `scan_out` bit low with `scan_en` low, no unknown output | 012 (`make x-check-netlist`) |
| Outline | at most 20,600 and 224,500 um2 | partition 175.23 x 117.45 um (20,581 um2), top 725.92 x 309.15 um (224,419 um2) | 012 (goals) |
| Partition cells | about 27,000 first estimated | 45,571 synthesized, 51,551 routed | 012; size of record in `doc/spec.rst` |
| Top cells | about 16,000 first estimated | 18,911 synthesized (release 1.1 RTL), 30,824 routed | 012 |

Figures that rest on the register files' typical-only views (paths through
them, power, IR drop) are estimates. `runs/signoff.csv` holds both levels'
recorded figures from run 012.

**Size of record.** The partition is 45,571 cells at synthesis and 51,551
after routing, against about 27,000 in the first estimate; the top's own logic
is 18,911 cells at synthesis and 30,824 after routing (release 1.0: 18,905 and 30,663), against about 16,000. The whole design is 383,479 cells at synthesis (8 x 45,571 + 18,911) and 443,232 after routing, against about
232,000. `ARRAYS` stays at 2,
because one array would need about 37,000 cycles against the 23,000 goal
(`runs/001-first-synthesis.rst`), and most of the excess is the de-matching
engine, 8,436 cells against about 3,500 planned (`runs/002-engine-area.rst`).
Nothing was added or removed to change the count (`doc/spec.rst`, Size of
record).

## Closed and open

Closed in release 1.1:

- A program start with no program loaded is refused and reads as a failure
  (R24), and `MBIST_STATUS` reads idle after `rst_n` in every phase of its
  handshake (R25). New bench cases fail on release 1.0's RTL and netlists
  and pass on 1.1's.
- The TAP is described as what it is (R26).
- The change is a functional patch of the routed 1.0 top (`make patch-top`):
  237 cells added and 76 removed, no other cell moved or resized, 588 nets
  rerouted, with sign-off's `frozen` and `equiv` checks passing.
- The tests written for the surviving mutants (`tb/README.rst`).

Open, in `signoff/pending`:

- `pdcch_top_patch:ir` (tool), and `pdcch_top:ir` for release 1.0's layout:
  sign-off's drop analysis takes a hardened block's current at the middle of
  each of its supply pin shapes. The partition's 43 M6 straps a net span the
  block, so each copy's 106 mA enters the top's grid along one column, and the
  drop reads 3.89% VDD, 4.59% VSS at the partitions' centres, in run 012 as
  in release 1.0 (the sign-off command was tried again at version 1.6d). With
  the straps given in 5.4 um pieces, so that the current spreads along them as
  the partition draws it, the same layout, bumps, powers and limit give
  0.75% and 1.30% (`make ir-top` on the patched layout, which stands
  in for the item; cause in `runs/009-top-power-ir-scan-gate.rst`).

Known weaknesses:

- Each VSS bump pad lands on one M9 VSS strap and each VDD pad on two, so
  VSS drops more. The 16 um pad size is our assumption, since the package is
  not given.
- The sensor keep-outs are enclosed in both abstracts (M5 and above
  obstructed over them), so the sensor's connections must be agreed before
  the chip floorplan (`doc/integration.rst`, Keep-outs).
- The top's clock tree uses the 30 ps window of the clock report to its
  edge: the partitions' clock pins arrive 30.0 ps after the mean register
  arrival (`make clock-report`, record 012, as in release 1.0; the patch did
  not widen it).
- The hand-off constraints take each port's reference pin from one session
  with all three corners; sign-off chooses one for each corner.
- While `rst_n` is low, `MBIST_STATUS` may still show the lost run as
  running; after `trst_n` it reads 0 or the current status, depending on the
  handshake's phase (`doc/mbist.rst`).
- Mutant survivors remain at both levels; each is listed with its reason in
  `runs/012-release-1-1.rst`. Four partition survivors need a case from the
  reference model that the bench does not have yet.
- The de-matching engine is 8,436 cells against about 3,500 planned.
- `cand_buf_ram.sv` and `surv_ram.sv` share 57 lines, and `pdcch_top.sv`
  repeats its eight partition instances; both are frozen RTL.

## Hand-off

`make handoff` writes `build/handoff/LEVEL/` for both levels (the top as
release 1.1's patched layout), with a manifest
(`MANIFEST.sha256`): GDS, abstract LEF with the keep-outs left free on M1 to
M4 (and a `.keepout` file of the boxes), Liberty for the slow, fast and
typical corners (each written in a session of its own), netlist, SPEF, and
stand-alone constraints of every mode (`constraints/*.sdc`, no sourced file).
Each level's set is read back in a plain OpenROAD session (`make
check-handoff`), and the partition's abstract is checked for its keep-out
(`make check-keepout`). The MBIST and TAP guide is `doc/mbist.rst`, and the
integration notes are `doc/integration.rst`.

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
    make signoff     # the partition and release 1.0's top from the RTL to GDS with their ECO stages,
                     # the top's functional patch to release 1.1 with its ECO stage, hand-off views,
                     # the partition's sign-off run beside the project checks of the layouts, the
                     # patched top's run, and the top's drop with spread partition current (3 h 1 min on 15 cores)
    make model       # regenerate tests/cases from the reference model

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`.
`build/` holds all results and is never committed.
