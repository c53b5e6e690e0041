#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_sim.py  Four-state reset simulation in Icarus
# ----------------------------------------------------------------------------
"""Simulate psf from power-up in Icarus Verilog (four-state) and check that
no control output is unknown after reset.

Both clocks run, every other input is 0 (scan_en 0), and each reset is held
low for eight cycles of its own clock. From the cycle in which both resets
are high, imp_ready, csr_ack, lane0_valid and lane1_valid are sampled at
every falling core clock edge for 64 cycles. Any X or Z there fails. The
pass-through outputs (fret_out_*) have no reset and may stay unknown until
the bus is driven, and data outputs are not control outputs, so neither is
judged. The SRAM is the project's own model (model/fakeram_256x64.v), and a
netlist uses the kit's cell models (scripts/cell_models.py)."""

import argparse
import json
import os
import re
import subprocess
import sys

import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "scripts", "reset_tb.sv")
CONTROLS = ("imp_ready", "csr_ack", "lane0_valid", "lane1_valid")


class CheckError(Exception):
    pass


def run(command, log_path, timeout, what):
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(done.stdout)
    if done.returncode:
        tail = "\n".join(done.stdout.strip().splitlines()[-20:])
        raise CheckError(f"{what} failed (exit {done.returncode}), see {log_path}\n{tail}")
    return done.stdout


def sources(args, work):
    model = args.model
    if not os.path.exists(model):
        raise CheckError(f"SRAM model {model} does not exist")
    if args.netlist:
        if not os.path.exists(args.netlist):
            raise CheckError(f"netlist {args.netlist} does not exist")
        return cell_models.write_models(os.path.join(work, "cells")) + [model, args.netlist], []
    with open(args.design) as handle:
        design = json.load(handle)
    # Paths in design.json count from the project's root, as sign-off reads them.
    base = ROOT
    files = [os.path.join(base, name) for name in design["files"]]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise CheckError("RTL files missing: " + " ".join(missing))
    includes = [f"-I{os.path.join(base, name)}" for name in design.get("inc") or []]
    includes += [f"-D{name}" for name in design.get("defines") or []]
    # The clock gate wrapper instantiates a kit cell, so the RTL needs the cell models too.
    return cell_models.write_models(os.path.join(work, "cells")) + [model] + files, includes


def judge(output):
    counts, allowed, done = {}, None, None
    notes = []
    for line in output.splitlines():
        if not line.startswith("RESET"):
            if line.strip():
                notes.append(line.strip())
            continue
        words = line.split()
        if len(words) == 5 and words[1] == "control" and words[2] in CONTROLS:
            counts[words[2]] = (int(words[3]), int(words[4]))
        elif len(words) == 4 and words[1] == "allowed":
            allowed = int(words[3])
        elif len(words) == 3 and words[1] == "done":
            done = int(words[2])
        elif words[1:] == ["watchdog"]:
            raise CheckError("the testbench watchdog expired before the check window ended")
        else:
            raise CheckError(f"cannot read the simulator line: {line}")
    if done is None or allowed is None or set(counts) != set(CONTROLS):
        raise CheckError("the simulation ended without its summary")
    return counts, allowed, done, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL that design.json lists")
    source.add_argument("--netlist", help="simulate this gate-level netlist")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "fakeram_256x64.v"), help="SRAM model")
    parser.add_argument("--work", help="scratch folder (default build/checks/reset_sim/rtl or netlist)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for compile and for run")
    args = parser.parse_args()

    kind = "rtl" if args.rtl else "netlist"
    work = args.work or os.path.join(ROOT, "build", "checks", "reset_sim", kind)
    label = args.netlist if args.netlist else args.design
    try:
        os.makedirs(work, exist_ok=True)
        files, options = sources(args, work)
        binary = os.path.join(work, "reset_tb.vvp")
        if os.path.exists(binary):
            os.remove(binary)
        run(["iverilog", "-g2012", "-s", "reset_tb", "-o", binary, *options, f"-I{os.path.dirname(TESTBENCH)}", TESTBENCH, *files],
            os.path.join(work, "compile.log"), args.timeout, "iverilog")
        output = run(["vvp", "-n", binary], os.path.join(work, "run.log"), args.timeout, "vvp")
        counts, allowed, cycles, notes = judge(output)
    except (CheckError, cell_models.ModelError) as error:
        print(f"FAIL reset-sim {kind}: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reset-sim {kind}: {type(error).__name__}: {error}")
        return 1

    print(f"reset simulation of {label} ({kind}), {cycles} core cycles after both resets")
    print()
    print(f"{'output':<16}{'unknown':>9}{'first':>7}")
    failures = []
    for name in CONTROLS:
        count, first = counts[name]
        print(f"{name:<16}{count:>9}{first if count else '-':>7}")
        if count:
            failures.append(f"{name} is X/Z in {count} of {cycles} cycles after reset, first in cycle {first}")
    print()
    for note in notes[:10]:
        if not re.search(r"\$finish called", note):
            print(f"note: simulator printed: {note}")
    print(f"note: fret_out_valid was unknown in {allowed} cycles; the pass-through has no reset and is not judged")
    if failures:
        for failure in failures:
            print(f"FAIL reset-sim {kind}: {failure}")
        return 1
    print(f"PASS reset-sim {kind}: every control output is known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
