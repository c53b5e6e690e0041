#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_excerpt.py  Worst setup and hold path of each mode and corner
# ----------------------------------------------------------------------------
"""Reads the setup and hold reports of a sign-off run (timing/MODE/CORNER/
setup.rpt and hold.rpt under the run's folder) and prints, for each mode,
corner and check, the path with the least slack: its path group, start,
end and slack in ps, as a reStructuredText table for a run record.

A report that is missing, or that holds no path with a slack, is an error:
the table is never printed with a gap.

    python3 scripts/timing_excerpt.py build/signoff/psf
"""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    """Every path of a report as (slack_ps, group, start, end)."""
    found = []
    start = end = group = None
    for line in report.read_text().splitlines():
        if match := START.match(line):
            start, end, group = match.group(1), None, None
        elif match := END.match(line):
            end = match.group(1)
        elif match := GROUP.match(line):
            group = match.group(1).strip()
        elif match := SLACK.match(line):
            if start is None or end is None or group is None:
                raise ValueError(f"{report}: slack line without a complete path header: {line.strip()}")
            found.append((float(match.group(1)) * 1000.0, group, start, end))
            start = end = group = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=pathlib.Path, help="folder of the sign-off run")
    args = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = args.run / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"timing_excerpt: {report} is missing")
                found = paths(report)
                if not found:
                    sys.exit(f"timing_excerpt: {report} holds no path with a slack")
                slack, group, start, end = min(found)
                rows.append((mode, corner, check, f"{slack:+.1f}", group, start, end))

    header = ("Mode", "Corner", "Check", "Slack ps", "Group", "Startpoint", "Endpoint")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
