#!/usr/bin/env python3
"""SDF for one simulation run: one value of each (early::late) pair, and without the cells of the blocks
that the run replaces by stand-ins."""

import argparse
import re
import sys
from pathlib import Path

PAIR = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--value", choices=("early", "late"), required=True)
    parser.add_argument("--drop-celltype", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    def pick(match):
        early, typical, late = match.groups()
        value = (early or typical or late) if arguments.value == "early" else (late or typical or early)
        return f"({value}:{value}:{value})"

    kept = dropped = 0
    with open(arguments.sdf) as source, open(arguments.output + ".tmp", "w") as target:
        cell = None
        depth = 0
        for line in source:
            if cell is None and line.strip() == "(CELL":
                cell = [line]
                depth = line.count("(") - line.count(")")
                continue
            if cell is not None:
                cell.append(line)
                depth += line.count("(") - line.count(")")
                if depth > 0:
                    continue
                text = "".join(cell)
                cell = None
                celltype = re.search(r'\(CELLTYPE\s+"([^"]+)"\)', text)
                if celltype and celltype.group(1) in arguments.drop_celltype:
                    dropped += 1
                    continue
                kept += 1
                target.write(PAIR.sub(pick, text))
                continue
            target.write(PAIR.sub(pick, line))
        if cell is not None:
            raise SystemExit(f"{arguments.sdf}: the file ends inside a cell")
    if not kept:
        raise SystemExit(f"{arguments.sdf}: no cell read")
    Path(arguments.output + ".tmp").rename(arguments.output)
    print(f"{arguments.sdf}: {kept} cells kept with their {arguments.value} values, {dropped} dropped "
          f"({' '.join(arguments.drop_celltype) or 'none named'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
