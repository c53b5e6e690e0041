#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Pin and outline agreement of the hand-off views
# ----------------------------------------------------------------------------
"""The LEF, both Liberty views, both netlists and the pin order of a hand-off
folder must name the same signal pins with the same directions and bus
widths, the LEF outline must be the die of flow/config.mk, and OpenSTA must
read both Liberty views."""

import argparse
import os
import re
import subprocess
import sys

VIEWS = {
    "lef": "psf.lef",
    "slow": "psf_slow.lib",
    "fast": "psf_fast.lib",
    "netlist": "psf.v",
    "physical": "psf_physical.v",
    "pins": "psf_pin_order.csv",
}
TOP = "psf"
EPSILON = 0.0005
DIRECTIONS = ("input", "output", "inout")


class CheckError(Exception):
    pass


def unparsed(path, number, line):
    raise CheckError(f"{path}:{number}: cannot read the line: {line.strip()[:100]}")


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


class Ports:
    """Signal ports of one view: base name to direction and bit indices."""

    def __init__(self, view):
        self.view = view
        self.ports = {}

    def add(self, name, direction, bits=None):
        direction = direction.lower()
        if direction not in DIRECTIONS:
            raise CheckError(f"{self.view}: {name} has no known direction")
        base, bit = split_bit(name) if bits is None else (name, None)
        bits = set(bits) if bits is not None else ({bit} if bit is not None else {None})
        if base in self.ports:
            known, known_bits = self.ports[base]
            if known != direction:
                raise CheckError(f"{self.view}: bits of {base} are both {known} and {direction}")
            if None in known_bits or None in bits or known_bits & bits:
                raise CheckError(f"{self.view}: {name} is given twice")
            known_bits |= bits
        else:
            self.ports[base] = (direction, bits)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    ports = Ports("LEF")
    supplies = {}
    size = None
    macros = []
    stack = []
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            context = stack[-1] if stack else None
            if context is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if keyword == "UNITS":
                    stack.append("UNITS")
                    continue
                if keyword == "MACRO" and len(words) == 2:
                    macros.append(words[1])
                    stack.append("MACRO")
                    continue
                if words == ["END", "LIBRARY"]:
                    continue
            elif context == "UNITS":
                if keyword == "DATABASE":
                    continue
                if words == ["END", "UNITS"]:
                    stack.pop()
                    continue
            elif context == "MACRO":
                if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                    continue
                if keyword == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        unparsed(path, number, line)
                    size = (float(words[1]), float(words[3]))
                    continue
                if keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    stack.append("PIN")
                    continue
                if words == ["OBS"]:
                    stack.append("OBS")
                    continue
                if words == ["END", macros[-1]]:
                    stack.pop()
                    continue
            elif context == "PIN":
                if keyword == "DIRECTION" and len(words) == 3:
                    pin["direction"] = words[1]
                    continue
                if keyword == "USE" and len(words) == 3:
                    pin["use"] = words[1]
                    continue
                if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                    continue
                if words == ["PORT"]:
                    stack.append("PORT")
                    continue
                if words == ["END", pin["name"]]:
                    stack.pop()
                    if pin["direction"] is None:
                        raise CheckError(f"LEF: pin {pin['name']} has no DIRECTION")
                    if pin["use"] in ("POWER", "GROUND"):
                        supplies[pin["name"]] = pin["use"]
                    else:
                        ports.add(pin["name"], pin["direction"])
                    continue
            elif context in ("PORT", "OBS"):
                if keyword in ("LAYER", "RECT", "POLYGON", "VIA", "CLASS", "WIDTH"):
                    continue
                if words == ["END"]:
                    stack.pop()
                    continue
            unparsed(path, number, line)
    if stack:
        raise CheckError(f"{path} ends inside {stack[-1]}")
    if macros != [TOP]:
        raise CheckError(f"{path} holds the macros {macros}, expected {TOP} alone")
    if size is None:
        raise CheckError(f"{path} gives no SIZE")
    return ports, supplies, size


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
SIMPLE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$")
COMPLEX = re.compile(r"\s*(\w+)\s*\(.*\)\s*;?\s*$")


