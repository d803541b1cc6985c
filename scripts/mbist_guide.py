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
from mbist_netlist import plain_path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests/mbist/mbist_guide_tb.sv"
PROBE = PROJECT / "tests/mbist/mbist_guide_probe.sv"
PARTS = 8
OPERATIONS = {"r0": 0b100, "r1": 0b101, "w0": 0b110, "w1": 0b111}


def fail(reason):
    print(f"FAIL mbist-guide: {reason}")
    sys.exit(1)


# GUIDE TABLES
# Every list-table of the guide that carries a :name: option, as rows of cell texts with the
# inline literal marks taken off.
def named_tables(text):
    tables = {}
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if not line.startswith(".. list-table::"):
            continue
        name = None
        rows = []
        cell = None
        for inner in lines[number + 1:]:
            if inner and not inner.startswith(" "):
                break
            found = re.match(r"\s+:name:\s*(\S+)", inner)
            if found:
                name = found.group(1)
                continue
            item = re.match(r"\s+(\*\s+)?-\s?(.*)$", inner)
            if item:
                if item.group(1):
                    rows.append([])
                cell = [item.group(2).strip()]
                rows[-1].append(cell)
            elif cell is not None and inner.strip():
                cell.append(inner.strip())
        if name:
            tables[name] = [[" ".join(part).replace("``", "").strip() for part in row] for row in rows]
    return tables


def table(tables, name, columns):
    if name not in tables:
        fail(f"the guide has no table named {name}")
    rows = tables[name]
    if not rows or [cell.lower() for cell in rows[0][:len(columns)]] != columns:
        fail(f"table {name} does not start with the columns {columns}")
    return rows[1:]


def number(text, where):
    try:
        return int(text.split()[0], 0)
    except (ValueError, IndexError):
        fail(f"{where}: '{text}' is no number")


def bits(text, where):
    found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", text.strip())
    if not found:
        fail(f"{where}: '{text}' is no bit range")
    high = int(found.group(1))
    return high, int(found.group(2) or high)


# Element word: [17:14] index, [13] last, [12] down, operation j in [3j+2:3j].
def element_words(rows):
    words = []
    for row in rows:
        index = number(row[0], "element table")
        order = row[2].lower()
        operations = [op.strip() for op in row[3].split(",")]
        if order not in ("up", "down") or len(operations) > 4 or any(op not in OPERATIONS for op in operations):
            fail(f"element {index}: order '{row[2]}' or operations '{row[3]}' not understood")
        word = (index << 14) | ((row[4].lower() == "yes") << 13) | ((order == "down") << 12)
        for position, op in enumerate(operations):
            word |= OPERATIONS[op] << (3 * position)
        if word != number(row[5], f"element {index}"):
            fail(f"element {index}: the guide gives {row[5]}, its operations encode to 0x{word:05X}")
        words.append(word)
    return words


# One step for the bench: operation, length, TDI, TDO (None if not read), kind (status or -) and the
# instruction selected at that step. Every status read of a table must be the word it stands for.
def sequence(rows, name, instructions, status_word, meaning):
    steps = []
    selected = "IDCODE"
    for row in rows:
        where = f"{name} step {row[0]}"
        operation = row[1].lower()
        if operation in ("tap reset", "decode reset", "run-test/idle") and not row[2].endswith("tck"):
            fail(f"{where}: the length is not given in tck")
        if operation == "tap reset":
            selected = "IDCODE"
            steps.append(("reset", 0, 0, None, "-", selected))
        elif operation == "decode reset":
            steps.append(("decode_reset", number(row[2], where), 0, None, "-", selected))
        elif operation == "run-test/idle":
            steps.append(("idle", number(row[2], where), 0, None, "-", selected))
        elif operation in ("ir scan", "dr scan"):
            length = number(row[2], where)
            tdi = number(row[3], where)
            tdo = None if row[4].lower().startswith("not") else number(row[4], where)
            kind = "-"
            if operation == "ir scan":
                selected = instructions.get(tdi, ("BYPASS", 1))[0]
                steps.append(("ir", length, tdi, tdo, kind, selected))
                continue
            if length != instructions_by_name(instructions)[selected]:
                fail(f"{where}: {length} bits, but {selected} is {instructions_by_name(instructions)[selected]}")
            if selected == "MBIST_STATUS":
                kind = "status"
                if tdo != status_word:
                    fail(f"{where}: the status word {row[4]} is not {meaning} (0x{status_word:06X})")
            steps.append(("dr", length, tdi, tdo, kind, selected))
        else:
            fail(f"{where}: operation '{row[1]}' not understood")
    return steps


