#!/usr/bin/env python3
"""Summary of the top's flat timing, one report for each mode and corner."""

import argparse
import math
import re
import sys
from pathlib import Path

from open_items import open_item

# cells that carry no timing: fill, taps and decaps
NO_TIMING = re.compile(r"^(FILLER|TAPCELL|DECAP)")
EXPECTED_BLOCKS = 8
CHECKS = ("setup", "hold")


def negative(value):
    """True for a slack below zero, including one that the report rounds to -0.00."""
    return math.copysign(1, value) < 0


def read_report(path):
    """Figures of one report, and what kept it from being read in full."""
    problems = []
    if not Path(path).exists():
        return None, [f"{path}: not written"]
    text = Path(path).read_text()
    if "FLAT REPORT END" not in text:
        problems.append(f"{path}: the session did not finish")
    for line in text.splitlines():
        if line.startswith(("Error", "[ERROR")):
            problems.append(f"{path}: {line.strip()}")
        match = re.search(r"STA-0198\].*?: (\S+) is neither a module nor a library cell", line)
        if match and not NO_TIMING.match(match.group(1)):
            problems.append(f"{path}: {match.group(1)} has no timing model")
    figures = {"blocks": None, "checks": {}, "edges": {}, "endpoints": {"setup": [], "hold": []}, "lists": {}}
    for line in text.splitlines():
        words = line.split()
        if not line.startswith("FLAT ") or line.startswith("FLAT REPORT END"):
            continue
        try:
            if line.startswith("FLAT BLOCKS"):
                figures["blocks"] = int(words[2])
            elif len(words) == 10 and words[4] == "wns":
                figures["checks"][words[3]] = (float(words[5]), float(words[7]), int(words[9]))
            elif len(words) == 8 and words[3] == "block":
                figures["edges"][(words[4], words[5])] = None if words[7] == "none" else float(words[7])
            elif len(words) == 7 and words[3] in CHECKS and words[4] == "endpoint":
                figures["endpoints"][words[3]].append((words[5], float(words[6])))
            elif len(words) == 10 and words[3] in CHECKS and words[4:10:2] == ["endpoints", "of", "cap"]:
                figures["lists"][words[3]] = (int(words[5]), int(words[7]), int(words[9]))
            else:
                raise ValueError
        except ValueError:
            problems.append(f"{path}: line not understood: {line.strip()}")
    if figures["blocks"] != EXPECTED_BLOCKS:
        problems.append(f"{path}: {figures['blocks']} tiles annotated, expected {EXPECTED_BLOCKS}")
    for check in CHECKS:
        if check not in figures["checks"]:
            problems.append(f"{path}: no {check} line")
            continue
        wns, _, failing = figures["checks"][check]
        endpoints = figures["endpoints"][check]
        if check not in figures["lists"]:
            problems.append(f"{path}: no list of the failing {check} endpoints")
            continue
        listed, counted, cap = figures["lists"][check]
        pins = [pin for pin, _ in endpoints]
        if len(endpoints) != listed or len(set(pins)) != len(pins):
            problems.append(f"{path}: {len(endpoints)} {check} endpoint lines ({len(set(pins))} pins), "
                            f"the list says {listed}")
        if counted != failing or listed > failing or (listed < failing and listed < cap):
            problems.append(f"{path}: {listed} {check} endpoints listed of {counted}, "
                            f"against {failing} failing and a cap of {cap}")
        if negative(wns) != (failing > 0) or not all(negative(slack) for _, slack in endpoints):
            problems.append(f"{path}: {check} WNS {wns} with {failing} failing endpoints, "
                            f"and the listed ones do not agree")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs="+", required=True, help="MODE_CORNER.rpt of verify/flat_timing.tcl")
    parser.add_argument("--top", required=True, help="folder of the top's netlist and parasitics")
    parser.add_argument("--tile", required=True, help="folder of the tile's netlist and parasitics")
    parser.add_argument("--pending", help="open-item list, read for each miss's key "
                        "(flat-timing-CHECK-MODE-CORNER-PIN, flat-timing-edge-TILE-SIDE)")
    arguments = parser.parse_args()

    problems = []
    for level, folder in (("dr_top", arguments.top), ("dr_tile", arguments.tile)):
        log = Path(folder) / "parasitics.log"
        match = re.search(r"^PARASITICS WRITTEN (extracted|estimated) (\S+)", log.read_text() if log.exists() else "", re.M)
        if not match:
            problems.append(f"{log}: no parasitics written")
            continue
        source = "routed, parasitics extracted" if match.group(1) == "extracted" else \
            "not routed, parasitics estimated from the placement"
        print(f"{level} from {match.group(2)} ({source})")
    misses = []
    unnamed = {}
    rows = []
    shift_edges = None
    for path in arguments.reports:
        mode, corner = Path(path).stem.split("_")
        figures, found = read_report(path)
        problems += found
        if figures is None:
            continue
        setup = figures["checks"].get("setup")
        hold = figures["checks"].get("hold")
        rows.append((mode, corner, setup, hold))
        for check, values in (("setup", setup), ("hold", hold)):
            if not values or values[2] == 0:
                continue
            misses.append((None, f"{check} in {mode} at {corner}: WNS {values[0]:.1f} ps, TNS {values[1]:.1f} ps, "
                                 f"{values[2]} endpoints"))
            for pin, slack in figures["endpoints"][check]:
                misses.append((f"flat-timing-{check}-{mode}-{corner}-{pin}", f"  {slack:.1f} ps at {pin}"))
            # The endpoints beyond the report's cap are not named, so no open item can cover them
            beyond = values[2] - len(figures["endpoints"][check])
            if beyond > 0:
                key = f"flat-timing-{check}-{mode}-{corner}-({beyond} more)"
                unnamed[key] = beyond
                misses.append((key, f"  {beyond} more endpoints beyond the report's list"))
        if mode == "shift" and corner == "FF":
            shift_edges = figures["edges"]

    print()
    print(f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} "
          f"{'hold WNS':>9} {'hold TNS':>11} {'failing':>8}")
    for mode, corner, setup, hold in rows:
        def cells(values):
            return ("-", "-", "-") if not values else (f"{values[0]:.1f}", f"{values[1]:.1f}", str(values[2]))
        print(f"{mode:<8} {corner:<6} {cells(setup)[0]:>10} {cells(setup)[1]:>11} {cells(setup)[2]:>8} "
              f"{cells(hold)[0]:>9} {cells(hold)[1]:>11} {cells(hold)[2]:>8}")
    print("(ps; failing = endpoints with negative slack)")

    print()
    sides = ("scan_in", "scan_out", "data_in", "data_out")
    if not shift_edges:
        problems.append("no shift-mode report at FF with the hold across the tiles' edges")
    else:
        print("hold at FF in shift mode through each tile's pins (ps; data = every other pin but the clock)")
        print(f"{'tile':<10}" + "".join(f"{side:>10}" for side in sides))
        tiles = sorted({block for block, _ in shift_edges}, key=lambda name: int(name.rsplit("_", 1)[1]))
        if len(tiles) != EXPECTED_BLOCKS:
            problems.append(f"shift hold reported for {len(tiles)} tiles, expected {EXPECTED_BLOCKS}")
        for tile in tiles:
            values = [shift_edges.get((tile, side), "missing") for side in sides]
            print(f"{tile:<10}" + "".join(f"{'none' if value is None else value if value == 'missing' else f'{value:.1f}':>10}"
                                         for value in values))
            for side, value in zip(sides, values):
                if value == "missing" or (value is None and side.startswith("scan")):
                    problems.append(f"no shift hold path through {tile}/{side}")
                elif value is not None and value < 0:
                    misses.append((f"flat-timing-edge-{tile}-{side}",
                                   f"shift hold through {tile}/{side} at FF: {value:.1f} ps"))

    print()
    for line in problems:
        print(f"  cannot judge: {line}")
    # Each miss stands open only under a row of its own key; one miss without a row fails the check
    keys = [key for key, _ in misses if key is not None]
    reasons = {key: None if key in unnamed else open_item(arguments.pending, key) for key in keys}
    for key, line in misses:
        if key is None:
            print(f"  {line}")
        else:
            status = "never open" if key in unnamed else "not in the open items" if reasons[key] is None else "open item"
            print(f"  {line} ({status}: {key})")
    if problems:
        print(f"FLAT TIMING FAIL ({len(problems)} inputs not read in full)")
        return 1
    if not keys:
        print("FLAT TIMING PASS")
        return 0
    count = len(keys) - len(unnamed) + sum(unnamed.values())
    unlisted = [key for key in keys if reasons[key] is None]
    if unlisted:
        print(f"FLAT TIMING FAIL ({count} misses, not in the open items: {', '.join(unlisted)})")
        return 1
    listed = sorted(set(reasons.values()))
    print(f"FLAT TIMING OPEN ({len(keys)} misses, each listed in the open items: {' / '.join(listed)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
