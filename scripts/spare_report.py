#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import (CELL_LEFS, MACRO_LEFS, SCALE, LayoutError, footprint, read_def, read_lef,  # noqa: E402
                          read_tech)

PROJECT_DIR = Path(__file__).resolve().parent.parent
SPARE_PREFIX = "spare_"
KINDS = ["flop", "inverter", "buffer", "NAND2/NOR2", "AND2/OR2", "AOI/OAI", "XOR", "tie", "other"]
MODULES = {
    "pdcch_top": ["u_mbist", "u_mbist_crossing", "u_tap"],
    "pdcch_part": ["u_contexts", "g_array[*].u_array.u_crc_check", "g_array[*].u_array.u_traceback"],
}


# KINDS
def base_name(master):
    """INVx1_ASAP7_75t_R gives INV, AO221x1_ASAP7_75t_R gives AO221."""
    match = re.match(r"([A-Z]+[0-9]*)", master.split("_ASAP7")[0])
    if not match:
        raise LayoutError(f"cell {master} has no recognisable function")
    return match.group(1)


def kind(master):
    base = base_name(master)
    for pattern, name in ((r"SDF|DFF", "flop"), (r"INV$|CKINV", "inverter"), (r"BUF", "buffer"),
                          (r"NAND2$|NOR2$", "NAND2/NOR2"), (r"AND2$|OR2$", "AND2/OR2"), (r"AOI|OAI", "AOI/OAI"),
                          (r"XN?OR2$", "XOR"), (r"TIE", "tie")):
        if re.match(pattern, base):
            return name
    return "other"


# The spare cells that one added cell of a change takes. An AO or OA gate of k terms takes one AOI22 or
# OAI22 for every two terms, one AND2 or OR2 for every input of a term beyond two, and an inverter to
# restore the output's polarity.
#   INV -> 1 inverter                BUF -> 1 buffer
#   NAND2, NOR2 -> 1 NAND2/NOR2      AND2, OR2 -> 1 AND2/OR2
#   ANDn, ORn (n >= 3) -> n - 1 AND2/OR2
#   AOIabc, OAIabc -> ceil(terms / 2) AOI/OAI, sum(max(0, term - 2)) AND2/OR2
#   AOabc, OAabc -> the same, and 1 inverter
#   XOR2, XNOR2 -> 1 XOR             SDFH, DFF -> 1 flop
def demand(master):
    base = base_name(master)
    if base in ("INV", "BUF", "NAND2", "NOR2", "AND2", "OR2", "XOR2", "XNOR2"):
        return Counter({kind(master): 1})
    if re.match(r"SDFH|DFF", base):
        return Counter({"flop": 1})
    match = re.fullmatch(r"(AND|OR)(\d)", base)
    if match and int(match.group(2)) >= 3:
        return Counter({"AND2/OR2": int(match.group(2)) - 1})
    match = re.fullmatch(r"(AOI|OAI|AO|OA)(\d+)", base)
    if match:
        terms = [int(digit) for digit in match.group(2)]
        need = Counter({"AOI/OAI": math.ceil(len(terms) / 2)})
        extra = sum(max(0, term - 2) for term in terms)
        if extra:
            need["AND2/OR2"] = extra
        if match.group(1) in ("AO", "OA"):
            need["inverter"] += 1
        return need
    raise LayoutError(f"no spare cells are given for {master}")


def read_changes(path):
    added = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "added" and len(words) == 3:
            added.append((words[1], words[2]))
        elif words[0] not in ("removed", "rerouted"):
            raise LayoutError(f"{path} line {number}: '{line}' is not read")
    if not added:
        raise LayoutError(f"{path}: no added cells")
    return added


# REACH
def module_pattern(modules):
    globs = [re.escape(module).replace(r"\*", r"[^.]*") for module in modules]
    return re.compile(r"(?:" + "|".join(globs) + r")\.")


