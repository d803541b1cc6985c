#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from pathlib import Path

from bench_run import RunError, run, write_file_list
from cell_models import cell_models
from mbist_netlist import plain_path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests/gates/port_gate_tb.sv"
WRAPPERS = ("rtl/common/cand_buf_ram.sv", "rtl/common/surv_ram.sv")
RTL = ("rtl/common/clock_gate.sv", "rtl/common/mbist_collar.sv", *WRAPPERS)
CHECKS = (1, 2, 3, 4)
WINDOW_NS = 20000

# Stuck bits of the second March, by depth: instance, address, bit, value. Over background 1 the
# candidate buffer's fails r0 of the up element, the survivor memory's r1 of the down element.
FAULTS = {
    64: ("cand_buf.g_memory.u_memory.u_macro", 41, 9, 1),
    128: ("survivors.g_memory.u_memory.u_macro", 100, 50, 1),
}

# MUTANTS
# Gate instances, pin and what it is tied to, in both wrappers.
MUTANTS = {
    "read_open": (("u_read_gate",), "enable", "1'b1"),
    "write_shut": (("u_write_gate",), "enable", "1'b0"),
    "read_on_write": (("u_read_gate",), "enable", "mem_wen"),
    "no_test": (("u_read_gate", "u_write_gate"), "test_enable", "1'b0"),
}


def fail(reason):
    print(f"FAIL port-gates: {reason}")
    sys.exit(1)


def mutate(text, gates, pin, value):
    for gate in gates:
        block = re.search(rf"\bclock_gate\s+{gate}\s*\((.*?)\);", text, re.S)
        if not block:
            return None
        inner, count = re.subn(rf"(\.{pin}\s*)\([^)]*\)", rf"\g<1>({value})", block.group(1))
        if count != 1:
            return None
        text = text[:block.start(1)] + inner + text[block.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run on wrappers with this gate miswired")
    parser.add_argument("--timeout", type=int, default=60, help="seconds")
    parser.add_argument("--out", default=str(PROJECT / "build/checks/gate_tests"))
    args = parser.parse_args()

    if not args.sim:
        fail("no simulator command (SIM_CMD)")
    out = Path(args.out).resolve() / (args.mutant or "rtl")
    out.mkdir(parents=True, exist_ok=True)

    # FILE LIST
    files = [PROJECT / name for name in RTL]
    missing = [str(f) for f in [*files, BENCH] if not f.is_file()]
    if missing:
        fail(f"missing input {missing[0]}")
    if args.mutant:
        gates, pin, value = MUTANTS[args.mutant]
        for name in WRAPPERS:
            text = mutate((PROJECT / name).read_text(), gates, pin, value)
            if text is None:
                fail(f"mutant {args.mutant}: no single .{pin} on {' and '.join(gates)} in {name}")
            copy = out / Path(name).name
            copy.write_text(text)
            files[files.index(PROJECT / name)] = copy
        print(f"port-gates: mutant {args.mutant}, .{pin} of {' and '.join(gates)} tied to {value} in both wrappers")
    models = cell_models(args.cells, out)
    if not models:
        fail(f"no cell models in {args.cells}")
    # The clock gate wrapper instantiates the kit's cell.
    libraries = [m for m in models if m.name.startswith("R_")]
    files += sorted((PROJECT / "rtl/models").glob("*.sv"))
    files.append(BENCH)
    file_list = write_file_list(out, files, [f"-v {m}" for m in libraries])

    # RUN
    arms = ";".join(f"{path},{address},{bit},{value},1" for path, address, bit, value in FAULTS.values())
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", "port_gate_tb", "--seed", "1",
                                       f"+ram_fault={arms}", f"+ram_fault_window_ns={WINDOW_NS}",
                                       *(f"+fault_address_{depth}={fault[1]}" for depth, fault in FAULTS.items())]
    log = out / "sim.log"
    try:
        status, seconds = run(command, log, out, args.timeout)
    except RunError as error:
        fail(f"simulation: {error}")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("ram_fault:") or re.match(r"(PASS|FAIL) check \d ", line):
            print(line)

    # VERDICT
    # A failed check explains the bench's own error exit.
    results = {int(number): word for word, number in re.findall(r"^(PASS|FAIL) check (\d) ", text, re.M)}
    failed = [str(check) for check in CHECKS if results.get(check) == "FAIL"]
    problems = []
    if failed:
        problems.append(f"check{'s' if len(failed) > 1 else ''} {', '.join(failed)} failed")
    elif status != 0:
        problems.append(f"simulator exit {status} (see {log})")
    if sorted(results) != list(CHECKS):
        problems.append(f"result lines of checks {sorted(results)}, expected {list(CHECKS)} (see {log})")
    elif not failed and not re.search(r"^PASS port-gates$", text, re.M):
        problems.append(f"no pass line from the bench (see {log})")
    armed = sorted((plain_path(path), int(address), int(bit)) for path, address, bit in
                   re.findall(r"^ram_fault: (\S+) address (\d+) bit (\d+)", text, re.M))
    wanted = sorted((plain_path(f"port_gate_tb.{path}"), address, bit) for path, address, bit, _ in FAULTS.values())
    if armed != wanted:
        problems.append(f"stuck bits armed {armed}, expected {wanted}")
    run_name = f"mutant {args.mutant}" if args.mutant else "RTL"
    if problems:
        print(f"FAIL port-gates: {'; '.join(problems)} ({run_name}, {seconds:.0f} s)")
        sys.exit(1)
    print(f"PASS port-gates ({run_name}, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
