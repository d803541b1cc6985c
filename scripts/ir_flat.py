#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from ir_top import sheet_resistance

PROJECT = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")
PART_MASTER = "pdcch_part"
CELL_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = ["lef/fakeregfile_64x64.lef", "lef/fakeregfile_128x64.lef"]
MIRROR_X = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
WIRE = re.compile(r"^\s*(\+ ROUTED|NEW) (\S+) (\d+) (\+ SHAPE \S+ )?(.*)$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)")


def fail(reason):
    print(f"FAIL ir-flat: {reason}")
    sys.exit(1)


def figure(report, name):
    try:
        return float(json.loads(Path(report).read_text())["figures"][name])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no figure {name} in {report} ({error})")


def lef_masters(paths):
    """Size in microns and class of every macro in the LEFs."""
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r"MACRO (\S+)", text)
            if match:
                name = match.group(1)
                masters[name] = {"size": None, "class": ""}
                continue
            match = re.match(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
            if name and match:
                masters[name]["size"] = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"CLASS (.+?) ;", text)
            if name and match and not masters[name]["class"]:
                masters[name]["class"] = match.group(1)
    return masters


def read_def(path):
    """Units, die, vias, components and the supply nets' wiring of a DEF; other sections are skipped."""
    layout = {"units": None, "die": None, "vias": {}, "components": [], "wires": {net: [] for net in NETS}}
    section = None
    net = None
    via_name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS) \d+ ;", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "VIAS":
                if text.startswith("- "):
                    via_name = text.split()[1]
                    layout["vias"][via_name] = text[2 + len(via_name):].strip()
                else:
                    layout["vias"][via_name] += " " + text
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", text)
                if not match:
                    fail(f"{path}:{number}: component not understood: {text[:80]}")
                name, master, status, x, y, orient = match.groups()
                layout["components"].append((name, master, status, int(x), int(y), orient))
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    if net not in NETS or re.search(r"\+ (ROUTED|FIXED|COVER|RECT|POLYGON|VIA) ", text):
                        fail(f"{path}:{number}: special net not understood: {text[:80]}")
                    continue
                if text == ";":
                    continue
                match = WIRE.match(text.rstrip(" ;"))
                if not match:
                    fail(f"{path}:{number}: special wiring not understood: {text[:80]}")
                layout["wires"][net].append(match.groups())
    if layout["units"] is None or layout["die"] is None:
        fail(f"no units or die area in {path}")
    return layout


def via_layers(definition):
    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", definition)
    if match:
        return match.group(1), match.group(2), match.group(3)
    return tuple(dict.fromkeys(re.findall(r"\+ RECT (\S+) \(", definition)))


def mirrored_via(definition):
    """The via's definition mirrored about its x axis, or None where it is symmetric."""
    if "+ VIARULE" in definition:
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", definition):
            fail(f"via with an origin, offset or pattern cannot be mirrored here: {definition}")
        return None
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
    if not rects or re.search(r"\+ POLYGON", definition):
        fail(f"via not understood: {definition}")
    flipped = [(layer, x1, str(-int(y2)), x2, str(-int(y1))) for layer, x1, y1, x2, y2 in rects]
    if sorted(flipped) == sorted(rects):
        return None
    return " ".join(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in flipped) + " ;"


def transform_wire(wire, x0, y0, height, mirror, via_names):
    """One special wire of the partition moved into the top's frame."""
    _, layer, width, shape, rest = wire
    out = []
    for match in re.finditer(r"\( [^)]*\)|\S+", rest):
        token = match.group(0)
        if token.startswith("("):
            point = POINT.fullmatch(token)
            if not point:
                fail(f"point not understood in partition wiring: {token}")
            x, y, extension = point.groups()
            x = x if x == "*" else str(x0 + int(x))
            y = y if y == "*" else str(y0 + (height - int(y) if mirror else int(y)))
            out.append(f"( {x} {y}{extension or ''} )")
        elif token in via_names:
            out.append(via_names[token])
        else:
            fail(f"partition wiring not understood: {token} in {rest}")
    return f"NEW {layer} {width} {shape or ''}{' '.join(out)}"


