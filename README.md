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
(R0) and four below it (MX). This is release 1.4's layout, from the runs of
record 015.

## Status

The current release is 1.4 (see Release 1.4 below). It mends four faults at
the top's ports in the top's RTL, lays the top out again with release 1.3's
footprint, and keeps release 1.3's partition layout. It is signed off:
`make signoff` on a clean checkout of commit d7f452d, which holds release
1.4's design (commit 688fd93) and its recorded figures, rebuilt both levels
to GDS and ran the sign-off command with `--release` and the project's
checks at both levels (`runs/016-release-1-4-clean.rst`):

- `pdcch_part` gives **SIGNOFF PASS**, its figures equal to the recorded ones.
- `pdcch_top` gives **SIGNOFF PASS**, its figures equal to the recorded ones
  and its static drop included (1.29% VDD, 1.17% VSS against 1.9%).
- Every project check passes, the flat timing, `make ir-top` and
  `make ir-flat` included, and nothing is in `signoff/pending`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Decode throughput (`bench_decode_cycles`) | at most 23,000 | 18,296 | 016, d7f452d (sign-off bench, both levels) |
| MBIST cycles, default algorithm | at most 15,000 | 9,101 at the bench's first status poll (done 9,041 after the Update-DR) | 016 (bench, `make mbist-netlist`); 9,041 from a bench probe, 015 |
| MBIST on the final netlists | all 64 macros, fault found | 64 pass; injected faults read back at the right partition, macro and address; a program start with no program is refused | 016 (`make mbist-netlist`, `make mbist-guide-netlist`) |
| MBIST status after `rst_n` | never running | idle or aborted in every case of the bench and the guide | 016 (bench, `make mbist-netlist`, `make mbist-guide-netlist`) |
| Interface rules of release 1.4's faults | as `doc/interface.rst` states | every check passes; each failed on release 1.3's RTL | 016 (bench runs `apb` and `mbist`); the failures on release 1.3's RTL: 015 |
| Setup and hold, four modes, partition | met at SS and FF | setup +28.3 ps, hold +7.5 ps (release 1.3: the same layout) | 016 |
| Setup and hold, four modes, top | met at SS and FF | setup +58.0 ps, hold +9.6 ps (release 1.3: +102.8, +7.5) | 016 |
| Flat timing of the hierarchy | met | setup +20.8 ps, hold +8.0 ps, four modes at SS and FF (release 1.3: +20.8, +5.4) | 016 (`make flat-timing`) |
| Power, sustained decode at TT | for the IR case | partition 47.55 mW, top 389.97 mW (release 1.3: 47.55, 390.29) | 016 (estimate: typical-only register-file views) |
| IR case | higher of decode and MBIST | decode; MBIST 317.4 mW against decode 400.3 mW for the die (0.79), counted alike | 016 (`make mbist-power`; release 1.3: 0.79) |
| Static IR, partition share | at most 0.5% | 0.209% VDD, 0.223% VSS (estimate) | 016 |
| Static IR, top share | at most 1.9% | sign-off: 1.29% VDD, 1.17% VSS; `make ir-top`: 0.19% and 0.19% | 016 |
| Static IR, whole hierarchy, flat | at most 3% at 1.25 times the power | 1.24% VDD, 1.28% VSS (release 1.3: 1.24%, 1.28%) | 016 (`make ir-flat`) |
| SLVT share | at most 25% | 9.0% (placed partition), 6.2% (partition synthesis) | 016 (`make slvt-check`) |
| Scan chains | within 2% of the mean | partition 12 of 797 to 798 flops, top 8 of 970 to 971; all 104 shift on the final netlists; spare flops off the chains | 016 (`make scan-check`, `make scan-check-top`) |
| Scan outputs in functional mode | held | every `scan_out` bit low with `scan_en` low, no unknown output | 016 (`make x-check-netlist`) |
| Clock window | registers within 30 ps of the mean | top 13.4 ps, partition clock pins included (release 1.3: 17.3); partition 13.1 ps (13.1) | 016 (`make clock-report`) |
| Register file port clocks | no edge while idle, every access clocked | edges equal enables in every cycle of the workload and MBIST runs; four miswired gates each fail the gate bench | 016 (`make port-activity`, `make port-gates`); `make port-gates-bad` in CI |
| Spare cells | a fix of release 1.1's size in metal | every kind within 25 um of the touched modules at both levels | 016 (`make spare-report`) |
| Sensor access | a path to every keep-out | open on M1 to M4 in both layouts and abstracts | 016 (`make check-keepout`) |
| Outline and pins | release 1.3's | equal at both levels, supply pins included | 015 (`make footprint` against a build of 384b882); 016 built the same final DEFs |
| Outline | at most 20,600 and 224,500 um2 | partition 175.23 x 117.45 um (20,581 um2), top 725.92 x 309.15 um (224,419 um2) | 016 (goals) |
| Partition cells | about 27,000 first estimated | 46,142 synthesized, 54,395 routed (2,162 spares) | 016; size of record in `doc/spec.rst` |
| Top cells | about 16,000 first estimated | 19,120 synthesized, 36,135 routed (4,416 spares) | 016 |

