#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench_run
from cell_models import cell_models

PROJECT = Path(__file__).resolve().parent.parent
WRAPPER = PROJECT / "scripts/port_activity.sv"
PARTS = 8
MACROS = 8
KINDS = ("64x64", "128x64")
PORTS = ("ren", "wen", "rclk", "wclk")
COLUMNS = ("ren", "wen", "rclk", "wclk", "rclk_off", "wclk_off", "unknown")
HEADER = ["window", "partition", "macro", "kind", "instance", "cycles", *COLUMNS]

# The bench's tests, by +test, and the wrapper's windows reported from each
RUNS = {"workload": ("run", "decode"), "mbist": ("mbist", "mbist_first")}
TITLES = {("workload", "run"): "workload, reset release to end",
          ("workload", "decode"): "workload, first beat to last completion",
          ("mbist", "mbist"): "mbist, first to last cycle of bist_en",
          ("mbist", "mbist_first"): "mbist, first run of bist_en"}


def fail(reason):
    print(f"FAIL port-activity: {reason}")
    sys.exit(1)


# BENCH ARGUMENTS
def bench_plusargs(bench, test):
    found = [line for line in bench.get("plusargs", []) if shlex.split(line)[:1] == [f"+test={test}"]]
    if len(found) != 1:
        fail(f"design.json lists {len(found)} bench runs of +test={test}, not one")
    return found[0]


# FILE LIST
def file_list(args, design, out):
    models = cell_models(args.cells, out)
    if not models:
        fail(f"no cell models in {args.cells}")
    files = [PROJECT / "rtl/pdcch_pkg.sv", *models]
    files += [PROJECT / name for name in design["files"] if name != "rtl/pdcch_pkg.sv"]
    files += sorted((PROJECT / "rtl/models").glob("*.sv"))
    files += [PROJECT / name for name in design["bench"]["files"]]
    files.append(WRAPPER)
    missing = [str(f) for f in files if not Path(f).is_file()]
    if missing:
        fail(f"missing input {missing[0]}")
    return bench_run.write_file_list(out, files)


# SIMULATION
def simulate(args, files, test, plusargs, out):
    folder = out / test
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "activity.tsv"
    table.unlink(missing_ok=True)
    command = shlex.split(args.sim) + ["-f", str(files), "--top", "port_activity", "--seed", "1",
                                       *shlex.split(plusargs), f"+cases={PROJECT / 'tests/cases'}",
                                       f"+activity_out={table}"]
    try:
        status, seconds = bench_run.run(command, folder / "sim.log", folder, args.timeout)
    except bench_run.RunError as error:
        return test, None, str(error)
    return test, status, seconds


