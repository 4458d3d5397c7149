#!/usr/bin/env python3
"""Cell count, flops and threshold-voltage mix of a synthesized netlist, from the synthesis cell report."""
import re
import sys

SLVT_SHARE_MAX = 28.0

counts = {}
for line in open(sys.argv[1]):
    found = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(R|L|SL)|\S+)\s*$", line)
    if found and not found[2].endswith("cells"):
        counts[found[2]] = counts.get(found[2], 0) + int(found[1])

cells = sum(counts.values())
flavour = {"R": 0, "L": 0, "SL": 0}
for name, count in counts.items():
    suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
    if suffix:
        flavour[suffix[1]] += count
flops = sum(count for name, count in counts.items() if re.match(r"(DFF|SDF)", name))
scan_twins = sum(count for name, count in counts.items() if name.startswith("DFFHQN"))
macros = cells - sum(flavour.values())

print(f"cells {cells}")
print(f"flops {flops} (DFFHQN with a scan twin: {scan_twins})")
print(f"macros and other cells {macros}")
for tag, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{name} {flavour[tag]} {100.0 * flavour[tag] / max(cells, 1):.1f}%")
slvt = 100.0 * flavour["SL"] / max(cells, 1)
if slvt > SLVT_SHARE_MAX:
    print(f"FAIL: SLVT on {slvt:.1f}% of cells, over {SLVT_SHARE_MAX:.0f}%")
    sys.exit(1)
