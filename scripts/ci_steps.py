#!/usr/bin/env python3
"""Runs the CI steps of both levels, each in its own log, and ends with 'N passed, N failed'."""
import argparse
import os
import subprocess
import sys
import time

BUILD = "build/ci"
MUTANTS = os.environ.get("CI_MUTANTS", "1") == "1"
DESIGN_GROUPS = "lock,design,bench" + (",mutants" if MUTANTS else "")

# name, command, steps it needs, time-out in minutes
STEPS = [
    ("design-tile", ["signoff", "run", "signoff/tile.toml", "--only", DESIGN_GROUPS], [], 40),
    ("design-top", ["signoff", "run", "signoff/top.toml", "--only", DESIGN_GROUPS], [], 40),
    ("flow-tile", ["make", "tile-place", "tile-views"], [], 60),
    ("early-tile", ["signoff", "run", "signoff/tile.toml", "--early", "build/tile/7_place.def"], ["flow-tile"], 20),
    ("floorplan-tile", ["make", "-o", "build/tile/7_place.odb", "check-floorplan-tile"], ["flow-tile"], 5),
    ("flow-top", ["make", "top-cts"], ["flow-tile"], 60),
    ("early-top", ["make", "-o", "build/top/10_scan_repair.odb", "top-early"], ["flow-top"], 30),
    ("floorplan-top", ["make", "-o", "build/top/10_scan_repair.odb", "check-floorplan-top"], ["flow-top"], 5),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CI_JOBS", "3")), help="steps run side by side")
    parser.add_argument("--only", nargs="*", help="names of steps to run; the steps they need must have run")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    steps = [s for s in STEPS if not args.only or s[0] in args.only]
    state = {}
    running = {}
    start_all = time.time()
    print("CI steps, mutants %s" % ("on (CI_MUTANTS=0 turns them off)" if MUTANTS else "off"), flush=True)
    while len(state) < len(steps) or running:
        for name, command, needs, minutes in steps:
            if name in state or len(running) >= args.jobs:
                continue
            needed = [state.get(n) for n in needs if any(s[0] == n for s in steps)]
            if any(result is False for result in needed):
                state[name] = False
                print("FAILED  %-15s not run: a step it needs failed" % name, flush=True)
                continue
            if any(result is None for result in needed):
                continue
            log = open(os.path.join(BUILD, name + ".log"), "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            running[name] = (process, time.time(), minutes, log)
            state[name] = None
        for name, (process, started, minutes, log) in list(running.items()):
            code = process.poll()
            elapsed = time.time() - started
            if code is None and elapsed > minutes * 60:
                os.killpg(process.pid, 9)
                code = process.wait()
                print("        %s stopped after %d minutes" % (name, minutes), flush=True)
            if code is None:
                continue
            log.close()
            state[name] = code == 0
            del running[name]
            print("%s  %-15s %5.1f min, log %s/%s.log" % ("ok    " if code == 0 else "FAILED", name, elapsed / 60,
                                                          BUILD, name), flush=True)
            if code != 0:
                with open(os.path.join(BUILD, name + ".log")) as text:
                    tail = text.readlines()[-15:]
                print("".join("        | " + line for line in tail), end="", flush=True)
        time.sleep(2)

    passed = sum(1 for result in state.values() if result)
    failed = len(state) - passed
    print("CI took %.1f minutes" % ((time.time() - start_all) / 60))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
