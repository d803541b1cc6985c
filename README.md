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
(R0) and four below it (MX), from the clean-clone run of record 011.

## Status

The RTL is frozen at commit 84ade32 (`doc/spec.rst`, RTL freeze). One
`make signoff` on a clean clone of commit 751f7db rebuilt both levels from
the RTL and ran the sign-off command on both (`runs/011-clean-signoff.rst`):

- `pdcch_part` gives **SIGNOFF PASS**.
- `pdcch_top` gives **SIGNOFF OPEN**, so the top, and with it the design, is
  **not signed off**. Its 27 other checks pass, among them timing in every mode, crossings, power, DRC, LVS, bench, coverage, mutants and levels. The open item is the
  top's static drop (see Open items). The project's own analysis, which
  stands in for it, reads 0.75% (VDD) and 1.30% (VSS) against 1.9%.

Every project check of the layouts passed in the same run.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Decode throughput (`bench_decode_cycles`) | at most 23,000 | 18,296 | 011, 751f7db (sign-off bench, both levels) |
| MBIST cycles, default algorithm | at most 15,000 | 9,101 at the bench's first status poll (9,041 from start to done) | 011 (bench, `make mbist-netlist`); `make mbist-guide` |
| MBIST on the final netlists | all 64 macros, fault found | 64 pass; injected faults read back at the right partition, macro and address | 011 (`make mbist-netlist`, `make mbist-guide-netlist`) |
| Setup and hold, four modes, partition | met at SS and FF | setup +26.8 ps, hold +7.9 ps | 011 |
| Setup and hold, four modes, top | met at SS and FF | setup +111.1 ps, hold +8.0 ps | 011 |
| Flat timing of the hierarchy | met | setup +14.9 ps, hold +8.3 ps, four modes at SS and FF | 011 (`make flat-timing`) |
| Power, workload at TT | for the IR case | partition 74.46 mW, top 604.7 mW (eight copies 595.7, own logic 9.0) | 011 (estimate: typical-only register-file views) |
| IR case | higher of decode and MBIST | decode (MBIST draws 0.62 of it) | 011 (`make mbist-power`) |
| Static IR, partition share | at most 0.5% | 0.458% VDD, 0.488% VSS (estimate) | 011 |
| Static IR, top share | at most 1.9% | sign-off: 3.89% VDD, 4.59% VSS (open, tool item); `make ir-top`: 0.75% VDD, 1.30% VSS | 011 |
| SLVT share | at most 25% | 9.5% (placed partition), 6.1% (partition synthesis) | 011 (`make slvt-check`) |
| Scan chains | within 2% of the mean | partition 12 of 797 to 798 flops, top 8 of 957 to 958; all 104 shift on the final netlists | 011 (`make scan-check`, `make scan-check-top`) |
| Scan outputs in functional mode | held | every `scan_out` bit low with `scan_en` low, no unknown output | 011 (`make x-check-netlist`) |
| Outline | at most 20,600 and 224,500 um2 | partition 175.23 x 117.45 um (20,581 um2), top 725.92 x 309.15 um (224,419 um2) | 011 (goals) |
| Partition cells | about 27,000 first estimated | 45,571 synthesized, 51,551 routed | 011; size of record in `doc/spec.rst` |
| Top cells | about 16,000 first estimated | 18,905 synthesized, 30,663 routed | 011 |

Figures that rest on the register files' typical-only views (paths through
them, power, IR drop) are estimates. `runs/signoff.csv` holds both levels'
recorded figures from run 011.

**Size of record.** The partition is 45,571 cells at synthesis and 51,551
after routing, against about 27,000 in the first estimate; the top's own logic
is 18,905 and 30,663, against about 16,000. The whole design is 383,473 cells
at synthesis (8 x 45,571 + 18,905) and 443,071 after routing, against about
232,000. `ARRAYS` stays at 2,
because one array would need about 37,000 cycles against the 23,000 goal
(`runs/001-first-synthesis.rst`), and most of the excess is the de-matching
engine, 8,436 cells against about 3,500 planned (`runs/002-engine-area.rst`).
Nothing was added or removed to change the count (`doc/spec.rst`, Size of
record).

## Closed and open

Closed in this release:

- The top's power and drop checks run (the locked limits no longer name the
  register files as macros of the top).
- ECO stage on each level's routed database, part of every layout; it found
  nothing to fix (`runs/010-eco-stage.rst`).
- The top's own eight scan chains are gated with `scan_en` at their outputs.
- Hand-off views of both levels stand alone and are read back
  (`make handoff`).
- MBIST and TAP programming guide (`doc/mbist.rst`) with a bench that follows
  it on the RTL and the final netlists; integration notes
  (`doc/integration.rst`).
- CI runs its steps side by side: `.ci/run` passed on a clean clone in 16.2
  minutes, against 48 minutes one step after another (`runs/008-ci-time.rst`).

Open, in `signoff/pending`:

- `pdcch_top:ir` (tool): sign-off's drop analysis takes a hardened block's
  current at the middle of each of its supply pin shapes. The partition's 43
  M6 straps a net span the block, so each copy's 106 mA enters the top's grid
  along one column, and the drop reads 3.89% VDD, 4.59% VSS at the
  partitions' centres. With the straps given in 5.4 um pieces, so that the
  current spreads along them as the partition draws it, the same layout,
  bumps, powers and limit give 0.75% and 1.30% (`make ir-top`, which stands in
  for the item; `runs/009-top-power-ir-scan-gate.rst`).

Known weaknesses:

- Each VSS bump pad lands on one M9 VSS strap and each VDD pad on two, so
  VSS drops more. The 16 um pad size is our assumption, since the package is
  not given.
- The sensor keep-outs are enclosed in both abstracts (M5 and above
  obstructed over them), so the sensor's connections must be agreed before
  the chip floorplan (`doc/integration.rst`, Keep-outs).
- The top's clock tree uses the 30 ps window of the clock report to its
  edge: the partitions' clock pins arrive 30.0 ps after the mean register
  arrival (`make clock-report`, record 011); sign-off's port skew in
  functional mode is at most 7.6 ps against 50.
- The hand-off constraints take each port's reference pin from one session
  with all three corners; sign-off chooses one for each corner.
- The de-matching engine is 8,436 cells against about 3,500 planned.
- `cand_buf_ram.sv` and `surv_ram.sv` share 57 lines, and `pdcch_top.sv`
  repeats its eight partition instances; both are frozen RTL.

## Hand-off

`make handoff` writes `build/handoff/LEVEL/` for both levels, with a manifest
(`MANIFEST.sha256`): GDS, abstract LEF with the keep-outs left free on M1 to
M4 (and a `.keepout` file of the boxes), Liberty for the slow, fast and
typical corners (each written in a session of its own), netlist, SPEF, and
stand-alone constraints of every mode (`constraints/*.sdc`, no sourced file).
Each level's set is read back in a plain OpenROAD session (`make
check-handoff`), and the partition's abstract is checked for its keep-out
(`make check-keepout`). The MBIST and TAP guide is `doc/mbist.rst`, and the
integration notes are `doc/integration.rst`.

## Release 1.0

Release 1.0 is tagged `v1.0`. The clean-clone `make signoff` of record 011
ran at commit 751f7db. The commits from there to `v1.0` change documents, run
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
    make signoff     # both levels from the RTL to GDS with their ECO stages and hand-off views, the
                     # partition's sign-off run beside the project checks of the layouts, the top's
                     # run, and the top's drop with spread partition current (2 h 45 min on 15 cores)
    make model       # regenerate tests/cases from the reference model

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`.
`build/` holds all results and is never committed.
