#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from cell_models import cell_models

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 12
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLL\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")


def fail(reason):
    print(f"FAIL scan-check: {reason}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or "endmodule" not in text:
        raise ValueError("expected one flat module")
    cells = {}
    sinks = defaultdict(list)
    aliases = {}
    for statement in text.split(";"):
        assign = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
        if assign:
            aliases[assign.group(2)] = assign.group(1)
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = match.group(1), match.group(2)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*(?:\[\d+\])?)\s*\)", match.group(3)))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("D", "SI", "A") and net:
                sinks[net].append((name, pin))
    return cells, sinks, aliases


# Follow each chain from its scan_in port: through buffers and inverters to the next scan input,
# one scan flop or latch at a time, until the scan_out port.
def trace(cells, sinks, aliases, chain):
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    seen = set()
    while True:
        if aliases.get(net) == f"scan_out[{chain}]" or net == f"scan_out[{chain}]":
            return flops, inversions % 2
        targets = []
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            for name, pin in sinks.get(current, []):
                master, pins = cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    targets.append((name, inverted))
                elif LATCH.match(master) and pin == "D":
                    targets.append((name, inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    frontier.append((pins.get("Y", ""), inverted + (1 if INVERTER.match(master) else 0)))
            if aliases.get(current) == f"scan_out[{chain}]" or current == f"scan_out[{chain}]":
                return flops, (inversions + inverted) % 2
        if len(targets) != 1:
            raise ValueError(f"chain {chain}: {len(targets)} scan successors of net {net}")
        name, inverted = targets[0]
        if name in seen:
            raise ValueError(f"chain {chain}: loop at {name}")
        seen.add(name)
        master, pins = cells[name]
        inversions += inverted
        if SCAN_FLOP.match(master):
            flops += 1
            inversions += 1
            net = pins.get("QN", "")
        else:
            net = pins.get("Q", "")
        if not net:
            raise ValueError(f"chain {chain}: {name} drives nothing")


# SIMULATION TRACE
def read_trace(log):
    inputs, outputs = [], []
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"scan (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line)
        if match:
            if int(match.group(1)) != len(inputs) or len(match.group(2)) != CHAINS or len(match.group(3)) != CHAINS:
                raise ValueError(f"trace line not understood: {line}")
            # Bit strings print the highest chain first.
            inputs.append(match.group(2)[::-1].lower())
            outputs.append(match.group(3)[::-1].lower())
        elif line.startswith("scan done"):
            done = True
    if not done or not inputs:
        raise ValueError("trace incomplete")
    return inputs, outputs


def measure(inputs, outputs, chain, minimum_bits):
    sent = [row[chain] for row in inputs]
    seen = [row[chain] for row in outputs]
    for delay in range(0, len(sent) - minimum_bits):
        for invert in (0, 1):
            if all(seen[k] in "01" and int(seen[k]) == int(sent[k - delay]) ^ invert
                   for k in range(delay, len(sent))):
                return delay + 1, invert, len(sent) - delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist of the stitched partition")
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", default=str(PROJECT / "build/checks/scan"))
    parser.add_argument("--bits", type=int, default=600, help="pattern bits that must come out of every chain")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not args.sim:
        fail("no simulator command (SIM_CMD)")
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")

    # STRUCTURE
    try:
        cells, sinks, aliases = read_netlist(netlist)
        structure = [trace(cells, sinks, aliases, chain) for chain in range(CHAINS)]
    except ValueError as error:
        fail(f"netlist: {error}")
    scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    chained = sum(length for length, _ in structure)
    if scan_flops == 0 or chained != scan_flops:
        fail(f"{chained} flops in chains, {scan_flops} scan flops in the netlist")

    # SIMULATION
    models = cell_models(args.cells, out)
    if not models:
        fail(f"no cell models in {args.cells}")
    files = [*models, *sorted((PROJECT / "rtl/models").glob("*.sv")), netlist, PROJECT / "tests/scan/scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{f}\n" for f in files))
    cycles = max(length for length, _ in structure) + args.bits + 10
    command = shlex.split(args.sim) + ["--netlist", "-f", str(out / "files.f"), "--top", "scan_shift_tb",
                                       "--seed", "1", f"+cycles={cycles}"]
    log = out / "sim.log"
    start = time.time()
    try:
        with log.open("w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out).returncode
        inputs, outputs = read_trace(log)
    except (OSError, ValueError) as error:
        fail(f"simulation: {error} (see {log})")
    seconds = time.time() - start
    if status != 0:
        fail(f"simulator exit {status} (see {log})")

    # COMPARE
    faults = 0
    for chain in range(CHAINS):
        length, parity = structure[chain]
        found = measure(inputs, outputs, chain, args.bits)
        if found is None:
            print(f"chain {chain}: netlist {length} flops; the pattern did not come out intact")
            faults += 1
            continue
        measured, invert, bits = found
        verdict = "ok" if (measured, invert) == (length, parity) else "MISMATCH"
        faults += verdict != "ok"
        print(f"chain {chain}: {measured} flops, {'inverted' if invert else 'true'}, {bits} bits intact "
              f"(netlist {length}, {'inverted' if parity else 'true'}) {verdict}")
    lengths = [length for length, _ in structure]
    summary = f"{CHAINS} chains, {chained} flops, lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles, {seconds:.0f} s"
    if faults:
        fail(f"{faults} of {CHAINS} chains wrong; {summary}")
    print(f"PASS scan-check: {summary}")


if __name__ == "__main__":
    main()
