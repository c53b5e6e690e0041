#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Pin and outline agreement of the hand-off views
# ----------------------------------------------------------------------------
"""The LEF, both Liberty views, both netlists and the pin order of a hand-off
folder must name the same signal pins with the same directions and bus
widths, the LEF outline must be the die of flow/config.mk, and OpenSTA must
read both Liberty views. With --early-arrival, the block is timed at each
corner as the views were written, and every output arc that the top uses for
hold must not lie later than the early arrival, nor any arc for setup earlier
than the late arrival."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

import integration_figures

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
CORNERS = ("slow", "fast")
TIME_EPSILON = 0.001
OUTPUT_ARCS = ("rising_edge", "falling_edge")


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


TABLE_LINE = re.compile(r"\s*(index_1|values)\s*\(\s*\"([^\"]*)\"\s*\)\s*;?\s*$")


def parse_liberty(path):
    """Groups of a Liberty file as a tree: each group's kind, name, simple
    attributes, one-line tables (index_1, values) as lists of numbers, and
    the groups inside it. Complex attributes are skipped; any other line is
    unparsed."""
    root = {"kind": None, "name": None, "attributes": {}, "groups": []}
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            group = GROUP.match(line)
            if group:
                node = {"kind": group.group(1), "name": group.group(2), "attributes": {}, "groups": [],
                        "parent": stack[-1], "line": number}
                stack[-1]["groups"].append(node)
                stack.append(node)
                continue
            if line.strip() == "}":
                if len(stack) == 1:
                    unparsed(path, number, line)
                stack.pop()
                continue
            inside = len(stack) > 1
            table = TABLE_LINE.match(line)
            if table and inside:
                try:
                    stack[-1]["attributes"][table.group(1)] = [float(value) for value in table.group(2).split(",")]
                except ValueError:
                    unparsed(path, number, line)
                continue
            simple = SIMPLE.match(line)
            if simple and inside:
                stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip()
                continue
            if COMPLEX.match(line) and inside:
                continue
            unparsed(path, number, line)
    if len(stack) > 1:
        raise CheckError(f"{path} ends inside {stack[-1]['kind']} {stack[-1]['name']}")
    return root


def liberty_groups(node):
    """Every group below a node, depth first, in file order."""
    for child in node["groups"]:
        yield child
        yield from liberty_groups(child)


def liberty_members(node, kinds):
    """The groups directly inside a node that are of the given kinds."""
    return [child for child in node["groups"] if child["kind"] in kinds]


def read_liberty(path, view, supplies):
    ports = Ports(view)
    tree = parse_liberty(path)
    types = {}
    cell = None
    for node in liberty_groups(tree):
        if node["kind"] == "type" and node["parent"]["kind"] == "library":
            types[node["name"]] = node["attributes"]
        elif node["kind"] == "cell" and node["name"] == TOP:
            cell = node
    if cell is None:
        raise CheckError(f"{path} holds no cell {TOP}")

    set_aside = []
    for entry in liberty_members(cell, ("pin", "pg_pin", "bus")):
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
        for member in liberty_members(entry, ("pin", "pg_pin")):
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
# Output arcs against the block's arrivals
# ----------------------------------------------------------------------------

TIMING_TCL = r"""
foreach file {@LIBRARIES@} { read_liberty $file }
read_db @ODB@
read_sdc @SDC@
set_case_analysis 0 [get_ports scan_en]
source @LOADS@
read_spef @SPEF@
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

foreach port [all_outputs] {
  set row [get_full_name $port]
  foreach delay {min max} {
    foreach edge {rise fall} {
      set path [find_timing_paths -path_delay $delay -${edge}_to $port]
      lappend row [expr {$path eq "" ? "none" : [get_property [lindex [get_property $path points] end] arrival]}]
    }
  }
  puts "PSF output [join $row]"
}
puts "PSF done"
"""


def output_arcs(path):
    """Clocked arcs of each output pin: timing type and delay tables."""
    arcs = {}
    tree = parse_liberty(path)
    # Every delay table of every arc needs its values, on any pin
    for node in liberty_groups(tree):
        if node["kind"] in ("cell_rise", "cell_fall") and node["parent"]["kind"] == "timing" \
                and "values" not in node["attributes"]:
            raise CheckError(f"{path}:{node['line']}: a {node['kind']} table without values")
    for node in liberty_groups(tree):
        if node["kind"] != "pin":
            continue
        parent = node["parent"]
        if (node["attributes"].get("direction") or parent["attributes"].get("direction")) != "output":
            continue
        clocked = []
        for timing in liberty_members(node, ("timing",)):
            tables = {table["kind"]: table["attributes"] for table in liberty_members(timing, ("cell_rise", "cell_fall"))}
            if timing["attributes"].get("timing_type") in OUTPUT_ARCS:
                clocked.append({"attributes": timing["attributes"], "tables": tables})
        capacitance = node["attributes"].get("capacitance", parent["attributes"].get("capacitance", "0"))
        try:
            arcs[node["name"]] = {"capacitance": float(capacitance), "timings": clocked}
        except ValueError:
            raise CheckError(f"{path}: the capacitance of {node['name']} is {capacitance}")
    return arcs


def at_load(path, pin, table, load):
    values = table["values"]
    index = table.get("index_1")
    if index is None:
        if len(values) != 1:
            raise CheckError(f"{path}: the arc of {pin} has {len(values)} values and no index")
        return values[0]
    if len(index) != len(values):
        raise CheckError(f"{path}: the arc of {pin} has {len(index)} loads and {len(values)} values")
    if not index[0] - EPSILON <= load <= index[-1] + EPSILON:
        raise CheckError(f"{path}: {load:g} fF lies outside the table of {pin}, {index[0]:g} to {index[-1]:g} fF")
    for x0, x1, y0, y1 in zip(index, index[1:], values, values[1:]):
        if x0 - EPSILON <= load <= x1 + EPSILON:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise CheckError(f"{path}: cannot interpolate the arc of {pin} at {load:g} fF")


def output_loads(path, ports):
    """Load of each output in functional mode, from the first port entry that matches."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    entries = [entry for entry in limits.get("timing", {}).get("port", [])
               if "func" in entry.get("modes", []) and "load_ff" in entry]
    loads = {}
    for port in ports:
        found = next((entry for entry in entries if fnmatch.fnmatchcase(port, entry["name"])), None)
        if found is None:
            raise CheckError(f"{path} gives no functional load for {port}")
        loads[port] = float(found["load_ff"])
    return loads


