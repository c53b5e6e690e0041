#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency.py  Register stages from bank address to pair FIFO
# ----------------------------------------------------------------------------
"""Count the register stages from the sequencer's bank address registers to
the pair FIFO entry registers of every filter.

The design is read by Yosys and flattened into a register graph. An RTL
source list is elaborated with read_slang (processes lowered, memories
mapped to flip-flops); a netlist is read against the ASAP7 and SRAM Liberty
files as black boxes. Nodes are single register bits and whole SRAM macros.
An edge joins two nodes when a combinational path runs from the output of
the first to a data input of the second.

What is counted:
  - A path starts at a bank address register (u_sequencer, bank_addr0_* or
    bank_addr1_*), which is cycle 0, and ends at the first entry register
    of a pair FIFO (u_fifoK, entry*) that it reaches. Filter and FIFO K
    are u_filterK and u_fifoK, or u_filter and u_fifo in generate block K.
  - Every register bit entered after the start counts one cycle, the entry
    register included. An SRAM macro counts one cycle (the address is
    captured at its clock edge and the data leaves its outputs).
  - Data inputs are D, the enable and the synchronous reset of a register,
    and every SRAM pin but clk. Clock pins, asynchronous set and reset, and
    the scan pins SI and SE carry no stage. A clock gate ends a path.
  - Between its ends a path passes only registers of the units that carry
    the pair (u_store, u_stream0 and 1, u_home and the filters) and SRAM
    macros. It never enters a bank address register again and never passes
    a second SRAM. These rules leave out the control loops (status, the
    sequencer's walk, hold and replay), which carry no pair data.
  - For filter K the figures are the least and the most cycles over all
    such paths into u_fifoK. Where registers form a loop on those paths the
    maximum counts every register of the loop, so it is an upper bound.

The check passes when every filter has a FIFO that is reached and no
maximum exceeds the limit. The worst maximum is printed as
'latency_cycles N'.
"""

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

import register_names
import reuse

# Register names. Filter K is the instance u_filterK, or u_filter inside
# generate block K, and the same holds for its FIFO.
START = re.compile(r"(?:^|[./])u_sequencer[./](?:.*[./])?bank_addr[01]_")
ENTRY = re.compile(r"(?:^|[./])(?:u_fifo(\d+)|\w+\[(\d+)\][./]u_fifo)[./](?:.*[./])?entry")
FILTER = re.compile(r"(?:^|[./])(?:u_filter(\d+)|\w+\[(\d+)\][./]u_filter)[./]")
DATA_PATH = re.compile(r"^(?:\w+\[\d+\][./])?(?:u_store|u_stream\d*|u_home|u_filter\d*)[./]")

# Cell kinds
SRAM_TYPES = {"fakeram_256x64"}
LIB_REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LIB_GATE = re.compile(r"^ICG")
LIB_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
LIB_DATA_PINS = {"D"}
LIB_OUTPUT_PINS = {"Q", "QN"}

RTL_REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
                 "$dffsr", "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
RTL_DATA_PINS = {"D", "EN", "SRST"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux",
           "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NOT_", "$_BUF_", "$_MUX_",
           "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_"}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


def index_of(found):
    return int(found.group(1) if found.group(1) is not None else found.group(2))


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

def liberty_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no SS Liberty file for {family} {flavour} in {folder}")
            files.append(found[-1])
    sram = os.path.join(folder, "fakeram_256x64.lib")
    if not os.path.exists(sram):
        raise CheckError(f"missing {sram}")
    return files + [sram]


def run_yosys(commands, log_path, timeout):
    script = log_path[:-4] + ".ys"
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    try:
        done = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {timeout} s, see {log_path}")
    if done.returncode:
        tail = "\n".join(done.stdout.strip().splitlines()[-15:])
        raise CheckError(f"yosys failed (exit {done.returncode}), see {log_path}\n{tail}")


def elaborate_rtl(design_path, json_path, timeout):
    with open(design_path) as handle:
        design = json.load(handle)
    # Paths in design.json count from the project's root, as sign-off reads them.
    base = ROOT
    files = [os.path.join(base, name) for name in design["files"]]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise CheckError("RTL files missing: " + " ".join(missing))
    inputs = [design_path, os.path.abspath(__file__)] + files
    if reuse.fresh(json_path, inputs):
        return design["top"], True
    includes = " ".join(f"-I {os.path.join(base, name)}" for name in design.get("inc") or [])
    defines = " ".join(f"-D {name}" for name in design.get("defines") or [])
    commands = [f"read_liberty -lib {name}" for name in liberty_files()]
    commands += [
        f"read_slang --top {design['top']} {includes} {defines} {' '.join(files)}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_json {json_path}",
    ]
    run_yosys(commands, json_path[:-5] + ".log", timeout)
    reuse.record(json_path, inputs)
    return design["top"], False


