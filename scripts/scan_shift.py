#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ----------------------------------------------------------------------------
"""Shift a pseudo-random pattern through every scan chain of a psf netlist
in Icarus Verilog and check that it comes out intact.

Each chain is first traced in the netlist, from scan_out[k] back through
buffers, inverters and the SI pins of scan flip-flops to scan_in[k]. That
gives its length and its polarity: every QN output and every inverter on
the way inverts the stream (an SDFHx flip-flop has only QN). The netlist is
then simulated with scan_en = 1 and both clocks at the 10 ns shift period,
each scan_in[k] driven with its own random stream for the longest chain
plus 128 cycles. The flip-flops start unknown, so the first known bit on
scan_out[k] gives the simulated length. A chain passes when the simulated
length equals the traced one and every later bit equals the bit shifted in
that many cycles before, inverted where the traced polarity says so.

A chain that is not stitched (scan_out[k] tied off or not reached from
scan_in[k]) fails."""

import argparse
import json
import os
import subprocess
import sys

import cell_models
import latency

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "scripts", "scan_tb.sv")
MARGIN = 128


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def cell_role(kind):
    base = kind.split("_ASAP7_75t_")[0]
    if base.startswith(("SDFH", "SDFL")):
        return "scan"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def trace_chains(json_path, top, count):
    with open(json_path) as handle:
        module = json.load(handle)["modules"][top]
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)
    ports = module["ports"]
    for port in ("scan_in", "scan_out"):
        if port not in ports or len(ports[port]["bits"]) < count:
            raise CheckError(f"the netlist has no {port}[{count - 1}:0]")
    inputs = {bit: index for index, bit in enumerate(ports["scan_in"]["bits"]) if isinstance(bit, int)}

    chains = []
    for index in range(count):
        bit = ports["scan_out"]["bits"][index]
        flops, inversions, problem = [], 0, None
        seen = set()
        while True:
            if not isinstance(bit, int):
                problem = f"meets the constant {bit} after {len(flops)} flip-flops"
                break
            if bit in inputs:
                if inputs[bit] != index:
                    problem = f"reaches scan_in[{inputs[bit]}] instead of scan_in[{index}] after {len(flops)} flip-flops"
                break
            if bit not in drivers:
                problem = f"meets an undriven net after {len(flops)} flip-flops"
                break
            name, port = drivers[bit]
            if name in seen:
                problem = f"loops back to {name}"
                break
            seen.add(name)
            cell = module["cells"][name]
            role = cell_role(cell["type"])
            inputs_of = [p for p, d in cell["port_directions"].items() if d == "input"]
            if role == "scan":
                flops.append(name)
                if port == "QN":
                    inversions += 1
                bit = cell["connections"]["SI"][0]
            elif role in ("buffer", "inverter") and len(inputs_of) == 1:
                if role == "inverter":
                    inversions += 1
                bit = cell["connections"][inputs_of[0]][0]
            else:
                problem = f"passes through {name} ({cell['type']}), which is neither a scan flip-flop nor a buffer"
                break
        if not flops and problem is None:
            problem = "holds no scan flip-flop"
        chains.append({"index": index, "flops": list(reversed(flops)), "polarity": inversions % 2, "problem": problem})
    return chains


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist, model, work, cycles, timeout):
    files = cell_models.write_models(os.path.join(work, "cells")) + [model, netlist]
    binary = os.path.join(work, "scan_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    steps = [
        (["iverilog", "-g2012", "-s", "scan_tb", "-o", binary, f"-I{os.path.dirname(TESTBENCH)}", TESTBENCH, *files],
         "compile", "iverilog"),
        (["vvp", "-n", binary, f"+cycles={cycles}"], "run", "vvp"),
    ]
    for command, name, what in steps:
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{what} is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} ran past {timeout} s")
        log = os.path.join(work, f"{name}.log")
        with open(log, "w") as handle:
            handle.write(done.stdout)
        if done.returncode:
            tail = "\n".join(done.stdout.strip().splitlines()[-20:])
            raise CheckError(f"{what} failed (exit {done.returncode}), see {log}\n{tail}")
    return done.stdout


