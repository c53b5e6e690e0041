#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_balance.py  Worst slacks of the four filter stages
# ----------------------------------------------------------------------------
"""Judge the balance of the filter pipeline: the worst setup slacks of its
four stages must lie within 80 ps of each other.

The stage groups are the D pins of these flip-flops, by their RTL names:
  stage 1   u_filterK ... stage1_*
  stage 2   u_filterK ... stage2_*
  stage 3   u_filterK ... stage3_*
  stage 4   u_fifoK ... entry*   (the pair FIFO entries)
(u_filter and u_fifo inside a generate block count as well).

The slacks come either from scripts/stage_slack.tcl, run here in openroad
on a database with the functional SDC at SS (with a SPEF, or with
parasitics estimated from placement), or from an existing report given
with --report. A report is the output of stage_slack.tcl or the sta.tsv
that signoff writes for a mode and corner (build/signoff/NAME/timing/func/
CORNER/sta.tsv), whose setup rows list every endpoint. With --rtl-json the
flip-flops are named as the RTL declares them (scripts/register_names.py).

Every group must have endpoints, all of them constrained. A flip-flop whose
D pin is a constant has no path and is only reported."""

import argparse
import os
import re
import subprocess
import sys

import register_names
import reuse

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PS = 80.0
FILTER = r"(?:^|[./])(?:u_filter\d+|\w+\[\d+\][./]u_filter)[./](?:.*[./])?"
FIFO = r"(?:^|[./])(?:u_fifo\d+|\w+\[\d+\][./]u_fifo)[./](?:.*[./])?"
GROUPS = (
    (1, re.compile(FILTER + "stage1_")),
    (2, re.compile(FILTER + "stage2_")),
    (3, re.compile(FILTER + "stage3_")),
    (4, re.compile(FIFO + "entry")),
)


class CheckError(Exception):
    pass


def run_openroad(args, report):
    environment = dict(os.environ, ODB=args.odb, SDC=" ".join(args.sdc), REPORT=report,
                       SPEF=args.spef or "", PROPAGATED="1" if args.propagated else "0")
    script = os.path.join(ROOT, "scripts", "stage_slack.tcl")
    if os.path.exists(report):
        os.remove(report)
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                              env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {args.timeout} s")
    with open(report + ".log", "w") as handle:
        handle.write(done.stdout)
    if done.returncode:
        tail = "\n".join(line for line in done.stdout.strip().splitlines() if "WARNING" not in line)[-1500:]
        raise CheckError(f"openroad failed (exit {done.returncode}), see {report}.log\n{tail}")


def read_report(path):
    """[(instance, slack in ps or None)] from either kind of report."""
    endpoints, ended, kind = [], False, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            if text == "end":
                ended = True
                continue
            fields = text.split("\t") if "\t" in text else text.split()
            if fields[0] == "endpoint" and len(fields) == 3:
                kind = kind or "own"
                value = fields[2] if fields[2] in ("unconstrained", "constant") else float(fields[2])
                endpoints.append((fields[1], value))
            elif "\t" in text:
                # signoff's facts: only setup rows at a register's D pin are read
                kind = kind or "signoff"
                if fields[0] == "slack" and len(fields) >= 6 and fields[1] == "max":
                    found = re.match(r"^(.*)/D$", fields[5])
                    if found:
                        endpoints.append((found.group(1), float(fields[4]) * 1000.0))
            else:
                raise CheckError(f"cannot read line {number} of {path}: {text[:120]}")
    if not ended:
        raise CheckError(f"{path} is cut off (no end line)")
    return endpoints, kind


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to time")
    source.add_argument("--report", help="existing report to judge")
    parser.add_argument("--sdc", nargs="+", default=[os.path.join(ROOT, "flow", "constraints", "psf_func.sdc")])
    parser.add_argument("--spef", help="parasitics of the database (default: estimated from placement)")
    parser.add_argument("--propagated", action="store_true", help="the database has a clock tree")
    parser.add_argument("--rtl-json", help="RTL JSON of latency.py --rtl, for the RTL names of flip-flops")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "stage_balance", "endpoints.txt"))
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest spread in ps (default 80)")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        if args.odb:
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            inputs = [args.odb, *args.sdc, *([args.spef] if args.spef else []), os.path.abspath(__file__),
                      os.path.join(ROOT, "scripts", "stage_slack.tcl")]
            settings = f"propagated={int(args.propagated)}"
            if reuse.fresh(args.out, inputs, settings):
                print(f"note: {args.out} is newer than its inputs and was reused")
            else:
                run_openroad(args, args.out)
                reuse.record(args.out, inputs, settings)
            report = args.out
        else:
            report = args.report
        if not os.path.exists(report):
            raise CheckError(f"{report} does not exist")
        endpoints, kind = read_report(report)
        aliases = register_names.Aliases()
        if args.rtl_json:
            if not os.path.exists(args.rtl_json):
                raise CheckError(f"{args.rtl_json} does not exist; run the RTL latency check first")
            aliases.load(args.rtl_json, "psf")
    except CheckError as error:
        print(f"FAIL stage-balance: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL stage-balance: {type(error).__name__}: {error}")
        return 1

    groups = {stage: [] for stage, _ in GROUPS}
    unconstrained = {stage: [] for stage, _ in GROUPS}
    constant = {stage: [] for stage, _ in GROUPS}
    for instance, slack in endpoints:
        name = aliases.canonical(instance)
        for stage, pattern in GROUPS:
            if pattern.search(name):
                if slack == "unconstrained":
                    unconstrained[stage].append(name)
                elif slack == "constant":
                    constant[stage].append(name)
                else:
                    groups[stage].append((slack, name))
                break

    print(f"filter stage balance from {report} ({kind} report, {len(endpoints)} endpoints)")
    if args.odb:
        parasitics = f"parasitics from {args.spef}" if args.spef else "parasitics estimated from placement"
        clocks = "propagated clocks" if args.propagated else "ideal clocks"
        print(f"timed at SS on {args.odb} with {parasitics} and {clocks}")
    print()
    print(f"{'stage':<7}{'endpoints':>10}{'worst_ps':>11}  endpoint")
    failures, worst = [], {}
    for stage, _ in GROUPS:
        if not groups[stage]:
            print(f"{stage:<7}{0:>10}{'-':>11}")
            failures.append(f"stage {stage} has no endpoint")
            continue
        slack, name = min(groups[stage])
        worst[stage] = slack
        print(f"{stage:<7}{len(groups[stage]):>10}{slack:>11.1f}  {name}")
        if unconstrained[stage]:
            failures.append(f"stage {stage} has {len(unconstrained[stage])} unconstrained endpoints, e.g. {unconstrained[stage][0]}")
    print()
    for stage, names in constant.items():
        if names:
            print(f"note: stage {stage} has {len(names)} flip-flops with a constant D pin, which are not timed, e.g. {names[0]}")
    if len(worst) == len(GROUPS):
        spread = max(worst.values()) - min(worst.values())
        print(f"stage_spread_ps {spread:.1f}")
        if spread > args.limit:
            failures.append(f"the worst stage slacks spread over {spread:.1f} ps, more than the limit of {args.limit:g} ps")
    if failures:
        for failure in failures:
            print(f"FAIL stage-balance: {failure}")
        return 1
    print(f"PASS stage-balance: the four stages' worst slacks lie within {spread:.1f} ps (limit {args.limit:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
