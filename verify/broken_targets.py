#!/usr/bin/env python3
"""Runs the target check on bad inputs, one for each item, and shows that each item fails on its own."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CHECK = str(Path(__file__).resolve().parent.parent / "scripts" / "check_targets.py")


def run(arguments, level, replace, out):
    """check_targets.py on the level's inputs with some replaced; verdict of each row by item."""
    inputs = {
        "tile": {"--def": arguments.tile_def, "--floorplan-def": arguments.tile_floorplan_def,
                 "--chains": arguments.tile_chains, "--clock-report": arguments.tile_clock_report,
                 "--modes": arguments.tile_modes, "--sdc": arguments.tile_sdc, "--lef": arguments.lef},
        "top": {"--def": arguments.top_def, "--tile-def": arguments.tile_def, "--chains": arguments.top_chains,
                "--clock-report": arguments.top_clock_report, "--modes": arguments.top_modes,
                "--sdc": arguments.top_sdc, "--lef": arguments.lef + arguments.top_lef},
    }[level]
    inputs["--corners"] = arguments.corners
    inputs.update(replace)
    command = [sys.executable, CHECK, "--level", level]
    for option, value in inputs.items():
        command += [option] + (value if isinstance(value, list) else [value])
    result = subprocess.run(command, capture_output=True, text=True)
    out.write_text(result.stdout + result.stderr)
    rows = {}
    for line in result.stdout.splitlines():
        match = re.match(r"\s{2}(\S.*?)\s{2,}.*\s(pass|FAIL)$", line)
        if match:
            rows[match.group(1).strip()] = match.group(2)
    return result.returncode, rows


def edit_text(source, target, change):
    text = Path(source).read_text()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"the edit of {source} changed nothing")
    Path(target).write_text(changed)
    return str(target)


def scale_rows(text, factor):
    return re.sub(r"^(ROW\s.*?\bDO\s+)(\d+)(\s+BY\s+\d+)", lambda m: f"{m.group(1)}{round(int(m.group(2)) * factor)}{m.group(3)}",
                  text, flags=re.M)


def all_slvt(text):
    head, rest = text.split("\nCOMPONENTS", 1)
    body, tail = rest.split("END COMPONENTS", 1)
    body = re.sub(r"_ASAP7_75t_[RL]\b", "_ASAP7_75t_SL", body)
    return head + "\nCOMPONENTS" + body + "END COMPONENTS" + tail