def read_waves(output, cycles, width):
    applied, observed, done = [], [], False
    for line in output.splitlines():
        if not line.startswith("SCAN"):
            continue
        words = line.split()
        if words[1] == "done":
            done = True
            continue
        if len(words) != 4 or not words[1].isdigit() or int(words[1]) != len(applied):
            raise CheckError(f"cannot read the simulator line: {line}")
        applied.append(words[2][::-1][:width])
        observed.append(words[3][::-1][:width])
    if not done or len(applied) != cycles:
        raise CheckError(f"the simulation ended after {len(applied)} of {cycles} cycles")
    return applied, observed


def judge_chain(chain, applied, observed):
    """(simulated length, problem or None); bit t on scan_out is scan_in from t - (length - 1) cycles."""
    index = chain["index"]
    stream_in = [word[index] for word in applied]
    stream_out = [word[index] for word in observed]
    known = next((t for t, value in enumerate(stream_out) if value in "01"), None)
    if known is None:
        return None, "scan_out stays unknown"
    length = known + 1
    for t in range(known, len(stream_out)):
        source = stream_in[t - known]
        if source not in "01":
            return length, f"scan_in is unknown in cycle {t - known}"
        expected = str(int(source) ^ chain["polarity"])
        if stream_out[t] != expected:
            return length, f"bit {t - known} comes out as {stream_out[t]}, expected {expected}"
    if len(stream_out) - known < MARGIN:
        return length, f"only {len(stream_out) - known} bits came out"
    return length, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="gate-level netlist with stitched chains")
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "fakeram_256x64.v"), help="SRAM model")
    parser.add_argument("--chains", type=int, default=8, help="number of chains (default 8)")
    parser.add_argument("--top", default="psf")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool")
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        if not os.path.exists(args.model):
            raise CheckError(f"SRAM model {args.model} does not exist")
        json_path = os.path.join(args.work, "netlist.json")
        latency.elaborate_netlist(args.netlist, args.top, json_path, args.timeout)
        chains = trace_chains(json_path, args.top, args.chains)
        broken = [chain for chain in chains if chain["problem"]]
        longest = max((len(chain["flops"]) for chain in chains), default=0)
        results = {}
        if len(broken) < len(chains):
            cycles = longest + MARGIN
            output = simulate(args.netlist, args.model, args.work, cycles, args.timeout)
            applied, observed = read_waves(output, cycles, args.chains)
            results = {chain["index"]: judge_chain(chain, applied, observed) for chain in chains if not chain["problem"]}
    except (CheckError, latency.CheckError, cell_models.ModelError) as error:
        print(f"FAIL scan-shift: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan-shift: {type(error).__name__}: {error}")
        return 1

    print(f"scan shift of {args.netlist}, {args.chains} chains")
    print()
    print(f"{'chain':<7}{'traced':>8}{'simulated':>11}{'inverted':>10}  result")
    failures = []
    for chain in chains:
        index = chain["index"]
        traced = len(chain["flops"])
        if chain["problem"]:
            print(f"{index:<7}{traced:>8}{'-':>11}{'-':>10}  not traced")
            failures.append(f"chain {index}: the trace back from scan_out[{index}] {chain['problem']}")
            continue
        simulated, problem = results[index]
        if problem is None and simulated != traced:
            problem = f"{simulated} flip-flops simulated against {traced} traced"
        inverted = "yes" if chain["polarity"] else "no"
        print(f"{index:<7}{traced:>8}{simulated if simulated else '-':>11}{inverted:>10}  {'intact' if problem is None else 'broken'}")
        if problem:
            failures.append(f"chain {index}: {problem}")
    print()
    if results:
        print(f"note: {longest + MARGIN} shift cycles simulated")
    if failures:
        for failure in failures:
            print(f"FAIL scan-shift: {failure}")
        print(f"FAIL scan-shift: the pattern is lost in {len(failures)} of {args.chains} chains")
        return 1
    print(f"PASS scan-shift: the pattern passes intact through all {args.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