def merge(top, part, masters, out_def, one_cut):
    """Write the flat DEF: the top without its partitions, and each copy's cells and supply wiring in place."""
    copies = [component for component in top["components"] if component[1] == PART_MASTER]
    if not copies:
        fail(f"no {PART_MASTER} instance in the top's DEF")
    if top["units"] != part["units"]:
        fail(f"units differ: top {top['units']}, partition {part['units']}")
    die = part["die"]
    if die[0] != 0 or die[1] != 0:
        fail(f"the partition's die does not start at the origin: {die}")
    height = die[3]
    for name, master, status, x, y, orient in top["components"]:
        if re.match(r"u_part\d+/", name):
            fail(f"top instance {name} would be taken for a partition cell")

    # VIAS
    # A cut layer named by --one-cut keeps one cut in each of the top's via arrays through it.
    vias = dict(top["vias"])
    reduced = 0
    for name, definition in vias.items():
        layers = via_layers(definition)
        if len(layers) == 3 and layers[1] in one_cut and "+ ROWCOL" in definition:
            vias[name] = re.sub(r"\+ ROWCOL \d+ \d+", "+ ROWCOL 1 1", definition)
            reduced += 1
    names = {"R0": {}, "MX": {}}
    for name, definition in part["vias"].items():
        own = name if vias.get(name, definition) == definition else f"{PART_MASTER}_{name}"
        vias[own] = definition
        names["R0"][name] = own
        flipped = mirrored_via(definition)
        if flipped is None:
            names["MX"][name] = own
        else:
            vias[f"{own}_mx"] = flipped
            names["MX"][name] = f"{own}_mx"

    units = top["units"]
    counts = {"top": 0, "part": 0, "skipped": 0}
    with open(out_def, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN pdcch_flat ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {units} ;\n")
        handle.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*top["die"]))

        handle.write(f"VIAS {len(vias)} ;\n")
        for name, definition in vias.items():
            handle.write(f"    - {name} {definition}\n")
        handle.write("END VIAS\n")

        # CELLS THAT DRAW CURRENT
        # Fillers, decaps and well taps draw no static current and their supply pins lie on the
        # followpins, so they are left out to keep the grid's node count down.
        def draws(master):
            info = masters.get(master)
            if info is None:
                fail(f"no LEF for {master}")
            return info["class"] not in ("CORE SPACER", "CORE WELLTAP")

        lines = []
        for name, master, status, x, y, orient in top["components"]:
            if master == PART_MASTER:
                continue
            if not draws(master):
                counts["skipped"] += 1
                continue
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
            counts["top"] += 1
        placements = []
        for copy_name, _, _, x0, y0, orient in copies:
            if orient not in ("N", "FS"):
                fail(f"{copy_name} is placed {orient}; only N (R0) and FS (MX) are handled")
            mirror = orient == "FS"
            placements.append((copy_name, x0, y0, mirror))
            for name, master, status, x, y, cell_orient in part["components"]:
                if not draws(master):
                    counts["skipped"] += 1
                    continue
                if mirror:
                    if cell_orient not in MIRROR_X:
                        fail(f"{name} is placed {cell_orient}; only N, S, FN and FS are handled")
                    cell_height = round(masters[master]["size"][1] * units)
                    y = height - y - cell_height
                    cell_orient = MIRROR_X[cell_orient]
                lines.append(f"    - {copy_name}/{name} {master} + {status} ( {x0 + x} {y0 + y} ) {cell_orient} ;\n")
                counts["part"] += 1
        handle.write(f"COMPONENTS {len(lines)} ;\n")
        handle.writelines(lines)
        handle.write("END COMPONENTS\n")

        # SUPPLY WIRING
        handle.write(f"SPECIALNETS {len(NETS)} ;\n")
        for net in NETS:
            use = "POWER" if net == "VDD" else "GROUND"
            handle.write(f"    - {net} ( * {net} ) + USE {use}\n")
            first = True
            for wire in top["wires"][net]:
                _, layer, width, shape, rest = wire
                handle.write(f"      {'+ ROUTED' if first else 'NEW'} {layer} {width} {shape or ''}{rest}\n")
                first = False
            for copy_name, x0, y0, mirror in placements:
                table = names["MX" if mirror else "R0"]
                for wire in part["wires"][net]:
                    handle.write(f"      {transform_wire(wire, x0, y0, height, mirror, table)}\n")
            handle.write("    ;\n")
        handle.write("END SPECIALNETS\nEND DESIGN\n")
    return placements, counts, reduced


