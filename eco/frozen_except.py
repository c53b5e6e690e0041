#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py  Frozen exceptions of the ECO from its edit report
# ----------------------------------------------------------------------------
"""Write the except list of the [frozen] table in signoff/psf_eco.toml from
the gates that eco/eco.tcl removed and the registers that it added, as the
edit report 5_0_eco_edit.rpt lists them."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("report", help="5_0_eco_edit.rpt of the eco variant")
    parser.add_argument("--toml", default="signoff/psf_eco.toml")
    args = parser.parse_args()

    removed, registers = [], []
    with open(args.report) as handle:
        for line in handle:
            found = re.match(r"^remove (\S+) \S+$", line)
            if found:
                removed.append(found.group(1).replace("\\", ""))
            found = re.match(r"^add (\S+) SDFH\S+$", line)
            if found:
                registers.append(found.group(1).replace("\\", ""))
    if not removed or not registers:
        print(f"frozen_except: FAILED: {args.report} lists no removed gate or no added register")
        return 1

    lines = ["except = [",
             "  # Clock sinks that the new registers add to the tree",
             *[f'  "{name}",' for name in sorted(registers)],
             "  # Gates of the old read multiplexer of u_csr_cdc.read_data[15:0], removed",
             *[f'  "{name}",' for name in sorted(removed)],
             "]"]
    with open(args.toml) as handle:
        text = handle.read()
    updated, count = re.subn(r"^except = \[.*?^\]$|^except = \[\]$", "\n".join(lines), text, flags=re.M | re.S)
    if count != 1:
        print(f"frozen_except: FAILED: {args.toml} has {count} except lists, not one")
        return 1
    with open(args.toml, "w") as handle:
        handle.write(updated)
    print(f"frozen_except: {len(registers)} clock sinks and {len(removed)} removed gates in {args.toml}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
