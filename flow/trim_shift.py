#!/usr/bin/env python3
"""Shift of each register's clock arrival between two lists of make trim-arrivals, grouped by
the trim buffers that came into its clock path between them (cells named PREFIX*, default
clock_trim), and the kind of cell that feeds them. Usage: trim_shift.py BEFORE AFTER [PREFIX]"""
import collections
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) not in (2, 3):
                sys.exit(f"{path}:{number}: unparsed line")
            arrivals[fields[0]] = (float(fields[1]), fields[2].split(",") if len(fields) == 3 else [])
    if not arrivals:
        sys.exit(f"{path}: no register")
    return arrivals


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    before, after = load(sys.argv[1]), load(sys.argv[2])
    prefix = sys.argv[3] if len(sys.argv) == 4 else "clock_trim"
    missing = set(before) ^ set(after)
    if missing:
        sys.exit(f"{len(missing)} registers in one list only, such as {sorted(missing)[0]}")
    groups = collections.defaultdict(list)
    for pin, (time, chain) in after.items():
        old = set(before[pin][1])
        new = [i for i, cell in enumerate(chain) if cell.split(":")[0].startswith(prefix) and cell not in old]
        cells = "+".join(chain[i].split(":")[1].replace("sg13g2_", "") for i in new) or "none"
        feeder = chain[new[-1] + 1].split(":")[1].replace("sg13g2_", "") if new and new[-1] + 1 < len(chain) else "-"
        groups[(cells, feeder)].append((time - before[pin][0], time))
    print(f"{'new trim cells':24s} {'fed by':16s} {'registers':>9s} {'mean':>7s} {'min':>7s} {'max':>7s} {'latest':>7s}")
    for (cells, feeder), rows in sorted(groups.items()):
        shifts = [row[0] for row in rows]
        print(f"{cells:24s} {feeder:16s} {len(rows):9d} {statistics.mean(shifts):7.3f} {min(shifts):7.3f} "
              f"{max(shifts):7.3f} {max(row[1] for row in rows):7.3f}")


main()