Figures that rest on the register files' typical-only views (paths through
them, power, IR drop) are estimates. `runs/signoff.csv` holds both levels'
recorded figures from run 015, and run 016 gave the same figures.

**Size of record.** The partition is 46,142 cells at synthesis and 54,395
after routing, 2,162 of them spares, against about 27,000 in the first
estimate; the top's own logic is 19,120 cells at synthesis and 36,135 after
routing, 4,416 of them spares (release 1.3: 18,731 and 35,367), against about
16,000. The whole design is 388,256 cells at synthesis and 471,295 after
routing (21,712 spares), against about 232,000. `ARRAYS` stays at 2,
because one array would need about 37,000 cycles against the 23,000 goal
(`runs/001-first-synthesis.rst`), and most of the excess is the de-matching
engine, 8,436 cells against about 3,500 planned (`runs/002-engine-area.rst`).
Nothing was added or removed to change the count (`doc/spec.rst`, Size of
record).

## Closed and open

Closed in release 1.4:

- `CARRIER[c].HASH` reads Y_k in [16:0], 65536 included, valid in [17] and
  busy in [18].
- A carrier takes its entry when its first beat is accepted; a write while
  the beat waits in the input register reaches only later carriers.
- The March never begins inside a carrier: the port closes in the cycle the
  MBIST start is accepted, and a carrier whose first beat was taken is taken
  to its last beat first.
- An APB write that ends with PSLVERR across a short `rst_n` has no effect.
- `doc/interface.rst` and `doc/mbist.rst` close thirteen cases they left
  open or stated wrongly (start bit on later beats, discards, error flags,
  unlisted bits and reset values, the write against a first beat, the status
  after `trst_n`, the wait for an idle decoder, the loaded program's run
  time).

Open: nothing in `signoff/pending`.

Known weaknesses:

- A port gate stuck open costs only power, and no functional test, scan
  pattern or MBIST run sees it; `make port-gates` and `make port-activity`
  watch the clock edges on the RTL only.
- The top's drop in sign-off still takes each partition's current at the
  middle of its M6 pin shapes (the cause of the old tool row), so its VDD
  figure peaks at the outer partitions; it passes on the lower current.
  `make ir-top` is optimistic (each partition an ideal plane behind its pins);
  `make ir-flat` models the partitions' own grids.
- MBIST's drop is run at the partition only (0.207%); the top's and the flat
  drop are run on decode, the higher case.
- The checks of release 1.4's faults have weak points, listed in record 015
  (Tests): one race is hit about 6 cycles before the hashing ends, the MBIST
  checks judge each trial by timing, the write that completes after a short
  reset is never exercised, and the busy bit is not read while hashing.
- The top's worst setup path (+58.0 ps) is now a soft-bit input into the
  dispatcher's input register through ten hold buffers (record 015).
- The partition's placed utilization is 49.1% in the outline of record, over
  the 48% sizing target's 1-point band; `make check-floorplan` reports it and
  judges the held outline instead.
- The sensor has no supply: the box has no supply shapes, and the chip must
  bring one (`doc/design_review.rst`, R32; `doc/integration.rst`). No
  chip-level trial route of the corridors was made.
- No metal-only fix has been made on a released layout. Release 1.1's change
  was counted against the spares in reach, not replayed as a metal fix, so
  its timing through spares is untried (R34).
- Spares are 4.6% of all cells, more than the customary 1 to 2%, because
  their count follows the reach that a fix of release 1.1's size needs.
- The hand-off constraints take each port's reference pin from one session
  with all three corners; sign-off chooses one for each corner.
- While `rst_n` is low, `MBIST_STATUS` may still show the lost run as
  running; after `trst_n` it reads 0 or the current status, depending on the
  handshake's phase (`doc/mbist.rst`).
- Mutant survivors remain at both levels; each is listed with its reason in
  `runs/013-release-1-2.rst`, and none lies in the logic changed since (records 014 and 015).
  The partition's `context_scheduler.sv:185` (`older`) is observable only as
  decode order and still survives.
- The de-matching engine is 8,436 cells against about 3,500 planned.
- `cand_buf_ram.sv` and `surv_ram.sv` share most of their lines, and
  `pdcch_top.sv` repeats its eight partition instances.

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

## Release 1.4

Release 1.4 is commit 688fd93. Its development runs are record 015
(`runs/015-release-1-4.rst`), and its sign-off is record 016 (Status). The
commits after 688fd93 up to d7f452d add record 015's records,
excerpts and pictures, the size of record in `doc/spec.rst`, and one sentence
of `doc/interface.rst` on the records that delay an MBIST start (3850c86),
and fold a setup that two bench tasks repeated into one task, with the same
checks (bench rerun, record 015); none is an input of a layout. It mends four faults of
the top's RTL against `doc/interface.rst`:

