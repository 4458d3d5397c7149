#!/usr/bin/env python3
"""Runs the CI steps of both levels, each in its own log, and ends with 'N passed, N failed'."""
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "verify"))
from open_items import open_item  # noqa: E402

BUILD = "build/ci"
MUTANTS = os.environ.get("CI_MUTANTS", "1") == "1"
DESIGN_GROUPS = "lock,design,bench" + (",mutants" if MUTANTS else "")

# The flows leave their databases behind; later steps read them as they stand, so a step that names a
# flow target passes -o for each database that an earlier step has built.
TILE_ROUTED = ["-o", "build/tile/10_route.odb"]
TOP_PLACED = ["-o", "build/top/10_scan_repair.odb"]
TOP_ROUTED = ["-o", "build/top/12_route.odb"]

# name, command, steps it needs (a name ending in "?" needs only to have finished, since the step reads
# what it wrote and not its verdict), time-out in minutes, and a line that the log must hold: ("pass", LINE)
# for a check whose verdict is printed, ("fail", LINE) for a bad input, whose failure must print its own finding,
# or ("open", KEY) for a check whose failure stands as open while signoff/pending has a row KEY
STEPS = [
    ("design-tile", ["signoff", "run", "signoff/tile.toml", "--only", DESIGN_GROUPS], [], 75, None),
    ("design-top", ["signoff", "run", "signoff/top.toml", "--only", DESIGN_GROUPS], [], 75, None),
    ("coverage-tile", ["signoff", "run", "signoff/tile.toml", "--only", "coverage", "--out", "build/ci/coverage-tile"],
     [], 60, ("pass", "PASS  coverage")),
    ("coverage-top", ["signoff", "run", "signoff/top.toml", "--only", "coverage", "--out", "build/ci/coverage-top"],
     [], 60, ("pass", "PASS  coverage")),
    ("units", ["tests/units/run.sh"], [], 15, None),
    ("kalman", ["tests/kalman/run.sh"], [], 15, None),
    ("xcheck-rtl", ["make", "xcheck-rtl"], [], 15, None),
    ("queue-mutants", ["make", "queue-mutants"], [], 20, None),

    # tile: flow to detailed routing, its checks and the equivalence of its routed netlist
    ("flow-tile", ["make", "tile-route", "tile-views"], [], 60, None),
    ("early-tile", ["signoff", "run", "signoff/tile.toml", "--early", "build/tile/7_place.def"], ["flow-tile"], 20, None),
    ("floorplan-tile", ["make", "-o", "build/tile/7_place.odb", "check-floorplan-tile"], ["flow-tile"], 5, None),
    ("route-tile", ["make"] + TILE_ROUTED + ["check-route-tile"], ["flow-tile"], 5, None),
    ("equiv-tile", ["make"] + TILE_ROUTED + ["tile-equiv"], ["flow-tile"], 30, None),
    ("scan-flush-tile", ["make", "scan-flush-tile"], ["flow-tile"], 15, None),
    ("targets-tile", ["make", "check-targets-tile"], ["scan-flush-tile", "flat-timing?"], 20, None),

    # top: flow to detailed routing on the routed tile's views, and its checks
    ("flow-top", ["make"] + TILE_ROUTED + ["top-route"], ["flow-tile"], 60, None),
    ("early-top", ["make"] + TOP_PLACED + ["top-early"], ["flow-top"], 30, None),
    ("floorplan-top", ["make"] + TOP_PLACED + ["check-floorplan-top"], ["flow-top"], 5, None),
    ("route-top", ["make"] + TOP_ROUTED + ["check-route-top"], ["flow-top"], 5, None),
    ("equiv-top", ["make"] + TOP_ROUTED + ["top-equiv"], ["flow-top"], 30, None),
    ("scan-flush-top", ["make", "scan-flush-top"], ["flow-top", "scan-flush-tile"], 20, None),

    # netlist checks of the routed top, after the steps that write the netlists and cell models they read
    ("flat-timing", ["make", "flat-timing"], ["flow-top"], 30, None),
    ("xcheck", ["make", "xcheck"], ["scan-flush-top"], 20, None),
    ("mbist-netlist", ["make", "-j2", "mbist-netlist"], ["scan-flush-top"], 20, None),
    ("targets-top", ["make", "check-targets-top"], ["scan-flush-top", "flat-timing?"], 30, None),

    # the checks' own tests: each bad input must fail with its own finding
    ("broken-flush", ["make", "scan-flush-tile-broken"], ["scan-flush-tile"], 15, ("fail", "SCAN FLUSH FAIL")),
    ("broken-flat", ["make", "flat-timing-broken"], ["flat-timing?"], 15, ("fail", "setup in func at SS")),
    ("broken-xcheck", ["make", "xcheck-broken"], ["xcheck"], 20, ("fail", "XCHECK FAIL")),
    ("broken-mbist", ["make", "mbist-netlist-broken"], ["mbist-netlist"], 20, ("fail", "MBIST NETLIST FAIL")),
    ("broken-targets", ["make", "check-targets-broken"], ["targets-tile?", "targets-top?"], 30, None),
    ("broken-queue", ["make", "queue-mutants-broken"], ["queue-mutants"], 20, ("fail", "QUEUE MUTANT broken SURVIVED")),
]


