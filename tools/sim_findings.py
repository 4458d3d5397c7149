#!/usr/bin/env python3
"""The simulator's own findings in a run's log, in words that the project's checks read: failed timing checks
and SDF entries that were not applied."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).exists():
        print("usage: sim_findings.py SIM_LOG (the log must exist)")
        return 1
    text = Path(sys.argv[1]).read_text()
    checks = re.findall(r"timing check \$(\w+) failed in (\S+)", text)
    unapplied = sum(int(count) for count in re.findall(r"(\d+) entries were not applied", text))
    print(f"timing checks failed {len(checks)}")
    for kind, instance in checks[:20]:
        print(f"timing check {kind} {instance}")
    print(f"delay entries not applied {unapplied}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