- `carrier_table`: Y_k is kept in 17 bits, and `HASH` reads it in [16:0]
  with valid in [17] and busy in [18]; the model's register case and the
  bench follow.
- `dispatcher`: the carrier's entry is copied when the port accepts its first
  beat (the sizes at once, the CFG part after any hashing), and the expansion
  and framing use the copy.
- `dispatcher` and `mbist_ctrl`: the port closes in the cycle an MBIST start
  is accepted, a first beat already taken starts its carrier under the hold,
  and the decoder counts as idle to MBIST only with no beat held, no carrier
  open at the port and the port closed.
- `apb_crossing`: after a `clk` reset, a request is taken only once it has
  been seen low, so one that stood across the reset, and that the `pclk` side
  ends with PSLVERR, is never performed.

The top was laid out again from the RTL, once, and then again after one
constraint of its flow (20 ps more hold on the scan inputs, for the flat
timing's earlier mean arrival; record 015). The partition's layout is
release 1.3's, byte for byte in its final DEF.

What changes for an integrator:

- Software: `HASH` has the layout the register table always gave. A write to
  an entry while a first beat waits no longer changes that carrier, and a
  carrier accepted between a write's PSEL and PREADY gets either entry,
  whole. An MBIST start closes the soft-bit port at once between carriers.
- New GDS, netlist, SPEF and Liberty views of the top; the partition's are
  written again from release 1.3's layout.
- Footprint: outlines, ports, signal pins, pin order and supply pins of both
  levels are release 1.3's (`make footprint` against a build of 384b882,
  record 015).
- Timing: the top's worst setup margin is +58.0 ps, hold +9.6 ps (release 1.3:
  +102.8 ps, +7.5 ps); the partition's +28.3 ps and +7.5 ps.
- Release 1.1's functional patch of the routed top (`flow/patch/`) is no
  longer part of the build or of CI; it runs at commit 53a38f6.

Release 1.3 builds from commit 384b882.

## Release 1.3

Release 1.3 is commit 384b882, whose sign-off runs are record 014
(`runs/014-release-1-3.rst`). The commits after it add that run's records,
pictures and documents, and let CI's floorplan check judge the held outline
of record where it had failed on the partition's 49.1% utilization
(8e63d02); none is an input of a layout or of the sign-off runs.
It gates the register files' port clocks (`doc/spec.rst`, Register file
clocks; `doc/design_review.rst`, R36 to R43):

- RTL: `cand_buf_ram` and `surv_ram` each put a kit clock gate on `rclk` and
  on `wclk`, enabled by the collar's `mem_ren` or `mem_wen` of that cycle and
  opened by `test_mode`. Nothing else in the RTL changed, and the locked
  testbench and test cases pass unchanged (decode 18,296 cycles, MBIST 9,101).
- Layout: each macro keeps its own clock buffer above the nearest register
  leaf, and both its gates (ICGx8DC) sit on that buffer beside its pins. The
  top's router is kept out of the partitions' sensor openings on M2 to M4.
- Sign-off judges power and drop on sustained decode at both levels (the
  workload run from the first soft bit to the last record), which stays the
  higher case; `signoff/pdcch_part_mbist.toml` gives the MBIST case.

What changes for an integrator:

- Power: a partition draws 47.55 mW in sustained decode and 39.28 mW in
  all-macro MBIST, the top 390.29 mW in decode (release 1.2 reported 74.44
  and 604.45 mW over the whole workload run). Decode is the IR case.
- `test_mode` now reaches logic in the partition: it opens every port gate,
  so it must be 0 in MBIST and in mission mode, as the mode table already
  says (`doc/integration.rst`, Test).
- New GDS, netlists, SPEF and Liberty views of both levels; the partition's
  views carry the gated macro clocks.
- Footprint: outlines, ports, signal pins, pin order and supply pins of both
  levels, the partitions' places, the grids, the spare-cell plan and the
  sensor access are release 1.2's (`make footprint` against a build of
  993ca4c, record 014).
- Timing: the top's worst setup margin is +102.8 ps, hold +7.5 ps (release 1.2:
  +58.1 ps, +9.2 ps); the partition's +28.3 ps and +7.5 ps (+29.8, +9.4).

Release 1.2 builds from commit 993ca4c.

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
check named there stands in for it; release 1.4 has no such item.

    make test        # CI, about 16 minutes: model checks, bench and mutants at both levels, unknowns after reset, the
                     # MBIST guide on the RTL, the port gate bench and its miswired copies, the partition
                     # through placement with its checks, equivalence, SLVT share, scan shift, top
                     # synthesis, early sign-off of both levels
    make signoff     # both levels from the RTL to GDS with spare cells and their ECO stages, hand-off
                     # views with the keep-out check, the partition's sign-off run beside the project
                     # checks of the layouts, the top's run, the top's drop with spread partition current
                     # and the flat drop of the whole hierarchy (about 3 h on 15 cores)
    make model       # regenerate tests/cases from the reference model

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`.
`build/` holds all results and is never committed.
