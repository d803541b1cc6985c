#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

from bench_run import RunError, run, write_file_list
from cell_models import cell_models

PROJECT = Path(__file__).resolve().parent.parent
PART_CHAINS = 12
PARTS = 8
TOP_CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLL\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
GATE = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")
ENABLE = "scan_en"


check = "scan-check"


def fail(reason):
    print(f"FAIL {check}: {reason}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or "endmodule" not in text:
        raise ValueError("expected one flat module")
    cells = {}
    sinks = defaultdict(list)
    drivers = {}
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
            if pin in ("Y", "Q", "QN") and net:
                drivers[net] = name
    return cells, sinks, aliases, drivers


# A chain may leave through an AND2 whose other input is the scan enable, through buffers only.
def from_enable(net, cells, drivers):
    for _ in range(32):
        if net == ENABLE:
            return True
        name = drivers.get(net)
        if name is None or not BUFFER.match(cells[name][0]):
            return False
        net = cells[name][1].get("A", "")
    return False


# Follow each chain from its scan_in port: through buffers, inverters and the output gate on the scan
# enable to the next scan input,
# one scan flop or latch at a time, until the scan_out port.
def trace(cells, sinks, aliases, drivers, chain):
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
                elif GATE.match(master) and pin == "A" and from_enable(pins.get("B", ""), cells, drivers):
                    frontier.append((pins.get("Y", ""), inverted))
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
def read_trace(log, chains):
    inputs, outputs = [], []
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"scan (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line)
        if match:
            if int(match.group(1)) != len(inputs) or len(match.group(2)) != chains or len(match.group(3)) != chains:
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


def chain_name(level, chain):
    if level == "pdcch_top" and chain >= TOP_CHAINS:
        part, inner = divmod(chain - TOP_CHAINS, PART_CHAINS)
        return f"chain {chain} (u_part{part} chain {inner})"
    return f"chain {chain}"


def main():
    global check
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist of the stitched level")
    parser.add_argument("--level", choices=("pdcch_part", "pdcch_top"), default="pdcch_part")
    parser.add_argument("--part-netlist", help="netlist of the stitched partition, for the top")
    parser.add_argument("--sim", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", default=str(PROJECT / "build/checks/scan"))
    parser.add_argument("--bits", type=int, default=600, help="pattern bits that must come out of every chain")
    args = parser.parse_args()

    top = args.level == "pdcch_top"
    if top:
        check = "scan-check-top"
    chains = TOP_CHAINS + PARTS * PART_CHAINS if top else PART_CHAINS
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    netlists = [netlist]
    if top:
        if not args.part_netlist:
            fail("no partition netlist (--part-netlist)")
        netlists.insert(0, Path(args.part_netlist).resolve())
    if not args.sim:
        fail("no simulator command (SIM_CMD)")
    for path in netlists:
        if not path.is_file():
            fail(f"missing netlist {path}")

    # STRUCTURE
    # At the top, chains 0 to 7 are traced in the top netlist. Each partition chain's length and
    # inversion come from the partition netlist alone, because the top's gating of its ports with
    # scan_en is an AND in the RTL and adds neither a flop nor an inversion.
    levels = [("pdcch_part", netlists[0], PART_CHAINS)] if top else []
    levels.append((args.level, netlist, TOP_CHAINS if top else PART_CHAINS))
    traced = {}
    for level, path, count in levels:
        label = f"{level} netlist" if top else "netlist"
        try:
            cells, sinks, aliases, drivers = read_netlist(path)
            lengths = [trace(cells, sinks, aliases, drivers, chain) for chain in range(count)]
        except ValueError as error:
            fail(f"{label}: {error}")
        # Spare flops stay off the chains until a fix uses them.
        scan_flops = sum(1 for name, (master, _) in cells.items()
                         if SCAN_FLOP.match(master) and not name.startswith("spare_"))
        spare_flops = sum(1 for name, (master, _) in cells.items()
                          if SCAN_FLOP.match(master) and name.startswith("spare_"))
        chained = sum(length for length, _ in lengths)
        if scan_flops == 0 or chained != scan_flops:
            fail(f"{chained} flops in chains, {scan_flops} scan flops in the {label}")
        print(f"scan-check: {level} has {spare_flops} spare flops off the chains")
        traced[level] = lengths
    if top:
        parts = sorted(name for name, (master, _) in cells.items() if master == "pdcch_part")
        if parts != sorted(f"u_part{part}" for part in range(PARTS)):
            fail(f"partitions in the top netlist: {' '.join(parts) or 'none'}")
        structure = traced["pdcch_top"] + traced["pdcch_part"] * PARTS
    else:
        structure = traced["pdcch_part"]
    chained = sum(length for length, _ in structure)

    # SIMULATION
    models = cell_models(args.cells, out)
    if not models:
        fail(f"no cell models in {args.cells}")
    bench = "scan_shift_top_tb" if top else "scan_shift_tb"
    files = [PROJECT / "rtl/pdcch_pkg.sv", *models, *sorted((PROJECT / "rtl/models").glob("*.sv")), *netlists,
             PROJECT / f"tests/scan/{bench}.sv"]
    write_file_list(out, files)
    cycles = max(length for length, _ in structure) + args.bits + 10
    command = shlex.split(args.sim) + ["--netlist", "-f", str(out / "files.f"), "--top", bench,
                                       "--seed", "1", f"+cycles={cycles}"]
    log = out / "sim.log"
    try:
        status, seconds = run(command, log, out)
        inputs, outputs = read_trace(log, chains)
    except (RunError, ValueError) as error:
        fail(f"simulation: {error} (see {log})")
    if status != 0:
        fail(f"simulator exit {status} (see {log})")

    # COMPARE
    faults = 0
    for chain in range(chains):
        length, parity = structure[chain]
        name = chain_name(args.level, chain)
        found = measure(inputs, outputs, chain, args.bits)
        if found is None:
            print(f"{name}: netlist {length} flops; the pattern did not come out intact")
            faults += 1
            continue
        measured, invert, bits = found
        verdict = "ok" if (measured, invert) == (length, parity) else "MISMATCH"
        faults += verdict != "ok"
        print(f"{name}: {measured} flops, {'inverted' if invert else 'true'}, {bits} bits intact "
              f"(netlist {length}, {'inverted' if parity else 'true'}) {verdict}")
    lengths = [length for length, _ in structure]
    if top:
        own = lengths[:TOP_CHAINS]
        inner = lengths[TOP_CHAINS:]
        summary = (f"{chains} chains, {chained} flops, top {TOP_CHAINS} of {min(own)} to {max(own)}, "
                   f"partitions {len(inner)} of {min(inner)} to {max(inner)}, {cycles} shift cycles, {seconds:.0f} s")
    else:
        summary = f"{chains} chains, {chained} flops, lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles, {seconds:.0f} s"
    if faults:
        fail(f"{faults} of {chains} chains wrong; {summary}")
    print(f"PASS {check}: {summary}")


if __name__ == "__main__":
    main()
