# Sunbittern-PDCCH

Sunbittern-PDCCH is the LTE PDCCH blind decoder of a 5G handset modem, in
ASAP7 at 1.0 GHz. For each of up to 32 EN-DC anchor carriers it hashes the
search spaces, de-matches every candidate from its CCE soft bits, decodes it
with a 64-state tail-biting Viterbi decoder and checks the CRC against eight
RNTIs. The design has two levels: `pdcch_top`, the spine with the APB, TAP,
MBIST controller, dispatcher and DCI queue, and `pdcch_part`, a hardened
partition placed eight times, each with two de-matching engines, four
candidate buffers, two ACS arrays and eight SRAM macros.

![Placed partition](runs/pictures/pdcch_part_placed.png)

## Status

The design is at the trial-netlist stage: RTL, testbench, constraints and
both levels through global placement. Nothing is routed, and nothing is
signed off. Figures below come from commit 32a3774 unless a row says
otherwise; `runs/` has the records.

| Target | Required | Measured | Source |
|---|---|---|---|
| Decode throughput (`bench_decode_cycles`) | at most 23,000 | 18,292 | bench, workload run |
| MBIST cycles, default algorithm | at most 15,000 | 9,101 | bench, mbist run (RTL) |
| Partition cells | about 27,000 (bar 81,000) | 45,579 | first synthesis |
| Top cells (own logic) | about 16,000 (bar 48,000) | 18,061 with the 8 boxes | first synthesis |
| SLVT share | at most 25% | 6.1% partition, 1.3% top | synthesis netlists |
| Setup, hold in four modes | met at SS and FF | not yet measured | |
| Static IR | 0.5% partition, 1.9% top | not yet measured | |
| Scan chains | within 2% of the mean | 12 of 797 to 798 flops (0.11%) | partition after placement |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, algorithm, micro-architecture, MBIST, design review, integration notes |
| `rtl/` | SystemVerilog: `pdcch_pkg.sv`, `common/` wrappers, `part/`, `top/`, `models/` (simulation models of the SRAM macros) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model; `make model` writes `tests/cases/` |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, power grid, pin and macro placement, scan and placement scripts for each level |
| `tools/` | the synthesis script and the tool-specific make include, hooks and versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan and scan targets, and others) |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and pictures |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

    make test        # CI: model checks, bench at both levels, partition through global placement,
                     # equivalence, top synthesis, early sign-off of both levels
    make model       # regenerate tests/cases from the reference model
    make mutants     # mutation runs of the bench at both levels

`build/` holds all results and is never committed.