def within_reach(spares, cells, reach):
    """Spares whose origin lies within reach (Manhattan) of the outline of any of the cells."""
    bucket = max(reach, 1)
    grid = {}
    for outline in cells:
        for column in range(int(outline[0] // bucket), int(outline[2] // bucket) + 1):
            for row in range(int(outline[1] // bucket), int(outline[3] // bucket) + 1):
                grid.setdefault((column, row), []).append(outline)
    found = []
    for spare in spares:
        x, y = spare.location
        column, row = int(x // bucket), int(y // bucket)
        near = False
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for x1, y1, x2, y2 in grid.get((column + dx, row + dy), ()):
                    if max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2) <= reach:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            found.append(spare)
    return found


# REPORT
def percent(part, whole):
    return f"{100.0 * part / whole:.3f}%" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser(
        description="Reports the spare cells (instances named spare_*) of a level's DEF: by master and kind, "
                    "their share of the cells, utilization with and without them, and the spares within reach "
                    "of the control modules against the spare cells that a recorded change would take.")
    parser.add_argument("level", choices=sorted(MODULES))
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--changes", type=Path, required=True, help="change record with 'added NAME MASTER' lines")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="further LEF, such as the partition's abstract at the top")
    parser.add_argument("--module", action="append", help="instance prefix of a control module ('*' matches "
                                                          "within one level); the level's own list by default")
    parser.add_argument("--reach", type=float, default=25.0, help="um, Manhattan, from a spare's origin")
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spare_report {arguments.level}: {type(error).__name__}: {error}")
        return 1


def report(arguments):
    layout = read_def(arguments.def_file)
    if layout.design != arguments.level:
        raise LayoutError(f"{arguments.def_file} holds {layout.design}, not {arguments.level}")
    masters = {component.master for component in layout.components}
    macros = read_lef(CELL_LEFS + MACRO_LEFS + arguments.lef, masters, shapes=False)
    added = read_changes(arguments.changes)
    print(f"spare_report {arguments.level}: {arguments.def_file}")

    # CELLS
    # Fillers and decaps are the kit's spacers; taps count towards utilization as the floorplan counts
    # them, but not as cells.
    def is_spacer(macro):
        return macro.kind.startswith("CORE SPACER") or re.match(r"FILLER|DECAP", macro.name)

    def is_tap(macro):
        return macro.kind.startswith("CORE WELLTAP") or macro.name.startswith("TAPCELL")

    partitions = {name for name, macro in macros.items() if macro.kind.startswith("BLOCK")
                  and name.startswith("pdcch_part")}
    cells = [component for component in layout.components
             if not (is_spacer(macros[component.master]) or is_tap(macros[component.master])
                     or component.master in partitions)]
    spares = [component for component in layout.components if component.name.startswith(SPARE_PREFIX)]
    for spare in spares:
        if spare.location is None:
            raise LayoutError(f"spare {spare.name} is not placed")
    by_master = Counter(spare.master for spare in spares)
    by_kind = Counter(kind(spare.master) for spare in spares)

    print("spares by master:")
    for master, count in sorted(by_master.items()):
        print(f"    {master:28s} {count:6d}")
    print("spares by kind:")
    for name in KINDS:
        if by_kind[name]:
            print(f"    {name:28s} {by_kind[name]:6d}")
    print(f"spares: {len(spares)} of {len(cells)} cells ({percent(len(spares), len(cells))})")

    # UTILIZATION
    # Standard cells and macros over the core, the rows' extent, as the partition's floorplan counts them.
    if not layout.rows:
        raise LayoutError(f"{arguments.def_file} has no ROW")
    site_size = read_tech(CELL_LEFS[:1]).sites
    missing = {row[1] for row in layout.rows} - set(site_size)
    if missing:
        raise LayoutError(f"no SITE {', '.join(sorted(missing))} in {CELL_LEFS[0]}")
    x1 = min(row[2] for row in layout.rows)
    y1 = min(row[3] for row in layout.rows)
    x2 = max(row[2] + (row[5] - 1) * row[7] + site_size[row[1]][0] for row in layout.rows)
    y2 = max(row[3] + (row[6] - 1) * row[8] + site_size[row[1]][1] for row in layout.rows)
    core = (x2 - x1) * (y2 - y1) / SCALE ** 2

    def area(component):
        width, height = macros[component.master].size
        return width * height / SCALE ** 2

    standard = sum(area(component) for component in layout.components
                   if not is_spacer(macros[component.master]) and not macros[component.master].kind.startswith("BLOCK"))
    blocks = sum(area(component) for component in layout.components if macros[component.master].kind.startswith("BLOCK"))
    spare_area = sum(area(spare) for spare in spares)
    print(f"utilization: {percent(standard + blocks, core)} with spares, {percent(standard + blocks - spare_area, core)} "
          f"without (core {(x2 - x1) / SCALE:.3f} x {(y2 - y1) / SCALE:.3f} um, standard cells {standard:.1f} um2, "
          f"macros {blocks:.1f} um2, spares {spare_area:.1f} um2)")

    # REACH
    modules = arguments.module or MODULES[arguments.level]
    pattern = module_pattern(modules)
    module_cells = []
    for component in layout.components:
        if component.location is None or not pattern.match(component.name.replace("\\", "")):
            continue
        width, height = footprint(macros[component.master].size, component.orient)
        x, y = component.location
        module_cells.append((x, y, x + width, y + height))
    if not module_cells:
        raise LayoutError(f"no cell of {', '.join(modules)} in {arguments.def_file}")
    near = within_reach(spares, module_cells, arguments.reach * SCALE)
    available = Counter(kind(spare.master) for spare in near)
    needed = Counter()
    for _, master in added:
        needed.update(demand(master))

    print(f"reach of {', '.join(modules)}: {len(module_cells)} cells, {len(near)} spares within "
          f"{arguments.reach:g} um")
    print(f"demand of {arguments.changes} ({len(added)} added cells) against the spares within reach:")
    print(f"    {'kind':12s} {'demand':>7s} {'reach':>7s}")
    short = []
    for name in KINDS:
        if needed[name] or available[name]:
            mark = "" if available[name] >= needed[name] else "  short"
            print(f"    {name:12s} {needed[name]:7d} {available[name]:7d}{mark}")
            if available[name] < needed[name]:
                short.append(f"{name} {needed[name]} > {available[name]}")
    if short:
        print(f"FAIL spare_report {arguments.level}: spares within reach short of the demand: {', '.join(short)}")
        return 1
    print(f"PASS spare_report {arguments.level}: every kind of the demand is within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
