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

The RTL is frozen at commit 84ade32 (`doc/spec.rst`, RTL freeze). The
partition `pdcch_part` is signed off: its whole sign-off run gives SIGNOFF
PASS (commit 7655e09, and again on a clean clone of 79fdfd3, whose rebuilt
layout is identical). The top's figures below come from its layout of commit
c846b7e, which later commits leave unchanged. The top `pdcch_top` is routed to GDS and its
whole run gives **SIGNOFF OPEN**, so it is **not signed off**: 27 checks pass
(timing in every mode, crossings, DRC, LVS, bench, coverage, mutants, levels),
and power and IR stop on the locked limits (see Open items,
`runs/007-top-full-signoff.rst`, and `runs/signoff.csv` for both levels'
figures).

| Target | Required | Measured | Source |
|---|---|---|---|
| Decode throughput (`bench_decode_cycles`) | at most 23,000 | 18,296 | sign-off bench, both levels |
| MBIST cycles, default algorithm | at most 15,000 | 9,101; all 64 macros pass on the final netlists | bench mbist run; `make mbist-netlist` |
| Setup and hold, four modes, partition | met at SS and FF | setup +26.8 ps, hold +7.9 ps | partition sign-off at commit 7655e09, repeated with equal figures on a clean clone of 79fdfd3 |
| Setup and hold, four modes, top | met at SS and FF | setup +55.1 ps, hold +7.5 ps | top sign-off, layout of c846b7e |
| Flat timing of the hierarchy | met | setup +14.9 ps, hold +8.2 ps, four modes at SS and FF | `make flat-timing`, layout of c846b7e |
| SLVT share | at most 25% | 9.5% (placed partition), 1.0% (top synthesis) | `make slvt-check`, synthesis |
| Static IR, partition share | at most 0.5% | 0.488% (estimate: typical-only macro views) | partition sign-off |
| Static IR, top share | at most 1.9% | not judged: the power check stops on the locked limits | |
| IR power case | higher of decode and MBIST | decode (MBIST draws 0.62 of it) | `make mbist-power`, layout of c846b7e |
| Scan chains | within 2% of the mean | partition 12 of 797 to 798 flops (0.11%), top 8 of 957 to 958 (0.08%); all 104 shift on the final netlists | `make check-floorplan`, `make scan-check-top` |
| Partition cells | about 27,000 (sign-off bar 81,000) | 45,571 synthesized, 51,551 routed | synthesis, flow |
| Top cells | about 16,000 (sign-off bar 48,000) | 18,905 synthesized, 29,756 routed | synthesis, flow |
| Outline | partition 1.5:1 at 48% | partition die 175.23 x 117.45 um (48.9% at placement), top die 725.92 x 309.15 um | flow, at RTL freeze |

Figures that rest on the register files' typical-only views (paths through
them, power, IR drop) are estimates.

## Open items

The sign-off command's open items stand in `signoff/pending`.

- `pdcch_top:power`, `pdcch_top:ir`: the locked limits give `[power]
  macro_mw` for the two register files, which sit inside the partitions and
  are not macros of the top's layout, so both checks stop. The partition's
  own run carries those figures. This limit misstates where the macros sit.
  The bumps are given to sign-off as power sources (90 bumps, points under
  each pad, `scripts/bump_sources.py`), so the top's drop is judged as soon
  as the check runs.
- The top's own eight scan chains are not gated with `scan_en` at their
  output ports, unlike the partitions' 96.
- The de-matching engine is 8,436 cells against about 3,500 planned; see
  `runs/002-engine-area.rst`.
- `make signoff` was run on a clean clone of commit 79fdfd3: it rebuilt both
  levels (the partition's final DEF byte for byte the same as before), and
  gave SIGNOFF PASS for the partition (its recorded figures compared equal)
  and SIGNOFF OPEN for the top, as above. Its project checks were run beside
  it with `make -k signoff-checks` on the same build folder and all passed;
  the target's own second pass of them was stopped, so the target as a whole
  did not run to its end.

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
| `scripts/` | the project's own checks (floorplan and scan, unknowns after reset, SLVT share, scan shift of both levels, MBIST on netlists, MBIST power, clock report, flat timing) and the bump source points |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, pictures and `signoff.csv` |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

    make test        # CI: model checks, bench and mutants at both levels, unknowns after reset,
                     # partition through placement with its checks, equivalence, SLVT share,
                     # scan shift, top synthesis, early sign-off of both levels (about 45 minutes)
    make signoff     # every level from synthesis to GDS and its hand-off views (build/handoff),
                     # the sign-off command on both levels, and the project's checks of the layouts
    make model       # regenerate tests/cases from the reference model

A level is signed off with `signoff run signoff/pdcch_part.toml`, then
`signoff run signoff/pdcch_top.toml`; `make signoff` runs both. `build/` holds all results and is
never committed.