def elaborate_netlist(netlist, top, json_path, timeout):
    if not os.path.exists(netlist):
        raise CheckError(f"netlist {netlist} does not exist")
    inputs = [netlist, os.path.abspath(__file__)]
    if reuse.fresh(json_path, inputs):
        return top, True
    commands = [f"read_liberty -lib {name}" for name in liberty_files()]
    commands += [
        f"read_verilog -defer {netlist}",
        f"hierarchy -check -top {top}",
        "flatten",
        f"write_json {json_path}",
    ]
    run_yosys(commands, json_path[:-5] + ".log", timeout)
    reuse.record(json_path, inputs)
    return top, False


# ----------------------------------------------------------------------------
# Register graph
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path, top, aliases=None):
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        module = modules[top]
        blackboxes = {name for name, body in modules.items()
                      if body.get("attributes", {}).get("blackbox") not in (None, 0, "0", "00000000000000000000000000000000")}
        self.cells = []
        self.sinks = collections.defaultdict(list)
        self.nodes = {}
        self.node_names = collections.defaultdict(list)
        self.node_outputs = {}

        for name, cell in module["cells"].items():
            kind = self.classify(name, cell, modules, blackboxes)
            index = len(self.cells)
            self.cells.append((name, cell, kind))
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                if direction is None:
                    raise CheckError(f"cell {name} ({cell['type']}) has no direction for pin {port}")
                if direction in ("input", "inout"):
                    for offset, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.sinks[bit].append((index, port, offset))
            if kind == "register":
                self.add_register(index, name, cell)
            elif kind == "sram":
                node = ("sram", index)
                self.nodes[node] = name
                self.node_names[node].append(name)
                self.node_outputs[node] = [bit for port, bits in cell["connections"].items()
                                           if cell["port_directions"][port] == "output"
                                           for bit in bits if isinstance(bit, int)]

        # A register is known by its cell name. Only an automatic cell name
        # falls back to the nets on its outputs, because a net carries the
        # names of every port that it passes through.
        bit_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    bit_names[bit].append(name)
        self.unnamed = 0
        for node, bits in self.node_outputs.items():
            cell_name = self.node_names[node][0]
            if aliases is not None and node[0] == "reg":
                self.node_names[node] = [aliases.canonical(cell_name)]
                self.unnamed += not aliases.known(cell_name)
            elif cell_name.startswith("$driver$"):
                self.node_names[node] = [cell_name[len("$driver$"):]]
            elif cell_name.startswith("$") or re.fullmatch(r"_\d+_", cell_name):
                self.node_names[node] = [name for bit in bits for name in bit_names.get(bit, [])]
                self.unnamed += 1

    def classify(self, name, cell, modules, blackboxes):
        kind = cell["type"]
        if kind in SRAM_TYPES:
            return "sram"
        if kind in RTL_REGISTERS:
            return "register"
        if kind.startswith("$mem"):
            raise CheckError(f"memory {name} was not mapped to registers")
        if re.match(r"^\$_(S?DFF|DFFE|SDFF|ALDFF|DLATCH|SR)", kind):
            raise CheckError(f"fine-grained register cell {name} ({kind}) is not supported")
        if kind.startswith("$"):
            return "comb"
        if LIB_CELL.search(kind):
            if LIB_GATE.match(kind):
                return "gate"
            if LIB_REGISTER.match(kind):
                return "register"
            return "comb"
        if kind in modules and kind not in blackboxes:
            raise CheckError(f"cell {name} is an instance of {kind}, which was not flattened")
        raise CheckError(f"cell {name} has the unknown type {kind}")

    def add_register(self, index, name, cell):
        connections = cell["connections"]
        if cell["type"].startswith("$"):
            outputs = connections.get("Q", [])
            for offset, bit in enumerate(outputs):
                node = ("reg", index, offset)
                self.nodes[node] = name
                self.node_names[node].append(name)
                self.node_outputs[node] = [bit] if isinstance(bit, int) else []
            return
        outputs = [bit for port in LIB_OUTPUT_PINS for bit in connections.get(port, [])]
        node = ("reg", index, 0)
        self.nodes[node] = name
        self.node_names[node].append(name)
        self.node_outputs[node] = [bit for bit in outputs if isinstance(bit, int)]

    def hit(self, index, port, offset):
        """Nodes whose data input is (cell, port, offset), and output bits that follow combinationally."""
        name, cell, kind = self.cells[index]
        if kind == "gate":
            return [], []
        if kind == "sram":
            return ([("sram", index)] if port != "clk" else []), []
        if kind == "register":
            if cell["type"].startswith("$"):
                if port == "D":
                    return [("reg", index, offset)], []
                if port in RTL_DATA_PINS:
                    width = len(cell["connections"].get("Q", []))
                    return [("reg", index, bit) for bit in range(width)], []
                return [], []
            return ([("reg", index, 0)] if port in LIB_DATA_PINS else []), []
        outputs = []
        connections = cell["connections"]
        directions = cell["port_directions"]
        output_ports = [p for p, d in directions.items() if d == "output" and p in connections]
        if cell["type"] in BITWISE and port != "S" and len(output_ports) == 1 \
                and len(connections[port]) == len(connections[output_ports[0]]):
            bit = connections[output_ports[0]][offset]
            if isinstance(bit, int):
                outputs.append(bit)
        else:
            for out in output_ports:
                outputs += [bit for bit in connections[out] if isinstance(bit, int)]
        return [], outputs

    def successors(self, node):
        found = set()
        seen = set(self.node_outputs[node])
        queue = collections.deque(seen)
        while queue:
            bit = queue.popleft()
            for index, port, offset in self.sinks.get(bit, ()):
                nodes, outputs = self.hit(index, port, offset)
                found.update(nodes)
                for out in outputs:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return found

    def matches(self, node, pattern):
        for name in self.node_names[node]:
            found = pattern.search(name)
            if found:
                return found
        return None


