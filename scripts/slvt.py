#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt.py  SLVT share of the standard cells
# ----------------------------------------------------------------------------
"""Count the standard cells of a psf database or netlist by Vt flavour (the
cell name ends in _ASAP7_75t_SL, _L or _R) and fail when SLVT cells are more
than 25% of them.

A database is listed by scripts/list_cells.tcl in openroad, and every cell
must be placed. Macros, tap cells, fillers and decaps are left out, both by
their LEF class and by name, so the share is over the cells that carry
logic."""

import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LOGIC_CLASSES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
MACROS = {"fakeram_256x64"}


class CheckError(Exception):
    pass


def database_cells(odb, listing, timeout):
    environment = dict(os.environ, ODB=odb, LIST=listing)
    script = os.path.join(ROOT, "scripts", "list_cells.tcl")
    if os.path.exists(listing):
        os.remove(listing)
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                              env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {timeout} s")
    if done.returncode:
        tail = "\n".join(done.stdout.strip().splitlines()[-10:])
        raise CheckError(f"openroad failed (exit {done.returncode})\n{tail}")
    cells, unplaced, ended = [], [], False
    with open(listing) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif len(fields) == 5 and fields[0] == "cell":
                _, name, master, kind, status = fields
                if kind == "BLOCK" or master in MACROS:
                    continue
                if kind not in LOGIC_CLASSES or PHYSICAL.match(master):
                    continue
                if status == "NONE":
                    unplaced.append(name)
                cells.append(master)
            else:
                raise CheckError(f"cannot read the listing line: {line.strip()[:120]}")
    if not ended:
        raise CheckError(f"{listing} is cut off")
    if unplaced:
        raise CheckError(f"{len(unplaced)} cells are not placed, e.g. {unplaced[0]}")
    return cells


def netlist_cells(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    cells = []
    for statement in text.split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if found and found.group(1) not in keywords:
            master = found.group(1)
            if master in MACROS or PHYSICAL.match(master):
                continue
            cells.append(master)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent (default 25)")
    parser.add_argument("--list", default=os.path.join(ROOT, "build", "checks", "slvt", "cells.tsv"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.design):
            raise CheckError(f"{args.design} does not exist")
        if args.design.endswith(".odb"):
            os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
            cells = database_cells(args.design, args.list, args.timeout)
        else:
            cells = netlist_cells(args.design)
        if not cells:
            raise CheckError(f"{args.design} holds no standard cell")
        counts = collections.Counter()
        strangers = collections.Counter()
        for master in cells:
            found = FLAVOUR.search(master)
            if found:
                counts[found.group(1)] += 1
            else:
                strangers[master] += 1
        if strangers:
            raise CheckError("cells of no known Vt flavour: " + " ".join(sorted(strangers)[:5]))
    except CheckError as error:
        print(f"FAIL slvt: {error}")
        return 1
    except (OSError, ValueError) as error:
        print(f"FAIL slvt: {type(error).__name__}: {error}")
        return 1

    total = sum(counts.values())
    print(f"Vt mix of {args.design}, {total} standard cells")
    print()
    print(f"{'flavour':<9}{'cells':>8}{'share':>9}")
    for flavour, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        if counts[flavour] or flavour != "SRAM":
            print(f"{label:<9}{counts[flavour]:>8}{100 * counts[flavour] / total:>8.2f}%")
    share = 100 * counts["SL"] / total
    print()
    print(f"slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL slvt: SLVT cells are {share:.2f}% of the standard cells, over the limit of {args.limit:g}%")
        return 1
    print(f"PASS slvt: SLVT cells are {share:.2f}% of the standard cells, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
