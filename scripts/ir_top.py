#!/usr/bin/env python3
"""Static drop of the top's supply mesh from its bumps, with each partition's current spread along its straps."""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")


def fail(reason):
    print(f"FAIL ir-top: {reason}")
    sys.exit(1)


def figure(report, name):
    try:
        return float(json.loads(Path(report).read_text())["figures"][name])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no figure {name} in {report} ({error})")


def sheet_resistance(platform):
    """Ohms per square of each metal and per cut of each via, from the platform's RC values."""
    widths = {}
    layer = None
    for line in (platform / "lef/asap7_tech_1x_201209.lef").read_text().splitlines():
        match = re.match(r"LAYER (M\d) *$", line.strip())
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"WIDTH ([\d.]+) ;", line.strip())
        if layer and match:
            widths[layer] = float(match.group(1))
            layer = None
    ohms = {}
    for line in (platform / "setRC.tcl").read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+)", line)
        if match:
            ohms[match.group(1)] = float(match.group(2)) * 1e3 * widths[match.group(1)]
        match = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
        if match:
            ohms[match.group(1)] = float(match.group(2)) * 1e3
    for layer in ("M1", "M7", "V6", "V8"):
        if layer not in ohms:
            fail(f"no resistance for {layer} in the platform")
    ohms["M8"] = ohms["M9"] = ohms["M7"]
    return ohms


def split_lef(source, target, segment):
    """The partition's supply straps as pieces of about SEGMENT microns, which join to the same shapes."""
    pin = layer = None
    lines = []
    pieces = 0
    for line in Path(source).read_text().splitlines():
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and pin in NETS and segment > 0:
            indent = match.group(1)
            x1, y1, x2, y2 = map(float, match.groups()[1:])
            horizontal = x2 - x1 >= y2 - y1
            length = (x2 - x1) if horizontal else (y2 - y1)
            count = max(1, round(length / segment))
            for index in range(count):
                low = (x1 if horizontal else y1) + index * length / count
                high = (x2 if horizontal else y2) if index == count - 1 else low + length / count
                box = (low, y1, high, y2) if horizontal else (x1, low, x2, high)
                lines.append(f"{indent}RECT  {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} ;")
                pieces += 1
            continue
        if re.match(r"\s*END (VDD|VSS)\s*$", line):
            pin = None
        lines.append(line)
    Path(target).write_text("\n".join(lines) + "\n")
    return pieces


def worst_point(voltage_file, net, volts):
    worst = None
    with open(voltage_file) as file:
        for row in csv.DictReader(file):
            drop = volts - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"])
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        fail(f"{net}: no point in {voltage_file}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--config", default=str(PROJECT / "signoff/pdcch_top.toml"))
    parser.add_argument("--limits", default=str(PROJECT / "signoff/pdcch_top.limits.toml"))
    parser.add_argument("--segment", type=float, default=5.4, help="strap piece in microns; 0 keeps whole straps")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--out", default=str(PROJECT / "build/checks/ir_top"))
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.def_file, args.part_lef):
        if not Path(path).is_file():
            fail(f"missing {path}")

    limit = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
    part_mw = figure(args.part_report, "power_mw")
    top_mw = figure(args.top_report, "power_mw") - figure(args.top_report, "macro_power_mw")
    ohms = sheet_resistance(platform)
    lef = out / "pdcch_part.lef"
    pieces = split_lef(args.part_lef, lef, args.segment)
    print(f"ir-top: partition {part_mw:.2f} mW a copy, top cells {top_mw:.2f} mW, "
          f"{pieces} supply strap pieces of about {args.segment} um, limit {limit} %")

    runs = {}
    for net in NETS:
        if not sources.get(net):
            fail(f"no sources for {net} in {args.config}")
        source_file = out / f"{net}.sources"
        source_file.write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in sources[net]))
        env = dict(os.environ, IR_NET=net, IR_DEF=str(Path(args.def_file).resolve()), IR_PART_LEF=str(lef),
                   IR_OHMS=" ".join(f"{layer} {value:.4f}" for layer, value in sorted(ohms.items())),
                   IR_VOLTS=str(args.volts), IR_PART_MW=f"{part_mw:.6f}",
                   IR_TOP_MW=f"{top_mw:.6f}", IR_SOURCES=str(source_file), IR_SOURCE_SIZE="1.6",
                   IR_OUT=str(out), PLATFORM_DIR=str(platform))
        log = open(out / f"{net}.log", "w")
        runs[net] = (subprocess.Popen(["openroad", "-no_init", "-exit", str(PROJECT / "scripts/ir_top.tcl")],
                                      env=env, stdout=log, stderr=subprocess.STDOUT), log)

    status = 0
    for net, (process, log) in runs.items():
        try:
            returncode = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            returncode = -1
        log.close()
        text = Path(log.name).read_text()
        match = re.search(r"Percentage drop\s*:\s*([\d.]+) %", text)
        if returncode != 0 or not match or re.search(r"^(Error|\[ERROR)", text, re.M):
            print(f"FAIL ir-top {net}: the analysis did not finish (see {log.name})")
            status = 1
            continue
        percent = float(match.group(1))
        drop, instance, x, y = worst_point(out / f"{net}.voltage.csv", net, args.volts)
        verdict = "PASS" if percent <= limit else "FAIL"
        print(f"{verdict} ir-top {net}: {percent:.2f} % (at most {limit}), {drop * 1e3:.1f} mV at {instance} ({x}, {y})")
        if verdict == "FAIL":
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
