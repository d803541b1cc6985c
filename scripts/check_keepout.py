#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left, bisect_right
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import (CELL_LEFS, MACRO_LEFS, TECH_LEF, SCALE, LayoutError, footprint, microns,  # noqa: E402
                          nanometres, overlaps, place_in, read_def, read_lef, read_tech)

PROJECT_DIR = Path(__file__).resolve().parent.parent
PART_CONFIG = PROJECT_DIR / "flow/pdcch_part/config.mk"
TOP_CONFIG = PROJECT_DIR / "flow/pdcch_top/config.mk"
PART = "pdcch_part"
METALS = ["M1", "M2", "M3", "M4"]
CUTS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4")}
LAYERS = set(METALS) | set(CUTS)
# The sensor's wires need 0.5 um: obstructions grow by half of it before the search for a path.
PATH_WIDTH = 500
SHOWN = 5


def config_value(config, name):
    match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", Path(config).read_text(), re.M)
    if not match:
        raise LayoutError(f"{name} not found in {config}")
    return float(match.group(1))


# GEOMETRY
# In the partition the sensor's box is (CORE_MARGIN, CORE_MARGIN) to (CORE_MARGIN + KEEP_OUT_SIZE, same),
# and its clear region on M1 to M4 runs from the box to the south and west edges of the block.
def keep_out_box(config=PART_CONFIG):
    margin = config_value(config, "CORE_MARGIN")
    size = config_value(config, "KEEP_OUT_SIZE")
    return (margin, margin, margin + size, margin + size)


def part_regions(config=PART_CONFIG):
    box = nanometres(keep_out_box(config))
    return box, (0, 0, box[2], box[3])


def placements(layout, master=PART):
    found = [component for component in layout.components if component.master == master]
    for component in found:
        if component.location is None:
            raise LayoutError(f"{component.name} is not placed")
    return sorted(found, key=lambda component: component.name)


def top_regions(layout, part_size, corridor, config=PART_CONFIG):
    """Named boxes and the regions that must stay clear, in the top's coordinates: each copy's clear
    region, then the north and south corridors along the spine edges, across the whole die."""
    box, clear = part_regions(config)
    copies = placements(layout)
    if not copies:
        raise LayoutError(f"no instance of {PART} in {layout.path}")
    width, height = part_size
    boxes = [(copy.name, place_in(box, width, height, copy.orient, copy.location)) for copy in copies]
    regions = [(f"{copy.name} clear region", place_in(clear, width, height, copy.orient, copy.location))
               for copy in copies]

    north = {copy.location[1] for copy in copies if copy.orient == "N"}
    south = {copy.location[1] + height for copy in copies if copy.orient == "FS"}
    others = [copy.name for copy in copies if copy.orient not in ("N", "FS")]
    if others or len(north) != 1 or len(south) != 1:
        raise LayoutError(f"the partitions are not one row in R0 above the spine and one in MX below it "
                          f"(R0 south edges {sorted(north)}, MX north edges {sorted(south)}, others {others})")
    strip = round(corridor * SCALE)
    die = layout.die
    high = north.pop()
    low = south.pop()
    regions.append(("north corridor", (die[0], high - strip, die[2], high)))
    regions.append(("south corridor", (die[0], low, die[2], low + strip)))
    return boxes, regions


# ABSTRACT
def layer_shapes(macro):
    """OBS and PIN rectangles of the abstract by layer, with where each came from."""
    shapes = {}
    for layer, rects in macro.obs.items():
        shapes.setdefault(layer, []).extend(("OBS", rect) for rect in rects)
    for name, pin in macro.pins.items():
        for layer, rect in pin.shapes:
            shapes.setdefault(layer, []).append((f"PIN {name}", rect))
    return shapes


