#!/usr/bin/env python3
"""Scan chain order of the final layouts, read from the top's DEF and the tile's DEF."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import expected_lengths, liberty_kinds  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components (instance -> master) and nets (net -> connections) of a DEF, without its wiring."""
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                collecting = False
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[plain(words[1])] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = plain(words[1])
                    nets[net] = []
                    collecting = True
                    stripped = words[2] if len(words) > 2 else ""
                if not collecting:
                    continue
                cut = len(stripped)
                for stop in ("+", ";"):
                    where = stripped.find(stop)
                    if where >= 0:
                        cut = min(cut, where)
                nets[net].extend((plain(instance), pin) for instance, pin in CONNECTION.findall(stripped[:cut]))
                if cut < len(stripped):
                    collecting = False
    if not components or not nets:
        raise SystemExit(f"{path}: no components or no nets read")
    return components, nets


def read_lef_pins(paths):
    """Direction of each pin of each macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Level:
    """One DEF: the driver of each net and the net on each instance pin."""

    def __init__(self, path, directions):
        self.path = path
        self.components, nets = read_def(path)
        self.driver = {}
        self.net_of = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    continue
                master = self.components.get(instance)
                if master is None:
                    raise SystemExit(f"{path}: net {net} names {instance}, which is no component")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: no direction for pin {pin} of {master}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        self.port_net = {pin: net for (instance, pin), net in self.net_of.items() if instance == "PIN"}
        self.net_port = {net: pin for pin, net in self.port_net.items()}


class Chains:
    """Chains traced backwards from scan_out[N] of the top, into each tile and out again."""

    def __init__(self, top, tile, tile_master, cells, kinds):
        self.levels = {"top": top, "tile": tile}
        self.tile_master = tile_master
        self.cells = cells
        self.kinds = kinds
        self.clock_cache = {}

    def source(self, level_name, tile, net):
        """The leaf driver of a net: ('cell', level, tile, instance, pin), ('port', name) or ('error', text)."""
        level = self.levels[level_name]
        for _ in range(1000):
            driver = level.driver.get(net)
            if driver is None:
                if level_name == "tile" and net in level.net_port:
                    port = level.net_port[net]
                    outer = self.levels["top"].net_of.get((tile, port))
                    if outer is None:
                        return ("error", f"{tile} pin {port} is unconnected")
                    level_name, level, net, tile = "top", self.levels["top"], outer, None
                    continue
                if level_name == "top" and net in level.net_port:
                    return ("port", level.net_port[net])
                return ("error", f"net {net} has no driver")
            instance, pin = driver
            if level_name == "top" and level.components[instance] == self.tile_master:
                inner = self.levels["tile"].port_net.get(pin)
                if inner is None:
                    return ("error", f"the tile has no pin {pin}")
                level_name, level, net, tile = "tile", self.levels["tile"], inner, instance
                continue
            return ("cell", level_name, tile, instance, pin)
        return ("error", f"no leaf driver found for net {net}")

    def name(self, level_name, tile, instance):
        return f"{tile}/{instance}" if level_name == "tile" else instance

    def clock(self, level_name, tile, instance, pin):
        """Root of a clock pin's net, whether it arrives inverted, and the clock gates that it passes."""
        key = (tile, instance, pin)
        if key in self.clock_cache:
            return self.clock_cache[key]
        net = self.levels[level_name].net_of.get((instance, pin))
        inverted = 0
        gates = []
        result = ("no root within 200 cells", 0, ())
        for _ in range(200):
            if net is None:
                result = ("unconnected", 0, tuple(gates))
                break
            found = self.source(level_name, tile, net)
            if found[0] in ("port", "error"):
                result = (found[1], inverted, tuple(gates))
                break
            _, level_name, tile, driver, out_pin = found
            master = self.levels[level_name].components[driver]
            kind = self.kinds.get(master, {})
            if kind.get("kind") == "clock_gate":
                through, flip = kind["gated"][out_pin], False
                gates.append(self.name(level_name, tile, driver))
            elif kind.get("kind") == "logic" and out_pin in kind["paths"]:
                through, flip = kind["paths"][out_pin]
            else:
                result = (f"{self.name(level_name, tile, driver)} ({master})", inverted, tuple(gates))
                break
            inverted ^= int(flip)
            net = self.levels[level_name].net_of.get((driver, through))
        self.clock_cache[key] = result
        return result

    def trace(self, chain):
        top = self.levels["top"]
        net = top.port_net.get(f"scan_out[{chain}]")
        if net is None:
            return {"error": f"the top has no pin scan_out[{chain}]", "elements": []}
        level_name, tile = "top", None
        elements = []
        seen = set()
        while True:
            found = self.source(level_name, tile, net)
            if found[0] == "error":
                return {"error": found[1], "elements": elements[::-1]}
            if found[0] == "port":
                if found[1] != f"scan_in[{chain}]":
                    return {"error": f"chain reaches pin {found[1]}", "elements": elements[::-1]}
                break
            _, level_name, tile, instance, pin = found
            if (tile, instance) in seen:
                return {"error": f"loop at {self.name(level_name, tile, instance)}", "elements": elements[::-1]}
            seen.add((tile, instance))
            master = self.levels[level_name].components[instance]
            kind = self.kinds.get(master)
            if kind is None or pin not in kind.get("paths", {}):
                return {"error": f"chain passes {self.name(level_name, tile, instance)} ({master}) pin {pin}, "
                                 "which does not pass scan data", "elements": elements[::-1]}
            through = kind["paths"][pin][0]
            if kind["kind"] in ("scan_flop", "latch"):
                clock_pin = kind.get("clock") or "CLK"
                root, inverted, gates = self.clock(level_name, tile, instance, clock_pin)
                cell = self.cells[master]
                if kind["kind"] == "scan_flop":
                    active_low = cell["ff"].get("clocked_on", "").strip().startswith("!")
                    edge = "fall" if inverted ^ active_low else "rise"
                else:
                    active_low = cell["latch"].get("enable", "").strip().startswith("!")
                    edge = "low" if inverted ^ active_low else "high"
                elements.append({"kind": "flop" if kind["kind"] == "scan_flop" else "latch",
                                 "instance": self.name(level_name, tile, instance), "master": master,
                                 "clock": root, "gates": gates, "edge": edge})
            net = self.levels[level_name].net_of.get((instance, through))
            if net is None:
                return {"error": f"{self.name(level_name, tile, instance)} pin {through} is unconnected",
                        "elements": elements[::-1]}
        return {"error": None, "elements": elements[::-1]}

    def scan_flops(self):
        found = []
        for instance, master in self.levels["top"].components.items():
            if master == self.tile_master:
                found += [f"{instance}/{inner}" for inner, inner_master in self.levels["tile"].components.items()
                          if self.kinds.get(inner_master, {}).get("kind") == "scan_flop"]
            elif self.kinds.get(master, {}).get("kind") == "scan_flop":
                found.append(instance)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-master", default="dr_tile")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEF and the macros' LEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kinds", required=True, help="cell kinds beside the simulation models (.json)")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--tile-stitch-report", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    for path in [arguments.top_def, arguments.tile_def, arguments.kinds, arguments.stitch_report,
                 arguments.tile_stitch_report] + arguments.lef:
        if not Path(path).exists():
            print(f"CHAIN ORDER FAIL: {path} not found")
            return 1
    directions = read_lef_pins(arguments.lef)
    cells, _ = liberty_kinds(arguments.liberty)
    kinds = json.loads(Path(arguments.kinds).read_text())
    expected = expected_lengths(arguments.stitch_report, arguments.tile_stitch_report)
    top = Level(arguments.top_def, directions)
    tile = Level(arguments.tile_def, directions)
    chains = Chains(top, tile, arguments.tile_master, cells, kinds)

    # The AXI clock is the core clock through the AXI clock gate, which scan mode holds open
    gate = next((instance for instance in top.components if instance.startswith("u_axi_clock_gate")), None)

    failures = [] if gate else ["the top has no AXI clock gate (u_axi_clock_gate)"]
    traced = []
    on_chain = {}
    for number in range(arguments.chains):
        result = chains.trace(number)
        flops = [element for element in result["elements"] if element["kind"] == "flop"]
        for flop in flops:
            on_chain.setdefault(flop["instance"], []).append(number)
        if result["error"]:
            failures.append(f"chain {number}: {result['error']}")
        elif len(flops) != expected.get(number):
            failures.append(f"chain {number}: {len(flops)} flops, the stitch report {expected.get(number)}")
        unclocked = [element["instance"] for element in result["elements"] if element["clock"] != "clk"]
        if unclocked and not result["error"]:
            failures.append(f"chain {number}: {len(unclocked)} elements not clocked from the pin clk, "
                            f"such as {unclocked[0]}")
        traced.append(result)
    every_flop = chains.scan_flops()
    off_chain = [flop for flop in every_flop if flop not in on_chain]
    twice = [flop for flop, where in on_chain.items() if len(where) > 1]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[:3]}")
    if twice:
        failures.append(f"{len(twice)} scan flops on two chains, such as {twice[:3]}")

    lengths = [sum(1 for element in result["elements"] if element["kind"] == "flop") for result in traced]
    print(f"chain order from {arguments.top_def} with {arguments.tile_def} in every {arguments.tile_master}")
    print(f"chains {arguments.chains}, scan flops {len(every_flop)}, on chains {len(on_chain)}, "
          f"lengths {min(lengths)} to {max(lengths)}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"CHAIN ORDER FAIL ({len(failures)} findings), {arguments.output} not written")
        return 1

    # Positions count from scan_in, lockup latches included
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# scan chain order, written by scripts/chain_order.py",
             f"# top {Path(arguments.top_def).resolve()}",
             f"# tile {Path(arguments.tile_def).resolve()}",
             "# position 0 is next to scan_in; the clock is the pin clk, axi_clk where it passes "
             f"{gate}; edge rise for a flop, low for a latch open while the clock is low",
             "# chain position instance kind clock edge"]
    for number, result in enumerate(traced):
        for position, element in enumerate(result["elements"]):
            gates = element["gates"]
            domain = "clk" if not gates else ("axi_clk" if gates == (gate,) else "clk/" + "/".join(gates))
            lines.append(f"{number} {position} {element['instance']} {element['kind']} {domain} {element['edge']}")
    temporary = output.with_suffix(".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.rename(output)
    print(f"CHAIN ORDER PASS: {sum(len(result['elements']) for result in traced)} elements -> {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
