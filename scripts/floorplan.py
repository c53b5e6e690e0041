#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py  Floorplan, pin and scan rules of psf
# ----------------------------------------------------------------------------
"""Hold a placed psf database and the flow settings to the floorplan and
scan targets. scripts/check_floorplan.tcl dumps the database in openroad,
and this script judges the dump.

Rules:
  outline       die width over height is 1.5 within 1%
  utilization   53% within 1 point: the area of the synthesized netlist's
                cells, each plain flip-flop counted as its SDFH twin (the
                reset synchronizers as they are), plus the SRAM macros,
                over the core area of the database
  sram band     every fakeram_256x64 is placed in one row in the north half
                of the core, its top within 10% of the core height of the
                core's top edge
  sram pairs    from west to east the SRAMs form pairs whose pin edges face
                each other across a channel (west one's pins east, east
                one's pins west)
  keep-out      no row and no standard cell lies within the halo around an
                SRAM (MACRO_ROWS_HALO_X and _Y, which must be positive)
  pin sides     fret_in_* west and fret_out_* east on M6, within the height
                of the SRAM band; lane* south; imp_*, csr_*, scan_*, clk,
                cfg_clk, rst_n, cfg_rst_n north; north and south on M5
  layers        MIN_ROUTING_LAYER = M2 and MAX_ROUTING_LAYER = M7
  scan cells    every flip-flop is an SDFH cell except those of u_rst_sync
                and u_cfg_rst_sync
  chains        once stitched: every chain runs from scan_in[k] to
                scan_out[k] through scan flip-flops of one clock (chains
                0 to 6 clk, chain 7 cfg_clk), every scan flip-flop is on
                one chain, and no chain ends on a synchronizer's first stage

Unstitched chains fail with --chains required and are reported as not
judged with --chains if-stitched."""

import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
SRAM = "fakeram_256x64"
SRAM_COUNT = 8
BAND_GAP_SHARE = 0.10
LAYERS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
SYNCHRONIZER = re.compile(r"^u_(cfg_)?rst_sync[./]")
CHAIN_CLOCKS = {index: "clk" for index in range(7)}
CHAIN_CLOCKS[7] = "cfg_clk"
EPSILON = 0.0005
REQUIRED_PORTS = ("clk", "rst_n", "cfg_clk", "cfg_rst_n", "imp_valid", "imp_ready", "csr_req", "csr_ack",
                  "lane0_valid", "lane1_valid", "fret_in_valid", "fret_out_valid", "scan_en")


class CheckError(Exception):
    pass


def expected_side(name):
    if name.startswith("fret_in_"):
        return "west", "M6"
    if name.startswith("fret_out_"):
        return "east", "M6"
    if name.startswith("lane"):
        return "south", "M5"
    if name.startswith(("imp_", "csr_", "scan_")) or name in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
        return "north", "M5"
    return None, None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def run_dump(odb, dump, timeout):
    environment = dict(os.environ, ODB=odb, DUMP=dump)
    script = os.path.join(ROOT, "scripts", "check_floorplan.tcl")
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                              env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {timeout} s")
    with open(dump + ".log", "w") as handle:
        handle.write(done.stdout)
    if done.returncode:
        tail = "\n".join(done.stdout.strip().splitlines()[-15:])
        raise CheckError(f"openroad failed (exit {done.returncode}), see {dump}.log\n{tail}")


