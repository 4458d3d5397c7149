"""Fails a routed level on router violations or negative slack that signoff/pending does not list.

Reads STAGE_summary.rpt and STAGE_drc.rpt from the level's reports folder. The pending keys are
LEVEL-route-setup, LEVEL-route-hold and LEVEL-route-drc.
"""
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, help="database path without .odb, such as build/tile/10_route")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    stage = pathlib.Path(arguments.stage)
    reports = stage.parent / "reports"
    summary = (reports / f"{stage.name}_summary.rpt").read_text()
    match = re.search(r"setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps", summary)
    if not match:
        sys.exit(f"{stage.name}_summary.rpt: no slack line")
    setup, tns, hold = (float(value) for value in match.groups())

    drc_text = (reports / f"{stage.name}_drc.rpt").read_text()
    violations = len(re.findall(r"^\s*violation type", drc_text, re.M | re.I))
    if drc_text.strip() and not violations:
        sys.exit(f"{stage.name}_drc.rpt: not empty, but no violation could be read from it")

    pending = pending_keys(arguments.pending)
    failed = False
    for item, value, bad in (("setup", f"WNS {setup:.1f} ps, TNS {tns:.1f} ps", setup < 0),
                             ("hold", f"WNS {hold:.1f} ps", hold < 0),
                             ("drc", f"{violations} router violations", violations > 0)):
        key = f"{arguments.level}-route-{item}"
        if not bad:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{verdict:5} {key:22} {value} ({stage.name})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