# The bench's verdict is the last line of its own output; the wrapper's report follows it.
def verdict(test, status, log):
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("activity:")]
    if status != 0:
        fail(f"{test} run: simulator exit {status}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"{test} run: the bench's last line is '{lines[-1].strip() if lines else ''}', not BENCH PASS")
    if re.search(r"^activity: ERROR", log, re.M) or not re.search(r"^activity: table written to", log, re.M):
        fail(f"{test} run: the wrapper wrote no table")


# TABLES
def windows(test, log):
    spans = {}
    for name, cycles, first, last, first_ns, last_ns in re.findall(
            r"^activity: (\w+) window: (\d+) clk cycles, edges (\d+) to (\d+), ([\d.]+) ns to ([\d.]+) ns$", log, re.M):
        spans[name] = {"cycles": int(cycles), "first": int(first), "last": int(last),
                       "first_ns": float(first_ns), "last_ns": float(last_ns)}
    for name in RUNS[test]:
        if name not in spans:
            fail(f"{test} run: no {name} window in the log")
    return spans


def read_table(test, path, spans):
    if not path.is_file():
        fail(f"{test} run: missing {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not rows or rows[0] != HEADER:
        fail(f"{path}: the header is not {' '.join(HEADER)}")
    macros = {name: {} for name in RUNS[test]}
    for row in rows[1:]:
        if len(row) != len(HEADER):
            fail(f"{path}: unparsed row {' '.join(row)}")
        if row[0] not in macros:
            continue
        try:
            numbers = [int(value) for value in row[5:]]
            key = (int(row[1]), int(row[2]))
        except ValueError:
            fail(f"{path}: unparsed row {' '.join(row)}")
        if numbers[0] != spans[row[0]]["cycles"]:
            fail(f"{path}: {row[0]} row of {row[4]} counts {numbers[0]} clk cycles, the log {spans[row[0]]['cycles']}")
        macros[row[0]][key] = {"kind": row[3], **dict(zip(COLUMNS, numbers[1:]))}
    wanted = {(part, macro) for part in range(PARTS) for macro in range(MACROS)}
    for name, found in macros.items():
        if set(found) != wanted:
            fail(f"{path}: the {name} window has {len(found)} macros, not {len(wanted)}")
        if sum(row["unknown"] for row in found.values()):
            fail(f"{test} run, {name} window: unknown enables sampled")
    return macros


# REPORT
def rates(rows, cycles, kind, port):
    values = [row[port] / cycles for row in rows.values() if row["kind"] == kind]
    return sum(values) / len(values), min(values), max(values), len(values)


def report(results, plusargs, seconds, log_texts):
    lines = ["Register file ports of the 64 macros on the RTL, from the bench runs of design.json:"]
    for test in RUNS:
        lines.append(f"  {test}: {plusargs[test]} ({seconds[test]:.0f} s)")
    lines += ["", "Windows (clk rising edges named by the bench's cycle count, times of the first and last edge):",
              f"  {'window':<44} {'cycles':>7} {'edges':>13} {'from ns':>11} {'to ns':>11}"]
    for (test, name), (span, _) in results.items():
        lines.append(f"  {TITLES[test, name]:<44} {span['cycles']:>7} {span['first']:>6}-{span['last']:<6} "
                     f"{span['first_ns']:>11.3f} {span['last_ns']:>11.3f}")

    lines += ["", "Accesses (ren, wen) and rising clock edges (rclk, wclk) per clk cycle, over the macros of each kind:",
              f"  {'window':<44} {'kind':<7} {'port':<5} {'mean':>7} {'min':>7} {'max':>7} {'macros':>6}"]
    for (test, name), (span, rows) in results.items():
        for kind in KINDS:
            for port in PORTS:
                mean, low, high, count = rates(rows, span["cycles"], kind, port)
                lines.append(f"  {TITLES[test, name]:<44} {kind:<7} {port:<5} {mean:>7.4f} {low:>7.4f} {high:>7.4f} "
                             f"{count:>6}")

    lines += ["", "Clock edges against enables, cycle by cycle:"]
    for (test, name), (_, rows) in results.items():
        off = {port: sum(row[f"{port}_off"] for row in rows.values()) for port in ("rclk", "wclk")}
        totals = {port: sum(row[port] for row in rows.values()) for port in PORTS}
        if not off["rclk"] and not off["wclk"] and totals["rclk"] == totals["ren"] and totals["wclk"] == totals["wen"]:
            lines.append(f"  {TITLES[test, name]}: rclk edges equal ren ({totals['ren']}) and wclk edges equal wen "
                         f"({totals['wen']}) in every cycle of every macro")
        else:
            lines.append(f"  {TITLES[test, name]}: DIFFER, rclk {totals['rclk']} edges for {totals['ren']} reads "
                         f"({off['rclk']} macro cycles off), wclk {totals['wclk']} edges for {totals['wen']} writes "
                         f"({off['wclk']} macro cycles off)")

    mbist = log_texts["mbist"]
    stretches = re.findall(r"^activity: bist_en high from edge (\d+) to (\d+), ([\d.]+) ns to ([\d.]+) ns, (\d+) clk "
                           r"cycles$", mbist, re.M)
    high = re.search(r"^activity: (\d+) clk cycles with a collar's bist_en high$", mbist, re.M)
    if not stretches or not high:
        fail("mbist run: no runs of bist_en in the log")
    span = results["mbist", "mbist"][0]
    lines += ["", f"MBIST window: {span['first_ns']:.3f} ns to {span['last_ns']:.3f} ns, {span['cycles']} clk cycles, "
                  f"of which {high.group(1)} with a collar's bist_en high, in {len(stretches)} runs:"]
    for first, last, first_ns, last_ns, cycles in stretches:
        lines.append(f"  edges {first}-{last}, {float(first_ns):.3f} ns to {float(last_ns):.3f} ns, {cycles} clk cycles")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--cells", help="the kit's behavioural cell models, FLOW_HOME's by default")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a run")
    parser.add_argument("--out", default=str(PROJECT / "build/checks/port_activity"))
    args = parser.parse_args()

    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    if not args.sim:
        fail("no simulator command (SIM_CMD)")
    if not args.cells and os.environ.get("FLOW_HOME"):
        args.cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    if not args.cells:
        fail("no cell models (FLOW_HOME or --cells)")
    try:
        design = json.loads((PROJECT / "design.json").read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"design description unreadable ({error})")
    plusargs = {test: bench_plusargs(design["bench"], test) for test in RUNS}
    files = file_list(args, design, out)

    # RUNS
    with ThreadPoolExecutor(len(RUNS)) as pool:
        finished = list(pool.map(lambda test: simulate(args, files, test, plusargs[test], out), RUNS))
    seconds = {}
    log_texts = {}
    for test, status, result in finished:
        if status is None:
            fail(f"{test} run: {result}")
        seconds[test] = result
        log_texts[test] = (out / test / "sim.log").read_text(errors="replace")
        verdict(test, status, log_texts[test])
        print(f"port-activity: {test} run BENCH PASS in {result:.0f} s")

    # WINDOWS
    results = {}
    for test, names in RUNS.items():
        spans = windows(test, log_texts[test])
        rows = read_table(test, out / test / "activity.tsv", spans)
        for name in names:
            results[test, name] = (spans[name], rows[name])
    figure = re.search(r"^FIGURE decode_cycles (\d+)$", log_texts["workload"], re.M)
    if not figure:
        fail("workload run: no FIGURE decode_cycles")
    if int(figure.group(1)) != results["workload", "decode"][0]["cycles"]:
        fail(f"workload run: decode window of {results['workload', 'decode'][0]['cycles']} clk cycles, the bench's "
             f"decode_cycles {figure.group(1)}")

    lines = report(results, plusargs, seconds, log_texts)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    agree = all(not row["rclk_off"] and not row["wclk_off"] for _, rows in results.values() for row in rows.values())
    print(f"PASS port-activity: both runs pass the bench, 64 macros counted in each window, clock edges "
          f"{'equal' if agree else 'DIFFER from'} enables; {out / 'summary.txt'}")


if __name__ == "__main__":
    main()