def corner_libraries(config, work):
    """Liberty files of the slow and fast corners, as the integration figures read them."""
    try:
        files = integration_figures.libraries(work, config)
    except integration_figures.FigureError as error:
        raise CheckError(str(error))
    return {corner: files[corner] for corner in CORNERS}


def start_timing(corner, libraries, args, sdc, loads, work):
    loads_path = os.path.join(work, f"loads_{corner}.tcl")
    with open(loads_path, "w") as handle:
        for port, load in sorted(loads.items()):
            handle.write(f"set_load -pin_load {load:g} [get_ports {{{port}}}]\n")
    script = TIMING_TCL
    for key, value in (("@LIBRARIES@", " ".join(libraries)), ("@ODB@", os.path.abspath(args.odb)),
                       ("@SDC@", sdc), ("@LOADS@", loads_path), ("@SPEF@", os.path.abspath(args.spef))):
        script = script.replace(key, "{" + value + "}" if key != "@LIBRARIES@" else value)
    path = os.path.join(work, f"timing_{corner}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = open(os.path.join(work, f"timing_{corner}.log"), "w")
    try:
        process = subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), path],
                                   stdout=log, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    return process, log


def finish_timing(corner, process, log, timeout):
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"{corner}: openroad ran past {timeout} s on {log.name}")
    finally:
        log.close()
    text = open(log.name).read()
    lines = [line.split()[1:] for line in text.splitlines() if line.startswith("PSF ")]
    if process.returncode or ["done"] not in lines:
        errors = [line.strip()[:200] for line in text.splitlines() if line.startswith("Error")]
        raise CheckError(f"{corner}: openroad ended without the arrivals (exit {process.returncode}), "
                         f"see {log.name}: {'; '.join(errors[:2])}")
    if "STA-1652" in text:
        raise CheckError(f"{corner}: the SPEF leaves nets without their inner nodes (STA-1652), see {log.name}")
    arrivals = {}
    for words in lines:
        if words == ["done"]:
            continue
        if words[0] != "output" or len(words) != 6:
            raise CheckError(f"{corner}: cannot read the line 'PSF {' '.join(words)[:80]}' in {log.name}")
        if "none" in words[2:]:
            raise CheckError(f"{corner}: no timed path reaches {words[1]}")
        try:
            arrivals[words[1]] = dict(zip(("early rise", "early fall", "late rise", "late fall"),
                                          (float(value) for value in words[2:])))
        except ValueError:
            raise CheckError(f"{corner}: cannot read the arrivals of {words[1]} in {log.name}")
    if not arrivals:
        raise CheckError(f"{corner}: openroad timed no output, see {log.name}")
    return arrivals


def compare_arcs(path, arcs, arrivals, loads, timing):
    """Worst margin and the arcs beyond it, early (hold) or late (setup)."""
    if set(arcs) != set(arrivals):
        raise CheckError(f"{path} and the block differ in their outputs: {sorted(set(arcs) ^ set(arrivals))[:5]}")
    worst = None
    beyond = []
    for pin, found in sorted(arcs.items()):
        if not found["timings"]:
            raise CheckError(f"{path}: the output {pin} has no clocked arc")
        for arc in found["timings"]:
            for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                if table not in arc["tables"]:
                    raise CheckError(f"{path}: an arc of {pin} has no {table}")
                # The top looks the arc up at its load and the pin's own capacitance
                value = at_load(path, pin, arc["tables"][table], loads[pin] + found["capacitance"])
                arrival = arrivals[pin][f"{timing} {edge}"]
                margin = arrival - value if timing == "early" else value - arrival
                entry = (margin, pin, edge, value, arrival)
                if worst is None or margin < worst[0]:
                    worst = entry
                if margin < -TIME_EPSILON:
                    beyond.append(entry)
    return worst, beyond