def judge(code, log_path, expect):
    """A step passes on exit 0 and the line it must print; a bad-input step when it fails with its own finding.
    Returns "pass", "open" (a failure that the open-item list names) or "fail"."""
    if expect is None:
        return "pass" if code == 0 else "fail"
    outcome, wanted = expect
    if outcome == "open":
        if code == 0:
            return "pass"
        return "open" if open_item("signoff/pending", wanted) is not None else "fail"
    with open(log_path, errors="replace") as text:
        found = any(line.startswith(wanted) if outcome == "pass" else wanted in line for line in text)
    return "pass" if found and (code == 0) == (outcome == "pass") else "fail"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CI_JOBS", "3")), help="steps run side by side")
    parser.add_argument("--only", nargs="*", help="names of steps to run; the steps they need must have run")
    parser.add_argument("--list", action="store_true", help="print the steps and what they need")
    args = parser.parse_args()
    if args.list:
        for name, command, needs, minutes, expect in STEPS:
            if expect and expect[0] == "open":
                note = f"  (a failure is open while signoff/pending lists {expect[1]})"
            else:
                note = f"  (must {expect[0]}: {expect[1]})" if expect else ""
            print(f"{name:<16} {' '.join(command)}{note}"
                  f"{'  after ' + ', '.join(needs) if needs else ''}")
        return 0
    os.makedirs(BUILD, exist_ok=True)

    steps = [s for s in STEPS if not args.only or s[0] in args.only]
    state = {}
    running = {}
    opened = []
    start_all = time.time()
    print("CI steps, mutants %s" % ("on (CI_MUTANTS=0 turns them off)" if MUTANTS else "off"), flush=True)
    while len(state) < len(steps) or running:
        for name, command, needs, minutes, expect in steps:
            if name in state or len(running) >= args.jobs:
                continue
            names = [s[0] for s in steps]
            needed = [state.get(n) for n in needs if n in names]
            awaited = [n[:-1] for n in needs if n.endswith("?") and n[:-1] in names]
            if any(n not in state or n in running for n in awaited):
                continue
            if any(result is False for result in needed):
                state[name] = False
                print("FAILED  %-16s not run: a step it needs failed" % name, flush=True)
                continue
            if any(result is None for result in needed):
                continue
            log = open(os.path.join(BUILD, name + ".log"), "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            running[name] = (process, time.time(), minutes, log, expect)
            state[name] = None
        for name, (process, started, minutes, log, expect) in list(running.items()):
            code = process.poll()
            elapsed = time.time() - started
            if code is None and elapsed > minutes * 60:
                os.killpg(process.pid, 9)
                code = process.wait()
                print("        %s stopped after %d minutes" % (name, minutes), flush=True)
                expect = None
                code = code or 1
            if code is None:
                continue
            log.close()
            log_path = os.path.join(BUILD, name + ".log")
            verdict = judge(code, log_path, expect)
            passed = verdict != "fail"
            state[name] = passed
            if verdict == "open":
                opened.append(name)
            del running[name]
            label = {"pass": "ok    ", "open": "OPEN  ", "fail": "FAILED"}[verdict]
            print("%s  %-16s %5.1f min, log %s" % (label, name, elapsed / 60, log_path), flush=True)
            if not passed:
                with open(log_path, errors="replace") as text:
                    tail = text.readlines()[-15:]
                print("".join("        | " + line for line in tail), end="", flush=True)
        time.sleep(2)

    passed = sum(1 for result in state.values() if result)
    failed = len(state) - passed
    print("CI took %.1f minutes" % ((time.time() - start_all) / 60))
    if opened:
        print("open, as signoff/pending lists: " + ", ".join(opened))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
