#!/usr/bin/env python3
"""Targets of a finished level that sign-off does not judge: utilization, channels, the clock tree's
slew and the skew between registers that exchange data, scan chains and lockup latches, and the SLVT
share."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "verify"))
from open_items import open_item  # noqa: E402

TILE_UTILIZATION_PCT = 68.0
UTILIZATION_WINDOW_PCT = 1.0
CHANNEL_MAX_UM = 12.0
CHAIN_SPREAD_PCT = 2.0
SLVT_MAX_PCT = 28.0
NOT_CELLS = ("FILLER", "DECAP", "TAPCELL")
# sign-off's clock-pin slew limit in ASAP7, held here at every corner unless the SDC sets a tighter one
CLOCK_SLEW_PS = 60.0
# classes of registers that exchange data, by level, as verify/clock_report.tcl names them
SKEW_CLASSES = {
    "tile": ("registers", "scan_chains"),
    "top": ("chain_links", "refit_bus", "control_bus", "scan_edges", "candidate_ports", "survivor_ports",
            "axi_registers"),
}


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
        widths = [max(len(row[column]) for row in self.rows) for column in range(3)]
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
            print(f"  {item:<{widths[0]}}  {measured:<{widths[1]}}  {target:<{widths[2]}}  {verdict}")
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
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(2), re.M):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} placed components of {section.group(1)}")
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


def core_area(rows, sizes):
    area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if "site " + site not in sizes:
            raise KeyError(f"no LEF size for site {site}")
        site_width, site_height = sizes["site " + site]
        area += int(count_x) * int(count_y) * site_width * site_height
    if area == 0:
        raise ValueError("no rows in the DEF")
    return area


def cell_area(components, sizes):
    area = 0.0
    for _, master, *_ in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise KeyError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return area


def check_utilization(findings, floorplan_path, final, sizes):
    """The planned utilization holds for the netlist that placement takes, with its scan flops, lockup
    latches and taps; the finished tile's is reported beside it."""
    _, rows, components = read_def(floorplan_path)
    core = core_area(rows, sizes)
    used = cell_area(components, sizes)
    utilization = 100.0 * used / core
    low, high = TILE_UTILIZATION_PCT - UTILIZATION_WINDOW_PCT, TILE_UTILIZATION_PCT + UTILIZATION_WINDOW_PCT
    findings.add("tile utilization", f"{utilization:.1f}% ({used:.0f} of {core:.0f} um2, {len(components)} cells)",
                 f"{TILE_UTILIZATION_PCT:.0f}% +- {UTILIZATION_WINDOW_PCT:.0f}", low <= utilization <= high)
    _, final_rows, final_components = final
    final_core = core_area(final_rows, sizes)
    final_used = cell_area(final_components, sizes)
    findings.add("tile utilization, finished", f"{100.0 * final_used / final_core:.1f}% ({final_used:.0f} of {final_core:.0f} um2)",
                 "reported, no target", True)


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
    """Session, latencies, slews and paths of one report of verify/clock_report.tcl."""
    text = need(path).read_text()
    session = re.search(r"^CLOCK SESSION (\S+) (\S+) (\S+) blocks (\d+)$", text, re.M)
    if not session:
        raise ValueError(f"{path}: no CLOCK SESSION line")
    if not re.search(r"^CLOCK REPORT END$", text, re.M):
        raise ValueError(f"{path}: the report did not finish")
    report = {"design": session.group(1), "mode": session.group(2), "corner": session.group(3), "path": path,
              "latency": {}, "slews": {}, "paths": {}}

    for name, body in re.findall(r"^Clock (\S+)\nrise -> rise\n(.*?)(?=^fall -> fall)", text, re.S | re.M):
        latency = re.search(r"^\s*([\d.-]+)\s+([\d.-]+)\s+latency\s*$", body, re.M)
        skew = re.search(r"^\s*([\d.-]+)\s+skew\s*$", body, re.M)
        if not latency or not skew:
            raise ValueError(f"{path}: clock {name} has no latency or skew line")
        report["latency"][name] = (float(latency.group(1)), float(latency.group(2)), float(skew.group(1)))
    if not report["latency"]:
        raise ValueError(f"{path}: no clock latency section")

    counts = {}
    for line in text.splitlines():
        if not line.startswith("CLOCK ") or line.startswith(("CLOCK SESSION", "CLOCK REPORT END")):
            continue
        fields = line.split()
        if fields[1] == "SLEW" and fields[2] == "PINS" and len(fields) == 4:
            counts["slew"] = int(fields[3])
        elif fields[1] == "SLEW" and len(fields) == 4:
            report["slews"][fields[2]] = float(fields[3])
        elif fields[1] == "PATHS" and len(fields) == 5:
            counts[(fields[2], fields[3])] = counts.get((fields[2], fields[3]), 0) + int(fields[4])
        elif fields[1] == "PATH" and len(fields) == 11:
            klass, check, endpoint, launch, capture = fields[2:7]
            launch_latency, capture_latency, crpr, slack = map(float, fields[7:11])
            report["paths"].setdefault((klass, check), []).append(
                (endpoint, launch, capture, capture_latency - launch_latency + crpr, slack))
        else:
            raise ValueError(f"{path}: cannot read '{line[:80]}'")
    if counts.get("slew") != len(report["slews"]) or not report["slews"]:
        raise ValueError(f"{path}: {len(report['slews'])} slew lines against a count of {counts.get('slew')}")
    for key, count in counts.items():
        if key != "slew" and count != len(report["paths"].get(key, [])):
            raise ValueError(f"{path}: {len(report['paths'].get(key, []))} {key[0]} {key[1]} paths against a count of {count}")
    return report


