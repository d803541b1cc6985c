# Sunbittern-PDCCH

Sunbittern-PDCCH is the LTE PDCCH blind decoder of a 5G handset modem, in
ASAP7 at 1.0 GHz. For each of up to 32 EN-DC anchor carriers it hashes the
search spaces, de-matches every candidate from its CCE soft bits, decodes it
with a 64-state tail-biting Viterbi decoder and checks the CRC against eight
RNTIs. The design has two levels: `pdcch_top`, the spine with the APB slave,
TAP, MBIST controller, dispatcher and DCI queue, and `pdcch_part`, a hardened
partition placed eight times, each with two de-matching engines, four
candidate buffers, two ACS arrays and eight SRAM macros (64 in all).

![Routed partition](runs/pictures/pdcch_part_routed.png)

## Status

The partition `pdcch_part` is signed off: its whole sign-off run gives
SIGNOFF PASS (commit f40f254, figures in `runs/signoff.csv`). The top
`pdcch_top` is routed to GDS with clean timing in every mode, but it is **not
signed off**: its clock-domain crossings are not clean yet, its power and IR
checks stop on the locked limits, and its DRC run has not finished (see Open
items and `runs/005-top-first-signoff.rst`). The RTL is not frozen yet.

| Target | Required | Measured | Source |
|---|---|---|---|
| Decode throughput (`bench_decode_cycles`) | at most 23,000 | 18,296 | bench workload run, commit 23fdce9 |
| MBIST cycles, default algorithm | at most 15,000 | 9,101; all 64 macros pass on the final netlists | bench mbist run; `make mbist-netlist` |
| Setup and hold, four modes, partition | met at SS and FF | setup +26.8 ps, hold +7.9 ps | sign-off, commit f40f254 |
| Setup and hold, four modes, top | met at SS and FF | func setup +71.9 ps, shift +238.8 ps, hold +8.2 ps | sign-off slack, layout of commit f35a497 |
| Flat timing of the hierarchy | met | -57.1 ps found (DCI queue ready into partition 7), cured in the RTL by a skid buffer (commit 23fdce9); not rerun on the new layout | `make flat-timing` |
| SLVT share | at most 25% | 9.5% (placed partition), 1.3% (top synthesis) | `make slvt-check` |
| Static IR, partition share | at most 0.5% | 0.488% (estimate: typical-only macro views) | sign-off, partition |
| Static IR, top share | at most 1.9% | not judged: the power check stops on the locked limits | |
| IR power case | higher of decode and MBIST | decode (MBIST draws 0.61 of it) | `make mbist-power` |
| Scan chains | within 2% of the mean | partition 12 of 797 to 798 flops (0.11%), top 8 of 957 to 958 (0.08%) | `make check-floorplan` |
| Partition cells | about 27,000 (sign-off bar 81,000) | 45,571 synthesized, 51,551 placed | synthesis, flow |
| Top cells | about 16,000 (sign-off bar 48,000) | 18,456 synthesized, 37,114 placed | synthesis, flow |
| Outline | partition 1.5:1 at 48% | partition die 175.2 x 117.5 um (48.8% at placement), top die 725.9 x 309.2 um | flow |

Figures that rest on the register files' typical-only views (paths through
them, power, IR drop) are estimates.

## Open items

The sign-off command's open items stand in `signoff/pending`.

- `pdcch_top:crossings`: 11 of 13 items pass. A top scan chain runs from a
  synchronizer's first stage into a lockup latch, and `rst_n` reaches about
  980 registers in func mode through a redundant consensus term that
  synthesis put into the reset selection of `reset_ctrl`.
- `pdcch_top:power`, `pdcch_top:ir`: the locked limits give `[power]
  macro_mw` for the two register files, which sit inside the partitions and
  are not macros of the top's layout, so both checks stop. The partition's
  own run carries those figures. This limit misstates where the macros sit.
- `pdcch_top:drc` was not run to the end (about 2.5 hours at four threads).
- The top's bumps are not yet given to sign-off as power sources.
- The top floorplan does not follow the RTL's pairing of partitions on the
  spine (p and p + 4 on stage p mod 4), which costs long-wire buffers; see
  `runs/004-both-levels-routed.rst`.
- The de-matching engine is 8,436 cells against about 3,500 planned; see
  `runs/002-engine-area.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, algorithm, micro-architecture, MBIST, design review, integration notes |
| `rtl/` | SystemVerilog: `pdcch_pkg.sv`, `common/` wrappers, `part/`, `top/`, `models/` (simulation models of the SRAM macros) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model; `make model` writes `tests/cases/` |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, power grid, pin and macro placement, scan, placement, clock tree, routing and view scripts of each level |
| `tools/` | the synthesis script and the tool-specific make include, hooks and versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan and scan, unknowns after reset, SLVT share, scan shift, MBIST on netlists, MBIST power, clock report, flat timing) |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, pictures and `signoff.csv` |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

    make test        # CI: model checks, bench and mutants at both levels, unknowns after reset,
                     # partition through placement with its checks, equivalence, SLVT share,
                     # scan shift, top synthesis, early sign-off of both levels (about 40 minutes)
    make signoff     # every level from synthesis to GDS
    make model       # regenerate tests/cases from the reference model

A level is signed off with `signoff run signoff/pdcch_part.toml`, then
`signoff run signoff/pdcch_top.toml`. `build/` holds all results and is
never committed.