def power_rates(top, part, masters, figures, macro_mw, scale):
    """Watts per square micron of cell area at each level, and watts per register-file master."""
    def cell_area(components):
        area = 0.0
        for name, master, *_ in components:
            if master == PART_MASTER or master in macro_mw:
                continue
            info = masters[master]
            if info["class"] not in ("CORE SPACER", "CORE WELLTAP"):
                area += info["size"][0] * info["size"][1]
        return area

    part_macros = [master for _, master, *_ in part["components"] if master in macro_mw]
    if not part_macros:
        fail("no register file in the partition's DEF")
    weight = sum(macro_mw[master] for master in part_macros)
    macro_watts = {master: figures["part_macro_mw"] * 1e-3 * scale * macro_mw[master] / weight for master in macro_mw}
    part_cells_mw = figures["part_mw"] - figures["part_macro_mw"]
    if part_cells_mw < 0 or figures["top_cells_mw"] < 0:
        fail("a level's register files or partitions draw more than the level")
    part_rate = part_cells_mw * 1e-3 * scale / cell_area(part["components"])
    top_rate = figures["top_cells_mw"] * 1e-3 * scale / cell_area(top["components"])
    return top_rate, part_rate, macro_watts, len(part_macros)


def level_drops(items, source):
    """Per-net drop in percent from VDD=PCT,VSS=PCT, a sign-off report.json, ir-top's output or its analysis logs."""
    if not items:
        return None
    found = {}
    for item in items:
        path = Path(item)
        if re.fullmatch(r"(VDD|VSS)=[\d.]+(,(VDD|VSS)=[\d.]+)*", item):
            for net, value in re.findall(r"(VDD|VSS)=([\d.]+)", item):
                found[net] = float(value)
            continue
        if not path.is_file():
            fail(f"{source}: missing {item}")
        text = path.read_text()
        if path.suffix == ".json":
            try:
                for entry in json.loads(text)["checks"]["ir"]["items"]:
                    match = re.fullmatch(r"drop/(VDD|VSS)", entry["name"])
                    if match:
                        found[match.group(1)] = float(entry["text"].split()[0])
            except (KeyError, ValueError, TypeError, IndexError) as error:
                fail(f"{source}: no drop in {item} ({error})")
            continue
        for net, value in re.findall(r"^(?:PASS|FAIL) ir-top (VDD|VSS): ([\d.]+) %", text, re.M):
            found[net] = float(value)
        net = re.search(r"^Net\s*:\s*(VDD|VSS)$", text, re.M)
        percent = re.search(r"^Percentage drop\s*:\s*([\d.]+) %", text, re.M)
        if net and percent:
            found[net.group(1)] = float(percent.group(1))
    for net in NETS:
        if net not in found:
            fail(f"{source}: no {net} drop in {' '.join(items)}")
    return found


