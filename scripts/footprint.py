#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutError, microns, read_def, read_lef  # noqa: E402

SUPPLY = ("POWER", "GROUND")
SHOWN = 10


def pin_edge(rect, die):
    """The die edge that a pin shape touches, or 'inside'."""
    for name, touches in (("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
                          ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])):
        if touches:
            return name
    return "inside"


def edge_order(pins, die):
    """Signal pin names along each edge, west and east from south to north, south and north from west to
    east; a pin with several shapes counts at its first."""
    edges = {}
    for name, shapes in pins.items():
        layer, rect = shapes[0]
        edge = pin_edge(rect, die)
        along = rect[1] if edge in ("west", "east") else rect[0]
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def read_level(def_path, lef_path, level):
    layout = read_def(def_path)
    if layout.design != level:
        raise LayoutError(f"{def_path} holds {layout.design}, not {level}")
    macro = read_lef([lef_path], [level])[level]
    return {
        "die": layout.die,
        "size": macro.size,
        "def ports": {pin.name: (pin.direction, pin.use) for pin in layout.pins},
        "def pins": {pin.name: sorted(pin.shapes) for pin in layout.pins if pin.use not in SUPPLY},
        "lef ports": {name: (pin.direction, pin.use) for name, pin in macro.pins.items()},
        "lef pins": {name: sorted(pin.shapes) for name, pin in macro.pins.items() if pin.use not in SUPPLY},
        "lef supply": {name: sorted(pin.shapes) for name, pin in macro.pins.items() if pin.use in SUPPLY},
    }


def shapes_text(shapes):
    return ", ".join(f"{layer} {microns(rect)}" for layer, rect in shapes) or "no shape"


def compare_maps(what, reference, current, show):
    differences = []
    for name in sorted(set(reference) | set(current)):
        if name not in current:
            differences.append(f"{what} {name}: only in the reference")
        elif name not in reference:
            differences.append(f"{what} {name}: only in the current build")
        elif reference[name] != current[name]:
            differences.append(f"{what} {name}: {show(reference[name])} in the reference, "
                               f"{show(current[name])} now")
    return differences


def compare(reference, current):
    differences = []
    if reference["die"] != current["die"]:
        differences.append(f"DIEAREA {microns(reference['die'])} in the reference, {microns(current['die'])} now")
    if reference["size"] != current["size"]:
        differences.append(f"LEF SIZE {microns(reference['size'])} in the reference, {microns(current['size'])} now")
    for build, name in ((reference, "reference"), (current, "current build")):
        if build["size"] != build["die"][2:] or build["die"][:2] != (0, 0):
            differences.append(f"the {name}'s LEF SIZE {microns(build['size'])} is not its DIEAREA "
                               f"{microns(build['die'])}")
    differences += compare_maps("DEF port", reference["def ports"], current["def ports"], " ".join)
    differences += compare_maps("LEF port", reference["lef ports"], current["lef ports"], " ".join)
    differences += compare_maps("DEF pin", reference["def pins"], current["def pins"], shapes_text)
    differences += compare_maps("LEF pin", reference["lef pins"], current["lef pins"], shapes_text)
    differences += compare_maps("LEF supply pin", reference["lef supply"], current["lef supply"],
                                lambda shapes: f"{len(shapes)} shapes")
    for name in sorted(set(reference["lef supply"]) & set(current["lef supply"])):
        before, after = reference["lef supply"][name], current["lef supply"][name]
        if before != after and len(before) == len(after):
            first = next(index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1])
            differences.append(f"LEF supply pin {name} shape {first + 1}: {shapes_text([before[first]])} in the "
                               f"reference, {shapes_text([after[first]])} now")

    reference_order = edge_order(reference["def pins"], reference["die"])
    current_order = edge_order(current["def pins"], current["die"])
    for edge in sorted(set(reference_order) | set(current_order)):
        before, after = reference_order.get(edge, []), current_order.get(edge, [])
        if before != after:
            first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            differences.append(f"order on the {edge} edge: {len(before)} pins in the reference, {len(after)} now, "
                               f"first difference at position {first + 1} "
                               f"({before[first] if first < len(before) else 'end'} in the reference, "
                               f"{after[first] if first < len(after) else 'end'} now)")
    return differences, reference_order == current_order


def main():
    parser = argparse.ArgumentParser(
        description="Compares the outline, ports, pin shapes and pin order along each edge of one level "
                    "between a reference build and the current one, from the final DEF and the abstract LEF.")
    parser.add_argument("level")
    parser.add_argument("--ref-def", type=Path, required=True)
    parser.add_argument("--ref-lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        reference = read_level(arguments.ref_def, arguments.ref_lef, arguments.level)
        current = read_level(arguments.def_file, arguments.lef, arguments.level)
        differences, order_equal = compare(reference, current)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL footprint {arguments.level}: {type(error).__name__}: {error}")
        return 1
    width, height = (value / 1000 for value in current["die"][2:])
    supply = sum(len(shapes) for shapes in current["lef supply"].values())
    summary = (f"die {width:.3f} x {height:.3f} um, {len(current['def pins'])} signal pins, "
               f"{supply} supply pin shapes, order {'equal' if order_equal else 'changed'}")
    if not differences:
        print(f"PASS footprint {arguments.level}: {summary}")
        return 0
    print(f"FAIL footprint {arguments.level}: {len(differences)} differences; {summary}")
    for difference in differences[:SHOWN]:
        print(f"    {difference}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