def arrival_rule(args, paths):
    for option, path in (("--odb", args.odb), ("--spef", args.spef), ("--sdc", args.sdc), ("--limits", args.limits)):
        if not path:
            raise CheckError(f"--early-arrival needs {option}")
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    text = open(args.sdc).read()
    if not re.search(r"^set_timing_derate\b.*-early", text, re.M):
        raise CheckError(f"{args.sdc} sets no early derate")
    work = tempfile.mkdtemp(prefix="check_views_")
    sdc = os.path.join(work, "views.sdc")
    with open(sdc, "w") as handle:
        handle.writelines(line + "\n" for line in text.splitlines() if not line.startswith("set_driving_cell "))

    # Libraries read at the top for each analysis
    hold = {corner: paths[f"{corner}_min"] if os.path.isfile(paths[f"{corner}_min"]) else paths[corner]
            for corner in CORNERS}
    setup = {corner: paths[corner] for corner in CORNERS}
    arcs = {(corner, role): output_arcs(path) for corner in CORNERS
            for role, path in (("hold", hold[corner]), ("setup", setup[corner]))}
    loads = output_loads(args.limits, arcs[(CORNERS[0], "setup")])

    libraries = corner_libraries(args.config, work)
    sessions = {corner: start_timing(corner, libraries[corner], args, sdc, loads, work) for corner in CORNERS}
    failures = []
    summary = []
    try:
        arrivals = {corner: finish_timing(corner, *sessions[corner], args.timeout) for corner in CORNERS}
    finally:
        for process, log in sessions.values():
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()

    for corner in CORNERS:
        for role, timing, words in (("hold", "early", "later than the early arrival"),
                                    ("setup", "late", "earlier than the late arrival")):
            path = hold[corner] if role == "hold" else setup[corner]
            worst, beyond = compare_arcs(path, arcs[(corner, role)], arrivals[corner], loads, timing)
            margin, pin, edge, value, arrival = worst
            line = (f"{corner}: {role} arcs of {os.path.basename(path)}, worst margin {margin:+.1f} ps at {pin} {edge} "
                    f"(arc {value:.1f} ps, {timing} arrival {arrival:.1f} ps at {loads[pin]:g} fF)")
            print(line)
            summary.append(f"{corner} {role} {margin:+.1f} ps")
            if beyond:
                count = f"1 output arc of {os.path.basename(path)} is" if len(beyond) == 1 else \
                    f"{len(beyond)} output arcs of {os.path.basename(path)} are"
                failures.append(f"{corner}: {count} {words}, worst {pin} {edge} by {-margin:.1f} ps")
    if failures:
        raise CheckError("; ".join(failures))
    shutil.rmtree(work)
    return summary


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
    parser.add_argument("--early-arrival", action="store_true",
                        help="time the block at each corner and hold every output arc to its arrivals")
    parser.add_argument("--odb", help="routed database, with --early-arrival")
    parser.add_argument("--spef", help="parasitics of the routed database, with --early-arrival")
    parser.add_argument("--sdc", help="final constraints of the flow, with --early-arrival")
    parser.add_argument("--limits", default="signoff/psf.limits.toml", help="output loads, with --early-arrival")
    parser.add_argument("--threads", type=int, default=2, help="openroad threads for each corner")
    args = parser.parse_args()

    try:
        paths = {key: os.path.join(args.folder, name) for key, name in VIEWS.items()}
        missing = [path for path in [*paths.values(), args.config] if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing " + ", ".join(missing))
        early = {f"{corner}_min": os.path.join(args.folder, f"psf_{corner}_min.lib") for corner in CORNERS}
        extra = [key for key, path in early.items() if args.early_arrival and os.path.isfile(path)]
        paths.update(early)

        lef, supplies, size = read_lef(paths["lef"])
        if sorted(supplies.items()) != [("VDD", "POWER"), ("VSS", "GROUND")]:
            raise CheckError(f"LEF supply pins are {supplies}, expected VDD POWER and VSS GROUND")
        views = [lef]
        for corner in ("slow", "fast", *extra):
            liberty, set_aside = read_liberty(paths[corner], f"{corner.replace('_min', ' early')} Liberty", supplies)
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

        for corner in ("slow", "fast", *extra):
            load_liberty(paths[corner], args.timeout)

        summary = arrival_rule(args, paths) if args.early_arrival else []
    except CheckError as error:
        print(f"FAIL views: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL views: {type(error).__name__}: {error}")
        return 1

    bits = sum(len(bits) for _, bits in lef.ports.values())
    print(f"PASS views: {len(lef.ports)} ports, {bits} signal pins agree in the LEF, both Liberty views, "
          f"both netlists and the pin order; outline {size[0]:.3f} x {size[1]:.3f} um; OpenSTA reads both "
          f"Liberty views; set aside in Liberty as supply pins: {', '.join(set_aside) or 'none'}"
          + (f"; early Liberty views: {', '.join(os.path.basename(paths[key]) for key in extra) or 'none'}; "
             f"output arcs within the block's arrivals, worst margins {', '.join(summary)}" if args.early_arrival else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
