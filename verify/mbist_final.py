#!/usr/bin/env python3
"""Summary of the MBIST runs on the final top netlist: each run's setup, status and verdict."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []
    rows = []
    print("MBIST of the final top netlist, started and read through the TAP")
    for folder in map(Path, arguments.runs):
        setup = folder / "setup.txt"
        log = folder / "sim.log"
        if not setup.exists() or not log.exists():
            failures.append(f"{folder.name}: no setup or simulation log")
            rows.append((folder.name, "-", "-", "no log", "FAIL"))
            continue
        text = log.read_text()
        print()
        print(f"run {folder.name}")
        print(setup.read_text(), end="")
        keep = [line for line in text.splitlines()
                if re.match(r"(MBIST|IDCODE|ERROR|\s*macro|\s+\d+\s+(pass|fail|x)\b)", line)]
        print("\n".join(keep))
        delays = re.search(r"MBIST delays from (\S+)", text)
        period = re.search(r"MBIST clock period ([\d.]+) ps", text)
        if not period or abs(float(period.group(1)) - 740.7) > 0.05:
            failures.append(f"{folder.name}: clock period {period.group(1) if period else 'not given'} ps, "
                            "not 740.7 ps")
        fault = re.search(r"macro (\d+) stuck at (\d) in bit (\d+) of address (0x\w+)", text)
        failing = re.findall(r"^\s+(\d+)\s+fail\s+(0x\w+)", text, re.M)
        findings = folder / "findings.txt"
        found = findings.read_text() if findings.exists() else ""
        checks = re.search(r"^timing checks failed (\d+)$", found, re.M)
        unapplied = re.search(r"^delay entries not applied (\d+)$", found, re.M)
        first = re.search(r"^timing check (\w+) (\S+)$", found, re.M)
        if not checks or not unapplied:
            failures.append(f"{folder.name}: no findings of the simulator read")
        else:
            print(f"timing checks failed: {checks.group(1)}; delay entries not applied: {unapplied.group(1)}")
        failed_checks = int(checks.group(1)) if checks else 0
        passed = "MBIST FINAL PASS" in text and checks is not None and failed_checks == 0
        if "MBIST FINAL PASS" not in text:
            failures.append(f"{folder.name}: no MBIST FINAL PASS")
        if failed_checks:
            failures.append(f"{folder.name}: {failed_checks} timing checks failed, the first {first.group(1)} "
                            f"in {first.group(2)}")
        if delays and unapplied and int(unapplied.group(1)):
            failures.append(f"{folder.name}: {unapplied.group(1)} delay entries not applied")
        rows.append((folder.name, Path(delays.group(1)).name if delays else "none",
                     f"macro {fault.group(1)}, 0x{int(fault.group(4), 16):02x}, bit {fault.group(3)} "
                     f"stuck at {fault.group(2)}" if fault else "none",
                     ", ".join(f"macro {macro} at {address}" for macro, address in failing) or "none",
                     "pass" if passed else "FAIL"))
    print()
    print(f"{'run':<10} {'delays':<12} {'fault':<34} {'reported failing':<24} result")
    for row in rows:
        print(f"{row[0]:<10} {row[1]:<12} {row[2]:<34} {row[3]:<24} {row[4]}")
    for failure in failures:
        print(f"  {failure}")
    print("MBIST FINAL PASS" if not failures else f"MBIST FINAL FAIL ({len(failures)} findings in {len(rows)} runs)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