def widen_channel(text):
    """Moves the easternmost tile of one row 4 um east, so that its channel grows by that much."""
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    tiles = re.findall(r"^\s*-\s+(\S+)\s+dr_tile\b[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    name, x, y = max(tiles, key=lambda tile: (int(tile[2]), int(tile[1])))
    pattern = re.compile(r"(^\s*-\s+" + re.escape(name) + r"\s+dr_tile\b[^;]*?\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 4 * units}{m.group(3)}", text, count=1)


def report_of(reports, mode, corner):
    """The clock report of one mode and corner, by its session line."""
    for path in reports:
        with open(path) as text:
            for line in text:
                if line.startswith("CLOCK SESSION"):
                    if line.split()[3:5] == [mode, corner]:
                        return path
                    break
    raise SystemExit(f"no clock report of {mode} at {corner}")


def path_fields(line):
    fields = line.split()
    return fields[:7], [float(value) for value in fields[7:]]


def even_clocks(text):
    """Every path of the report with its capture clock at the time of its launch clock, and the slack
    that its path then has."""
    lines = []
    for line in text.splitlines():
        if line.startswith("CLOCK PATH "):
            names, (launch, capture, crpr, slack) = path_fields(line)
            skew = capture - launch + crpr
            slack = slack - skew if names[3] == "setup" else slack + skew
            line = " ".join(names + [f"{launch:.2f}", f"{launch - crpr:.2f}", f"{crpr:.2f}", f"{slack:.2f}"])
        lines.append(line)
    return "\n".join(lines) + "\n"


def late_capture(text, klass, picoseconds):
    """The first hold path of the class with its capture clock later by PICOSECONDS, and its slack less."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(f"CLOCK PATH {klass} hold "):
            names, (launch, capture, crpr, slack) = path_fields(line)
            lines[index] = " ".join(names + [f"{launch:.2f}", f"{capture + picoseconds:.2f}", f"{crpr:.2f}",
                                             f"{slack - picoseconds:.2f}"])
            return "\n".join(lines) + "\n"
    return text


def slow_pin(text, picoseconds):
    """The first clock pin of the report with its slew at PICOSECONDS."""
    return re.sub(r"^(CLOCK SLEW (?!PINS)\S+) \S+$", lambda m: f"{m.group(1)} {picoseconds:.2f}", text, count=1, flags=re.M)


def replaced(reports, old, new):
    return [new if path == old else path for path in reports]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--top-lef", nargs="+", required=True, help="macro LEFs of the top")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-floorplan-def", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--tile-clock-report", nargs="+", required=True)
    parser.add_argument("--tile-modes", nargs="+", required=True)
    parser.add_argument("--tile-sdc", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--top-clock-report", nargs="+", required=True)
    parser.add_argument("--top-modes", nargs="+", required=True)
    parser.add_argument("--top-sdc", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    chains = json.loads(Path(arguments.tile_chains).read_text())
    longer = json.loads(json.dumps(chains))
    longer["chains"][0]["length"] = int(longer["chains"][0]["length"] * 1.05)
    (out / "chains_longer.json").write_text(json.dumps(longer))
    unlatched = json.loads(json.dumps(chains))
    crossing = next(crossing for entry in unlatched["chains"] for crossing in entry["crossings"] if crossing["latch"])
    crossing["latch"] = False
    (out / "chains_unlatched.json").write_text(json.dumps(unlatched))

    # The tile's utilization and its skew may miss their targets on the real layout, so their good inputs
    # are a core that puts the cells at the planned 68% and clocks without skew
    sys.path.insert(0, str(Path(CHECK).parent))
    import check_targets
    sizes = check_targets.lef_sizes(arguments.lef)
    _, rows, components = check_targets.read_def(arguments.tile_floorplan_def)
    planned = 100.0 * check_targets.cell_area(components, sizes) / check_targets.core_area(rows, sizes) / 68.0
    planned_def = edit_text(arguments.tile_floorplan_def, out / "tile_planned_core.def", lambda text: scale_rows(text, planned))
    func_report = report_of(arguments.tile_clock_report, "func", "SS")
    even = edit_text(func_report, out / "tile_func_SS_even.rpt", even_clocks)
    even_reports = replaced(arguments.tile_clock_report, func_report, even)
    slew_report = report_of(arguments.tile_clock_report, "func", "TT")

    # item, level, bad input, replaced inputs, replaced inputs of the good run (none: the real ones)
    cases = [
        ("tile utilization", "tile", "rows of the tile halved",
         {"--floorplan-def": edit_text(planned_def, out / "tile_half_rows.def", lambda text: scale_rows(text, 0.5))},
         {"--floorplan-def": planned_def}),
        ("SLVT share, tile", "tile", "every cell of the tile made SLVT",
         {"--def": edit_text(arguments.tile_def, out / "tile_all_slvt.def", all_slvt)}, None),
        ("tile channels", "top", "one tile moved 4 um east",
         {"--def": edit_text(arguments.top_def, out / "top_wide_channel.def", widen_channel)}, None),
        ("scan chain lengths", "tile", "chain 0 of the tile 5% longer",
         {"--chains": str(out / "chains_longer.json")}, None),
        ("lockup latches", "tile", "one tile crossing without its latch",
         {"--chains": str(out / "chains_unlatched.json")}, None),
        ("skew, registers, SS", "tile", "one capture clock 100 ps late",
         {"--clock-report": replaced(even_reports, even, edit_text(even, out / "tile_func_SS_late.rpt",
                                                                      lambda text: late_capture(text, "registers", 100)))},
         {"--clock-report": even_reports}),
        ("clock-pin slew, func, TT", "tile", "one clock pin at 75 ps",
         {"--clock-report": replaced(arguments.tile_clock_report, slew_report,
                                     edit_text(slew_report, out / "tile_func_TT_slow.rpt", lambda text: slow_pin(text, 75)))},
         None),
        ("clock-pin slew, func, TT", "tile", "SDC limit of 30 ps on clock paths",
         {"--sdc": arguments.tile_sdc + [edit_text(arguments.tile_sdc[0], out / "clock_slew.sdc",
                                                   lambda text: text + "\nset_max_transition 30 -clock_path [all_clocks]\n")]},
         None),
        ("clock reports", "tile", "the shift mode's report at FF left out",
         {"--clock-report": [path for path in arguments.tile_clock_report
                             if path != report_of(arguments.tile_clock_report, "shift", "FF")]}, None),
    ]

    baseline = {level: run(arguments, level, {}, out / f"{level}_good.txt")[1] for level in ("tile", "top")}
    print(f"{'item':<26} {'bad input':<40} {'good':<6} {'bad':<6} result")
    missed = 0
    for index, (item, level, description, replace, good_inputs) in enumerate(cases):
        code, rows = run(arguments, level, replace, out / f"case_{index}.txt")
        if good_inputs is None:
            good = baseline[level].get(item, "none")
        else:
            good = run(arguments, level, good_inputs, out / f"case_{index}_good.txt")[1].get(item, "none")
        bad = rows.get(item, "none")
        caught = good == "pass" and bad == "FAIL" and code == 1
        missed += not caught
        print(f"{item:<26} {description:<40} {good:<6} {bad:<6} {'caught' if caught else 'MISSED'}")
    print("BROKEN INPUTS CAUGHT" if not missed else f"BROKEN INPUTS MISSED ({missed} of {len(cases)})")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
