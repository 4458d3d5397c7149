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
        "tile": {"--def": arguments.tile_def, "--chains": arguments.tile_chains, "--settings": arguments.tile_settings,
                 "--clock-report": arguments.tile_clock_report, "--sdc": arguments.tile_sdc, "--lef": arguments.lef},
        "top": {"--def": arguments.top_def, "--tile-def": arguments.tile_def, "--chains": arguments.top_chains,
                "--settings": arguments.top_settings, "--clock-report": arguments.top_clock_report,
                "--sdc": arguments.top_sdc, "--lef": arguments.lef + arguments.top_lef},
    }[level]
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


def halve_rows(text):
    return re.sub(r"^(ROW\s.*?\bDO\s+)(\d+)(\s+BY\s+\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) // 2}{m.group(3)}",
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


def skew_setting(settings, out, picoseconds):
    return edit_text(settings, out / f"settings_skew_{picoseconds}.tcl",
                     lambda text: re.sub(r"^set clock_max_skew\s+\S+", f"set clock_max_skew {picoseconds}", text,
                                         flags=re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--top-lef", nargs="+", required=True, help="macro LEFs of the top")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--tile-clock-report", nargs="+", required=True)
    parser.add_argument("--tile-sdc", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--top-clock-report", nargs="+", required=True)
    parser.add_argument("--top-sdc", nargs="+", required=True)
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

    # item, level, bad input, replaced inputs
    cases = [
        ("tile utilization", "tile", "rows of the tile halved",
         {"--def": edit_text(arguments.tile_def, out / "tile_half_rows.def", halve_rows)}),
        ("SLVT share, tile", "tile", "every cell of the tile made SLVT",
         {"--def": edit_text(arguments.tile_def, out / "tile_all_slvt.def", all_slvt)}),
        ("tile channels", "top", "one tile moved 4 um east",
         {"--def": edit_text(arguments.top_def, out / "top_wide_channel.def", widen_channel)}),
        ("scan chain lengths", "tile", "chain 0 of the tile 5% longer",
         {"--chains": str(out / "chains_longer.json")}),
        ("lockup latches", "tile", "one tile crossing without its latch",
         {"--chains": str(out / "chains_unlatched.json")}),
        ("clock clk skew, SS", "tile", "tree skew setting of 5 ps",
         {"--settings": skew_setting(arguments.tile_settings, out, 5)}),
        ("clock-path slew", "tile", "SDC with a clock-path slew limit",
         {"--sdc": arguments.tile_sdc + [edit_text(arguments.tile_sdc[0], out / "clock_slew.sdc",
                                                   lambda text: text + "\nset_max_transition 60 -clock_path [all_clocks]\n")]}),
    ]

    baseline = {level: run(arguments, level, {}, out / f"{level}_good.txt")[1] for level in ("tile", "top")}

    # The skew may miss its target on the real tree, so its good input is a loose setting instead
    baseline["tile, loose skew"] = run(arguments, "tile", {"--settings": skew_setting(arguments.tile_settings, out, 500)},
                                       out / "tile_loose_skew.txt")[1]
    print(f"{'item':<22} {'bad input':<38} {'good':<6} {'bad':<6} result")
    missed = 0
    for index, (item, level, description, replace) in enumerate(cases):
        code, rows = run(arguments, level, replace, out / f"case_{index}.txt")
        good = baseline["tile, loose skew" if "skew" in item else level].get(item, "none")
        bad = rows.get(item, "none")
        caught = good == "pass" and bad == "FAIL" and code == 1
        missed += not caught
        print(f"{item:<22} {description:<38} {good:<6} {bad:<6} {'caught' if caught else 'MISSED'}")
    print("BROKEN INPUTS CAUGHT" if not missed else f"BROKEN INPUTS MISSED ({missed} of {len(cases)})")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
