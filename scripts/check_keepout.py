#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
# The box is (CORE_MARGIN, CORE_MARGIN) to (CORE_MARGIN + KEEP_OUT_SIZE, CORE_MARGIN + KEEP_OUT_SIZE) in
# the partition. A cut layer counts as obstructed where it has an OBS of its own or where a metal layer
# it joins has one, since no via can land there.
METALS = ["M1", "M2", "M3", "M4"]
CUTS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4")}
SCALE = 1000  # nanometres


class LefError(Exception):
    pass


def config_value(config, name):
    match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", config.read_text(), re.M)
    if not match:
        raise LefError(f"{name} not found in {config}")
    return float(match.group(1))


def keep_out_box(config):
    margin = config_value(config, "CORE_MARGIN")
    size = config_value(config, "KEEP_OUT_SIZE")
    return (margin, margin, margin + size, margin + size)


def nanometres(values):
    return tuple(round(float(value) * SCALE) for value in values)


def read_macro(path, name):
    """Returns the macro's size and its PIN and OBS rectangles by layer, in nanometres."""
    words = path.read_text().replace(";", " ; ").split()
    size = None
    shapes = {"PIN": {}, "OBS": {}}
    index = 0
    inside = False
    section = None
    layer = None
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            inside = words[index + 1] == name
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if word == "SIZE":
            size = nanometres((words[index + 1], words[index + 3]))
            index += 4
        elif word == "PIN":
            section, layer = "PIN", None
            index += 2
        elif word == "OBS":
            section, layer = "OBS", None
            index += 1
        elif word == "LAYER" and section:
            layer = words[index + 1]
            index += 2
            while words[index] != ";":
                index += 1
        elif word == "RECT" and section:
            index += 1
            if words[index] == "MASK":
                index += 2
            if layer is None:
                raise LefError(f"RECT without a layer in {section} of {name}")
            shapes[section].setdefault(layer, []).append(nanometres(words[index:index + 4]))
            index += 4
        elif word in ("POLYGON", "VIA") and section:
            if layer in METALS or layer in CUTS or word == "VIA":
                raise LefError(f"{word} in {section} of {name} on {layer}: not read by this check")
            index += 1
        elif word == "END" and index + 1 < len(words) and words[index + 1] == name:
            break
        else:
            index += 1
    if size is None:
        raise LefError(f"no MACRO {name} with a SIZE in {path}")
    return size, shapes


def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def uncovered(area, holes, rects):
    """Parts of area, outside the holes, that no rectangle covers, as a list of grid cells."""
    xs = sorted({area[0], area[2]} | {value for rect in rects + holes for value in (rect[0], rect[2])
                                       if area[0] <= value <= area[2]})
    ys = sorted({area[1], area[3]} | {value for rect in rects + holes for value in (rect[1], rect[3])
                                       if area[1] <= value <= area[3]})
    gaps = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cell = (x1, y1, x2, y2)
            if any(hole[0] <= x1 and x2 <= hole[2] and hole[1] <= y1 and y2 <= hole[3] for hole in holes):
                continue
            if not any(rect[0] <= x1 and x2 <= rect[2] and rect[1] <= y1 and y2 <= rect[3] for rect in rects):
                gaps.append(cell)
    return gaps


def microns(rect):
    return " ".join(f"{value / SCALE:g}" for value in rect)


def check(lef, macro, box):
    size, shapes = read_macro(lef, macro)
    die = (0, 0, size[0], size[1])
    keep_out = nanometres(box)
    failures = []
    print(f"keep-out of {macro}: {microns(keep_out)} um in a block of {microns(size)} um")

    for layer in METALS + list(CUTS):
        inside = [(section, rect) for section in ("OBS", "PIN") for rect in shapes[section].get(layer, [])
                  if overlaps(rect, keep_out)]
        if inside:
            failures.append(f"{layer}: {len(inside)} shapes in the keep-out, first {inside[0][0]} {microns(inside[0][1])}")

    for layer in METALS + list(CUTS):
        blocking = list(shapes["OBS"].get(layer, []))
        for metal in CUTS.get(layer, ()):
            blocking += shapes["OBS"].get(metal, [])
        gaps = uncovered(die, [keep_out], blocking)
        if gaps:
            failures.append(f"{layer}: {len(gaps)} parts of the block outside the keep-out not obstructed, "
                            f"first {microns(gaps[0])}")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS {lef.name}: keep-out free and the rest obstructed on {', '.join(METALS + list(CUTS))}")
    return not failures


def main():
    parser = argparse.ArgumentParser(
        description="Fails unless the partition's LEF has no OBS or PIN shape in the keep-out on M1 to M4 and "
                    "V1 to V3, and OBS over the rest of the block on those layers.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("--macro", default="pdcch_part")
    parser.add_argument("--config", type=Path, default=PROJECT_DIR / "flow/pdcch_part/config.mk")
    arguments = parser.parse_args()
    try:
        passed = check(arguments.lef, arguments.macro, keep_out_box(arguments.config))
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL check_keepout: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
