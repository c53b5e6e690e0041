#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# early_arcs.py  Late and early output arcs of the timing model
# ----------------------------------------------------------------------------
"""Writes the late and the early library of one corner from the timing model
of write_timing_model and the block's own output arrivals."""

import argparse
import math
import os
import re
import sys

GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
SIMPLE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$")
COMPLEX = re.compile(r"\s*(\w+)\s*\((.*)\)\s*;?\s*$")
TABLES = {"cell_rise": "rise", "cell_fall": "fall", "rise_transition": "rise", "fall_transition": "fall"}


class ArcError(Exception):
    pass


class Group:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.attributes = {}
        self.lines = {}
        self.children = []


def parse(path, lines):
    root = Group("", "", -1)
    stack = [root]
    for number, line in enumerate(lines):
        if not line.strip():
            continue
        if found := GROUP.match(line):
            group = Group(found[1], found[2], number)
            stack[-1].children.append(group)
            stack.append(group)
        elif line.strip() == "}" and len(stack) > 1:
            stack.pop()
        elif found := SIMPLE.match(line) or COMPLEX.match(line):
            stack[-1].attributes[found[1]] = found[2].strip().strip('"')
            stack[-1].lines[found[1]] = number
        else:
            raise ArcError(f"{path}:{number + 1}: cannot read {line.strip()[:80]}")
    if len(stack) != 1 or len(root.children) != 1 or root.children[0].kind != "library":
        raise ArcError(f"{path} does not hold one library")
    return root.children[0]


