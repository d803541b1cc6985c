#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 25.0  # percent of standard cells
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


def fail(name, reason):
    print(f"FAIL slvt-share {name}: {reason}")
    sys.exit(1)


def def_masters(path):
    masters = []
    expected = None
    inside = False
    ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("END DESIGN"):
                ended = True
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise ValueError(f"component line not understood: {line.strip()}")
                masters.append(words[2])
    if expected is None or not ended:
        raise ValueError("no COMPONENTS section or no END DESIGN")
    if expected != len(masters):
        raise ValueError(f"COMPONENTS declares {expected} and {len(masters)} were read")
    return masters


# A flat structural netlist: one instance per statement, as the synthesis and the router write it.
def verilog_masters(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if not modules or len(modules) != len(re.findall(r"\bendmodule\b", text)):
        raise ValueError("no module, or a module without its end")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    below = sorted(set(masters) & set(modules))
    if below:
        raise ValueError(f"hierarchical netlist (instances of {', '.join(below[:3])}); flatten it first")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.netlist)
    name = path.name
    if not path.is_file():
        fail(name, "missing input")
    try:
        masters = def_masters(path) if path.suffix == ".def" else verilog_masters(path)
    except (ValueError, OSError) as error:
        fail(name, str(error))

    # TALLY
    counts = Counter()
    others = Counter()
    physical = 0
    for master in masters:
        flavour = FLAVOUR.search(master)
        if PHYSICAL.match(master):
            physical += 1
        elif flavour and flavour.group(1) in NAMES:
            counts[NAMES[flavour.group(1)]] += 1
        elif flavour:
            fail(name, f"unknown threshold flavour in {master}")
        else:
            others[master] += 1
    cells = sum(counts.values())
    if cells == 0:
        fail(name, "no standard cells found")

    share = 100.0 * counts["SLVT"] / cells
    print(f"cells {cells}: " + ", ".join(f"{k} {counts[k]} ({100.0 * counts[k] / cells:.1f}%)"
                                         for k in ("RVT", "LVT", "SLVT")))
    print(f"left out: {physical} filler, tap and decap cells; "
          + (", ".join(f"{n} {c}" for n, c in sorted(others.items())) or "no macros"))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt-share {name}: SLVT {share:.1f}% of {cells} cells (limit {args.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