def read_dump(path):
    facts = collections.defaultdict(list)
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            try:
                if tag in ("die", "core", "row"):
                    facts[tag].append(tuple(float(value) for value in fields[1:5]))
                elif tag == "master":
                    facts[tag].append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
                elif tag == "macro":
                    pins = tuple(float(value) for value in fields[9].split(",")) if fields[9] else None
                    halo = None if fields[10] == "none" else tuple(float(v) for v in fields[10].split(","))
                    facts[tag].append({"name": fields[1], "master": fields[2],
                                       "box": tuple(float(value) for value in fields[3:7]),
                                       "orient": fields[7], "status": fields[8], "pins": pins, "halo": halo})
                elif tag == "inst":
                    facts[tag].append({"name": fields[1], "master": fields[2], "type": fields[3], "status": fields[4],
                                       "sequential": fields[5] == "1", "box": tuple(float(v) for v in fields[6:10])})
                elif tag == "pin":
                    box = tuple(float(value) for value in fields[5:9]) if fields[4] != "none" else None
                    facts[tag].append({"name": fields[1], "direction": fields[2], "signal": fields[3],
                                       "layer": fields[4], "box": box})
                elif tag == "flop":
                    facts[tag].append({"name": fields[1], "master": fields[2], "clock": fields[3], "data": fields[4]})
                elif tag == "chain":
                    facts[tag].append({"index": int(fields[1]), "end": fields[2], "inverted": fields[3] == "1",
                                       "flops": [value for value in fields[4:] if value]})
                elif tag == "end":
                    ended = True
                else:
                    raise ValueError("unknown tag")
            except (ValueError, IndexError) as error:
                raise CheckError(f"cannot read line {number} of {path} ({error}): {line.strip()[:120]}")
    if not ended:
        raise CheckError(f"{path} is cut off")
    for tag in ("die", "core", "master"):
        if not facts[tag]:
            raise CheckError(f"{path} has no {tag} line")
    return facts


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            found = pattern.match(line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def netlist_cells(path):
    """{instance: cell type} of a flat structural Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    cells = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    for statement in text.split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if found and found.group(1) not in keywords:
            name = found.group(2)
            cells[name[1:] if name.startswith("\\") else name] = found.group(1)
    if not cells:
        raise CheckError(f"{path} holds no cell instance")
    return cells


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

class Verdict:
    def __init__(self):
        self.rows = []
        self.notes = []

    def rule(self, name, passed, measured, detail=""):
        self.rows.append((name, passed, measured, detail))

    def note(self, text):
        self.notes.append(text)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def check_outline(facts, verdict):
    x0, y0, x1, y1 = facts["die"][0]
    ratio = (x1 - x0) / (y1 - y0)
    off = abs(ratio / ASPECT - 1)
    cx0, cy0, cx1, cy1 = facts["core"][0]
    verdict.rule("outline", off <= ASPECT_TOLERANCE, f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.4f}",
                 f"{off * 100:.2f}% from 3:2; core {cx1 - cx0:.3f} x {cy1 - cy0:.3f} um, {(cx1 - cx0) / (cy1 - cy0):.4f}")


def check_utilization(facts, synth, verdict):
    sizes = {name: width * height for name, width, height, _ in facts["master"]}
    cells = netlist_cells(synth)
    plain = scan = macros = 0.0
    unknown = sorted({kind for kind in cells.values() if kind not in sizes})
    if unknown:
        raise CheckError(f"{synth} uses cells that the database does not know: {' '.join(unknown[:5])}")
    for name, kind in cells.items():
        area = sizes[kind]
        if kind == SRAM:
            macros += area
            continue
        plain += area
        twin = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", kind)
        if twin and not SYNCHRONIZER.match(name):
            scan_kind = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            if scan_kind not in sizes:
                raise CheckError(f"no scan twin {scan_kind} in the database")
            area = sizes[scan_kind]
        scan += area
    cx0, cy0, cx1, cy1 = facts["core"][0]
    core = (cx1 - cx0) * (cy1 - cy0)
    value = 100 * (scan + macros) / core
    verdict.rule("utilization", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{value:.2f}%",
                 f"cells {scan:.0f} um2 with scan twins ({plain:.0f} as synthesized), SRAMs {macros:.0f} um2, core {core:.0f} um2")


def check_srams(facts, settings, verdict):
    macros = [macro for macro in facts["macro"] if macro["master"] == SRAM]
    others = [macro["name"] for macro in facts["macro"] if macro["master"] != SRAM]
    if others:
        verdict.note(f"other macros are not judged: {' '.join(others)}")
    cx0, cy0, cx1, cy1 = facts["core"][0]
    if len(macros) != SRAM_COUNT:
        verdict.rule("sram band", False, f"{len(macros)} SRAMs", f"expected {SRAM_COUNT}")
        return
    unplaced = [m["name"] for m in macros if m["status"] not in ("PLACED", "FIRM", "FIXED", "LOCKED", "COVER")]
    rows_y = {round(m["box"][1], 3) for m in macros}
    top = max(m["box"][3] for m in macros)
    bottom = min(m["box"][1] for m in macros)
    middle = (cy0 + cy1) / 2
    gap = cy1 - top
    inside = all(m["box"][0] >= cx0 - EPSILON and m["box"][2] <= cx1 + EPSILON and m["box"][3] <= cy1 + EPSILON for m in macros)
    band = not unplaced and len(rows_y) == 1 and bottom >= middle and gap <= BAND_GAP_SHARE * (cy1 - cy0) and inside
    verdict.rule("sram band", band, f"row at y {bottom:.3f} to {top:.3f} um",
                 f"{len(rows_y)} rows, {gap:.2f} um below the core top, core middle {middle:.2f} um"
                 + (f", unplaced {' '.join(unplaced)}" if unplaced else "") + ("" if inside else ", outside the core"))

    # Pairs, west to east
    ordered = sorted(macros, key=lambda m: m["box"][0])
    sides = []
    for macro in ordered:
        x0, y0, x1, y1 = macro["box"]
        pins = macro["pins"]
        if pins is None:
            sides.append("none")
        elif pins[0] >= (x0 + x1) / 2 - EPSILON and pins[2] >= x1 - 0.1:
            sides.append("east")
        elif pins[2] <= (x0 + x1) / 2 + EPSILON and pins[0] <= x0 + 0.1:
            sides.append("west")
        else:
            sides.append("other")
    problems = []
    for left in range(0, SRAM_COUNT, 2):
        a, b = ordered[left], ordered[left + 1]
        if sides[left] != "east" or sides[left + 1] != "west":
            problems.append(f"{a['name']} pins {sides[left]} ({a['orient']}), {b['name']} pins {sides[left + 1]} ({b['orient']})")
        elif b["box"][0] <= a["box"][2] + EPSILON:
            problems.append(f"{a['name']} and {b['name']} leave no channel")
    channels = [ordered[i + 1]["box"][0] - ordered[i]["box"][2] for i in range(0, SRAM_COUNT, 2)]
    verdict.rule("sram pairs", not problems, "channels " + " ".join(f"{value:.2f}" for value in channels) + " um",
                 "; ".join(problems))

    # Keep-out
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        verdict.rule("keep-out", False, "no halo", "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are not set as numbers")
        return
    # Cells off the row grid are not legalized yet (global placement), and
    # legalization puts them into rows, so the rows carry the keep-out there.
    spans = collections.defaultdict(list)
    for row in facts["row"]:
        spans[round(row[1], 3)].append((row[0], row[2]))

    def on_a_row(box):
        return any(x0 - EPSILON <= box[0] and box[2] <= x1 + EPSILON for x0, x1 in spans.get(round(box[1], 3), ()))

    placed = [inst for inst in facts["inst"] if inst["status"] != "NONE"]
    legal = [inst for inst in placed if on_a_row(inst["box"])]
    if len(legal) < len(placed):
        verdict.note(f"{len(placed) - len(legal)} cells are not legalized yet, so only the rows and the legal cells were held to the keep-out")
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        zone = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
        for row in facts["row"]:
            if overlaps(row, zone):
                intruders.append(f"a row at y {row[1]:.3f} near {macro['name']}")
                break
        for inst in legal:
            if overlaps(inst["box"], zone):
                intruders.append(f"{inst['name']} near {macro['name']}")
                break
    verdict.rule("keep-out", halo_x > 0 and halo_y > 0 and not intruders, f"halo {halo_x:g} x {halo_y:g} um",
                 "; ".join(intruders[:4]) if intruders else "")


def check_pins(facts, verdict):
    x0, y0, x1, y1 = facts["die"][0]
    srams = [m for m in facts["macro"] if m["master"] == SRAM]
    band_bottom = min((m["box"][1] for m in srams), default=y0)
    wrong = []
    by_side = collections.Counter()
    for pin in facts["pin"]:
        if pin["signal"] in ("POWER", "GROUND"):
            continue
        side, layer = expected_side(pin["name"])
        if side is None:
            wrong.append(f"{pin['name']} is no port of the pin plan")
            continue
        if pin["box"] is None:
            wrong.append(f"{pin['name']} is not placed")
            continue
        px0, py0, px1, py1 = pin["box"]
        found = ("west" if abs(px0 - x0) < EPSILON else "east" if abs(px1 - x1) < EPSILON
                 else "south" if abs(py0 - y0) < EPSILON else "north" if abs(py1 - y1) < EPSILON else "inside")
        by_side[found] += 1
        if found != side or pin["layer"] != layer:
            wrong.append(f"{pin['name']} on {found} {pin['layer']}, expected {side} {layer}")
        elif side in ("west", "east") and py0 < band_bottom - EPSILON:
            wrong.append(f"{pin['name']} at y {py0:.3f} um, below the SRAM band at {band_bottom:.3f} um")
    present = {pin["name"] for pin in facts["pin"]}
    wrong += [f"{name} is missing" for name in REQUIRED_PORTS if name not in present]
    measured = ", ".join(f"{side} {count}" for side, count in sorted(by_side.items()))
    verdict.rule("pin sides", not wrong, measured, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else ""))


def check_layers(settings, verdict):
    found = {key: settings.get(key) for key in LAYERS}
    verdict.rule("layers", found == LAYERS, " ".join(f"{key}={value}" for key, value in found.items()),
                 "" if found == LAYERS else "expected " + " ".join(f"{key}={value}" for key, value in LAYERS.items()))


def check_scan(facts, chains_mode, verdict):
    flops = facts["flop"]
    if not flops:
        verdict.rule("scan cells", False, "no flip-flop", "the database holds no sequential cell")
        return
    synchronizers = [flop for flop in flops if SYNCHRONIZER.match(flop["name"])]
    plain = [flop for flop in flops if not SYNCHRONIZER.match(flop["name"]) and not flop["master"].startswith("SDFH")]
    scan = [flop for flop in flops if flop["master"].startswith("SDFH")]
    verdict.rule("scan cells", not plain, f"{len(scan)} SDFH, {len(synchronizers)} synchronizer",
                 "; ".join(f"{flop['name']} is {flop['master']}" for flop in plain[:4]) + (f" and {len(plain) - 4} more" if len(plain) > 4 else ""))
    if not synchronizers:
        verdict.note("no flip-flop of u_rst_sync or u_cfg_rst_sync was found")

    chains = facts["chain"]
    if not chains or all(not chain["flops"] for chain in chains):
        if chains_mode == "required":
            verdict.rule("chains", False, "not stitched", "no scan_out is reached from a scan flip-flop")
        else:
            verdict.note("scan chains are not stitched yet, so the chain rules were not judged")
        return
    clock_of = {flop["name"]: flop["clock"] for flop in flops}
    sync_names = {flop["name"] for flop in synchronizers}
    first_stages = {flop["name"] for flop in synchronizers if not (flop["data"].startswith("cell:") and flop["data"][5:] in sync_names)}
    problems = []
    placed = collections.Counter()
    lengths = []
    for chain in sorted(chains, key=lambda c: c["index"]):
        index = chain["index"]
        lengths.append(str(len(chain["flops"])))
        if chain["end"] != f"port:scan_in[{index}]":
            problems.append(f"chain {index} ends at {chain['end']}, not scan_in[{index}]")
        roots = {clock_of.get(name, "unknown") for name in chain["flops"]}
        wanted = CHAIN_CLOCKS.get(index)
        if len(roots) != 1 or (wanted and roots != {wanted}):
            problems.append(f"chain {index} is clocked by {' '.join(sorted(roots))}, expected {wanted}")
        if chain["flops"] and chain["flops"][-1] in first_stages:
            problems.append(f"chain {index} ends on the synchronizer stage {chain['flops'][-1]}")
        placed.update(chain["flops"])
    twice = [name for name, count in placed.items() if count > 1]
    missing = [flop["name"] for flop in scan if flop["name"] not in placed]
    if twice:
        problems.append(f"{len(twice)} flip-flops on two chains, e.g. {twice[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, e.g. {missing[0]}")
    verdict.rule("chains", not problems, "lengths " + " ".join(lengths), "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("odb", help="placed (or later) database")
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--dump", default=os.path.join(ROOT, "build", "checks", "floorplan", "dump.tsv"))
    parser.add_argument("--chains", choices=("required", "if-stitched"), default="if-stitched")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        for path in (args.odb, args.synth, args.settings):
            if not os.path.exists(path):
                raise CheckError(f"{path} does not exist")
        os.makedirs(os.path.dirname(os.path.abspath(args.dump)), exist_ok=True)
        if os.path.exists(args.dump):
            os.remove(args.dump)
        run_dump(args.odb, args.dump, args.timeout)
        facts = read_dump(args.dump)
        settings = read_settings(args.settings)
        check_outline(facts, verdict)
        check_utilization(facts, args.synth, verdict)
        check_srams(facts, settings, verdict)
        check_pins(facts, verdict)
        check_layers(settings, verdict)
        check_scan(facts, args.chains, verdict)
    except CheckError as error:
        print(f"FAIL floorplan: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL floorplan: {type(error).__name__}: {error}")
        return 1

    print(f"floorplan of {args.odb}")
    print()
    width = max(len(row[2]) for row in verdict.rows)
    for name, passed, measured, detail in verdict.rows:
        print(f"{name:<13}{'pass' if passed else 'FAIL':<6}{measured:<{width + 2}}{detail}")
    print()
    for note in verdict.notes:
        print(f"note: {note}")
    failed = [row for row in verdict.rows if not row[1]]
    if failed:
        for name, _, measured, detail in failed:
            print(f"FAIL floorplan: {name}: {measured}{'; ' + detail if detail else ''}")
        return 1
    print(f"PASS floorplan: {len(verdict.rows)} rules hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