def uncovered(area, holes, rects):
    """Parts of area, outside the holes, that no rectangle covers, as a list of grid cells."""
    xs = sorted({area[0], area[2]} | {value for rect in rects + holes for value in (rect[0], rect[2])
                                       if area[0] <= value <= area[2]})
    ys = sorted({area[1], area[3]} | {value for rect in rects + holes for value in (rect[1], rect[3])
                                       if area[1] <= value <= area[3]})
    covered = [bytearray(len(ys) - 1) for _ in range(len(xs) - 1)]
    for rect in rects + holes:
        for column in range(bisect_left(xs, rect[0]), bisect_left(xs, rect[2])):
            row_cells = covered[column]
            for row in range(bisect_left(ys, rect[1]), bisect_left(ys, rect[3])):
                row_cells[row] = 1
    return [(xs[column], ys[row], xs[column + 1], ys[row + 1])
            for column in range(len(xs) - 1) for row in range(len(ys) - 1) if not covered[column][row]]


def open_paths(die, shapes, boxes, edges):
    """Names of the boxes that no path of PATH_WIDTH reaches from the given die edges, on M1 to M4
    with vias where a cell is free on both metals and their cut."""
    half = PATH_WIDTH // 2
    grown = {layer: [(max(die[0], rect[0] - half), max(die[1], rect[1] - half),
                      min(die[2], rect[2] + half), min(die[3], rect[3] + half))
                     for _, rect in shapes.get(layer, [])] for layer in METALS + list(CUTS)}
    xs, ys = {die[0], die[2]}, {die[1], die[3]}
    for rects in list(grown.values()) + [[box for _, box in boxes]]:
        for rect in rects:
            xs.update((rect[0], rect[2]))
            ys.update((rect[1], rect[3]))
    xs, ys = sorted(xs), sorted(ys)
    columns, rows = len(xs) - 1, len(ys) - 1
    blocked = {}
    for layer, rects in grown.items():
        cells = bytearray(columns * rows)
        for rect in rects:
            if rect[0] >= rect[2] or rect[1] >= rect[3]:
                continue
            first_row, last_row = bisect_left(ys, rect[1]), bisect_left(ys, rect[3])
            for column in range(bisect_left(xs, rect[0]), bisect_left(xs, rect[2])):
                start = column * rows
                cells[start + first_row:start + last_row] = b"\x01" * (last_row - first_row)
        blocked[layer] = cells

    reached = [bytearray(columns * rows) for _ in METALS]
    queue = deque()
    for level, layer in enumerate(METALS):
        starts = []
        if "west" in edges:
            starts += [(0, row) for row in range(rows)]
        if "east" in edges:
            starts += [(columns - 1, row) for row in range(rows)]
        if "south" in edges:
            starts += [(column, 0) for column in range(columns)]
        if "north" in edges:
            starts += [(column, rows - 1) for column in range(columns)]
        for column, row in starts:
            cell = column * rows + row
            if not blocked[layer][cell] and not reached[level][cell]:
                reached[level][cell] = 1
                queue.append((level, cell))
    while queue:
        level, cell = queue.popleft()
        column, row = divmod(cell, rows)
        steps = []
        if column > 0:
            steps.append((level, cell - rows))
        if column < columns - 1:
            steps.append((level, cell + rows))
        if row > 0:
            steps.append((level, cell - 1))
        if row < rows - 1:
            steps.append((level, cell + 1))
        if level > 0 and not blocked[f"V{level}"][cell]:
            steps.append((level - 1, cell))
        if level < len(METALS) - 1 and not blocked[f"V{level + 1}"][cell]:
            steps.append((level + 1, cell))
        for next_level, next_cell in steps:
            if not reached[next_level][next_cell] and not blocked[METALS[next_level]][next_cell]:
                reached[next_level][next_cell] = 1
                queue.append((next_level, next_cell))

    closed = []
    for name, box in boxes:
        inside = [column * rows + row
                  for column in range(bisect_right(xs, box[0]) - 1, bisect_left(xs, box[2]))
                  for row in range(bisect_right(ys, box[1]) - 1, bisect_left(ys, box[3]))]
        if not any(reached[level][cell] for level in range(len(METALS)) for cell in inside):
            closed.append(name)
    return closed


