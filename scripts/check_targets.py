#!/usr/bin/env python3
"""Targets of a finished level that sign-off does not judge: utilization, channels, clock tree,
scan chains and lockup latches, and the SLVT share."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "verify"))
from open_items import open_item  # noqa: E402

TILE_UTILIZATION_PCT = 68.0
# the floorplan check's window around the planned utilization
UTILIZATION_WINDOW_PCT = 8.0
CHANNEL_MAX_UM = 12.0
CHAIN_SPREAD_PCT = 2.0
SLVT_MAX_PCT = 28.0
NOT_CELLS = ("FILLER", "DECAP", "TAPCELL")
# the core clocks, whose skew the tree builder bounds
SKEW_CLOCKS = ("clk", "axi_clk")


class Findings:
    def __init__(self):
        self.rows = []

    def add(self, item, measured, target, passed):
        self.rows.append((item, measured, target, "pass" if passed else "FAIL"))

    def fail(self, item, reason):
        self.rows.append((item, reason, "", "FAIL"))

    def report(self, title, level, pending):
        """Prints the rows; a failed item that the open-item list names (key LEVEL-ITEM, in lower case
        with dashes) is shown as open with the list's reason."""
        print(title)
        width = max(len(row[0]) for row in self.rows)
        failed = 0
        opened = []
        for item, measured, target, verdict in self.rows:
            if verdict == "FAIL" and item != "input":
                key = f"{level}-" + re.sub(r"[^a-z0-9]+", "-", item.lower()).strip("-")
                reason = open_item(pending, key)
                if reason is not None:
                    verdict = "OPEN"
                    opened.append(f"{key}: {reason}")
            failed += verdict == "FAIL"
            print(f"  {item:<{width}}  {measured:<28} {target:<24} {verdict}")
        for line in opened:
            print(f"  open item {line}")
        if failed:
            print(f"TARGETS FAIL ({failed} of {len(self.rows)} items)")
        elif opened:
            print(f"TARGETS OPEN ({len(opened)} items listed as open)")
        else:
            print("TARGETS PASS")
        return 1 if failed else 0


def need(path):
    if not path or not Path(path).exists():
        raise FileNotFoundError(path)
    return Path(path)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = need(path).read_text()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes["site " + name] = (float(width), float(height))
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = need(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1), re.M):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return units, rows, components


def is_cell(master):
    return not master.startswith(NOT_CELLS)


def vt_counts(components):
    counts = {"R": 0, "L": 0, "SL": 0, "other": 0}
    for _, master, *_ in components:
        if not is_cell(master):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        counts[match.group(1) if match else "other"] += 1
    return counts


def check_utilization(findings, units, rows, components, sizes):
    core = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if "site " + site not in sizes:
            raise KeyError(f"no LEF size for site {site}")
        site_width, site_height = sizes["site " + site]
        core += int(count_x) * int(count_y) * site_width * site_height
    used = 0.0
    for _, master, *_ in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise KeyError(f"no LEF size for {master}")
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core
    low, high = TILE_UTILIZATION_PCT - UTILIZATION_WINDOW_PCT, TILE_UTILIZATION_PCT + UTILIZATION_WINDOW_PCT
    findings.add("tile utilization", f"{utilization:.1f}% ({used:.0f} of {core:.0f} um2)",
                 f"{TILE_UTILIZATION_PCT:.0f}% +- {UTILIZATION_WINDOW_PCT:.0f}", low <= utilization <= high)


def check_slvt(findings, label, counts):
    total = counts["R"] + counts["L"] + counts["SL"] + counts["other"]
    if total == 0:
        findings.fail(f"SLVT share, {label}", "no cells counted")
        return
    share = 100.0 * counts["SL"] / total
    findings.add(f"SLVT share, {label}", f"{share:.1f}% of {total} cells", f"at most {SLVT_MAX_PCT:.0f}%",
                 share <= SLVT_MAX_PCT)


def check_channels(findings, components, sizes, block):
    if block not in sizes:
        raise KeyError(f"no LEF size for {block}")
    width, height = sizes[block]
    tiles = sorted((x, y, name) for name, master, x, y, _ in components if master == block)
    if len(tiles) != 8:
        findings.fail("tile channels", f"{len(tiles)} {block} instances placed, expected 8")
        return
    gaps = []
    for x, y, name in tiles:
        beside = [(other_x - (x + width), other_name) for other_x, other_y, other_name in tiles
                  if other_x > x and abs(other_y - y) < height]
        if beside:
            gaps.append((min(beside)[0], name, min(beside)[1]))
    if len(gaps) != 6:
        findings.fail("tile channels", f"{len(gaps)} channels between tiles in a row, expected 6")
        return
    widest = max(gaps)
    narrowest = min(gaps)
    findings.add("tile channels", f"{narrowest[0]:.3f} to {widest[0]:.3f} um ({len(gaps)})",
                 f"above 0, at most {CHANNEL_MAX_UM:.0f} um", narrowest[0] > 0 and widest[0] <= CHANNEL_MAX_UM)


