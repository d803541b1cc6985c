#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys
from pathlib import Path

from bench_run import RunError, run, write_file_list
from cell_models import cell_models

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = {
    "pdcch_top": ("design.json", "tests/xcheck/xcheck_top_tb.sv", "xcheck_top_tb"),
    "pdcch_part": ("designs/pdcch_part.json", "tests/xcheck/xcheck_part_tb.sv", "xcheck_part_tb"),
}


def fail(level, reason):
    print(f"FAIL xcheck {level}: {reason}")
    sys.exit(1)


def rtl_files(level):
    design = json.loads((PROJECT / LEVELS[level][0]).read_text())
    files = [PROJECT / name for name in design["files"]]
    files += sorted((PROJECT / "rtl/models").glob("*.sv"))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""), help="simulator command")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist in place of the RTL (again for a partition's)")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/verilog/stdcell"), help="folder of the kit's Verilog cell models")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the design file FILE")
    parser.add_argument("--out", default=str(PROJECT / "build/checks/xcheck"))
    args = parser.parse_args()

    level = args.level
    if not args.sim:
        fail(level, "no simulator command (SIM_CMD)")
    out = Path(args.out).resolve() / level / ("netlist" if args.netlist else "rtl")
    out.mkdir(parents=True, exist_ok=True)

    # FILE LIST
    models = cell_models(args.cells, out)
    if not models:
        fail(level, f"no cell models in {args.cells}")
    libraries = []
    try:
        if args.netlist:
            netlists = [Path(name).resolve() for name in args.netlist]
            for netlist in netlists:
                if not netlist.is_file():
                    fail(level, f"netlist {netlist} missing")
            if not any(re.search(rf"^\s*module\s+{level}\b", n.read_text(), re.M) for n in netlists):
                fail(level, f"no module {level} in {args.netlist}")
            files = [PROJECT / "rtl/pdcch_pkg.sv", *models, *sorted((PROJECT / "rtl/models").glob("*.sv")), *netlists]
        else:
            files = rtl_files(level)
            for swap in args.swap:
                name, _, other = swap.partition("=")
                if PROJECT / name not in files:
                    fail(level, f"{name} is no file of {level}")
                files[files.index(PROJECT / name)] = Path(other).resolve()
            # The clock gate wrapper instantiates the kit's cell.
            libraries = [m for m in models if m.name.startswith("R_")]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        fail(level, f"design description unreadable ({error})")
    files.append(PROJECT / LEVELS[level][1])
    missing = [str(f) for f in files if not Path(f).is_file()]
    if missing:
        fail(level, f"missing input {missing[0]}")
    file_list = write_file_list(out, files, [f"-v {m}" for m in libraries])

    # RUN
    command = shlex.split(args.sim) + (["--netlist"] if args.netlist else [])
    command += ["-f", str(file_list), "--top", LEVELS[level][2], "--seed", "1"]
    log = out / "sim.log"
    try:
        status, seconds = run(command, log, out)
    except RunError as error:
        fail(level, f"simulation: {error}")

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("xcheck:"):
            print(line)
    result = re.search(rf"^(PASS|FAIL) xcheck {level}:.*$", text, re.M)
    if not result:
        fail(level, f"no result line in {log} (simulator exit {status})")
    print(f"{result.group(0)} ({'netlist' if args.netlist else 'RTL'}, {seconds:.0f} s)")
    if result.group(1) != "PASS" or status != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
