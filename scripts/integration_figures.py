#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_figures.py  Build figures quoted by the integration notes
# ----------------------------------------------------------------------------
"""A figure that cannot be measured, for a missing file or an unreadable
value, is named where it belongs and the script ends with exit 1; the other
figures are still printed.

    python3 scripts/integration_figures.py build
    python3 scripts/integration_figures.py BUILD --signoff BUILD/signoff-009
"""

import argparse
import collections
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")
SHIFT_PERIOD_NS = 10.0
OUTPUT_LOAD_FF = 10.0
EPSILON = 0.0005

PIN_GROUPS = (
    ("imp_valid, imp_ready, imp_data", r"imp_.*"),
    ("rst_n, clk, scan_en", r"rst_n|clk|scan_en"),
    ("scan_in[6:0]", r"scan_in\[[0-6]\]"),
    ("scan_out[6:0]", r"scan_out\[[0-6]\]"),
    ("cfg_clk, cfg_rst_n", r"cfg_clk|cfg_rst_n"),
    ("csr_*", r"csr_.*"),
    ("scan_in[7], scan_out[7]", r"scan_(in|out)\[7\]"),
    ("lane0_*", r"lane0_.*"),
    ("lane1_*", r"lane1_.*"),
    ("fret_in_valid, fret_in_data", r"fret_in_.*"),
    ("fret_out_valid, fret_out_data", r"fret_out_.*"),
)
OUTPUT_GROUPS = (("imp_ready", "imp_"), ("lane0_*", "lane0_"), ("lane1_*", "lane1_"),
                 ("csr_*", "csr_"), ("fret_out_*", "fret_out_"), ("scan_out", "scan_out"))


class FigureError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    return path


