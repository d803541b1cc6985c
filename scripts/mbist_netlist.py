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
BENCH = PROJECT / "scripts/mbist_netlist.sv"
PARTS = 8
LIMIT = 15000
BACKGROUNDS = 7
OPERATIONS = 5  # reads of March C- on one word, and as many writes


# Macro index as MBIST reports it, its instance in the partition and its depth.
def macros():
    table = {}
    for buffer in range(4):
        table[buffer] = (f"g_buffer[{buffer}].u_buffer.u_macro", 64)
    for array in range(2):
        for memory in range(2):
            table[4 + 2 * array + memory] = (f"g_array[{array}].u_array.g_surv[{memory}].u_surv_ram.u_macro", 128)
    return table


def fail(reason):
    print(f"FAIL mbist-netlist: {reason}")
    sys.exit(1)


# The models print the macro's path as the simulator gives it, with netlist scopes as escaped names
# and u_ prefixes kept or dropped, so both sides are compared without backslashes or u_ prefixes.
def plain_path(path):
    return re.sub(r"(^|\.)(u_)+", r"\1", path.replace("\\", "").replace(" ", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True, help="the top's netlist, or rtl")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--fault", default="6.7.77", metavar="PART.MACRO.ADDRESS",
                        help="stuck-at fault of the second run")
    parser.add_argument("--bit", type=int, default=21)
    parser.add_argument("--value", type=int, default=0)
    parser.add_argument("--window-ns", type=float, default=15000.0, help="simulated time of each run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--vcd", help="also dump the clean run's activity here")
    parser.add_argument("--vcd-from", type=int, default=2000, help="clk cycles after the start")
    parser.add_argument("--vcd-cycles", type=int, default=2000)
    parser.add_argument("--out", default=str(PROJECT / "build/checks2/mbist"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not args.sim:
        fail("no simulator command (SIM_CMD)")
    # With --top-netlist rtl the partition netlists run under the top's RTL.
    netlists = {"pdcch_part": Path(args.part_netlist).resolve()}
    top_rtl = []
    if args.top_netlist == "rtl":
        try:
            design = json.loads((PROJECT / "design.json").read_text())
        except (OSError, json.JSONDecodeError) as error:
            fail(f"design description unreadable ({error})")
        top_rtl = [PROJECT / name for name in design["files"]
                   if not name.startswith("rtl/part/") and name != "rtl/pdcch_pkg.sv"]
    else:
        netlists["pdcch_top"] = Path(args.top_netlist).resolve()
    for module, netlist in netlists.items():
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
        if not re.search(rf"^\s*module\s+{module}\b", netlist.read_text(errors="replace"), re.M):
            fail(f"no module {module} in {netlist}")
    table = macros()
    try:
        part, macro, address = (int(field) for field in args.fault.split("."))
        instance, depth = table[macro]
    except (ValueError, KeyError):
        fail(f"fault {args.fault} is no partition.macro.address")
    if not (0 <= part < PARTS and 0 <= address < depth):
        fail(f"fault {args.fault} lies outside the macros")

    # FILE LIST
    models = cell_models(args.cells, out)
    if not models:
        fail(f"no cell models in {args.cells}")
    files = [PROJECT / "rtl/pdcch_pkg.sv", *models, *sorted((PROJECT / "rtl/models").glob("*.sv")),
             *top_rtl, *netlists.values(), BENCH]
    missing = [str(f) for f in files if not Path(f).is_file()]
    if missing:
        fail(f"missing input {missing[0]}")
    write_file_list(out, files)

    # RUN
    # The fault is armed in the second window, so that one run gives both results, and again in the
    # third for the runs that rst_n cuts.
    fault_path = f"u_part{part}.{instance}"
    fault = f"{fault_path},{address},{args.bit},{args.value}"
    command = shlex.split(args.sim) + ["--netlist", "-f", str(out / "files.f"), "--top", "mbist_netlist",
                                       "--seed", "1", f"+ram_fault_window_ns={args.window_ns}",
                                       f"+ram_fault={fault},1;{fault},2",
                                       f"+fault_expect={part}.{macro}.{address}",
                                       f"+watchdog_ns={4 * args.window_ns}"]
    if args.vcd:
        command += [f"+vcd={Path(args.vcd).resolve()}", f"+vcd_from={args.vcd_from}", f"+vcd_cycles={args.vcd_cycles}"]
    log = out / "sim.log"
    try:
        status, seconds = run(command, log, out, args.timeout)
    except RunError as error:
        fail(f"simulation: {error}")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("mbist:", "ram_fault:")):
            print(line)

    # VERDICT
    faults = []
    if status != 0:
        faults.append(f"simulator exit {status}")
    if "mbist: bench finished, no error" not in text:
        faults.append("the bench reported errors or did not finish")
    armed = re.findall(r"^ram_fault: (\S+) address (\d+) bit (\d+)", text, re.M)
    if len(armed) != 2 or not all(plain_path(path).endswith(plain_path(fault_path)) for path, _, _ in armed):
        faults.append(f"the fault armed {len(armed)} times, expected twice in {fault_path} alone")
    if not re.search(r"^mbist: IDCODE 0d0cc0c1$", text, re.M):
        faults.append("IDCODE not read")
    clean = re.search(r"^mbist: clean done between (\d+) and (\d+) clk cycles", text, re.M)
    clean_status = re.search(r"^mbist: clean MBIST_STATUS (\w+)", text, re.M)
    fault_status = re.search(r"^mbist: fault MBIST_STATUS (\w+) .* partition (\d+) macro (\d+) address (\d+)$",
                             text, re.M)
    if not clean or not clean_status or not fault_status:
        faults.append("no result lines from the bench")
    else:
        cycles = int(clean.group(2))
        if cycles >= LIMIT:
            faults.append(f"the clean run took up to {cycles} clk cycles, limit {LIMIT}")
        if clean_status.group(1) != "000001":
            faults.append(f"clean run MBIST_STATUS {clean_status.group(1)}")
        reported = tuple(int(fault_status.group(k)) for k in (2, 3, 4))
        if reported != (part, macro, address):
            faults.append(f"fault reported at {reported}, injected at {(part, macro, address)}")

    # A refused program start, then rst_n in five runs at both phases of the status handshake
    refused = re.search(r"^mbist: refused MBIST_STATUS (\w+)", text, re.M)
    resets = re.findall(r"^mbist: rst_n (\S+) \((\d+) status changes\) MBIST_STATUS (\w+)", text, re.M)
    if not refused or refused.group(1) != "020003":
        faults.append(f"refused start MBIST_STATUS {refused.group(1) if refused else 'not read'}, expected 020003")
    wrong = [f"{name} {status}" for name, _, status in resets if status not in ("000000", "000008")]
    if len(resets) != 5 or wrong:
        faults.append(f"{len(resets)} of 5 rst_n cases read" + (f", running or another status: {', '.join(wrong)}" if wrong else ""))

    # Every macro must have seen the whole March in the clean run.
    counts = {}
    for path, reads, writes in re.findall(r"^macro (\S+)\.u_count reads (\d+) writes (\d+)$", text, re.M):
        found = re.search(r"u_part(\d+)\.(.*)$", path)
        if found:
            counts[(int(found.group(1)), found.group(2))] = (int(reads), int(writes))
    short = []
    for index in range(PARTS):
        for number, (name, words) in table.items():
            want = OPERATIONS * words * BACKGROUNDS
            if counts.get((index, name)) != (want, want):
                short.append(f"partition {index} macro {number} {counts.get((index, name))}, expected {want} each")
    if len(counts) != PARTS * len(table) or short:
        faults.append(f"{len(counts)} macros counted; " + ("; ".join(short[:3]) if short else "extra macros"))
    else:
        print(f"mbist: all {len(counts)} macros saw {OPERATIONS * BACKGROUNDS} reads and writes a word in the clean run")

    top_name = "top RTL" if top_rtl else netlists["pdcch_top"].name
    inputs = f"{top_name} + {netlists['pdcch_part'].name}, {seconds:.0f} s"
    if faults:
        fail("; ".join(faults) + f" ({inputs}, see {log})")
    print(f"PASS mbist-netlist: clean run done within {clean.group(2)} clk cycles (limit {LIMIT}), "
          f"64 macros pass; fault at partition {part} macro {macro} address {address} reported exactly; "
          f"program start without a program refused; idle or aborted after rst_n in 5 runs ({inputs})")


if __name__ == "__main__":
    main()