def check_chains(findings, summary_path, chains):
    summary = json.loads(need(summary_path).read_text())
    entries = summary["chains"]
    errors = [entry for entry in entries if entry.get("error")]
    if len(entries) != chains or errors:
        findings.fail("scan chains", f"{len(entries)} traced, {len(errors)} broken, expected {chains}")
        return
    lengths = [entry["length"] for entry in entries]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    findings.add("scan chain lengths", f"{min(lengths)} to {max(lengths)}, {spread:.2f}%",
                 f"within {CHAIN_SPREAD_PCT:.0f}%", spread <= CHAIN_SPREAD_PCT)
    findings.add("scan flops on a chain", f"{summary['scan_flops'] - summary['off_chain_count']} of {summary['scan_flops']}",
                 "every one", summary["off_chain_count"] == 0)
    crossings = [crossing for entry in entries for crossing in entry["crossings"]]
    bare = [crossing for crossing in crossings if not crossing["latch"]]
    domains = sorted({crossing["from_domain"] for crossing in crossings} | {crossing["to_domain"] for crossing in crossings})
    findings.add("lockup latches", f"{len(crossings) - len(bare)} of {len(crossings)} crossings",
                 "one at every crossing", not bare)
    for crossing in bare[:5]:
        print(f"  no lockup latch: {crossing['from']} ({crossing['from_domain']}) -> {crossing['to']} ({crossing['to_domain']})")
    print(f"  clock domains seen on the chains: {', '.join(domains)}")


def read_clock_report(path):
    """Latency range and its spread for each clock, from report_clock_latency in a clock or flat timing report."""
    text = need(path).read_text()
    if "CLOCK REPORT END" not in text and "FLAT REPORT END" not in text:
        raise ValueError(f"{path}: the report did not finish")
    clocks = {}
    for name, body in re.findall(r"^Clock (\S+)\nrise -> rise\n(.*?)(?=^fall -> fall)", text, re.S | re.M):
        latency = re.search(r"^\s*([\d.-]+)\s+([\d.-]+)\s+latency\s*$", body, re.M)
        skew = re.search(r"^\s*([\d.-]+)\s+skew\s*$", body, re.M)
        if not latency or not skew:
            raise ValueError(f"{path}: clock {name} has no latency or skew line")
        clocks[name] = (float(latency.group(1)), float(latency.group(2)), float(skew.group(1)))
    if not clocks:
        raise ValueError(f"{path}: no clock latency section")
    return clocks


def check_clock(findings, corner, path, max_skew):
    """Skew of the core clocks against the tree's setting; TCK's is reported only."""
    clocks = read_clock_report(path)
    if "clk" not in clocks:
        raise ValueError(f"{path}: no latency of clk")
    for name, (earliest, latest, skew) in clocks.items():
        if name in SKEW_CLOCKS:
            findings.add(f"clock {name} skew, {corner}", f"{skew:.1f} ps", f"at most {max_skew:.0f} ps (flow setting)",
                         skew <= max_skew)
        else:
            findings.add(f"clock {name} skew, {corner}", f"{skew:.1f} ps", "reported, no target", True)
        findings.add(f"clock {name} insertion, {corner}", f"{earliest:.1f} to {latest:.1f} ps", "reported, no target", True)


def check_clock_slew_limit(findings, sdc_files):
    limited = []
    for path in sdc_files:
        for line in need(path).read_text().splitlines():
            if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                limited.append(f"{path}: {line.strip()}")
    if limited:
        findings.fail("clock-path slew", f"limited in the SDC but not measured here: {limited[0]}")
    else:
        findings.add("clock-path slew", "no set_max_transition -clock_path", "measured only where set", True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--tile-def", help="final DEF of the tile, for the top's total")
    parser.add_argument("--chains", required=True, help="chains.json of the level's scan flush")
    parser.add_argument("--clock-report", nargs="*", default=[],
                        help="CORNER=REPORT of verify/clock_report.tcl or verify/flat_timing.tcl")
    parser.add_argument("--settings", required=True, help="the level's flow settings, for clock_max_skew")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--pending", help="open-item list; a row LEVEL-ITEM turns that item's miss into an open one")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        sizes = lef_sizes(arguments.lef)
        units, rows, components = read_def(arguments.def_file)
        counts = vt_counts(components)
        if arguments.level == "tile":
            check_utilization(findings, units, rows, components, sizes)
            check_slvt(findings, "tile", counts)
        else:
            check_channels(findings, components, sizes, "dr_tile")
            check_slvt(findings, "top's own cells", counts)
            if not arguments.tile_def:
                findings.fail("SLVT share, all levels", "no tile DEF given")
            else:
                tile_counts = vt_counts(read_def(arguments.tile_def)[2])
                tiles = sum(1 for _, master, *_ in components if master == "dr_tile")
                check_slvt(findings, f"top and {tiles} tiles",
                           {key: counts[key] + tiles * tile_counts[key] for key in counts})
        check_chains(findings, arguments.chains, 4 if arguments.level == "tile" else 32)

        setting = re.search(r"^set clock_max_skew\s+([\d.]+)", need(arguments.settings).read_text(), re.M)
        if not setting:
            raise ValueError(f"{arguments.settings}: no clock_max_skew")
        if not arguments.clock_report:
            findings.fail("clock skew and insertion", "no clock report given")
        for item in arguments.clock_report:
            corner, path = item.split("=", 1)
            check_clock(findings, corner, path, float(setting.group(1)))
        check_clock_slew_limit(findings, arguments.sdc)
    except (FileNotFoundError, KeyError, ValueError) as error:
        findings.fail("input", f"cannot run: {error}")
    return findings.report(f"targets of the {arguments.level} from {arguments.def_file}", arguments.level,
                           arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
