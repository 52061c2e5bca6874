#!/usr/bin/env python3
"""Share of each threshold flavour among the kit cells of a netlist, against the SLVT limit."""
import re
import sys

netlist, slvt_max = sys.argv[1], float(sys.argv[2])
counts = {"L": 0, "R": 0, "SL": 0}
cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s")
unknown = set()
with open(netlist) as handle:
    for line in handle:
        match = cell.match(line)
        if not match:
            continue
        if match.group(2) in counts:
            counts[match.group(2)] += 1
        else:
            unknown.add(match.group(0).strip())

total = sum(counts.values())
for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * counts[flavour] / total if total else 0.0
    print(f"{name:5} {counts[flavour]:7d} {share:5.1f}%")

# no kit cell, or a flavour we don't know, is a failure rather than 0%
if total == 0:
    print(f"no kit cell found in {netlist}", file=sys.stderr)
    sys.exit(1)
if unknown:
    print(f"cells of no known flavour: {', '.join(sorted(unknown))}", file=sys.stderr)
    sys.exit(1)

slvt = 100.0 * counts["SL"] / total
print(f"SLVT share {slvt:.1f}% of {total} cells, limit {slvt_max:g}%")
if slvt > slvt_max:
    print(f"SLVT share {slvt:.1f}% is over {slvt_max:g}%", file=sys.stderr)
    sys.exit(1)
