#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_stages.py  Extra register stages for the latency fault
# ----------------------------------------------------------------------------
"""Deliberate test fault: insert register stages ahead of the data input of
every register whose name matches a pattern, in a Yosys JSON that
latency.py has written. The JSON is rewritten in place and keeps its place
in the make graph, so the next latency check reads the damaged design."""

import argparse
import json
import re
import sys

import register_names


def bits_of(module):
    highest = 1
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    for net in module["netnames"].values():
        highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
    return highest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="Yosys JSON written by latency.py")
    parser.add_argument("--top", default="psf")
    parser.add_argument("--pattern", default=r"(?:^|[./$])(?:u_filter\d+|\w+\[\d+\][./]u_filter)[./](?:.*[./])?stage1_",
                        help="registers to delay (default: filter stage 1)")
    parser.add_argument("--stages", type=int, default=5)
    parser.add_argument("--rtl-json", help="RTL JSON, to match a netlist's flip-flops by their RTL names")
    args = parser.parse_args()
    aliases = register_names.Aliases(args.rtl_json, args.top) if args.rtl_json else None

    with open(args.json) as handle:
        data = json.load(handle)
    module = data["modules"][args.top]
    pattern = re.compile(args.pattern)
    next_bit = bits_of(module) + 1
    planted = {}
    count = 0
    for name, cell in list(module["cells"].items()):
        if not pattern.search(aliases.canonical(name) if aliases else name):
            continue
        connections = cell["connections"]
        if cell["type"].startswith("$"):
            data_port, clock_port, output_port = "D", "CLK", "Q"
            kind = "$dff"
        else:
            data_port, clock_port, output_port = "D", "CLK", "QN"
            kind = cell["type"]
        if data_port not in connections or clock_port not in connections:
            continue
        # The new stages sit in the same instance, so they count as data path.
        scope = (aliases.canonical(name) if aliases else name).rsplit(".", 1)[0]
        source = connections[data_port]
        for stage in range(args.stages):
            target = list(range(next_bit, next_bit + len(source)))
            next_bit += len(source)
            planted[f"{scope}.fault_stage_{count}_{stage}"] = {
                "hide_name": 0,
                "type": kind,
                "parameters": {"WIDTH": format(len(source), "032b"), "CLK_POLARITY": "1"} if kind == "$dff" else {},
                "attributes": {},
                "port_directions": {clock_port: "input", data_port: "input", output_port: "output"},
                "connections": {clock_port: connections[clock_port], data_port: source, output_port: target},
            }
            source = target
        connections[data_port] = source
        count += 1
    if not count:
        print(f"plant_stages: no register matches {args.pattern}")
        return 1
    module["cells"].update(planted)
    with open(args.json, "w") as handle:
        json.dump(data, handle)
    print(f"plant_stages: {args.stages} stages ahead of {count} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