# The first step after position "after" that passes the test, or a failure naming what is missing.
def find_step(steps, name, what, test, after=-1):
    for position, step in enumerate(steps):
        if position > after and test(step):
            return position
    fail(f"{name}: no {what}")


def instructions_by_name(instructions):
    return {name: length for name, length in instructions.values()}


def write_sequence(steps, path):
    lines = [f"{op} {length} {tdi:x} {'x' if tdo is None else format(tdo, 'x')} {kind}\n"
             for op, length, tdi, tdo, kind, _ in steps]
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", default=str(PROJECT / "doc/mbist.rst"))
    parser.add_argument("--top-netlist", help="the top's netlist; RTL without it")
    parser.add_argument("--part-netlist")
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--fault", default="3.1.42.9.1", metavar="PART.MACRO.ADDRESS.BIT.VALUE",
                        help="stuck bit of the default run")
    parser.add_argument("--program-fault", default="5.4.100.50.0", metavar="PART.MACRO.ADDRESS.BIT.VALUE",
                        help="stuck bit of the loaded-program run")
    parser.add_argument("--expect", metavar="PART.MACRO.ADDRESS",
                        help="what the default run must report, if not the fault itself")
    parser.add_argument("--window-ns", type=float, default=20000.0, help="simulated time of each run")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--out", default=str(PROJECT / "build/checks/mbist_guide"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not args.sim:
        fail("no simulator command (SIM_CMD)")
    netlist = bool(args.top_netlist or args.part_netlist)
    if netlist and not (args.top_netlist and args.part_netlist):
        fail("a netlist run needs --top-netlist and --part-netlist")

    # GUIDE
    try:
        text = Path(args.guide).read_text()
    except OSError as error:
        fail(f"guide unreadable ({error})")
    tables = named_tables(text)
    instructions = {}
    for row in table(tables, "mbist-instructions", ["code", "instruction", "length"]):
        for code in re.findall(r"0x[0-9A-Fa-f]+", row[0]):
            instructions[int(code, 16)] = (row[1], number(row[2], f"instruction {row[1]}"))
    if not {"IDCODE", "MBIST_CTRL", "MBIST_PROG", "MBIST_STATUS"} <= set(instructions_by_name(instructions)):
        fail("the instruction table lacks an MBIST instruction or IDCODE")
    fields = {}
    for row in table(tables, "mbist-status", ["bits", "field"]):
        fields[row[1].lower()] = bits(row[0], "status table")
    layout = {"done": 1, "fail": 1, "running": 1, "aborted": 1, "partition": 3, "macro": 3, "address": 7,
              "no program": 1}
    for field, width in layout.items():
        if field not in fields or fields[field][0] - fields[field][1] + 1 != width:
            fail(f"the status table has no {width}-bit field {field}")
    macro_table = {}
    for row in table(tables, "mbist-macros", ["index", "macro", "words", "instance in pdcch_part"]):
        macro_table[number(row[0], "macro table")] = (row[3], number(row[2], f"macro {row[0]}"))
    if sorted(macro_table) != list(range(8)):
        fail(f"the macro table lists indices {sorted(macro_table)}, not 0 to 7")
    words = element_words(table(tables, "mbist-elements", ["element", "march", "order", "operations", "last", "word"]))
    commands = {}
    for row in table(tables, "mbist-ctrl", ["bits", "field"]):
        commands[row[1].lower()] = bits(row[0], "command table")
    if any(field not in commands or commands[field][0] != commands[field][1] for field in ("start", "abort", "program")):
        fail("the MBIST_CTRL table has no one-bit start, abort and program fields")
    status_pass = 1 << fields["done"][1]
    status_refused = status_pass | 1 << fields["fail"][1] | 1 << fields["no program"][1]
    columns = ["step", "operation", "length", "tdi", "tdo"]
    default_steps = sequence(table(tables, "mbist-run-default", columns), "default run", instructions, status_pass,
                             "done alone")
    program_steps = sequence(table(tables, "mbist-run-program", columns), "program run", instructions, status_pass,
                             "done alone")
    refused_steps = sequence(table(tables, "mbist-run-refused", columns), "refused start", instructions,
                             status_refused, "done, fail and no program")
    reset_steps = sequence(table(tables, "mbist-run-reset", columns), "decode reset run", instructions, 0, "idle")
    element_length = instructions_by_name(instructions)["MBIST_PROG"]
    loaded = [tdi for op, length, tdi, _, _, _ in program_steps if op == "dr" and length == element_length]
    if loaded != words:
        fail("the program run does not load the element table's words in order")

    # A refused start needs a decode reset, then no program word, then a start with the program bit. The
    # decode reset run needs a start, then a decode reset, then a status read.
    def command(step, *names):
        wanted = sum(1 << commands[name][1] for name in names)
        mask = sum(1 << commands[name][1] for name in ("start", "abort", "program"))
        return step[0] == "dr" and step[5] == "MBIST_CTRL" and step[2] & mask == wanted

    cleared = find_step(refused_steps, "refused start", "decode reset", lambda step: step[0] == "decode_reset")
    started = find_step(refused_steps, "refused start", "start with the program bit after the decode reset",
                        lambda step: command(step, "start", "program"), cleared)
    if any(step[0] == "dr" and step[5] == "MBIST_PROG" for step in refused_steps[cleared:started]):
        fail("refused start: a program word is loaded between the decode reset and the start")
    find_step(refused_steps, "refused start", "status read after the start", lambda step: step[4] == "status", started)
    started = find_step(reset_steps, "decode reset run", "start", lambda step: command(step, "start"))
    ended = find_step(reset_steps, "decode reset run", "decode reset after the start",
                      lambda step: step[0] == "decode_reset", started)
    find_step(reset_steps, "decode reset run", "status read after the decode reset",
              lambda step: step[4] == "status", ended)

    sequences = {"default": default_steps, "program": program_steps, "refused": refused_steps, "reset": reset_steps}
    for name, steps in sequences.items():
        write_sequence(steps, out / f"{name}.seq")
    print(f"mbist-guide: {args.guide}: default run {len(default_steps)} steps, program run {len(program_steps)} "
          f"steps, {len(words)} element words, refused start {len(refused_steps)} steps, decode reset run "
          f"{len(reset_steps)} steps")

    # FAULTS
    faults = []
    for spec in (args.fault, args.program_fault):
        try:
            part, macro, address, bit, value = (int(field) for field in spec.split("."))
            instance, depth = macro_table[macro]
        except (ValueError, KeyError):
            fail(f"fault {spec} is no partition.macro.address.bit.value")
        if not (0 <= part < PARTS and 0 <= address < depth and 0 <= bit < 64 and value in (0, 1)):
            fail(f"fault {spec} lies outside the macros")
        faults.append((part, macro, address, bit, value, f"u_part{part}.{instance}"))
    expect = faults[0][:3]
    if args.expect:
        try:
            expect = tuple(int(field) for field in args.expect.split("."))
        except ValueError:
            fail(f"--expect {args.expect} is no partition.macro.address")

    # FILE LIST
    # The RTL instantiates the kit's clock gate, so both take the cell models.
    models = cell_models(args.cells, out)
    if not models:
        fail(f"no cell models in {args.cells}")
    if netlist:
        netlists = {"pdcch_top": Path(args.top_netlist).resolve(), "pdcch_part": Path(args.part_netlist).resolve()}
        for module, path in netlists.items():
            if not path.is_file():
                fail(f"missing netlist {path}")
            if not re.search(rf"^\s*module\s+{module}\b", path.read_text(errors="replace"), re.M):
                fail(f"no module {module} in {path}")
        files = [PROJECT / "rtl/pdcch_pkg.sv", *models, *sorted((PROJECT / "rtl/models").glob("*.sv")),
                 *netlists.values(), BENCH]
    else:
        try:
            design = json.loads((PROJECT / "design.json").read_text())
        except (OSError, json.JSONDecodeError) as error:
            fail(f"design description unreadable ({error})")
        files = [PROJECT / "rtl/pdcch_pkg.sv", *models]
        files += [PROJECT / name for name in design["files"] if name != "rtl/pdcch_pkg.sv"]
        files += [*sorted((PROJECT / "rtl/models").glob("*.sv")), BENCH, PROBE]
    missing = [str(f) for f in files if not Path(f).is_file()]
    if missing:
        fail(f"missing input {missing[0]}")
    write_file_list(out, files)

    # RUN
    # One window a run: clean, fault, program, refused, reset and reset_fault. The default run's fault
    # is armed in the second window and again in the sixth, where the decode reset comes after the run
    # has found it; the program run's fault is armed in the third.
    windows = [(1, faults[0]), (2, faults[1]), (5, faults[0])]
    arms = ";".join(f"{path},{address},{bit},{value},{window}"
                    for window, (_, _, address, bit, value, path) in windows)
    simulate = shlex.split(args.sim) + (["--netlist"] if netlist else []) + [
        "-f", str(out / "files.f"), "--top", "mbist_guide_tb", "--seed", "1",
        *(f"+{name}_sequence={out / (name + '.seq')}" for name in sequences),
        f"+ram_fault_window_ns={args.window_ns}", f"+ram_fault={arms}",
        "+fault_expect={}.{}.{}".format(*expect), "+program_expect={}.{}.{}".format(*faults[1][:3]),
        f"+watchdog_ns={7 * args.window_ns}"]
    log = out / "sim.log"
    try:
        status, seconds = run(simulate, log, out, args.timeout)
    except RunError as error:
        fail(f"simulation: {error}")
    log_text = log.read_text(errors="replace")
    for line in log_text.splitlines():
        if line.startswith(("guide:", "ram_fault:", "probe:")) and " step " not in line and "TAP status" not in line:
            print(line)

    # VERDICT
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if "guide: bench finished, no error" not in log_text:
        problems.append("the bench reported errors or did not finish")
    armed = re.findall(r"^ram_fault: (\S+) address (\d+) bit (\d+)", log_text, re.M)
    wanted = sorted(plain_path(path) for _, (*_, path) in windows)
    found = sorted(plain_path(path) for path, _, _ in armed)
    if len(found) != len(wanted) or any(not have.endswith(want) for have, want in zip(found, wanted)):
        problems.append(f"the faults armed {found}, expected {wanted}")

    # The bench must have run each sequence exactly as written.
    runs = (("clean", default_steps), ("fault", default_steps), ("program", program_steps),
            ("refused", refused_steps), ("reset", reset_steps), ("reset_fault", reset_steps))
    for name, steps in runs:
        ran = re.findall(rf"^guide: {name} step (\d+) (\w+) (\d+) tdi (\w+) tdo", log_text, re.M)
        plan = [(str(k + 1), op, str(length), format(tdi, "x")) for k, (op, length, tdi, *_) in enumerate(steps)]
        if ran != plan:
            problems.append(f"the {name} run did not follow its sequence ({len(ran)} of {len(plan)} steps)")

    # The guide's own field positions decode what each run read.
    def field(word, name):
        high, low = fields[name]
        return (word >> low) & ((1 << (high - low + 1)) - 1)

    reads = dict(re.findall(r"^guide: (\w+) MBIST_STATUS (\w+)", log_text, re.M))
    plain = {"clean": (status_pass, "a pass"), "refused": (status_refused, "a refusal"),
             "reset": (0, "idle"), "reset_fault": (0, "idle")}
    for name, want in (("clean", None), ("fault", expect), ("program", faults[1][:3]), ("refused", None),
                       ("reset", None), ("reset_fault", None)):
        if name not in reads:
            problems.append(f"no MBIST_STATUS read in the {name} run")
            continue
        word = int(reads[name], 16)
        if want is None and word != plain[name][0]:
            problems.append(f"{name} run MBIST_STATUS {word:06x}, not {plain[name][1]} ({plain[name][0]:06x})")
        elif want is not None:
            got = tuple(field(word, k) for k in ("partition", "macro", "address"))
            if not (field(word, "done") and field(word, "fail")):
                problems.append(f"{name} run MBIST_STATUS {word:06x}, not done with a fail")
            elif got != tuple(want):
                problems.append(f"{name} run reported partition {got[0]} macro {got[1]} address {got[2]}, "
                                f"expected partition {want[0]} macro {want[1]} address {want[2]}")

    # STATUS over APB, read by the bench ahead of each decode reset and at the end of each run: [8]
    # running, [9] done, [10] fail. The decode reset must have come while the run was going on, and in
    # reset_fault after it had found its fault.
    apb = {(name, when): int(word, 16) & 0x700 for name, word, when in
           re.findall(r"^guide: (\w+) APB STATUS (\w+) (ahead of the decode reset|at the end)", log_text, re.M)}
    for name, when, want, meaning in (
            ("refused", "at the end", 0x600, "done and fail"),
            ("reset", "ahead of the decode reset", 0x100, "running without a fail"),
            ("reset", "at the end", 0x000, "idle"),
            ("reset_fault", "ahead of the decode reset", 0x500, "running with a fail"),
            ("reset_fault", "at the end", 0x000, "idle")):
        if (name, when) not in apb:
            problems.append(f"no APB STATUS read {when} of the {name} run")
        elif apb[name, when] != want:
            problems.append(f"{name} run APB STATUS {when} reads [10:8] {apb[name, when] >> 8:03b}, not {meaning}")

    # Controller cycles from the start's Update-DR, where the RTL probe can see them.
    updates = re.findall(r"^guide: clean step \d+ dr 3 tdi 1 tdo \w+ update (\d+)$", log_text, re.M)
    done = re.findall(r"^probe: done in clk cycle (\d+)", log_text, re.M)
    arrived = re.findall(r"^probe: done reached the TAP in clk cycle (\d+)", log_text, re.M)
    if updates and done and arrived:
        print(f"mbist-guide: clean run done {int(done[0]) - int(updates[0])} clk cycles after Update-DR, "
              f"status at the TAP after {int(arrived[0]) - int(updates[0])}")
    elif not netlist:
        problems.append("no cycle count from the RTL probe")

    # Where the TAP's status went through a decode reset, from the RTL probe.
    changes = [(int(cycle), int(word, 16)) for word, cycle in
               re.findall(r"^probe: TAP status ([0-9a-f]+) in clk cycle (\d+)", log_text, re.M)]
    for name in ("reset", "reset_fault"):
        rises = re.findall(rf"^guide: {name} step \d+ decode_reset \d+ tdi \w+ tdo \w+ update (\d+)$", log_text, re.M)
        if not rises or not changes:
            continue
        rise = int(rises[0])
        before = [word for cycle, word in changes if cycle < rise - 100]
        after = []
        for cycle, word in changes:
            if cycle >= rise - 100 and (not after or after[-1][1] != 0):
                after.append((cycle - rise, word))
        if before and after:
            print(f"mbist-guide: {name} run, TAP status {before[-1]:06x} ahead of the decode reset, then "
                  + ", ".join(f"{word:06x} at {offset:+d}" for offset, word in after)
                  + " clk cycles from the rise of rst_n")
        elif before:
            print(f"mbist-guide: {name} run, TAP status {before[-1]:06x} ahead of the decode reset and unchanged "
                  f"after it")

    design = f"netlists {Path(args.top_netlist).name} + {Path(args.part_netlist).name}" if netlist else "RTL"
    inputs = f"{design}, {seconds:.0f} s"
    if problems:
        fail("; ".join(problems) + f" ({inputs}, see {log})")
    print(f"PASS mbist-guide: the guide's sequences pass clean, find partition {expect[0]} macro {expect[1]} "
          f"address {expect[2]} (default) and partition {faults[1][0]} macro {faults[1][1]} address {faults[1][2]} "
          f"(loaded program), read the refused start as 0x{status_refused:06X}, and read idle after a decode "
          f"reset with and without a fault found ({inputs})")


if __name__ == "__main__":
    main()
