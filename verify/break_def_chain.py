#!/usr/bin/env python3
"""A copy of a DEF with one scan link broken: the middle flop of a chain takes its scan input from the net
ahead of its predecessor, so that the predecessor leaves the chain."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from chain_order import CONNECTION, Level, plain, read_lef_pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    level = Level(arguments.layout, read_lef_pins(arguments.lef))
    kinds = json.loads(Path(arguments.kinds).read_text())

    # the chain's flops from scan_in to scan_out
    net = level.port_net.get(f"scan_out[{arguments.chain}]")
    flops = []
    while net is not None and net in level.driver:
        instance, pin = level.driver[net]
        kind = kinds[level.components[instance]]
        if kind["kind"] == "scan_flop":
            flops.append(instance)
        net = level.net_of.get((instance, kind["paths"][pin][0]))
    flops.reverse()
    if len(flops) < 3:
        raise SystemExit(f"chain {arguments.chain} has {len(flops)} flops, too few to break")
    victim, before = flops[len(flops) // 2], flops[len(flops) // 2 - 1]
    old_net = level.net_of[(victim, "SI")]
    new_net = level.net_of[(before, "SI")]

    lines = Path(arguments.layout).read_text().splitlines(keepends=True)
    raw_victim = None
    section = False
    current = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not section:
            continue
        if stripped.startswith("- "):
            current = plain(stripped.split()[1])
        if current == old_net:
            def drop(match):
                nonlocal raw_victim
                if plain(match.group(1)) == victim and match.group(2) == "SI":
                    raw_victim = match.group(1)
                    return ""
                return match.group(0)
            lines[index] = CONNECTION.sub(drop, line)
    if raw_victim is None:
        raise SystemExit(f"no connection of {victim} SI found on net {old_net}")
    section = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = True
            continue
        if section and stripped.startswith("- ") and plain(stripped.split()[1]) == new_net:
            name = stripped.split()[1]
            lines[index] = re.sub(r"(-\s+" + re.escape(name) + r")", lambda match: match.group(1)
                                  + f" ( {raw_victim} SI )", line, count=1)
            break
    else:
        raise SystemExit(f"net {new_net} not found")
    Path(arguments.output).write_text("".join(lines))
    print(f"broken link in chain {arguments.chain}: {victim} takes its scan input from net {new_net}, "
          f"so {before} leaves the chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