def floats(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def once(function):
    """Each input is read once; a failure is kept and raised again for every figure that needs it."""
    results = {}

    def wrapper(*args):
        if args not in results:
            try:
                results[args] = (True, function(*args))
            except FigureError as error:
                results[args] = (False, error)
            except (OSError, ValueError, KeyError, IndexError) as error:
                results[args] = (False, FigureError(f"{type(error).__name__}: {error}"))
        ok, value = results[args]
        if not ok:
            raise value
        return value
    return wrapper


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

@once
def lef(path):
    size, pins, blocked = None, {}, collections.defaultdict(list)
    pin, layer, in_obstruction = None, None, False
    for number, line in enumerate(open(need(path)), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        try:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
            elif words[0] in ("DIRECTION", "USE") and pin:
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if pin:
                    pin["rects"].append((layer, box))
                elif in_obstruction:
                    blocked[layer].append(box)
                else:
                    raise ValueError("a rectangle outside a pin and the obstructions")
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and pin and words[1:] == [pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
            elif words == ["END"] and in_obstruction and not pin:
                in_obstruction = False
        except (ValueError, IndexError) as error:
            raise FigureError(f"{path}:{number}: {error}: {line.strip()[:80]}")
    if size is None or not pins:
        raise FigureError(f"{path} gives no SIZE or no PIN")
    width, height = size
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            raise FigureError(f"{path}: pin {pin['name']} has {len(pin['rects'])} shapes, expected one")
        layer, (x0, y0, x1, y1) = pin["rects"][0]
        edges = [edge for edge, touches in (("north", abs(y1 - height) < EPSILON), ("south", y0 < EPSILON),
                                            ("west", x0 < EPSILON), ("east", abs(x1 - width) < EPSILON)) if touches]
        if len(edges) != 1:
            raise FigureError(f"{path}: pin {pin['name']} touches the edges {edges or 'none'}")
        across = edges[0] in ("north", "south")
        pin.update(layer=layer, edge=edges[0], position=(x0 + x1) / 2 if across else (y0 + y1) / 2,
                   wide=(x1 - x0) if across else (y1 - y0), deep=(y1 - y0) if across else (x1 - x0))
    return size, pins, blocked


def signal_pins(path):
    _, pins, _ = lef(path)
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
LIBERTY_SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
LIBERTY_COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')


@once
def liberty(path):
    root = {"kind": "", "name": "", "attributes": {}, "children": []}
    stack = [root]
    text = open(need(path)).read()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if found := LIBERTY_GROUP.match(line):
            node = {"kind": found[1], "name": found[2], "attributes": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif line.strip() == "}" and len(stack) > 1:
            stack.pop()
        elif found := LIBERTY_SIMPLE.match(line) or LIBERTY_COMPLEX.match(line):
            stack[-1]["attributes"][found[1]] = found[2].strip()
        else:
            raise FigureError(f"{path}:{number}: cannot read {line.strip()[:80]}")
    cells = [cell for library in root["children"] for cell in library["children"] if cell["kind"] == "cell"]
    if len(stack) != 1 or len(root["children"]) != 1 or len(cells) != 1:
        raise FigureError(f"{path} does not hold one library with one cell")
    library, cell = root["children"][0], cells[0]
    pins = {}
    for node in cell["children"]:
        members = node["children"] if node["kind"] == "bus" else [node]
        for member in (member for member in members if member["kind"] == "pin"):
            arcs = []
            for timing in (child for child in member["children"] if child["kind"] == "timing"):
                tables = {}
                for table in timing["children"]:
                    values = floats(table["attributes"].get("values", ""))
                    index = floats(table["attributes"].get("index_1", "")) or None
                    if not values or (index and len(index) != len(values)):
                        raise FigureError(f"{path}: {member['name']} has a {table['kind']} table that cannot be read")
                    tables[table["kind"]] = (index, values)
                arcs.append({"type": timing["attributes"].get("timing_type"),
                             "related": timing["attributes"].get("related_pin"), "tables": tables})
            pins[member["name"]] = {
                "direction": member["attributes"].get("direction") or node["attributes"].get("direction"),
                "capacitance": float(member["attributes"]["capacitance"]), "arcs": arcs}
    return {"voltage": float(library["attributes"]["nom_voltage"]),
            "temperature": float(library["attributes"]["nom_temperature"]),
            "area": float(cell["attributes"]["area"]), "pins": pins,
            "extras": sorted(set(re.findall(r"\b(internal_power|leakage_power|max_transition|max_capacitance|"
                                            r"min_pulse_width|power_down_function)\b", text)))}


def arc_of(pin, kind, path):
    found = [arc for arc in pin["arcs"] if arc["type"] == kind]
    if len(found) != 1:
        raise FigureError(f"{path}: {len(found)} arcs of type {kind} where one was expected")
    return found[0]


def at_load(arc, table, load):
    index, values = arc["tables"][table]
    if index is None:
        return values[0]
    if not index[0] - EPSILON <= load <= index[-1] + EPSILON:
        raise FigureError(f"{load:.2f} fF lies outside the table, {index[0]} to {index[-1]} fF")
    for x0, x1, y0, y1 in zip(index, index[1:], values, values[1:]):
        if x0 - EPSILON <= load <= x1 + EPSILON:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise FigureError(f"cannot interpolate at {load} fF")


# ----------------------------------------------------------------------------
# Netlists, manifest and constraints
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


@once
def netlist(path):
    masters = {}
    for line in open(need(path)):
        found = INSTANCE.match(line)
        if found and found[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[found[2].lstrip("\\")] = found[1]
    if not masters:
        raise FigureError(f"{path} holds no instance")
    return masters


def kind_of(master):
    for prefix, kind in (("TAPCELL", "tap"), ("DECAP", "decap"), ("FILLER", "filler"), ("fakeram", "SRAM")):
        if master.startswith(prefix):
            return kind
    return "standard"


@once
def manifest(path):
    fields = dict(re.findall(r"^(Commit|Run|Variant)\s+(.+?)\s*$", open(need(path)).read(), re.M))
    if "Commit" not in fields or "Run" not in fields:
        raise FigureError(f"{path} names no commit or run")
    return fields


@once
def period_ps(sdc, clock):
    found = re.search(rf"create_clock -name {clock} -period (\S+)", open(need(sdc)).read())
    if not found:
        raise FigureError(f"{sdc} creates no clock {clock}")
    return float(found[1])


# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

LAYOUT_TCL = r"""
read_db @ODB@
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { global unit; return [format %.4f [expr {$value / $unit}]] }

# Outline, rows and tracks
set die  [$block getDieArea]
set core [$block getCoreArea]
puts "PSF die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts "PSF core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
set site [[lindex [$block getRows] 0] getSite]
puts "PSF site [um [$site getWidth]] [um [$site getHeight]] [llength [$block getRows]]"
foreach name {M5 M6} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  foreach axis {X Y} {
    for {set i 0} {$i < [$grid getNumGridPatterns$axis]} {incr i} {
      lassign [$grid getGridPattern$axis $i] origin count step
      puts "PSF tracks $name $axis [um $origin] [um $step] $count"
    }
  }
}
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
puts "PSF routing [join $routing]"

# Distance from the outline
proc inset {x0 y0 x1 y1} {
  global die
  return [tcl::mathfunc::min [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
    [expr {[$die xMax] - $x1}] [expr {[$die yMax] - $y1}]]
}
set cells 1e12
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cells [tcl::mathfunc::min $cells [inset [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set supply 1e12
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set supply [tcl::mathfunc::min $supply [inset [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
set signal 1e12
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set signal [tcl::mathfunc::min $signal [inset $x $y $x $y]]
    }
  }
}
puts "PSF inset [um $cells] [um $supply] [um $signal]"

# Scan chains, from each scan output back to its scan input
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
proc input_net {inst pin} {
  set term [$inst findITerm $pin]
  return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}
set chain_of [dict create]
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set flops 0
  set inversions 0
  set start ""
  while {$start eq ""} {
    foreach port [$net getBTerms] {
      if {[string match scan_in* [$port getName]]} { set start [$port getName] }
    }
    if {$start ne ""} break
    set term [driver_of $net]
    if {$term eq "NULL"} { error "chain $k meets an undriven net [$net getName]" }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      incr flops
      dict set chain_of [$inst getName] $k
      if {[[$term getMTerm] getName] eq "QN"} { incr inversions }
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} { incr inversions }
      set net [input_net $inst A]
    } else {
      error "chain $k passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} { error "chain $k ends in an open input" }
  }
  puts "PSF chain $k $start $flops $inversions"
}

# Registers, their clock ports and places
proc clock_port {inst} {
  set net [input_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set term [driver_of $net]
    if {$term eq "NULL"} break
    set driver [$term getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [input_net $driver CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [input_net $driver A]
    } else {
      break
    }
  }
  return none
}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set chain [expr {[dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : "-"}]
  puts "PSF flop [$inst getName] [clock_port $inst] $chain [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
puts "PSF done"
"""

TIMING_TCL = r"""
foreach file {@LIBRARIES@} { read_liberty $file }
read_db @ODB@
read_sdc @SDC@
set_case_analysis 0 [get_ports scan_en]
read_spef @SPEF@
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Registers on port paths, as make clock-report takes them but without the
# scan ports, which carry no traffic in functional mode. With them, the first
# register of a chain sets the figure.
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} { lappend data_outputs $port }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
}

# Arrival midway between early and late at each register clock pin, SRAMs left out
proc arrivals {label} {
  global port_registers
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set all   {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      lappend all $arrival
      if {[dict exists $port_registers [get_full_name $cell]]} { lappend ports [get_full_name $cell] $arrival }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set off 0.0
    set farthest none
    foreach {register arrival} $ports {
      if {abs($arrival - $mean) > abs($off)} {
        set off [expr {$arrival - $mean}]
        set farthest $register
      }
    }
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set at_pin [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
    puts "PSF clock $label $name [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] $off $at_pin [llength $ports] $farthest"
  }
}
arrivals ideal

# Early and late arrival at each output
if {@OUTPUTS@} {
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
}

# The flow's port drivers
read_sdc @DRIVERS@
arrivals driver
puts "PSF done"
"""


def openroad(work, name, script, timeout=3600):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as handle:
            done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", path],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise FigureError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise FigureError(f"openroad ran past {timeout} s on {path}")
    lines = [line.split()[1:] for line in open(log) if line.startswith("PSF ")]
    if done.returncode or ["done"] not in lines:
        errors = [line.strip()[:200] for line in open(log) if line.startswith("Error")]
        raise FigureError(f"openroad ended without its figures (exit {done.returncode}), see {log}: {'; '.join(errors[:2])}")
    return lines, open(log).read()


@once
def libraries(work, config=os.path.join(ROOT, "flow", "config.mk")):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise FigureError("FLOW_HOME is not set, so the corner libraries are not known")
    done = subprocess.run(["make", "--no-print-directory", "-f", os.path.join(home, "Makefile"),
                           f"DESIGN_CONFIG={os.path.abspath(config)}", f"WORK_HOME={work}/flow",
                           "print-SLOW_LIB_FILES", "print-FAST_LIB_FILES"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    found = dict(re.findall(r"^(SLOW|FAST)_LIB_FILES: (.+)$", done.stdout, re.M))
    if done.returncode or set(found) != {"SLOW", "FAST"}:
        raise FigureError(f"ORFS gave no library lists: {done.stdout.strip()[-300:]}")
    files = {"slow": found["SLOW"].split(), "fast": found["FAST"].split()}
    files["typical"] = [name.replace("_SS_", "_TT_") for name in files["slow"]]
    for name in sum(files.values(), []):
        need(name)
    return files


@once
def layout_session(odb, work):
    lines, _ = openroad(work, "layout", LAYOUT_TCL.replace("@ODB@", need(odb)))
    found = collections.defaultdict(list)
    for words in lines:
        found[words[0]].append(words[1:])
    return found


@once
def timing_session(odb, spef, sdc, views_sdc, work, corner):
    drivers = os.path.join(work, "drivers.sdc")
    with open(drivers, "w") as handle:
        handle.writelines(line for line in open(need(sdc)) if line.startswith("set_driving_cell "))
    script = TIMING_TCL
    for key, value in (("@LIBRARIES@", " ".join(libraries(work)[corner])), ("@ODB@", need(odb)),
                       ("@SDC@", need(views_sdc)), ("@SPEF@", need(spef)),
                       ("@OUTPUTS@", "1" if corner == "fast" else "0"), ("@DRIVERS@", drivers)):
        script = script.replace(key, value)
    lines, log = openroad(work, f"timing_{corner}", script)
    incomplete = log.count("STA-1652")
    if incomplete:
        print(f"integration_figures: warning: {corner}: the SPEF leaves nets without their inner nodes "
              f"({incomplete} STA-1652 messages); figures on those nets are not valid", file=sys.stderr)
    clocks = {(words[1], words[2]): [int(words[3])] + [float(value) for value in words[4:9]] + [int(words[9]) // 2, words[10]]
              for words in lines if words[0] == "clock"}
    outputs = {}
    for words in (words for words in lines if words[0] == "output"):
        if "none" in words[2:]:
            raise FigureError(f"{corner}: no timed path reaches {words[1]}")
        outputs[words[1]] = [float(value) for value in words[2:]]
    return clocks, outputs


def layout(paths, work):
    return layout_session(paths["odb"], work)


def timing(paths, work, corner):
    return timing_session(paths["odb"], paths["spef"], paths["sdc"], paths["views_sdc"], work, corner)


@once
def nominal_volts(work, corner):
    path = libraries(work)[corner][0]
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read(200000)
    found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not found:
        raise FigureError(f"{path} states no nom_voltage")
    return float(found[1])


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

@once
def signoff_report(folder):
    return json.load(open(need(os.path.join(folder, "report.json"))))


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        owners = [check for check, found in report["checks"].items() if found["status"] == "error"]
        raise FigureError(f"report.json holds no figure {name}" + (f"; checks ended in error: {', '.join(owners)}" if owners else ""))
    return value


def check_item(report, check, item):
    found = report["checks"].get(check)
    if not found:
        raise FigureError(f"report.json holds no check {check}")
    for entry in found["items"]:
        if entry["name"] == item:
            if entry["status"] == "error":
                raise FigureError(f"{check}/{item} ended in error: {entry['text'][:160]}")
            return entry["text"]
    errors = [entry["text"][:160] for entry in found["items"] if entry["status"] == "error"]
    raise FigureError(f"{check} holds no item {item}" + (f"; it ended in error: {errors[0]}" if errors else ""))


# ----------------------------------------------------------------------------
# Printing
# ----------------------------------------------------------------------------

class Notes:
    def __init__(self):
        self.missing = []

    def section(self, title, function):
        print(f"\n{title}")
        try:
            function()
        except (FigureError, OSError, ValueError, KeyError, IndexError) as error:
            self.missing.append(title)
            text = error if isinstance(error, FigureError) else f"{type(error).__name__}: {error}"
            print(f"  NOT MEASURED: {text}")

    @staticmethod
    def row(label, value):
        print(f"  {label:<46} {value}")

    @staticmethod
    def table(header, rows):
        rows = [[str(value) for value in row] for row in [header, *rows]]
        widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
        numeric = [all(re.fullmatch(r"[-+]?[\d,.]+", row[i]) for row in rows[1:]) for i in range(len(header))]
        for row in rows:
            print("  " + "  ".join(value.rjust(width) if right else value.ljust(width)
                                   for value, width, right in zip(row, widths, numeric)).rstrip())


def buses(names):
    """Bus bits as ranges: imp_data[74:0] for 75 names."""
    bits, plain = collections.defaultdict(list), []
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found:
            bits[found[1]].append(int(found[2]))
        else:
            plain.append(name)
    ranges = []
    for base, indices in sorted(bits.items()):
        indices.sort()
        first = last = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == last + 1:
                last = index
                continue
            ranges.append(f"{base}[{last}:{first}]" if last != first else f"{base}[{first}]")
            first = last = index
    return ", ".join(ranges + sorted(plain))


def span(values, digits=3):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if abs(high - low) < EPSILON else f"{low:.{digits}f} to {high:.{digits}f}"


# ----------------------------------------------------------------------------
# Figures by section
# ----------------------------------------------------------------------------

def design(notes, paths, work):
    found = manifest(paths["manifest"])
    notes.row("Build folder", paths["build"])
    notes.row("Run and commit of the views", f"run {found['Run']}, commit {found['Commit']}")
    notes.row("Sign-off folder", paths["signoff"])


def views_contents(notes, paths, work):
    cells = collections.Counter(kind_of(master) for master in netlist(paths["netlist"]).values())
    physical = collections.Counter(kind_of(master) for master in netlist(paths["physical"]).values())
    notes.row("Netlist, standard cells", f"{cells['standard']:,}")
    notes.row("Netlist, SRAMs", f"{cells['SRAM']:,}")
    for kind in ("tap", "decap", "filler"):
        if cells[kind]:
            raise FigureError(f"the netlist holds {cells[kind]} {kind} cells")
        notes.row(f"Physical netlist, {kind} cells added", f"{physical[kind]:,}")
    if physical["standard"] != cells["standard"] or physical["SRAM"] != cells["SRAM"]:
        raise FigureError("the two netlists differ in their logic cells")


def timing_views(notes, paths, work):
    for corner in ("slow", "fast"):
        view = liberty(paths[corner])
        notes.row(f"View {corner}, conditions", f"{view['voltage']:g} V, {view['temperature']:g} C")
        notes.row(f"View {corner}, area um2", f"{view['area']:,.0f}")
        notes.row(f"View {corner}, power and limit groups", ", ".join(view["extras"]) or "none")
        kinds = collections.defaultdict(list)
        for name, pin in view["pins"].items():
            arcs = []
            for arc in pin["arcs"]:
                index = next(iter(arc["tables"].values()))[0]
                arcs.append(f"{arc['type']}" + (f" over {index[0]:g} to {index[-1]:g} fF" if index else ""))
            kinds[(pin["direction"], ", ".join(sorted(arcs)) or "none")].append(name)
        notes.table(("Direction", "Arcs, scalar unless a load range is given", "Pins", "Names"),
                    [(direction, arcs, len(names), buses(names)) for (direction, arcs), names in sorted(kinds.items())])
        notes.row(f"View {corner}, capacitance fF", ", ".join(f"{name} {view['pins'][name]['capacitance']:.2f}"
                                                             for name in ("clk", "cfg_clk", "scan_en", "VDD", "VSS")))


def output_arcs(notes, paths, work):
    view = liberty(paths["fast"])
    _, arrivals = timing(paths, work, "fast")
    rows, worst = [], None
    for label, prefix in OUTPUT_GROUPS:
        found = []
        for name, (early_rise, early_fall, late_rise, late_fall) in arrivals.items():
            if not name.startswith(prefix):
                continue
            arc = arc_of(view["pins"][name], "rising_edge", paths["fast"])
            rise, fall = at_load(arc, "cell_rise", OUTPUT_LOAD_FF), at_load(arc, "cell_fall", OUTPUT_LOAD_FF)
            gap = max(rise - early_rise, fall - early_fall)
            edge = "rise" if rise - early_rise >= fall - early_fall else "fall"
            arc_value, early, late = (rise, early_rise, late_rise) if edge == "rise" else (fall, early_fall, late_fall)
            found.append((gap, name, edge, arc_value, early, late))
        if not found:
            raise FigureError(f"no output of {label} was timed")
        gap, name, edge, arc_value, early, late = max(found)
        rows.append((label, len(found), name, edge, f"{arc_value:.1f}", f"{early:.1f}", f"{late:.1f}", f"{gap:+.1f}"))
        if prefix != "scan_out":
            worst = max(worst or found[0], max(found))
    if len(arrivals) != sum(row[1] for row in rows):
        raise FigureError("outputs of no group: " + buses(name for name in arrivals
                                                         if not name.startswith(tuple(prefix for _, prefix in OUTPUT_GROUPS))))
    notes.table(("Outputs", "Count", "Largest gap at", "Edge", "Arc ps", "Early ps", "Late ps", "Arc - early"), rows)
    notes.row("Largest gap, outputs but scan_out", f"{worst[0]:.1f} ps at {worst[1]}")


def outline(notes, paths, work):
    found = layout(paths, work)
    size, _, _ = lef(paths["lef"])
    die, core = [float(value) for value in found["die"][0]], [float(value) for value in found["core"][0]]
    site = [float(value) for value in found["site"][0][:2]]
    if any(abs(a - b) > EPSILON for a, b in zip(size, die[2:])):
        raise FigureError(f"the LEF size {size} is not the database's die {die}")
    notes.row("Die um", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} ({(die[2] - die[0]) * (die[3] - die[1]):,.0f} um2)")
    notes.row("Core um", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}")
    notes.row("Core inside the outline um", span([core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]))
    notes.row("Site width, row height um", f"{site[0]:.3f}, {site[1]:.3f}; {found['site'][0][2]} rows")
    notes.row("Width in sites", f"{size[0] / site[0]:.2f}")
    for layer, axis, origin, step, count in found["tracks"]:
        notes.row(f"Tracks {layer} in {axis.lower()} um", f"{float(origin):.3f} + {float(step):.3f} n, {count} tracks")


def tracks(paths, work):
    grids = {(words[0], words[1]): (float(words[2]), float(words[3])) for words in layout(paths, work)["tracks"]}
    return grids[("M5", "X")], grids[("M6", "Y")]


def pin_groups(notes, paths, work):
    pins = signal_pins(paths["lef"])
    rows, placed = [], set()
    for label, pattern in PIN_GROUPS:
        members = [pin for name, pin in pins.items() if re.fullmatch(pattern, name)]
        if not members:
            raise FigureError(f"no pin of {label}")
        placed |= {pin["name"] for pin in members}
        positions = sorted(pin["position"] for pin in members)
        where = ", ".join(f"{value:.3f}" for value in positions) if len(positions) <= 3 else span(positions)
        rows.append((label, len(members), "/".join(sorted({pin["edge"] for pin in members})),
                     "/".join(sorted({pin["layer"] for pin in members})), where))
    if stray := sorted(set(pins) - placed):
        raise FigureError(f"pins of no group: {', '.join(stray[:5])}")
    notes.table(("Pins", "Count", "Edge", "Layer", "Position um"), rows)
    for layer in sorted({pin["layer"] for pin in pins.values()}):
        on_layer = [pin for pin in pins.values() if pin["layer"] == layer]
        notes.row(f"{layer} pins, width along the edge and depth um",
                  f"{span([pin['wide'] for pin in on_layer])}, {span([pin['deep'] for pin in on_layer])}")
    passing = sorted(pin["position"] for name, pin in pins.items() if name.startswith("fret_in_"))
    notes.row("Pass-through pin spacing um", ", ".join(f"{gap:.3f}" for gap in sorted({round(b - a, 3) for a, b in zip(passing, passing[1:])})))
    (x_origin, x_step), (y_origin, y_step) = tracks(paths, work)
    for layer, origin, step in (("M5", x_origin, x_step), ("M6", y_origin, y_step)):
        on_layer = [pin for pin in pins.values() if pin["layer"] == layer]
        on_track = sum(abs((pin["position"] - origin) / step - round((pin["position"] - origin) / step)) < 0.01 for pin in on_layer)
        notes.row(f"{layer} pins on the {layer} tracks", f"{on_track} of {len(on_layer)}")


def abutment(notes, paths, work):
    pins = signal_pins(paths["lef"])
    size, _, _ = lef(paths["lef"])
    pairs = [(name, "fret_out_" + name[len("fret_in_"):]) for name in pins if name.startswith("fret_in_")]
    level = sum(abs(pins[a]["position"] - pins[b]["position"]) < EPSILON and pins[a]["layer"] == pins[b]["layer"]
                for a, b in pairs if b in pins)
    notes.row("Pass-through pairs at the same height", f"{level} of {len(pairs)}")
    (_, step), _ = tracks(paths, work)
    offsets = [(copy * size[0]) % step for copy in range(1, 5)]
    offsets = [0.0 if min(value, step - value) < EPSILON else value for value in offsets]
    notes.row("Width over the M5 pitch", f"{size[0] / step:.3f} tracks")
    notes.row("M5 offset of abutted copies 1 to 4 um", ", ".join(f"{value:.3f}" for value in offsets))


def blockages(notes, paths, work):
    size, pins, blocked = lef(paths["lef"])
    whole = [layer for layer, boxes in blocked.items()
             if any(box[0] < EPSILON and box[1] < EPSILON and abs(box[2] - size[0]) < EPSILON
                    and abs(box[3] - size[1]) < EPSILON for box in boxes)]
    notes.row("Blocked over the whole outline", ", ".join(whole))
    notes.row("Blocked in part", ", ".join(layer for layer in blocked if layer not in whole) or "none")
    routing = layout(paths, work)["routing"][0]
    notes.row("Routing layers not blocked", ", ".join(layer for layer in routing if layer not in blocked) or "none")
    counts = collections.Counter((pin["layer"], pin["edge"]) for pin in signal_pins(paths["lef"]).values())
    notes.row("Signal pins by layer and edge", ", ".join(f"{layer} {edge} {count}" for (layer, edge), count in sorted(counts.items())))
    for name in ("VDD", "VSS"):
        layers = collections.Counter(layer for layer, _ in pins[name]["rects"])
        notes.row(f"{name} shapes", ", ".join(f"{count} on {layer}" for layer, count in layers.items()))
    cells, supply, signal = (float(value) for value in layout(paths, work)["inset"][0])
    notes.row("Cells, least distance to the outline um", f"{cells:.3f}")
    notes.row("Supply wires, least distance to the outline um", f"{supply:.3f}")
    notes.row("Signal wire centers, least distance um", f"{signal:.3f}")


def clock_arrival(notes, paths, work):
    rows, farthest_rows = [], []
    for label, corner in CORNERS:
        clocks = timing(paths, work, corner)[0]
        for clock in ("clk", "cfg_clk"):
            if ("ideal", clock) not in clocks or ("driver", clock) not in clocks:
                raise FigureError(f"{corner}: no arrivals of {clock}")
            count, low, mean, high, off, at_pin, ports, farthest = clocks[("ideal", clock)]
            driven = clocks[("driver", clock)]
            rows.append((clock, label, f"{count:,}", f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{high - low:.1f}",
                         f"{off:+.1f}", f"{driven[2]:.1f}", f"{driven[2] - mean:.1f}", f"{driven[5] - at_pin:.1f}"))
            farthest_rows.append((clock, label, ports, farthest.replace("\\", "")))
    notes.table(("Clock", "Corner", "Registers", "Min", "Mean", "Max", "Skew", "Port off", "Mean, driver",
                 "Difference", "At the pin"), rows)
    for clock, label, ports, farthest in farthest_rows:
        notes.row(f"{clock} {label}, farthest of {ports} port registers", farthest)
    for corner in ("slow", "fast"):
        view = liberty(paths[corner])
        for clock in ("clk", "cfg_clk"):
            pin = view["pins"][clock]
            low = arc_of(pin, "min_clock_tree_path", paths[corner])["tables"]["cell_rise"][1][0]
            high = arc_of(pin, "max_clock_tree_path", paths[corner])["tables"]["cell_rise"][1][0]
            notes.row(f"View {corner}, clock tree path of {clock}, rise ps", f"{low:.1f} to {high:.1f}")
    flops = [words for words in layout(paths, work)["flop"] if words[1] == "cfg_clk"]
    if not flops:
        raise FigureError("no register on cfg_clk")
    notes.row("cfg_clk registers, x and y um", f"{span([float(w[3]) for w in flops], 1)}, {span([float(w[4]) for w in flops], 1)}")


def pass_through(notes, paths, work):
    slow, fast = liberty(paths["slow"]), liberty(paths["fast"])
    period = period_ps(paths["sdc"], "clk")
    receiving = [view["pins"][name]["capacitance"] for view in (slow, fast) for name in view["pins"] if name.startswith("fret_in_")]
    sending = [name for name in slow["pins"] if name.startswith("fret_out_")]
    receivers = [name for name in slow["pins"] if name.startswith("fret_in_")]
    low_load, high_load = min(receiving), max(receiving)
    notes.row("Receiving pins, capacitance fF", f"{low_load:.2f} to {high_load:.2f}")
    latest = max((max(at_load(arc_of(slow["pins"][name], "rising_edge", paths["slow"]), table, high_load)
                      for table in ("cell_rise", "cell_fall")), name) for name in sending)
    setup = max((max(arc_of(slow["pins"][name], "setup_rising", paths["slow"])["tables"][table][1][0]
                     for table in ("rise_constraint", "fall_constraint")), name) for name in receivers)
    hold_load = max(low_load, arc_of(fast["pins"][sending[0]], "rising_edge", paths["fast"])["tables"]["cell_rise"][0][0])
    earliest = min((min(at_load(arc_of(fast["pins"][name], "rising_edge", paths["fast"]), table, hold_load)
                        for table in ("cell_rise", "cell_fall")), name) for name in sending)
    hold = max((max(arc_of(fast["pins"][name], "hold_rising", paths["fast"])["tables"][table][1][0]
                    for table in ("rise_constraint", "fall_constraint")), name) for name in receivers)
    notes.table(("Check", "Corner", "Load fF", "Clock to fret_out ps", "Constraint of fret_in ps", "Margin ps"), [
        ("Setup", "SS", f"{high_load:.2f}", f"{latest[0]:.1f} ({latest[1]})", f"{setup[0]:.1f} ({setup[1]})",
         f"{period - latest[0] - setup[0]:.1f}"),
        ("Hold", "FF", f"{hold_load:.2f}", f"{earliest[0]:.1f} ({earliest[1]})", f"{hold[0]:.1f} ({hold[1]})",
         f"{earliest[0] - hold[0]:.1f}")])
    notes.row("Period of clk ps", f"{period:.1f}")
    flops = layout(paths, work)["flop"]
    for prefix in ("u_fret.stage1_", "u_fret.stage2_", "u_fret.out_"):
        found = [float(words[3]) for words in flops if words[0].replace("\\", "").startswith(prefix)]
        notes.row(f"Registers {prefix}*", f"{len(found)}" + (f", x {span(found, 1)} um" if found else ""))


def supply_pins(notes, paths, work):
    _, pins, _ = lef(paths["lef"])
    for name in ("VDD", "VSS"):
        boxes = sorted(box for _, box in pins[name]["rects"])
        centers = [(box[0] + box[2]) / 2 for box in boxes]
        pitches = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
        notes.row(f"{name} straps", f"{len(boxes)} on {'/'.join(sorted({layer for layer, _ in pins[name]['rects']}))}, "
                  f"width {span([box[2] - box[0] for box in boxes])} um, pitch {', '.join(f'{p:.3f}' for p in sorted(pitches))} um")
        notes.row(f"{name} strap centers x um", f"{centers[0]:.3f} to {centers[-1]:.3f}")
        notes.row(f"{name} strap extent y um", f"{span([box[1] for box in boxes])} to {span([box[3] for box in boxes])}")


def drops(report):
    found = {}
    for net in ("VDD", "VSS"):
        text = check_item(report, "ir", f"drop/{net}")
        match = re.fullmatch(r"([\d.eE+-]+) % \(at most ([\d.]+)\), ([\d.eE+-]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
        if not match:
            raise FigureError(f"cannot read the drop of {net}: {text}")
        found[net] = (float(match[1]), float(match[2]), float(match[3]), match[4], float(match[5]), float(match[6]))
    return found


def power_corner(report, work):
    text = check_item(report, "power", "total")
    match = re.search(r"corner (\w+)$", text)
    corners = dict(CORNERS)
    if not match or match[1] not in corners:
        raise FigureError(f"cannot read the corner of the power run: {text}")
    return text.split(" on the ", 1)[-1], nominal_volts(work, corners[match[1]])


def drop_budget(notes, paths, work):
    report = signoff_report(paths["signoff"])
    masters = netlist(paths["netlist"])
    _, volts = power_corner(report, work)
    notes.row("Supply V", f"{volts:.2f}")
    for net, (share, limit, millivolts, where, x, y) in drops(report).items():
        notes.row(f"{net}, limit", f"{limit:g}% ({limit * volts * 10:.1f} mV)")
        notes.row(f"{net}, macro, feed points to cells", f"{share:.2f}% ({millivolts:.1f} mV)")
        notes.row(f"{net}, left for the chip network", f"{limit - share:.2f}% ({limit * volts * 10 - millivolts:.1f} mV)")
        notes.row(f"{net}, worst point", f"{where} ({masters.get(where, 'not in the netlist')}) at x {x:g}, y {y:g} um")


def power(notes, paths, work):
    report = signoff_report(paths["signoff"])
    total, macros = figure(report, "power_mw"), figure(report, "macro_power_mw")
    run, volts = power_corner(report, work)
    added = tomllib.load(open(need(os.path.join(ROOT, "signoff", "psf.limits.toml")), "rb"))["power"]["macro_mw"]["fakeram_256x64"]
    count = collections.Counter(kind_of(master) for master in netlist(paths["netlist"]).values())["SRAM"]
    notes.row("Workload", run)
    notes.row("Macro mW", f"{total:.1f}, {total / volts:.0f} mA at {volts:.2f} V")
    notes.row("SRAMs, all mW", f"{macros:.1f}")
    notes.row("SRAMs, typical view mW", f"{macros - count * added:.1f}")
    notes.row("SRAMs, added from the specification mW", f"{added:g} for each of {count}")


def scan_chains(notes, paths, work):
    found = layout(paths, work)
    flops = found["flop"]
    clock_of = collections.defaultdict(set)
    for name, clock, chain, _, _ in flops:
        if chain != "-":
            clock_of[int(chain)].add(clock)
    rows = []
    for chain, start, length, inversions in found["chain"]:
        rows.append((chain, "/".join(sorted(clock_of[int(chain)])), start, f"scan_out[{chain}]", length,
                     "yes" if int(inversions) % 2 else "no"))
    notes.table(("Chain", "Clock", "Input", "Output", "Length", "Output inverted"), rows)
    longest = max(int(row[4]) for row in rows)
    notes.row("Full load", f"{longest} cycles, {longest * SHIFT_PERIOD_NS / 1000:.2f} us at {SHIFT_PERIOD_NS:g} ns")
    off = sorted(name.replace("\\", "") for name, _, chain, _, _ in flops if chain == "-")
    notes.row("Flip-flops on no chain", f"{len(off)} of {len(flops)}: " + ", ".join(off[:6]))


def signoff_summary(notes, paths, work):
    report = signoff_report(paths["signoff"])
    statuses = collections.Counter(check["status"] for check in report["checks"].values())
    notes.row("Verdict", f"SIGNOFF {report['verdict']}, " + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())))
    for check in ("setup", "hold"):
        slacks = {(mode, corner): figure(report, f"{check}_slack_{mode}_{corner}_ns") * 1000
                  for mode in MODES for corner, _ in CORNERS}
        worst = min(slacks.values())
        where = " and ".join(f"{mode} {corner}" for (mode, corner), value in slacks.items() if value - worst < 0.05)
        notes.row(f"Worst {check} slack ps", f"{worst:+.1f} ({where})")
    drc, lvs = report["checks"]["drc"], report["checks"]["lvs"]
    if "error" in (drc["status"], lvs["status"]):
        raise FigureError("the drc or lvs check ended in error")
    notes.row("DRC and LVS", f"{drc['status']}, {lvs['status']}")
    notes.row("DRC windows", next((re.sub(r"^the deck ran on ", "", note).split(";")[0] for note in drc["notes"]
                                   if note.startswith("the deck ran on")), "every window of the die"))
    stock = next((note for note in drc["notes"] if "stock blocks break too" in note), None)
    notes.row("DRC markers not judged", re.sub(r" that stock.*", "", stock) if stock else "none")
    for note in sorted(set(drc["notes"] + lvs["notes"])):
        if note.startswith(("black boxes", "asap7 has no LVS deck")):
            notes.row("DRC and LVS note", note)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", help="build folder, holding flow/ and handoff/")
    parser.add_argument("--signoff", help="sign-off output folder (default BUILD/signoff/psf)")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--work", help="folder for the OpenROAD scripts and logs (default a temporary one)")
    args = parser.parse_args()

    results = os.path.join(os.path.abspath(args.build), "flow", "results", "asap7", "psf", args.variant)
    handoff = os.path.join(os.path.abspath(args.build), "handoff")
    paths = {"odb": os.path.join(results, "6_final.odb"), "spef": os.path.join(results, "6_final.spef"),
             "sdc": os.path.join(results, "6_final.sdc"), "views_sdc": os.path.join(results, "psf_views.sdc"),
             "lef": os.path.join(handoff, "psf.lef"), "slow": os.path.join(handoff, "psf_slow.lib"),
             "fast": os.path.join(handoff, "psf_fast.lib"), "netlist": os.path.join(handoff, "psf.v"),
             "physical": os.path.join(handoff, "psf_physical.v"), "manifest": os.path.join(handoff, "psf_manifest.txt"),
             "signoff": os.path.abspath(args.signoff or os.path.join(args.build, "signoff", "psf")),
             "build": os.path.abspath(args.build)}
    notes = Notes()
    sections = (
        ("1 Design, the run", design),
        ("2.1 Contents, netlists", views_contents),
        ("2.2 Timing views, table Liberty views", timing_views),
        ("2.2 Timing views, output arc against early arrival at FF and 10 fF", output_arcs),
        ("3.1 Outline and orientation, table Outline", outline),
        ("3.2 Pins, table Pin groups", pin_groups),
        ("3.3 Abutment", abutment),
        ("3.4 Blockages and halo, table Layers of the abstract", blockages),
        ("5.2 Insertion delay and skew, table Clock arrival at the registers (ps)", clock_arrival),
        ("7 Pass-Through Bus, table Abutted pass-through", pass_through),
        ("8.1 Supply pins and feed points", supply_pins),
        ("8.2 Drop budget, table IR-drop budget at TT", drop_budget),
        ("8.2 Drop budget, table Power at TT", power),
        ("9 Scan, table Scan chains", scan_chains),
        ("11 Estimates, Limits and Open Items, sign-off", signoff_summary),
    )
    with tempfile.TemporaryDirectory(prefix="integration_figures.") as scratch:
        work = os.path.abspath(args.work or scratch)
        os.makedirs(work, exist_ok=True)
        for title, function in sections:
            notes.section(title, lambda: function(notes, paths, work))

    if notes.missing:
        print(f"\nintegration_figures: not measured: {'; '.join(notes.missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