def clock_slew_limit(sdc_files):
    """Sign-off's limit, or a tighter one that the SDC sets on clock paths."""
    limit = CLOCK_SLEW_PS
    for path in sdc_files:
        for line in need(path).read_text().splitlines():
            if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                if not value:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                limit = min(limit, float(value.group(1)))
    return limit


def check_clock_slew(findings, report, limit):
    pins = report["slews"]
    over = sorted(((slew, pin) for pin, slew in pins.items() if slew > limit), reverse=True)
    worst_slew, worst_pin = max((slew, pin) for pin, slew in pins.items())
    findings.add(f"clock-pin slew, {report['mode']}, {report['corner']}",
                 f"{worst_slew:.1f} ps at {worst_pin}, {len(over)} of {len(pins)} pins over",
                 f"at most {limit:.0f} ps", not over)


def check_skew(findings, level, reports, corners):
    """Skew between registers that exchange data, against the margins of their own paths: a capture
    may come early by at most the smallest setup margin that a path of the class has with both clocks
    at the same time, and late by at most the smallest hold margin."""
    for klass in SKEW_CLASSES[level]:
        for corner in corners:
            paths = {}
            for report in reports:
                if report["corner"] == corner:
                    for check in ("setup", "hold"):
                        paths.setdefault(check, []).extend(report["paths"].get((klass, check), []))
            label = f"skew, {klass.replace('_', ' ')}, {corner}"
            if not paths.get("setup") or not paths.get("hold"):
                findings.fail(label, "no paths of the class timed")
                continue
            setup_margin = min(slack - skew for *_, skew, slack in paths["setup"])
            hold_margin = min(slack + skew for *_, skew, slack in paths["hold"])
            earliest = min(paths["setup"], key=lambda path: path[3])
            latest = max(paths["hold"], key=lambda path: path[3])
            early_over = sum(1 for path in paths["setup"] if path[3] < -setup_margin)
            late_over = sum(1 for path in paths["hold"] if path[3] > hold_margin)
            findings.add(label, f"{earliest[3]:+.1f} to {latest[3]:+.1f} ps over {len(paths['hold'])} ends",
                         f"{-setup_margin:+.1f} to {hold_margin:+.1f} ps (margins)", not early_over and not late_over)
            for count, side, path in ((early_over, "early", earliest), (late_over, "late", latest)):
                if count:
                    print(f"  {label}: {count} captures {side} beyond the margin, worst {path[1]} -> {path[0]}")


def check_clocks(findings, level, paths, modes, corners, sdc_files):
    reports = [read_clock_report(path) for path in paths]
    found = {(report["mode"], report["corner"]): report for report in reports}
    missing = [f"{mode} {corner}" for mode in modes for corner in corners if (mode, corner) not in found]
    findings.add("clock reports", f"{len(modes) * len(corners) - len(missing)} of {len(modes) * len(corners)} modes and corners"
                 + (f", none for {', '.join(missing)}" if missing else ""), "every mode at every corner", not missing)
    design = {"tile": "dr_tile", "top": "dr_top"}[level]
    for report in reports:
        if report["design"] != design:
            raise ValueError(f"{report['path']}: a report of {report['design']}, not {design}")

    # latency and its spread over every register, reported
    for corner in corners:
        report = found.get(("func", corner))
        if not report:
            continue
        for name, (earliest, latest, spread) in sorted(report["latency"].items()):
            findings.add(f"clock {name} insertion, {corner}", f"{earliest:.1f} to {latest:.1f} ps, spread {spread:.1f}",
                         "reported, no target", True)

    limit = clock_slew_limit(sdc_files)
    for mode in modes:
        for corner in corners:
            if (mode, corner) in found:
                check_clock_slew(findings, found[(mode, corner)], limit)
    check_skew(findings, level, reports, corners)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--floorplan-def", help="DEF of the tile as placement takes it, for its utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--tile-def", help="final DEF of the tile, for the top's total")
    parser.add_argument("--chains", required=True, help="chains.json of the level's scan flush")
    parser.add_argument("--clock-report", nargs="+", default=[], help="reports of verify/clock_report.tcl")
    parser.add_argument("--modes", nargs="+", required=True, help="modes that must each have a clock report")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must each have a clock report")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--pending", help="open-item list; a row LEVEL-ITEM turns that item's miss into an open one")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        sizes = lef_sizes(arguments.lef)
        final = read_def(arguments.def_file)
        components = final[2]
        counts = vt_counts(components)
        if arguments.level == "tile":
            if not arguments.floorplan_def:
                findings.fail("tile utilization", "no DEF of the placed netlist given")
            else:
                check_utilization(findings, arguments.floorplan_def, final, sizes)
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

        if not arguments.clock_report:
            findings.fail("clock tree", "no clock report given")
        else:
            check_clocks(findings, arguments.level, arguments.clock_report, arguments.modes, arguments.corners,
                         arguments.sdc)
    except (FileNotFoundError, KeyError, ValueError) as error:
        findings.fail("input", f"cannot run: {error}")
    return findings.report(f"targets of the {arguments.level} from {arguments.def_file}", arguments.level,
                           arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