def read_liberty(path, view, supplies):
    ports = Ports(view)
    types = {}
    cell = None
    stack = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            group = GROUP.match(line)
            if group:
                stack.append({"kind": group.group(1), "name": group.group(2), "attributes": {}, "pins": []})
                continue
            if line.strip() == "}":
                if not stack:
                    unparsed(path, number, line)
                closed = stack.pop()
                parent = stack[-1] if stack else None
                kind, name, attributes = closed["kind"], closed["name"], closed["attributes"]
                if kind == "type" and parent and parent["kind"] == "library":
                    types[name] = attributes
                elif kind in ("pin", "pg_pin") and parent and parent["kind"] in ("cell", "bus"):
                    parent["pins"].append(closed)
                elif kind == "bus" and parent and parent["kind"] == "cell":
                    parent["pins"].append(closed)
                elif kind == "cell" and name == TOP:
                    cell = closed
                continue
            simple = SIMPLE.match(line)
            if simple and stack:
                stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip()
                continue
            if COMPLEX.match(line) and stack:
                continue
            unparsed(path, number, line)
    if stack:
        raise CheckError(f"{path} ends inside {stack[-1]['kind']} {stack[-1]['name']}")
    if cell is None:
        raise CheckError(f"{path} holds no cell {TOP}")

    set_aside = []
    for entry in cell["pins"]:
        name, attributes = entry["name"], entry["attributes"]
        if entry["kind"] == "pg_pin" or name in supplies:
            set_aside.append(name)
            continue
        if entry["kind"] == "pin":
            ports.add(name, attributes.get("direction", "none"))
            continue
        bus_type = types.get(attributes.get("bus_type"))
        if bus_type is None:
            raise CheckError(f"{view}: bus {name} has no type")
        low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
        if int(bus_type["bit_width"]) != high - low + 1:
            raise CheckError(f"{view}: the type of bus {name} is {bus_type['bit_width']} bits wide over {low} to {high}")
        bits = set()
        for member in entry["pins"]:
            base, bit = split_bit(member["name"])
            if base != name or bit is None:
                raise CheckError(f"{view}: bus {name} holds the pin {member['name']}")
            if member["attributes"].get("direction", attributes.get("direction")) != attributes.get("direction"):
                raise CheckError(f"{view}: {member['name']} differs in direction from its bus")
            bits.add(bit)
        if bits != set(range(low, high + 1)):
            raise CheckError(f"{view}: bus {name} has pins for {len(bits)} of bits {high} to {low}")
        ports.add(name, attributes.get("direction", "none"), bits)
    return ports, set_aside


def load_liberty(path, timeout):
    script = "\n".join([
        f"if {{[catch {{read_liberty {{{path}}}}} message]}} {{ puts \"read_liberty: $message\"; exit 1 }}",
        f"if {{![llength [get_lib_cells -quiet */{TOP}]]}} {{ puts \"Error: no cell {TOP}\"; exit 1 }}",
        "exit 0",
    ])
    try:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "/dev/stdin"], input=script,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta ran past {timeout} s on {path}")
    errors = [line for line in done.stdout.splitlines() if line.startswith(("Error", "read_liberty:"))]
    if done.returncode or errors:
        raise CheckError(f"OpenSTA does not read {path}: " + ("; ".join(errors[:3]) or f"exit {done.returncode}"))


# ----------------------------------------------------------------------------
# Netlist and pin order
# ----------------------------------------------------------------------------

