#!/usr/bin/env python3
"""Provenance of the hand-off views: a ledger that each rule adds to, and the manifest written from it."""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def commit():
    """The commit checked out, and the tracked files that differ from it."""
    head = git("rev-parse", "--short=7", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    return head, sorted(changed)


def record(arguments):
    head, changed = commit()
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime())
    with open(arguments.ledger, "a") as ledger:
        for path in arguments.files:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"handoff_manifest: {path} is missing or empty")
            entry = {"file": path, "bytes": os.path.getsize(path), "sha256": sha256(path),
                     "commit": head, "changed": changed, "target": arguments.target,
                     "log": arguments.log, "made": stamp}
            ledger.write(json.dumps(entry) + "\n")
    return 0


def read_ledger(path):
    latest = {}
    with open(path) as ledger:
        for number, line in enumerate(ledger, 1):
            try:
                entry = json.loads(line)
            except json.JSONDecodeError:
                sys.exit(f"handoff_manifest: {path}:{number} is not a ledger entry")
            latest[entry["file"]] = entry
    return latest


def write(arguments):
    latest = read_ledger(arguments.ledger)
    missing = [path for path in arguments.files if path not in latest]
    if missing:
        sys.exit(f"handoff_manifest: no rule recorded {', '.join(missing)}")

    faults = []
    for path in arguments.files:
        entry = latest[path]
        if not os.path.isfile(path):
            faults.append(f"{path} is gone")
        elif os.path.getsize(path) != entry["bytes"] or sha256(path) != entry["sha256"]:
            faults.append(f"{path} has changed since {entry['target']} made it")
    if faults:
        sys.exit("handoff_manifest: " + "; ".join(faults))

    root = os.path.dirname(os.path.abspath(arguments.output))
    head, changed = commit()
    lines = [
        "Hand-off views of dr_tile and dr_top",
        "",
        f"Written by scripts/handoff_manifest.py at {head}. Each file is listed with the commit at which",
        "its rule ran, the make target and the log of that run, its size in bytes and its SHA-256.",
        "Local changes are the tracked files that differed from that commit when the rule ran.",
        "",
    ]
    for path in arguments.files:
        entry = latest[path]
        local = ", ".join(entry["changed"]) if entry["changed"] else "none"
        lines += [
            os.path.relpath(path, root),
            f"    bytes    {entry['bytes']}",
            f"    sha256   {entry['sha256']}",
            f"    commit   {entry['commit']} (local changes: {local})",
            f"    run      make {entry['target']}, {entry['made']}",
            f"    log      {entry['log']}",
            "",
        ]
    with open(arguments.output, "w") as manifest:
        manifest.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {arguments.output}: {len(arguments.files)} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    recorder = commands.add_parser("record", help="note files that a rule has just made")
    recorder.add_argument("--ledger", required=True)
    recorder.add_argument("--target", required=True, help="make target of the rule")
    recorder.add_argument("--log", required=True, help="log of the run")
    recorder.add_argument("files", nargs="+")
    recorder.set_defaults(run=record)

    writer = commands.add_parser("write", help="write the manifest of the files given")
    writer.add_argument("--ledger", required=True)
    writer.add_argument("--output", required=True)
    writer.add_argument("files", nargs="+")
    writer.set_defaults(run=write)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
