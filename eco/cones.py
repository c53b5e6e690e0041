#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py  Changed registers and their fan-in cones
# ----------------------------------------------------------------------------
"""Compare two synthesized netlists of psf register by register and write the
fan-in cones that an ECO must bring into the older layout.

Every input pin of a sequential cell or macro, and every output port, gets a
functional signature: a random simulation of its combinational fan-in, in
which each register output and input port takes the same random values in
both netlists, seeded by its name. A pin whose signature differs between the
netlists, or that exists only in the newer one, is changed. The new netlist
is free to restructure unchanged logic (ABC maps the whole design again), so
gates are never matched by name or structure. A change that random patterns
do not reach passes this script unseen and is left to the equivalence check
of sign-off."""

import argparse
import collections
import gzip
import hashlib
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Cell name to (pin directions, output functions, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            start = found.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", tail)
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", tail, re.S)
                if function and direction and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*(\w+)", tail)
                if direction:
                    pins[bus.group(1)] = direction.group(1)
                sequential = True
            cells[name] = (pins, functions, sequential)
    return cells


def liberty_expression(function):
    """A Liberty function as a Python expression over the pin names."""
    text = function.replace("*", " & ").replace("+", " | ").replace("!", " ~ ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return text.strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(cells)

    def read(self, cells):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            raise CheckError(f"{self.path}: no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                found = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement, re.S)
                if not found:
                    raise CheckError(f"{self.path}: cannot read '{statement[:80]}'")
                direction, high, low, name = found.groups()
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                    if direction == "input":
                        self.driver[bit] = ("port", bit)
                    else:
                        self.loads[bit].append(("port", bit))
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                raise CheckError(f"{self.path}: assign statements are not expected: '{statement[:80]}'")
            found = re.fullmatch(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if not found:
                raise CheckError(f"{self.path}: cannot read '{statement[:80]}'")
            master, name, connections = found.groups()
            name = name.lstrip("\\")
            if master not in cells:
                raise CheckError(f"{self.path}: {name} is a {master}, which no Liberty file describes")
            directions = cells[master][0]
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), re.S):
                pin_name, expression = pin.groups()
                if pin_name not in directions:
                    raise CheckError(f"{self.path}: {master} has no pin {pin_name}")
                nets = self.bits(expression)
                keys = [pin_name] if len(nets) == 1 else [f"{pin_name}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                for key, net in zip(keys, nets):
                    pins[key] = net
                    if net is None:
                        continue
                    if directions[pin_name] == "output":
                        if net in self.driver:
                            raise CheckError(f"{self.path}: {net} has two drivers")
                        self.driver[net] = ("cell", name, key)
                    else:
                        self.loads[net].append(("cell", name, key))
            self.instances[name] = (master, pins)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            inner = expression[1:-1]
            return [bit for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w.]+\s*(?:\[\d+\])?|\d+'[bh][0-9a-fA-Fx]+", inner)
                    for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-Fx]+)", expression)
        if constant:
            width, base, digits = constant.groups()
            value = int(digits, 2 if base == "b" else 16)
            return [f"const:{(value >> i) & 1}" for i in reversed(range(int(width)))]
        found = re.fullmatch(r"\\?(\S+?)\s*(\[\d+\])?", expression)
        if not found:
            raise CheckError(f"{self.path}: cannot read the connection '{expression[:80]}'")
        name, index = found.groups()
        return [name + (index or "")]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def named_pattern(name):
    seed = hashlib.sha256(name.encode()).digest()
    words = []
    counter = 0
    while len(words) * 256 < PATTERNS:
        words.append(int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "little"))
        counter += 1
    value = 0
    for word in reversed(words):
        value = (value << 256) | word
    return value & MASK


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.compiled = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if net.startswith("const:"):
            return ("const", net)
        if driver is None:
            raise CheckError(f"{self.netlist.path}: {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        master = self.netlist.instances[driver[1]][0]
        if self.cells[master][2]:
            return ("register", f"{driver[1]}/{driver[2]}")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                kind, name = leaf
                if kind == "const":
                    self.values[current] = MASK if name == "const:1" else 0
                else:
                    self.values[current] = named_pattern(name)
                stack.pop()
                continue
            _, instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            inputs = [pins[p] for p, d in self.cells[master][0].items() if d == "input" and p in pins]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {p: self.values[pins[p]] for p, d in self.cells[master][0].items() if d == "input" and p in pins}
            key = (master, pin)
            if key not in self.compiled:
                function = self.cells[master][1].get(pin)
                if function is None:
                    raise CheckError(f"{master}/{pin} has no function")
                self.compiled[key] = compile(liberty_expression(function), f"{master}/{pin}", "eval")
            self.values[current] = eval(self.compiled[key], {}, arguments) & MASK
            stack.pop()
        return self.values[net]


def endpoints(netlist, cells):
    """Input pins of sequential cells and output ports, each with its net."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not cells[master][2]:
            continue
        directions = cells[master][0]
        for key, net in pins.items():
            base = key.split("[")[0]
            if directions[base] == "input" and net is not None:
                points[f"{name}/{key}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port:{port}"] = port
    return points


# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

def cone(netlist, cells, simulator, nets):
    """Combinational gates behind the nets, in driver-first order."""
    order = []
    seen = set()
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if simulator.leaf(net):
                continue
            _, instance, _ = netlist.driver[net]
            if expanded:
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
                continue
            if instance in seen:
                continue
            stack.append((net, True))
            master, pins = netlist.instances[instance]
            for pin, direction in cells[master][0].items():
                if direction == "input" and pin in pins:
                    stack.append((pins[pin], False))
    return order


def reference(netlist, simulator, net, internal):
    if net in internal:
        return f"new {internal[net]}"
    kind, name = simulator.leaf(net)
    if kind == "const":
        return f"const {name[-1]}"
    if kind == "port":
        return f"port {name}"
    return f"pin {name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("old", help="synthesized netlist of the layout")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_", help="name prefix of new gates and nets")
    parser.add_argument("--out", required=True, help="cone list for eco.tcl")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        old = Netlist(args.old, cells)
        new = Netlist(args.new, cells)
        old_simulator = Simulator(old, cells)
        new_simulator = Simulator(new, cells)
        old_points = endpoints(old, cells)
        new_points = endpoints(new, cells)

        # Changed and new endpoints
        changed = []
        for point, net in sorted(new_points.items()):
            if point not in old_points:
                changed.append((point, net, "new"))
            elif new_simulator.value(net) != old_simulator.value(old_points[point]):
                changed.append((point, net, "changed"))
        removed = sorted(set(old_points) - set(new_points))
        removed_registers = sorted({p.split("/")[0] for p in removed if not p.startswith("port:")} - set(new.instances))
        if removed_registers:
            raise CheckError(f"registers of the layout are gone from the new netlist: {', '.join(removed_registers[:8])}")
        if any(p.startswith("port:") for p, _, kind in changed if kind == "new"):
            raise CheckError("the new netlist has output ports that the layout lacks")

        new_registers = sorted({p.split("/")[0] for p, _, kind in changed if kind == "new" and not p.startswith("port:")}
                               - set(old.instances))

        # Gates to copy: the cones of the changed data pins. Clock pins of new
        # registers are left to eco.tcl, which takes the nearest leaf buffer.
        data_points = [(p, n, k) for p, n, k in changed if not p.endswith("/CLK")]
        gates = cone(new, cells, new_simulator, [net for _, net, _ in data_points])
        internal = {}
        for index, instance in enumerate(gates):
            master, pins = new.instances[instance]
            for pin, net in pins.items():
                if cells[master][0][pin] == "output" and net is not None:
                    internal[net] = f"{args.prefix}net_{len(internal)}"

        # Old gates that only changed endpoints use, an estimate of what the
        # layout loses before its repair buffers are counted
        kept = set()
        changed_nets_old = set()
        for point, net in old_points.items():
            if any(point == p for p, _, k in changed if k == "changed"):
                changed_nets_old.add(net)
        unchanged_nets = [net for point, net in old_points.items() if net not in changed_nets_old]
        kept.update(cone(old, cells, old_simulator, unchanged_nets))
        dead = [g for g in cone(old, cells, old_simulator, sorted(changed_nets_old)) if g not in kept]

        with open(args.out, "w") as out:
            out.write(f"# Generated by eco/cones.py from {args.old} and {args.new}\n")
            for point, net, kind in changed:
                out.write(f"endpoint {kind} {point}\n")
            for register in new_registers:
                out.write(f"register {register} {new.instances[register][0]}\n")
            for instance in gates:
                master, pins = new.instances[instance]
                out.write(f"gate {args.prefix}{instance} {master}\n")
                for pin, net in sorted(pins.items()):
                    if net is None:
                        continue
                    out.write(f"connect {args.prefix}{instance} {pin} {reference(new, new_simulator, net, internal)}\n")
            for register in new_registers:
                master, pins = new.instances[register]
                for pin, net in sorted(pins.items()):
                    if net is None or pin == "CLK" or cells[master][0][pin] == "output":
                        continue
                    out.write(f"connect {register} {pin} {reference(new, new_simulator, net, internal)}\n")
            for point, net, kind in data_points:
                if kind != "changed":
                    continue
                instance, pin = point.split("/")
                out.write(f"reconnect {instance} {pin} {reference(new, new_simulator, net, internal)}\n")

        print(f"cones: {len(changed)} endpoints differ ({sum(1 for c in changed if c[2] == 'new')} new), "
              f"{len(new_registers)} new registers, {len(gates)} gates to copy, "
              f"{len(dead)} gates of the old netlist feed only changed endpoints")
        for point, _, kind in changed:
            print(f"  {kind:8s} {point}")
    except CheckError as error:
        print(f"cones: FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