def read_netlist(path, view):
    ports = Ports(view)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\s+", " ", text)
    header = None
    declared = []
    modules = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            found = re.fullmatch(r"module\s+(\w+)\s*\((.*)\)", statement, flags=re.S)
            if not found:
                raise CheckError(f"{path}: cannot read the module header {statement[:80]}")
            modules.append(found.group(1))
            if found.group(1) == TOP:
                header = [name.strip() for name in found.group(2).split(",")]
            continue
        if words[0] in ("input", "output", "inout"):
            found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", statement)
            if not found:
                raise CheckError(f"{path}: cannot read the declaration {statement[:80]}")
            direction, high, low, name = found.groups()
            if high is None:
                ports.add(name, direction)
            else:
                low, high = sorted((int(low), int(high)))
                ports.add(name, direction, range(low, high + 1))
            declared.append(name)
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1"):
            continue
        if re.match(r"[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement):
            continue
        raise CheckError(f"{path}: cannot read the statement {statement[:80]}")
    if modules != [TOP]:
        raise CheckError(f"{path} holds the modules {modules}, expected {TOP} alone")
    if sorted(header) != sorted(declared):
        raise CheckError(f"{path}: the port list of {TOP} and its declarations differ")
    return ports


def read_pin_order(path):
    ports = Ports("pin order")
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split(",")
            if columns is None:
                if fields != ["pin", "edge", "layer", "position_um", "direction", "interface"]:
                    unparsed(path, number, line)
                columns = fields
                continue
            if (len(fields) != 6 or fields[1] not in ("north", "east", "south", "west")
                    or not re.fullmatch(r"M\d+", fields[2]) or not re.fullmatch(r"\d+\.\d+", fields[3])
                    or not re.fullmatch(r"\w+", fields[5])):
                unparsed(path, number, line)
            ports.add(fields[0], fields[4])
    if columns is None:
        raise CheckError(f"{path} has no column line")
    return ports


def die_size(config):
    with open(config) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+PSF_DIE_SIZE\s*[:?]?=\s*(\S+)\s+(\S+)\s*$", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    raise CheckError(f"{config} sets no PSF_DIE_SIZE")


# ----------------------------------------------------------------------------
# Agreement
# ----------------------------------------------------------------------------

def describe(entry):
    direction, bits = entry
    if bits == {None}:
        return direction
    low, high = min(bits), max(bits)
    if bits == set(range(low, high + 1)):
        return f"{direction} [{high}:{low}]"
    return f"{direction}, {len(bits)} bits of [{high}:{low}]"


def compare(reference, other):
    problems = []
    for name in sorted(set(reference.ports) | set(other.ports)):
        if name not in other.ports:
            problems.append(f"{name} is in the {reference.view} and not in the {other.view}")
        elif name not in reference.ports:
            problems.append(f"{name} is in the {other.view} and not in the {reference.view}")
        elif reference.ports[name] != other.ports[name]:
            (direction, bits), (other_direction, other_bits) = reference.ports[name], other.ports[name]
            if direction == other_direction and None not in bits | other_bits:
                for bit in sorted(bits ^ other_bits):
                    inside, outside = (reference, other) if bit in bits else (other, reference)
                    problems.append(f"{name}[{bit}] is in the {inside.view} and not in the {outside.view}")
            else:
                problems.append(f"{name} is {describe(reference.ports[name])} in the {reference.view} "
                                f"and {describe(other.ports[name])} in the {other.view}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder, e.g. build/handoff")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    try:
        paths = {key: os.path.join(args.folder, name) for key, name in VIEWS.items()}
        missing = [path for path in [*paths.values(), args.config] if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing " + ", ".join(missing))

        lef, supplies, size = read_lef(paths["lef"])
        if sorted(supplies.items()) != [("VDD", "POWER"), ("VSS", "GROUND")]:
            raise CheckError(f"LEF supply pins are {supplies}, expected VDD POWER and VSS GROUND")
        views = [lef]
        for corner in ("slow", "fast"):
            liberty, set_aside = read_liberty(paths[corner], f"{corner} Liberty", supplies)
            views.append(liberty)
        views.append(read_netlist(paths["netlist"], "netlist"))
        views.append(read_netlist(paths["physical"], "physical netlist"))
        views.append(read_pin_order(paths["pins"]))

        # The supply ports of the physical netlist are the LEF's supply pins
        physical = views[-2]
        for name in supplies:
            if physical.ports.pop(name, None) is None:
                raise CheckError(f"the physical netlist has no port {name}")

        problems = []
        for other in views[1:]:
            problems += compare(lef, other)
        if problems:
            count = f"{len(problems)} disagreement" + ("" if len(problems) == 1 else "s")
            raise CheckError(f"{count} between the views: " + "; ".join(problems[:6]))

        die = die_size(args.config)
        if any(abs(a - b) > EPSILON for a, b in zip(size, die)):
            raise CheckError(f"the LEF outline is {size[0]:.3f} x {size[1]:.3f} um, "
                             f"the die in {args.config} {die[0]:.3f} x {die[1]:.3f} um")

        for corner in ("slow", "fast"):
            load_liberty(paths[corner], args.timeout)
    except CheckError as error:
        print(f"FAIL views: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL views: {type(error).__name__}: {error}")
        return 1

    bits = sum(len(bits) for _, bits in lef.ports.values())
    print(f"PASS views: {len(lef.ports)} ports, {bits} signal pins agree in the LEF, both Liberty views, "
          f"both netlists and the pin order; outline {size[0]:.3f} x {size[1]:.3f} um; OpenSTA reads both "
          f"Liberty views; set aside in Liberty as supply pins: {', '.join(set_aside) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