# ----------------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------------

def strongly_connected(nodes, edges):
    """Tarjan's algorithm without recursion; returns the components in reverse topological order."""
    order, low, on_stack, stack, components = {}, {}, set(), [], []
    counter = 0
    for root in nodes:
        if root in order:
            continue
        work = [(root, iter(edges.get(root, ())))]
        order[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in order:
                    order[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], order[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == order[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                components.append(component)
    return components


def measure(design):
    starts = [node for node in design.nodes if node[0] == "reg" and design.matches(node, START)]
    if not starts:
        raise CheckError("no bank address register (u_sequencer ... bank_addr0_* / bank_addr1_*) was found")
    start_set = set(starts)
    entries = {}
    blocked = set()
    filters, fifos = set(), set()
    for node in design.nodes:
        for name in design.node_names[node]:
            found = FILTER.search(name)
            if found:
                filters.add(index_of(found))
        entry = design.matches(node, ENTRY)
        if entry:
            entries[node] = index_of(entry)
            fifos.add(index_of(entry))
        elif node[0] == "reg" and not design.matches(node, DATA_PATH):
            blocked.add(node)
    if not filters:
        raise CheckError("no filter register (u_filterK) was found")

    # Product graph over (node, SRAM passed); explored from every start.
    graph = collections.defaultdict(set)
    successors = {}
    queue = collections.deque()
    seen = set()
    for start in starts:
        state = (start, 0)
        seen.add(state)
        queue.append(state)
    while queue:
        state = queue.popleft()
        node, passed = state
        if node in entries and node not in start_set:
            continue
        if node not in successors:
            successors[node] = design.successors(node)
        for follower in successors[node]:
            if follower in start_set or follower in blocked:
                continue
            layer = passed
            if follower[0] == "sram":
                if passed:
                    continue
                layer = 1
            target = (follower, layer)
            graph[state].add(target)
            if target not in seen:
                seen.add(target)
                queue.append(target)

    reverse = collections.defaultdict(set)
    for state, targets in graph.items():
        for target in targets:
            reverse[target].add(state)

    results = {}
    notes = []
    for fifo in sorted(filters | fifos):
        if fifo not in fifos:
            results[fifo] = "unnamed"
            continue
        goals = {state for state in seen if entries.get(state[0]) == fifo}
        if not goals:
            results[fifo] = None
            continue
        alive = set(goals)
        queue = collections.deque(goals)
        while queue:
            state = queue.popleft()
            for before in reverse.get(state, ()):
                if before not in alive:
                    alive.add(before)
                    queue.append(before)
        roots = [(start, 0) for start in starts if (start, 0) in alive]
        edges = {state: [t for t in graph.get(state, ()) if t in alive]
                 for state in alive if not (state[0] in entries and state[0] not in start_set)}

        # Shortest: breadth-first from every start at once.
        shortest = {root: 0 for root in roots}
        queue = collections.deque(roots)
        while queue:
            state = queue.popleft()
            for target in edges.get(state, ()):
                if target not in shortest:
                    shortest[target] = shortest[state] + 1
                    queue.append(target)
        least = min(shortest[goal] for goal in goals)

        # Longest: over the components in topological order, a loop counting all its registers.
        components = strongly_connected(list(alive), edges)
        component_of = {}
        for number, component in enumerate(components):
            for state in component:
                component_of[state] = number
        longest = {}
        came_from = {}
        loops = []
        for number in reversed(range(len(components))):
            component = components[number]
            if len(component) > 1:
                loops.append(component)
            weight = len(component)
            best = None
            for state in component:
                if state in roots:
                    best = max(best if best is not None else -1, weight - 1)
            for state in component:
                for before in reverse.get(state, ()):
                    if before in alive and component_of[before] != number and component_of[before] in longest:
                        candidate = longest[component_of[before]] + weight
                        if best is None or candidate > best:
                            best = candidate
                            came_from[number] = component_of[before]
            if best is not None:
                longest[number] = best
        ends = [component_of[goal] for goal in goals if component_of[goal] in longest]
        last = max(ends, key=lambda number: longest[number])
        most = longest[last]

        # One longest path, by the first register of each component
        path = []
        number = last
        while number is not None:
            path.append(design.node_names[components[number][0][0]][0])
            number = came_from.get(number)
        results[fifo] = (least, most, bool(loops), list(reversed(path)))
        for component in loops:
            names = sorted({design.nodes[state[0]] for state in component})
            notes.append(f"filter {fifo}: {len(component)} register bits form a loop on the paths "
                         f"({', '.join(names[:4])}{' ...' if len(names) > 4 else ''}), so its maximum is an upper bound")
    return results, filters, len(starts), notes


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", action="store_true", help="elaborate the RTL that design.json lists")
    source.add_argument("--netlist", help="read this gate-level netlist")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design.json (default: the project's)")
    parser.add_argument("--json", help="Yosys JSON to write (with --rtl or --netlist) or to read (alone)")
    parser.add_argument("--rtl-json", help="RTL JSON of an earlier --rtl run, which names the netlist's flip-flops as the RTL does")
    parser.add_argument("--top", default="psf")
    parser.add_argument("--limit", type=int, default=11, help="most cycles allowed (default 11)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for Yosys")
    parser.add_argument("--elaborate-only", action="store_true", help="write the JSON and stop")
    args = parser.parse_args()

    try:
        if args.rtl or args.netlist:
            kind = "rtl" if args.rtl else "netlist"
            json_path = args.json or os.path.join(ROOT, "build", "checks", "latency", f"{kind}.json")
            os.makedirs(os.path.dirname(os.path.abspath(json_path)), exist_ok=True)
            if args.rtl:
                top, kept = elaborate_rtl(args.design, json_path, args.timeout)
            else:
                top, kept = elaborate_netlist(args.netlist, args.top, json_path, args.timeout)
            if kept:
                print(f"note: {json_path} is newer than its inputs and was reused")
            if args.elaborate_only:
                print(f"{'kept' if kept else 'wrote'} {json_path}")
                return 0
        elif args.json:
            json_path, top = args.json, args.top
            if not os.path.exists(json_path):
                raise CheckError(f"{json_path} does not exist")
        else:
            raise CheckError("give --rtl, --netlist FILE or --json FILE")

        aliases = None
        if args.rtl_json:
            if not os.path.exists(args.rtl_json):
                raise CheckError(f"{args.rtl_json} does not exist; run the RTL check first")
            aliases = register_names.Aliases(args.rtl_json, top)
        design = Design(json_path, top, aliases)
        print(f"read {json_path}: {len(design.cells)} cells, {len(design.nodes)} register bits and macros")
        if design.unnamed:
            print(f"note: {design.unnamed} register bits have no RTL name and are known by their nets or cells")
        results, filters, starts, notes = measure(design)
    except CheckError as error:
        print(f"FAIL latency: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL latency: cannot read the design ({type(error).__name__}: {error})")
        return 1

    print(f"{starts} bank address register bits, {len(filters)} filters")
    print()
    print(f"{'filter':<8}{'min':>5}{'max':>5}")
    failures = []
    worst = 0
    worst_path = []
    for fifo, result in sorted(results.items()):
        if fifo not in filters:
            failures.append(f"u_fifo{fifo} has no filter u_filter{fifo}")
            continue
        if result == "unnamed":
            print(f"{fifo:<8}{'-':>5}{'-':>5}")
            failures.append(f"u_fifo{fifo} has no register named entry* (filter {fifo})")
            continue
        if result is None:
            print(f"{fifo:<8}{'-':>5}{'-':>5}")
            failures.append(f"no path reaches the entry registers of u_fifo{fifo} (filter {fifo})")
            continue
        least, most, bound, path = result
        if most > worst:
            worst, worst_path = most, path
        print(f"{fifo:<8}{least:>5}{most:>5}{'  (bound)' if bound else ''}")
        if most > args.limit:
            failures.append(f"filter {fifo} takes up to {most} cycles, which exceeds the limit of {args.limit} cycles")
    print()
    if worst_path:
        print(f"longest path, {worst} cycles:")
        for name in worst_path:
            print(f"  {name}")
        print()
    for note in notes:
        print(f"note: {note}")
    print(f"latency_cycles {worst}")
    if failures:
        for failure in failures:
            print(f"FAIL latency: {failure}")
        return 1
    print(f"PASS latency: every filter within {args.limit} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
