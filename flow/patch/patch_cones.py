#!/usr/bin/env python3
"""Functional patch of a routed level: compares the synthesized netlists before and after an RTL change
and writes, as a Tcl file for flow/common/patch.tcl, the fan-in cones of every register or macro input
whose logic changed, and the registers that are new."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# CELL LIBRARY
# Pin directions come from the LEF macros; sequential cells, clock gates and hard macros end a cone.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7")


def read_lef_pins(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    """Output pin functions of the combinational cells, as Liberty expressions."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over the pin words (!, *, &, +, |, ^, juxtaposition)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|\d", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_]", token) or token in "01"
        if previous is not None and operand_start and (previous == ")" or re.match(r"[A-Za-z_\d]", previous)):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token in "()":
            output.append(token)
        elif token == "0":
            output.append("0")
        elif token == "1":
            output.append("ONES")
        elif token == "'":
            sys.exit(f"patch: unsupported function {text}")
        else:
            output.append(f"v[{token!r}]")
        previous = token if token != "!" else None
    return compile(" ".join(output), text, "eval")




# NETLIST


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances as name -> (master, {pin: net}) and the ports with their directions."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    statements = text.split(";")
    instances = {}
    ports = {}
    aliases = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    for statement in statements:
        body = statement.strip()
        if not body or body.startswith("module") or body.startswith("endmodule") or body.startswith("wire"):
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
                if not body:
                    continue
            else:
                continue
        match = declaration.match(body)
        if match:
            names = [net_name(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if body.startswith("assign"):
            left, right = body[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            sys.exit(f"patch: unparsed statement in {path}: {body[:120]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        instances[name] = (master, connection_pins(connections, path, name))
    return instances, ports, aliases


CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def split_terms(text):
    """The nets of a connection: one net, or a concatenation, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    terms = []
    for term in re.findall(r"\\\S+\s|[^,\s]+", text):
        term = term.strip()
        if term:
            terms.append(net_name(term))
    return terms


def connection_pins(connections, path, instance):
    """Pin (a bus pin by bit) to net, from '.PIN(NET)' and '.BUS({NET, ...})' connections."""
    pins = {}
    position = 0
    while True:
        start = connections.find(".", position)
        if start < 0:
            break
        open_at = connections.index("(", start)
        pin = connections[start + 1:open_at].strip()
        depth = 0
        index = open_at
        while True:
            if connections[index] == "(":
                depth += 1
            elif connections[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            elif connections[index] == "\\":
                while not connections[index].isspace():
                    index += 1
            index += 1
        terms = split_terms(connections[open_at + 1:index])
        position = index + 1
        if len(terms) == 1 and not connections[open_at + 1:index].strip().startswith("{"):
            pins[pin] = terms[0]
        else:
            for offset, term in enumerate(terms):
                pins[f"{pin}[{len(terms) - 1 - offset}]"] = term
    return pins


class Design:
    def __init__(self, path, directions):
        self.instances, self.ports, aliases = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in aliases.items():
            self.alias[left] = right
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"patch: no LEF macro for {master} ({name})")
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.supports = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_boundary(self, master):
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL")) \
            or master.startswith(("TIEHI", "TIELO"))

    def leaf(self, net):
        """What a net is when it ends a cone, or None for the output of a combinational cell."""
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            sys.exit(f"patch: net {net} has no driver")
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if master.startswith("TIEHI"):
            return ("const", "1")
        if master.startswith("TIELO"):
            return ("const", "0")
        if self.is_boundary(master):
            return ("pin", name, pin)
        return None

    def evaluate(self, net, words, functions, ones):
        """The net's value as a word of random patterns, with every leaf drawn from words by its name."""
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                value = ones if leaf[1] == "1" else 0
            else:
                key = "|".join(leaf)
                if key not in words:
                    words[key] = random.getrandbits(ones.bit_length())
                value = words[key]
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if master not in functions or pin not in functions[master]:
                sys.exit(f"patch: no function for {master}/{pin}")
            inputs = {p: self.evaluate(n, words, functions, ones) for p, n in pins.items()
                      if self.directions[master][p] != "OUTPUT"}
            value = eval(functions[master][pin], {"ONES": ones}, {"v": inputs}) & ones
        self.values[net] = value
        return value

    def support(self, net):
        """The leaves of a net's cone, by name."""
        net = self.resolve(net)
        if net in self.supports:
            return self.supports[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = frozenset() if leaf[0] == "const" else frozenset(["|".join(leaf)])
        else:
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            result = frozenset().union(*[self.support(n) for p, n in pins.items()
                                         if self.directions[master][p] != "OUTPUT"])
        self.supports[net] = result
        return result

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port, with its net."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_boundary(master) or master.startswith(("TIEHI", "TIELO")):
                continue
            for pin, net in pins.items():
                if self.directions[master][pin] != "OUTPUT":
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = self.resolve(port)
        return points

    def cone(self, net, cells):
        net = self.resolve(net)
        if self.leaf(net) is not None:
            return
        name, _ = self.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.instances[name]
        for pin, input_net in pins.items():
            if self.directions[master][pin] != "OUTPUT":
                self.cone(input_net, cells)


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist the layout was built from")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--out", required=True, help="Tcl file for the patch stage")
    parser.add_argument("--prefix", default="eco11_")
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    before = Design(arguments.before, directions)
    after = Design(arguments.after, directions)

    # Each endpoint's logic is compared on random patterns of its cone's leaves, which are named alike in
    # both netlists. A cone that differs only in structure compares equal; the sign-off equivalence
    # check of the patched netlist then proves what this leaves unchanged.
    compiled = {}
    for cell, pins in read_liberty_functions(arguments.liberty).items():
        compiled[cell] = {pin: compile_function(text) for pin, text in pins.items()}
    functions = compiled
    random.seed(1)
    ones = (1 << arguments.patterns) - 1
    words = {}
    before_points = before.endpoints()
    after_points = after.endpoints()
    changed = []
    new = []
    for point, net in sorted(after_points.items()):
        if point not in before_points:
            if point[0] not in before.instances:
                new.append(point)
                continue
            sys.exit(f"patch: pin {point[0]}/{point[1]} is new on an old cell")
        # A cone that reads a new register changes, however rarely the new leaf decides its value.
        reads_new = any(key.split("|")[1] not in before.instances for key in after.support(net)
                        if key.startswith("pin|"))
        if reads_new or after.evaluate(net, words, functions, ones) != \
                before.evaluate(before_points[point], words, functions, ones):
            changed.append(point)
    removed = sorted(set(name for name, _ in before_points) - set(name for name, _ in after_points))
    removed = [name for name in removed if name != "port"]
    if removed:
        sys.exit(f"patch: registers or macros removed by the change: {' '.join(removed[:20])}")
    for point in changed + new:
        if point[0] == "port":
            sys.exit(f"patch: output port {point[1]} changed; the patch stage reconnects cell pins only")

    new_registers = sorted(set(name for name, _ in new))
    for name in new_registers:
        master = after.instances[name][0]
        if not re.match(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$", master):
            sys.exit(f"patch: new register {name} is a {master}; only plain rising-edge flops are handled")

    # CONES
    cells = set()
    for name, pin in changed + new:
        after.cone(after.instances[name][1][pin], cells)

    # Nets driven inside the patch become new nets; the rest are read from the layout.
    net_ids = {}
    def reference(net):
        net = after.resolve(net)
        leaf = after.leaf(net)
        if leaf is None:
            driver = after.driver[net][0]
            assert driver in cells
            return "new " + net_ids.setdefault(net, f"{arguments.prefix}n{len(net_ids)}")
        if leaf[0] == "pin" and leaf[1] in new_registers:
            return "new " + net_ids.setdefault(net, f"{arguments.prefix}n{len(net_ids)}")
        if leaf[0] == "pin":
            return f"pin {tcl(leaf[1])} {leaf[2]}"
        return " ".join(leaf)

    cell_names = {}
    lines = ["# Written by flow/common/patch_cones.py; do not edit.",
             f"# before: {arguments.before}", f"# after:  {arguments.after}"]
    lines.append(f"set patch_prefix {arguments.prefix}")
    lines.append("set patch_endpoints {")
    for name, pin in changed:
        lines.append(f"  {{{tcl(name)} {pin} {{{reference(after.instances[name][1][pin])}}}}}")
    lines.append("}")

    lines.append("set patch_registers {")
    for name in new_registers:
        master, pins = after.instances[name]
        connections = [f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())]
        # The register whose clock net and scan chain the new one joins: the nearest name that shares its clock.
        clock = after.resolve(pins["CLK"])
        siblings = [other for other, (m, p) in after.instances.items()
                    if other != name and other in before.instances and SEQUENTIAL.match(m)
                    and m.startswith("DFFHQN") and after.resolve(p.get("CLK", "")) == clock]
        if not siblings:
            sys.exit(f"patch: no old register shares the clock of {name}")
        stem = name.split("$")[0]
        scope = stem.rsplit(".", 1)[0]
        def closeness(other):
            common = 0
            for a, b in zip(stem, other):
                if a != b:
                    break
                common += 1
            return (-(other.startswith(scope + ".")), -common, other)
        template = sorted(siblings, key=closeness)[0]
        lines.append(f"  {{{tcl(name)} {master} {tcl(template)} {{{' '.join(connections)}}}}}")
    lines.append("}")

    lines.append("set patch_cells {")
    for index, name in enumerate(sorted(cells)):
        master, pins = after.instances[name]
        cell_names[name] = f"{arguments.prefix}c{index}"
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{cell_names[name]} {master} {tcl(name)} {{{connections}}}}}")
    lines.append("}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"patch: {len(changed)} changed endpoints, {len(new)} new register pins on {len(new_registers)} "
          f"registers, {len(cells)} cells in their cones, {len(net_ids)} new nets")
    for name, pin in changed:
        print(f"patch: changed {name}/{pin}")
    for name in new_registers:
        print(f"patch: new register {name}")


if __name__ == "__main__":
    main()