def read_keepout_file(path):
    rects = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        values = line.split()
        if len(values) != 4:
            raise LayoutError(f"{path} line {number}: '{line}' is not four numbers")
        rects.append(nanometres(values))
    return rects


def check_abstract(lef, macro_name, boxes, regions, keepout, edges):
    macro = read_lef([lef], [macro_name])[macro_name]
    die = (0, 0, *macro.size)
    shapes = layer_shapes(macro)
    failures = []
    print(f"abstract {lef} ({macro_name}, {microns(macro.size)} um): {len(boxes)} boxes, {len(regions)} clear regions")

    inside = [(layer, origin, rect, name) for layer in METALS + list(CUTS) for origin, rect in shapes.get(layer, [])
              for name, region in regions if overlaps(rect, region)]
    if inside:
        layer, origin, rect, name = inside[0]
        failures.append(f"{len(inside)} shapes on M1 to M4 or V1 to V3 in a clear region, first {origin} "
                        f"on {layer} at {microns(rect)} in the {name}")

    holes = [region for _, region in regions]
    for layer in METALS + list(CUTS):
        blocking = [rect for origin, rect in shapes.get(layer, []) if origin == "OBS"]
        for metal in CUTS.get(layer, ()):
            blocking += [rect for origin, rect in shapes.get(metal, []) if origin == "OBS"]
        gaps = uncovered(die, holes, blocking)
        if gaps:
            failures.append(f"{layer}: {len(gaps)} parts of the block outside the clear regions not obstructed, "
                            f"first {microns(gaps[0])}")

    closed = open_paths(die, shapes, boxes, edges)
    if closed:
        failures.append(f"no open path {PATH_WIDTH / SCALE:g} um wide on M1 to M4 from the {' or '.join(edges)} "
                        f"edge to the box of {', '.join(closed)}")
    else:
        print(f"open paths from the {' or '.join(edges)} edge to all {len(boxes)} boxes")

    # The copies' clear regions come first and the corridors after them, each group in any order.
    if keepout is not None:
        listed = read_keepout_file(keepout)
        corridors = [(name, rect) for name, rect in regions if name.endswith("corridor")]
        copies = [(name, rect) for name, rect in regions if not name.endswith("corridor")]
        groups = [(listed[:len(copies)], copies), (listed[len(copies):], corridors)]
        missing = [name for written, wanted in groups for name, rect in wanted if rect not in written]
        extra = [microns(rect) for written, wanted in groups for rect in written
                 if rect not in [wanted_rect for _, wanted_rect in wanted]]
        if missing or extra or len(listed) != len(regions):
            failures.append(f"{keepout}: {len(listed)} rectangles where {len(regions)} are expected, "
                            f"missing {', '.join(missing) or 'none'}, unexpected {', '.join(extra[:SHOWN]) or 'none'}")
        else:
            print(f"{keepout}: the {len(regions)} clear regions")
    return report(f"abstract {macro_name}", failures)