def worst_point(voltage_file, net, volts):
    worst = None
    with open(voltage_file) as file:
        for row in csv.DictReader(file):
            drop = volts - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"])
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def usage(time_file):
    text = Path(time_file).read_text() if Path(time_file).is_file() else ""
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    seconds = None
    if wall:
        seconds = 0.0
        for part in wall.group(1).split(":"):
            seconds = seconds * 60 + float(part)
    return seconds, int(memory.group(1)) / 1048576 if memory else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--config", default=str(PROJECT / "signoff/pdcch_top.common.toml"))
    parser.add_argument("--part-limits", default=str(PROJECT / "signoff/pdcch_part.limits.toml"))
    parser.add_argument("--top-limits", default=str(PROJECT / "signoff/pdcch_top.limits.toml"))
    parser.add_argument("--part-drop", nargs="+", help="the partition's own drop: VDD=PCT,VSS=PCT or its report.json")
    parser.add_argument("--top-drop", nargs="+", help="the top's drop from ir-top: VDD=PCT,VSS=PCT or its logs")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the specification's case")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--one-cut", action="append", default=[], metavar="LAYER",
                        help="the top's via arrays through this cut layer with one cut each (a bad input)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default=str(PROJECT / "build/checks/ir_flat"))
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.top_def, args.part_def, args.config, args.part_limits, args.top_limits):
        if not Path(path).is_file():
            fail(f"missing {path}")
    for layer in args.one_cut:
        if not re.fullmatch(r"V\d", layer):
            fail(f"--one-cut takes a cut layer, not {layer}")

    # LIMITS AND SOURCES
    part_limits = tomllib.loads(Path(args.part_limits).read_text())
    top_limits = tomllib.loads(Path(args.top_limits).read_text())
    try:
        part_share = float(part_limits["limits"]["ir_drop_pct"])
        top_share = float(top_limits["limits"]["ir_drop_pct"])
        macro_mw = {name: float(value) for name, value in part_limits["power"]["macro_mw"].items()}
    except (KeyError, ValueError, TypeError) as error:
        fail(f"limits files without ir_drop_pct or [power] macro_mw ({error})")
    limit = round(args.scale * (part_share + top_share), 6)
    sources = tomllib.loads(Path(args.config).read_text()).get("power", {}).get("sources", {})
    part_drop = level_drops(args.part_drop, "--part-drop")
    top_drop = level_drops(args.top_drop, "--top-drop")

    figures = {"part_mw": figure(args.part_report, "power_mw"),
               "part_macro_mw": figure(args.part_report, "macro_power_mw"),
               "top_cells_mw": figure(args.top_report, "power_mw") - figure(args.top_report, "macro_power_mw")}

    # FLAT LAYOUT
    start = time.time()
    masters = lef_masters([platform / path for path in CELL_LEFS + MACRO_LEFS])
    for master in macro_mw:
        if master not in masters:
            fail(f"no LEF for the register file {master}")
    top = read_def(args.top_def)
    part = read_def(args.part_def)
    flat_def = out / "flat.def"
    placements, counts, reduced = merge(top, part, masters, flat_def, args.one_cut)
    top_rate, part_rate, macro_watts, macros = power_rates(top, part, masters, figures, macro_mw, args.scale)
    mirrored = sum(1 for *_, mirror in placements if mirror)
    print(f"ir-flat: {len(placements)} copies of {PART_MASTER} ({len(placements) - mirrored} R0, {mirrored} MX), "
          f"{counts['top']} top and {counts['part']} partition instances, {counts['skipped']} fillers, "
          f"decaps and taps left out, {time.time() - start:.0f} s to merge")
    print(f"ir-flat: at {args.scale:g} x power: each copy {figures['part_mw'] * args.scale:.2f} mW, its "
          f"{macros} register files {figures['part_macro_mw'] * args.scale:.2f} mW in the ratio of their fixed "
          f"figures and the rest by cell area; top cells {figures['top_cells_mw'] * args.scale:.2f} mW by cell "
          f"area; limit {args.scale:g} x ({part_share} + {top_share}) = {limit:g} %")
    if args.one_cut:
        print(f"ir-flat: {reduced} of the top's via arrays through {', '.join(args.one_cut)} cut to one cut")
    expected_w = (len(placements) * figures["part_mw"] + figures["top_cells_mw"]) * 1e-3 * args.scale

    # ANALYSIS, ONE SESSION A NET
    ohms = sheet_resistance(platform)
    runs = {}
    for net in NETS:
        if not sources.get(net):
            fail(f"no sources for {net} in {args.config}")
        source_file = out / f"{net}.sources"
        source_file.write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in sources[net]))
        env = dict(os.environ, IR_NET=net, IR_DEF=str(flat_def), PLATFORM_DIR=str(platform),
                   IR_OHMS=" ".join(f"{layer} {value:.4f}" for layer, value in sorted(ohms.items())),
                   IR_VOLTS=str(args.volts), IR_SOURCES=str(source_file), IR_SOURCE_SIZE="1.6",
                   IR_TOP_RATE=f"{top_rate:.9e}", IR_PART_RATE=f"{part_rate:.9e}",
                   IR_MACRO_WATTS=" ".join(f"{master} {watts:.9e}" for master, watts in macro_watts.items()),
                   IR_OUT=str(out), OMP_NUM_THREADS="1")
        log = open(out / f"{net}.log", "w")
        command = ["/usr/bin/time", "-v", "-o", str(out / f"{net}.time"),
                   "openroad", "-no_init", "-threads", "1", "-exit", str(PROJECT / "scripts/ir_flat.tcl")]
        runs[net] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                      start_new_session=True), log)

    status = 0
    results = {}
    deadline = time.time() + args.timeout
    for net, (process, log) in runs.items():
        try:
            returncode = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            returncode = None
        log.close()
        seconds, gigabytes = usage(out / f"{net}.time")
        cost = f"{seconds:.0f} s, {gigabytes:.1f} GB peak" if seconds is not None and gigabytes else "no usage"
        text = Path(log.name).read_text()
        match = re.search(r"Percentage drop\s*:\s*([\d.]+) %", text)
        total = re.search(r"^ir_flat: ([\d.]+) W on (\d+) instances", text, re.M)
        if returncode is None:
            print(f"FAIL ir-flat {net}: no result within {args.timeout} s ({cost}, see {log.name})")
            status = 1
            continue
        if returncode != 0 or not match or re.search(r"^(Error|\[ERROR)", text, re.M):
            print(f"FAIL ir-flat {net}: the analysis did not finish, exit {returncode} ({cost}, see {log.name})")
            status = 1
            continue
        if not re.search(rf"All shapes on net {net} are connected", text):
            print(f"FAIL ir-flat {net}: the grid is not connected ({cost}, see {log.name})")
            status = 1
            continue
        if not total or abs(float(total.group(1)) - expected_w) > 1e-3 * expected_w:
            print(f"FAIL ir-flat {net}: the instances draw {total.group(1) if total else 'no'} W, "
                  f"not {expected_w:.4f} W")
            status = 1
            continue
        percent = float(match.group(1))
        drop, instance, x, y = worst_point(out / f"{net}.voltage.csv", net, args.volts)
        verdict = "PASS" if percent <= limit else "FAIL"
        print(f"{verdict} ir-flat {net}: {percent:.2f} % (at most {limit:g}), {drop * 1e3:.1f} mV at {instance} "
              f"({x:.3f}, {y:.3f}), {float(total.group(1)) * 1e3:.1f} mW; {cost}")
        results[net] = percent
        if verdict == "FAIL":
            status = 1

    # AGAINST THE LEVELS' SHARES
    if part_drop and top_drop:
        for net in NETS:
            levels = args.scale * (part_drop[net] + top_drop[net])
            flat = f"{results[net]:.2f} %" if net in results else "no result"
            print(f"ir-flat {net}: flat {flat} against the levels' {levels:.2f} % "
                  f"({args.scale:g} x (partition {part_drop[net]:g} + top {top_drop[net]:g}))")
    sys.exit(status)


if __name__ == "__main__":
    main()