def floats(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def look_up(index, values, load):
    """Linear in each segment and past the last, as OpenSTA reads the table."""
    if load < index[0]:
        raise ArcError(f"{load:g} fF lies below the model's table, {index[0]:g} to {index[-1]:g} fF")
    segment = next((number for number, x1 in enumerate(index[1:]) if load <= x1), len(index) - 2)
    x0, x1, y0, y1 = index[segment], index[segment + 1], values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6 or words[2] not in ("min", "max") or words[3] not in ("rise", "fall"):
            raise ArcError(f"{path}:{number}: cannot read {line.strip()[:80]}")
        load, port, delay, edge = float(words[0]), words[1], words[2], words[3]
        arrivals[(port, delay, edge, load)] = (float(words[4]), float(words[5]))
    if not arrivals:
        raise ArcError(f"{path} holds no arrival")
    return arrivals


def table_text(lines, number, values):
    indent = re.match(r"\s*", lines[number])[0]
    return f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");\n'


def index_text(lines, number, loads):
    indent = re.match(r"\s*", lines[number])[0]
    return f'{indent}index_1("{",  ".join(f"{load:.5f}" for load in loads)}");\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--late", required=True, help="late library, for setup")
    parser.add_argument("--early", required=True, help="early library, for hold")
    args = parser.parse_args()

    try:
        lines = open(args.model).readlines()
        library = parse(args.model, lines)
        arrivals = read_arrivals(args.arrivals)
        loads = sorted({key[3] for key in arrivals})
        cells = [group for group in library.children if group.kind == "cell"]
        if len(cells) != 1 or "area" not in cells[0].lines:
            raise ArcError(f"{args.model} does not hold one cell with an area")
        cell = cells[0]

        # Output arcs of the model
        arcs = {}
        outputs = []
        members = [pin for group in cell.children
                   for pin in (group.children if group.kind == "bus" else [group]) if pin.kind == "pin"]
        for pin in members:
            if pin.attributes.get("direction") != "output":
                continue
            timings = [group for group in pin.children if group.kind == "timing"]
            if len(timings) != 1 or timings[0].attributes.get("timing_type") != "rising_edge":
                raise ArcError(f"{args.model}: {pin.name} has {len(timings)} arcs, one rising_edge arc expected")
            tables = {table.kind: table for table in timings[0].children if table.kind in TABLES}
            if set(tables) != set(TABLES):
                raise ArcError(f"{args.model}: the arc of {pin.name} holds the tables {sorted(tables)}")
            if "capacitance" not in pin.lines:
                raise ArcError(f"{args.model}: {pin.name} has no capacitance")
            arcs[pin.name] = (float(pin.attributes["capacitance"]), tables)
            outputs.append(pin)
        measured = {key[0] for key in arrivals}
        if measured != set(arcs):
            raise ArcError(f"the outputs of the model and the arrivals differ: "
                           f"{sorted(measured ^ set(arcs))[:5]}")
        missing = [(port, delay, edge, load) for port in arcs for delay in ("min", "max")
                   for edge in ("rise", "fall") for load in loads if (port, delay, edge, load) not in arrivals]
        if missing:
            raise ArcError(f"{len(missing)} arrivals are missing, the first {missing[0]}")

        # Every table on the output template is an output arc
        names = {table.name for _, tables in arcs.values() for table in tables.values()}
        templates = [group for group in library.children if group.kind == "lu_table_template" and group.name in names]
        if len(names) != 1 or len(templates) != 1:
            raise ArcError(f"the output arcs use the templates {sorted(names)}")
        template = templates[0]
        if sum(line.count(f"({template.name})") for line in lines) != 4 * len(arcs) + 1:
            raise ArcError(f"the template {template.name} serves other tables than the output arcs")

        late, early = list(lines), list(lines)
        for copy in (late, early):
            copy[template.lines["index_1"]] = index_text(lines, template.lines["index_1"], loads)
        area = args.width * args.height
        area_line = cell.lines["area"]
        indent = re.match(r"\s*", lines[area_line])[0]
        late[area_line] = early[area_line] = f"{indent}area : {area:.3f};\n"

        # The arrivals already hold the port net's own wire. The top adds the
        # output pin's capacitance to its load, so that is set to zero.
        for pin in outputs:
            number = pin.lines["capacitance"]
            indent = re.match(r"\s*", lines[number])[0]
            late[number] = early[number] = f"{indent}capacitance : 0.0000;\n"

        # Late arcs never earlier than the model or the late arrival, early
        # arcs never later than the model or the early arrival. The model is
        # read as the top read it, with the pin's capacitance on the load.
        for name, (capacitance, tables) in arcs.items():
            for kind, table in tables.items():
                index, values = floats(table.attributes["index_1"]), floats(table.attributes["values"])
                edge = TABLES[kind]
                slot = 0 if kind.startswith("cell_") else 1
                model = [look_up(index, values, load + capacitance) for load in loads]
                latest = [max(value, arrivals[(name, "max", edge, load)][slot]) for value, load in zip(model, loads)]
                earliest = [min(value, arrivals[(name, "min", edge, load)][slot]) for value, load in zip(model, loads)]
                latest = [math.ceil(value * 1e5) / 1e5 for value in latest]
                earliest = [math.floor(value * 1e5) / 1e5 for value in earliest]
                for copy, result in ((late, latest), (early, earliest)):
                    copy[table.lines["index_1"]] = index_text(lines, table.lines["index_1"], loads)
                    copy[table.lines["values"]] = table_text(lines, table.lines["values"], result)

        # Names and notes
        library_line = library.start
        comment_line = library.lines.get("comment")
        if comment_line is None:
            raise ArcError(f"{args.model} has no library comment")
        base = library.name
        early[library_line] = lines[library_line].replace(f"({base})", f"({base}_min)")
        if early[library_line] == lines[library_line]:
            raise ArcError(f"cannot rename the library {base}")
        indent = re.match(r"\s*", lines[comment_line])[0]
        late[comment_line] = f'{indent}comment : "psf late arcs for setup, read with read_liberty -max";\n'
        early[comment_line] = f'{indent}comment : "psf early arcs for hold, read with read_liberty -min";\n'

        for path, copy in ((args.late, late), (args.early, early)):
            with open(path + ".part", "w") as handle:
                handle.writelines(copy)
            os.replace(path + ".part", path)
    except ArcError as error:
        print(f"early_arcs.py: {error}", file=sys.stderr)
        return 1

    print(f"early_arcs.py: {len(arcs)} outputs over {len(loads)} loads, {', '.join(f'{load:g}' for load in loads)} fF; "
          f"area {area:.3f} um2; wrote {os.path.basename(args.late)} and {os.path.basename(args.early)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