# LAYOUT
def check_layout(def_path, regions, lefs, skip=None):
    """Components, pins, wires and vias of the final DEF in the clear regions. skip names the master
    of the partition copies at the top, each of which holds its own clear region."""
    hits = {"wire and via shapes": [], "pin shapes": [], "components": []}
    bands = merged_bands(regions)

    def wiring(section, net, layer, rect):
        if layer not in LAYERS:
            return
        for low, high in bands:
            if rect[1] < high and low < rect[3]:
                break
        else:
            return
        for name, region in regions:
            if overlaps(rect, region):
                hits["wire and via shapes"].append((f"{section} {net} {layer} {microns(rect)}", name))

    layout = read_def(def_path, wiring=wiring, tech=read_tech([TECH_LEF]))
    print(f"layout {def_path} ({layout.design}): {len(layout.components)} components, {len(layout.pins)} pins")

    masters = {component.master for component in layout.components}
    sizes = {name: macro.size for name, macro in read_lef(lefs, masters, shapes=False).items()}
    for component in layout.components:
        if component.location is None:
            hits["components"].append((f"{component.name} ({component.master}), not placed,", "layout"))
            continue
        width, height = footprint(sizes[component.master], component.orient)
        x, y = component.location
        outline = (x, y, x + width, y + height)
        for name, region in regions:
            if component.master == skip and name == f"{component.name} clear region":
                continue
            if overlaps(outline, region):
                hits["components"].append((f"{component.name} ({component.master}) at {microns(outline)}", name))
    for pin in layout.pins:
        for layer, rect in pin.shapes:
            if layer not in LAYERS:
                continue
            for name, region in regions:
                if overlaps(rect, region):
                    hits["pin shapes"].append((f"{pin.name} {layer} {microns(rect)}", name))

    failures = []
    for kind, found in hits.items():
        if not found:
            print(f"clear regions free of {kind}")
            continue
        counts = {}
        for _, name in found:
            counts[name] = counts.get(name, 0) + 1
        failures.append(f"{len(found)} {kind} in clear regions ({', '.join(f'{name} {count}' for name, count in counts.items())})")
        failures += [f"    {what} in the {name}" for what, name in found[:SHOWN]]
    return report(f"layout {layout.design}", failures)


def merged_bands(regions):
    bands = []
    for low, high in sorted((region[1], region[3]) for _, region in regions):
        if bands and low <= bands[-1][1]:
            bands[-1] = (bands[-1][0], max(bands[-1][1], high))
        else:
            bands.append((low, high))
    return bands


def report(what, failures):
    for failure in failures:
        print(failure if failure.startswith("    ") else f"FAIL {what}: {failure}")
    if not failures:
        print(f"PASS {what}")
    return not failures


def corridor_height(value, config=TOP_CONFIG):
    return value if value is not None else config_value(config, "SENSOR_CORRIDOR")


def main():
    parser = argparse.ArgumentParser(
        description="Checks the sensor keep-outs of one level: its abstract (no OBS or PIN on M1 to M4 and V1 "
                    "to V3 in a clear region, the rest obstructed, an open path to every box, the .keepout "
                    "file) and its final DEF (no component, pin, wire or via in a clear region).")
    parser.add_argument("level", choices=[PART, "pdcch_top"])
    parser.add_argument("--lef", type=Path, help="the level's abstract")
    parser.add_argument("--keepout", type=Path, help="the .keepout file beside the abstract")
    parser.add_argument("--def", dest="def_file", type=Path, help="the level's final DEF, checked for shapes in "
                                                                   "the clear regions; the top's also gives the placements")
    parser.add_argument("--placements", type=Path, help="a DEF of the top that gives only the placements, "
                                                        "in place of --def")
    parser.add_argument("--part-lef", type=Path, help="the partition's abstract, for its size at the top")
    parser.add_argument("--corridor", type=float, help="SENSOR_CORRIDOR in um, else from the top's config.mk")
    arguments = parser.parse_args()
    passed = True
    try:
        if not (arguments.lef or arguments.def_file):
            raise LayoutError("nothing to check: give --lef, --def or both")
        lefs = CELL_LEFS + MACRO_LEFS
        if arguments.level == PART:
            box, clear = part_regions()
            boxes, regions, edges = [(PART, box)], [("clear region", clear)], ["west", "south", "east", "north"]
        else:
            placed = arguments.placements or arguments.def_file
            if not (arguments.part_lef and placed):
                raise LayoutError("the top needs --part-lef, and --def or --placements, for the partitions' "
                                  "size and placements")
            corridor = corridor_height(arguments.corridor)
            part_size = read_lef([arguments.part_lef], [PART])[PART].size
            boxes, regions = top_regions(read_def(placed), part_size, corridor)
            edges = ["west", "east"]
            lefs.append(arguments.part_lef)
        if arguments.lef:
            passed &= check_abstract(arguments.lef, arguments.level, boxes, regions, arguments.keepout, edges)
        if arguments.def_file:
            passed &= check_layout(arguments.def_file, regions, lefs, skip=PART)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL check_keepout {arguments.level}: {type(error).__name__}: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
