#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: trace every chain, simulate a shift, compare."""

import argparse
import gzip
import itertools
import json
import random
import re
import subprocess
import sys
from pathlib import Path


# Liberty

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);', re.S)


def read_liberty(path):
    """Cells of one Liberty file: pins with direction and function, ff and latch groups, clock gating."""
    cells = {}
    text = open_text(path).read()
    stack = []
    cell = None
    pin = None
    for match in GROUP.finditer(text):
        kind, name, attribute, value = match.groups()
        if kind:
            name = name.strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = {"pins": {}, "ff": None, "latch": None, "gating": None}
                cells[name] = cell
            elif kind == "pin" and cell is not None and len(stack) == 3:
                pin = {"direction": None, "function": None}
                cell["pins"][name] = pin
            elif kind in ("ff", "latch") and cell is not None:
                cell[kind] = {"names": [part.strip() for part in name.split(",")]}
            continue
        if match.group(0) == "}":
            if stack:
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed == "pin":
                    pin = None
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        top = stack[-1] if stack else None
        if top == "cell" and attribute == "clock_gating_integrated_cell":
            cell["gating"] = value
        elif top == "pin" and pin is not None and attribute in ("direction", "function"):
            pin[attribute] = value
        elif top in ("ff", "latch") and attribute in ("next_state", "data_in", "enable", "clocked_on"):
            cell[top][attribute] = value
    return cells


# Liberty boolean expressions

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&|+^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            result = disjunction()
            take()
        elif token in ("0", "1"):
            result = token == "1"
        else:
            result = bool(values[token])
        while peek() == "'":
            take()
            result = not result
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = primary() and result
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = conjunction() != result
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = exclusive() or result
        return result

    return disjunction()


def names_in(expression):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))


def single_input(expression, fixed=None):
    """(input, inverted) where the expression passes one input, else None."""
    fixed = fixed or {}
    inputs = [name for name in names_in(expression) if name not in fixed]
    for candidate in inputs:
        others = [name for name in inputs if name != candidate]
        polarity = None
        for values in itertools.product((0, 1), repeat=len(others)):
            assignment = dict(zip(others, values), **fixed)
            low = evaluate(expression, dict(assignment, **{candidate: 0}))
            high = evaluate(expression, dict(assignment, **{candidate: 1}))
            if low == high:
                polarity = None
                break
            this = low
            if polarity is None:
                polarity = this
            elif polarity != this:
                polarity = None
                break
        if polarity is not None:
            return candidate, bool(polarity)
    return None


def classify(cells):
    """For each cell: how a scan shift passes it, from output pin back to input pin."""
    kinds = {}
    for name, cell in cells.items():
        outputs = {pin: data for pin, data in cell["pins"].items() if data["direction"] == "output"}
        kinds[name] = {"outputs": sorted(outputs)}
        if cell["ff"]:
            state, state_inverse = (cell["ff"]["names"] + ["", ""])[:2]
            next_state = cell["ff"].get("next_state", "")
            shift = single_input(next_state, {"SE": 1}) if "SE" in names_in(next_state) else None
            paths = {}
            for pin, data in outputs.items():
                function = (data["function"] or "").strip()
                if shift and function in (state, state_inverse):
                    inverted = shift[1] != (function == state_inverse)
                    paths[pin] = (shift[0], inverted)
            kinds[name].update({"kind": "scan_flop" if shift else "flop", "paths": paths,
                           "clock": (names_in(cell["ff"].get("clocked_on", "")) or [None])[0]})
        elif cell["latch"]:
            state = cell["latch"]["names"][0]
            data_in = cell["latch"].get("data_in", "")
            paths = {}
            for pin, data in outputs.items():
                if (data["function"] or "").strip() == state and len(names_in(data_in)) == 1:
                    paths[pin] = (names_in(data_in)[0], False)
            kinds[name].update({"kind": "latch", "paths": paths,
                           "clock": (names_in(cell["latch"].get("enable", "")) or [None])[0]})
        elif cell["gating"]:
            kinds[name].update({"kind": "clock_gate", "paths": {}, "gated": {"GCLK": "CLK"}})
        else:
            paths = {}
            for pin, data in outputs.items():
                if data["function"]:
                    passed = single_input(data["function"])
                    if passed and len(names_in(data["function"])) == 1:
                        paths[pin] = passed
            kinds[name].update({"kind": "logic", "paths": paths})
    return kinds


# netlist

STATEMENT = re.compile(r"\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(paths):
    """Modules of structural netlists: ports, instances with their pin nets, and assigns."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            statements = body.split(";")
            header = statements[0]
            name = header.split("(")[0].strip()
            module = {"ports": {}, "instances": {}, "assigns": [], "text_order": []}
            modules[name] = module
            for statement in statements[1:]:
                statement = statement.strip()
                if not statement:
                    continue
                word = statement.split()[0]
                if word in ("input", "output", "inout"):
                    match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                    for port in match.group(5).split(","):
                        port = net_name(port)
                        if match.group(2):
                            high, low = int(match.group(3)), int(match.group(4))
                            for index in range(min(high, low), max(high, low) + 1):
                                module["ports"][f"{port}[{index}]"] = word
                        else:
                            module["ports"][port] = word
                elif word in ("wire", "reg", "supply0", "supply1"):
                    continue
                elif word == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module["assigns"].append((net_name(left), net_name(right)))
                else:
                    match = STATEMENT.match(statement)
                    if not match:
                        raise SystemExit(f"netlist {path}: statement not understood: {statement[:120]}")
                    master, instance, pins = match.groups()
                    connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
                    module["instances"][net_name(instance)] = (master, connections)
    return modules


def drivers_of(module, kinds, modules):
    """Net -> (instance, output pin) or ('port', name) or ('assign', source net)."""
    drivers = {}
    for port, direction in module["ports"].items():
        if direction == "input":
            drivers[port] = ("port", port)
    for left, right in module["assigns"]:
        drivers[left] = ("assign", right)
    for instance, (master, connections) in module["instances"].items():
        if master in modules:
            outputs = [port for port, direction in modules[master]["ports"].items() if direction == "output"]
        elif master in kinds:
            outputs = kinds[master]["outputs"]
        else:
            outputs = []
        for pin in outputs:
            bus = pin.split("[")[0]
            for connected_pin, net in connections.items():
                if connected_pin == pin or (connected_pin == bus and "[" in pin):
                    drivers[net] = (instance, pin)
    return drivers


def expand_bus_connections(modules):
    """Connections of a bus port to a whole net bus are split into bits (.scan_in(scan_in) forms)."""
    for module in modules.values():
        for instance, (master, connections) in module["instances"].items():
            if master not in modules:
                continue
            ports = modules[master]["ports"]
            for pin in list(connections):
                bits = [port for port in ports if port.startswith(pin + "[")]
                if bits and "[" not in connections[pin] and not connections[pin].startswith("{"):
                    net = connections.pop(pin)
                    for bit in bits:
                        connections[bit] = net + bit[len(pin):]
                elif bits and connections[pin].startswith("{"):
                    parts = [net_name(part) for part in connections.pop(pin).strip("{}").split(",")]
                    ordered = sorted(bits, key=lambda bit: -int(bit[len(pin) + 1:-1]))
                    for bit, net in zip(ordered, parts):
                        connections[bit] = net


class Position:
    """A net in one instance of a module, with the instances above it."""

    def __init__(self, path, module, net, stack=None):
        self.path = path
        self.module = module
        self.net = net
        self.stack = list(stack or [])

    def key(self):
        return (self.path, self.net)


class Tracer:
    """Walks nets backwards through the hierarchy: chains from a scan output, clocks from a clock pin."""

    def __init__(self, modules, kinds, top):
        self.modules = modules
        self.kinds = kinds
        self.top = top
        self.drivers = {name: drivers_of(module, kinds, modules) for name, module in modules.items()}
        self.roots = {}

    def driving_cell(self, at, seen):
        """Moves AT to the leaf cell that drives its net: up through ports, along assigns, down into
        submodules. Returns ('cell', instance, pin), ('port', name) at the top, or ('error', text)."""
        while True:
            if at.key() in seen:
                return ("error", f"loop at net {at.net} in {at.path}")
            seen.add(at.key())
            driver = self.drivers[at.module].get(at.net)
            if driver is None:
                return ("error", f"net {at.net} in {at.path} has no driver")
            source, name = driver
            if source == "port":
                if not at.stack:
                    return ("port", name)
                at.path, at.module, connections = at.stack.pop()
                at.net = connections.get(name)
                if at.net is None:
                    return ("error", f"port {name} unconnected at {at.path}")
                continue
            if source == "assign":
                if re.fullmatch(r"\d*'[bh][01xz]+|[01]", name):
                    return ("error", f"net {at.net} in {at.path} is the constant {name}")
                at.net = name
                continue
            master, connections = self.modules[at.module]["instances"][source]
            if master in self.modules:
                at.stack.append((at.path, at.module, connections))
                at.path = f"{at.path}/{source}"
                at.module = master
                at.net = name
                continue
            return ("cell", source, name)

    def trace(self, chain):
        at = Position(self.top, self.top, f"scan_out[{chain}]")
        flops = []
        latches = []
        elements = []
        inversions = 0
        seen = set()
        while True:
            found = self.driving_cell(at, seen)
            if found[0] == "error":
                return {"error": found[1], "flops": flops}
            if found[0] == "port":
                if found[1] != f"scan_in[{chain}]":
                    return {"error": f"chain reaches input {found[1]}", "flops": flops}
                break
            _, instance, pin = found
            master, connections = self.modules[at.module]["instances"][instance]
            kind = self.kinds.get(master)
            if kind is None or kind["kind"] == "clock_gate" or pin not in kind["paths"]:
                return {"error": f"chain passes {instance} ({master}) pin {pin}, which does not pass scan data",
                        "flops": flops}
            source, inverted = kind["paths"][pin]
            inversions += int(inverted)
            if kind["kind"] in ("scan_flop", "latch"):
                (flops if kind["kind"] == "scan_flop" else latches).append(f"{at.path}/{instance}")
                clock_net = connections.get(kind.get("clock") or "CLK")
                domain = self.clock_root(Position(at.path, at.module, clock_net, at.stack)) if clock_net \
                    else "unclocked"
                elements.append((kind["kind"], at.path, domain, instance))
            at.net = connections.get(source)
            if at.net is None:
                return {"error": f"{instance} pin {source} is unconnected", "flops": flops}
        flops.reverse()
        latches.reverse()
        elements.reverse()
        return {"error": None, "flops": flops, "latches": latches, "inverted": inversions % 2 == 1,
                "crossings": crossings(elements)}

    def clock_root(self, at):
        """Where a clock pin's net comes from: a port of the top, through buffers, inverters and the
        clock gates that it names, or the first other cell."""
        start = at.key()
        if start in self.roots:
            return self.roots[start]
        gates = []
        seen = set()
        while True:
            found = self.driving_cell(at, seen)
            if found[0] == "error":
                root = found[1]
                break
            if found[0] == "port":
                root = found[1]
                break
            _, instance, pin = found
            master, connections = self.modules[at.module]["instances"][instance]
            kind = self.kinds.get(master, {})
            if kind.get("kind") == "clock_gate" and pin in kind["gated"]:
                gates.append(f"{at.path}/{instance}")
                at.net = connections.get(kind["gated"][pin])
            elif kind.get("kind") == "logic" and pin in kind["paths"]:
                at.net = connections.get(kind["paths"][pin][0])
            else:
                root = f"{at.path}/{instance} ({master})"
                break
            if at.net is None:
                root = f"unconnected input of {at.path}/{instance}"
                break
        domain = " via ".join([root] + list(reversed(gates)))
        self.roots[start] = domain
        return domain

    def scan_flops(self):
        """Every scan flop below the top, by instance path."""
        found = []

        def walk(module_name, path):
            for instance, (master, _) in self.modules[module_name]["instances"].items():
                if master in self.modules:
                    walk(master, f"{path}/{instance}")
                elif self.kinds.get(master, {}).get("kind") == "scan_flop":
                    found.append(f"{path}/{instance}")

        walk(self.top, self.top)
        return found


def crossings(elements):
    """Each place where a chain passes into another block or clock domain, and whether a lockup
    latch lies between the last flop before it and the first after it."""
    found = []
    previous = None
    latch_since = False
    for kind, block, domain, instance in elements:
        if kind == "latch":
            latch_since = True
            continue
        if previous and (previous[0] != block or previous[1] != domain):
            found.append({"from": f"{previous[0]}/{previous[2]}", "to": f"{block}/{instance}",
                          "from_domain": previous[1], "to_domain": domain, "latch": latch_since})
        previous = (block, domain, instance)
        latch_since = False
    if previous:
        found.append({"from": f"{previous[0]}/{previous[2]}", "to": "scan_out", "from_domain": previous[1],
                      "to_domain": "port", "latch": latch_since})
    return found


# expected chain lengths, from the stitch reports of the flow

def expected_lengths(report, tile_report):
    lengths = {}
    tile_lengths = {}
    if tile_report:
        for line in Path(tile_report).read_text().splitlines():
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                tile_lengths[int(match.group(1))] = int(match.group(2))
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
            continue
        match = re.match(r"chain (\d+): (\d+) top flops, .*u_tile_\d+ chain (\d+)", line)
        if match:
            if int(match.group(3)) not in tile_lengths:
                raise SystemExit(f"{report}: chain {match.group(1)} names tile chain {match.group(3)}, "
                                 "which the tile's stitch report does not give")
            lengths[int(match.group(1))] = int(match.group(2)) + tile_lengths[int(match.group(3))]
    return lengths


# steps

def liberty_kinds(files):
    cells = {}
    for path in files:
        if not Path(path).exists():
            raise SystemExit(f"Liberty file {path} not found")
        cells.update(read_liberty(path))
    if not cells:
        raise SystemExit("no cells read from the Liberty files")
    return cells, classify(cells)


def write_models(arguments):
    """Cell models from the kit's Liberty, with the clock gates, which the reader leaves out."""
    cells, kinds = liberty_kinds(arguments.liberty)
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    parts = []
    for index, path in enumerate(arguments.liberty):
        part = output.parent / f"cells_{index}.v"
        command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {path}; write_verilog -noattr {part}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not part.exists():
            raise SystemExit(f"cell models from {path} failed: {result.stderr.strip()[-400:]}")
        parts.append(part.read_text())
        part.unlink()
    gates = []
    for name, cell in sorted(cells.items()):
        if cell["gating"] != "latch_posedge_precontrol":
            continue
        pins = [pin for pin, data in cell["pins"].items() if data["direction"] in ("input", "output")]
        if sorted(pins) != ["CLK", "ENA", "GCLK", "SE"]:
            raise SystemExit(f"clock gate {name} has pins {sorted(pins)}, expected CLK ENA SE GCLK")
        # The enable latch is open while the clock is low, so the gated clock never glitches
        gates.append(f"module {name}(CLK, ENA, SE, GCLK);\n"
                     "  input CLK, ENA, SE;\n  output GCLK;\n  reg enabled;\n"
                     "  always @* if (!CLK) enabled = ENA | SE;\n"
                     "  assign GCLK = CLK & enabled;\nendmodule\n")
    output.write_text("// generated by scripts/scan_flush.py from the kit's Liberty\n"
                      + "\n".join(parts) + "\n" + "\n".join(gates))
    Path(str(output) + ".json").write_text(json.dumps(kinds))
    print(f"cell models: {len(cells)} cells, {len(gates)} clock gates written by hand -> {output}")


def strip_netlist(source, target, break_link=None):
    """Copy of a netlist without the cells that have no pins (fill and taps), optionally with one
    chain link broken: the given instance takes its scan input from the net ahead of its predecessor."""
    text = Path(source).read_text()
    text = re.sub(r"\n\s*\S+\s+\S+\s*\(\s*\)\s*;", "\n", text)
    if break_link:
        instance, new_net = break_link
        pattern = re.compile(r"(\S+\s+" + re.escape(instance) + r"\s*\((?:[^;])*?\.SI\()\s*([^()]*?)\s*\)", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + new_net + ")", text, count=1)
        if count != 1:
            raise SystemExit(f"could not break the link at {instance}")
    Path(target).write_text(text)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + [arguments.stitch_report] + ([arguments.tile_stitch_report] if arguments.tile_stitch_report else []):
        if not Path(path).exists():
            raise SystemExit(f"input {path} not found")
    cells_path = Path(arguments.models + ".json")
    if not cells_path.exists():
        raise SystemExit(f"{cells_path} not found: write the cell models first")
    kinds = json.loads(cells_path.read_text())
    expected = expected_lengths(arguments.stitch_report, arguments.tile_stitch_report)
    if sorted(expected) != list(range(arguments.chains)):
        raise SystemExit(f"stitch report gives chains {sorted(expected)}, expected 0 to {arguments.chains - 1}")

    copies = [out / f"netlist_{index}.v" for index in range(len(arguments.netlist))]
    for source, copy in zip(arguments.netlist, copies):
        strip_netlist(source, copy)

    # A broken link for the check's own test: flop k of the chain skips flop k-1
    if arguments.break_chain is not None:
        modules = read_netlist(copies)
        expand_bus_connections(modules)
        tracer = Tracer(modules, kinds, arguments.top)
        chain = tracer.trace(arguments.break_chain)
        if chain["error"]:
            raise SystemExit(f"chain {arguments.break_chain} cannot be traced to break it: {chain['error']}")
        middle = len(chain["flops"]) // 2
        victim = chain["flops"][middle].split("/")
        before = chain["flops"][middle - 1].split("/")
        if len(victim) != 2 or len(before) != 2:
            raise SystemExit("the link to break must lie in the top module of the netlist")
        module = modules[arguments.top]
        skipped_source = module["instances"][before[1]][1]["SI"]
        strip_netlist(copies[0], copies[0], (escaped(victim[1]).strip(), escaped(skipped_source).strip()))
        print(f"broken link: {victim[1]} takes its scan input from {skipped_source}, "
              f"so {before[1]} leaves chain {arguments.break_chain}")

    modules = read_netlist(copies)
    expand_bus_connections(modules)
    if arguments.top not in modules:
        raise SystemExit(f"module {arguments.top} not in the netlist")
    tracer = Tracer(modules, kinds, arguments.top)
    missing = sorted({master for module in modules.values() for master, _ in module["instances"].values()
                      if master not in modules and master not in kinds and master not in arguments.model_module})
    chains = []
    on_chain = {}
    for chain in range(arguments.chains):
        result = tracer.trace(chain)
        result["chain"] = chain
        result["expected_length"] = expected[chain]
        result["length"] = len(result["flops"]) if not result["error"] else None
        for flop in result["flops"]:
            on_chain.setdefault(flop, []).append(chain)
        chains.append(result)
    every_flop = tracer.scan_flops()
    off_chain = [flop for flop in every_flop if flop not in on_chain]
    twice = [flop for flop, where in on_chain.items() if len(where) > 1]

    # stimulus: 0011 repeated, phase-shifted by chain, with a marker of seven ones and a zero
    longest = max(expected.values())
    pattern_length = 96
    cycles = longest + pattern_length + 8
    generator = random.Random(1)
    streams = []
    for chain in range(arguments.chains):
        stream = [((index + chain) >> 1) & 1 for index in range(cycles)]
        marker = 8 + (chain % 8) * 4
        stream[marker:marker + 8] = [1, 1, 1, 1, 1, 1, 1, 0]
        stream[cycles - 24:] = [generator.randint(0, 1) for _ in range(24)]
        streams.append(stream)
    with open(out / "stimulus.txt", "w") as handle:
        for index in range(cycles):
            handle.write("".join(str(streams[chain][index]) for chain in reversed(range(arguments.chains))) + "\n")

    summary = {
        "top": arguments.top,
        "netlist": [str(Path(path).resolve()) for path in arguments.netlist],
        "chains": [{key: value for key, value in chain.items() if key not in ("flops",)} | {
            "first": chain["flops"][0] if chain["flops"] else None,
            "last": chain["flops"][-1] if chain["flops"] else None} for chain in chains],
        "scan_flops": len(every_flop),
        "off_chain": off_chain[:20],
        "off_chain_count": len(off_chain),
        "on_two_chains": twice[:20],
        "missing_models": missing,
        "cycles": cycles,
        "streams": streams,
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    (out / "files.f").write_text("\n".join([str(Path(arguments.models).resolve())]
                                           + [str(Path(path).resolve()) for path in arguments.model_file]
                                           + [str(copy.resolve()) for copy in copies]
                                           + [str(Path(arguments.bench).resolve())]) + "\n")
    (out / "plusargs").write_text(f"+stimulus={(out / 'stimulus.txt').resolve()} "
                                  f"+response={(out / 'response.txt').resolve()} +cycles={cycles}\n")
    for chain in chains:
        state = chain["error"] or f"{chain['length']} flops, {len(chain['latches'])} latches, " \
                                  f"{'inverting' if chain['inverted'] else 'not inverting'}"
        print(f"trace chain {chain['chain']}: {state} (stitch report {chain['expected_length']})")
    print(f"scan flops {len(every_flop)}, off every chain {len(off_chain)}, on two chains {len(twice)}")
    if missing:
        print(f"cells without a model: {' '.join(missing)}")
        return 1
    return 0


def check(arguments):
    out = Path(arguments.out)
    summary_path = out / "chains.json"
    response_path = out / "response.txt"
    for path in (summary_path, response_path):
        if not path.exists():
            print(f"SCAN FLUSH FAIL: {path} not found")
            return 1
    summary = json.loads(summary_path.read_text())
    lines = [line.strip() for line in response_path.read_text().splitlines() if line.strip()]
    chains = summary["chains"]
    count = len(chains)
    cycles = summary["cycles"]
    failures = []
    if len(lines) != cycles:
        failures.append(f"simulation wrote {len(lines)} cycles of {cycles}")
    rows = []
    for chain in chains:
        number = chain["chain"]
        stream = summary["streams"][number]
        observed = [line[count - 1 - number] if len(line) == count else "x" for line in lines]
        expected_length = chain["expected_length"]
        polarities = [chain["inverted"]] if chain.get("inverted") is not None and not chain["error"] else [False, True]

        def matches(delay, inverted):
            window = range(delay, min(cycles, len(observed)))
            return len(window) > 0 and all(observed[index] == str(stream[index - delay] ^ int(inverted))
                                           for index in window)

        measured = None
        for delay in range(0, cycles - 32):
            for inverted in (False, True):
                if matches(delay, inverted):
                    measured = (delay, inverted)
                    break
            if measured:
                break
        unknown = sum(1 for index in range(min(expected_length, len(observed)), len(observed))
                      if observed[index] not in "01")
        good = any(matches(expected_length, inverted) for inverted in polarities)
        verdict = "pass" if good and not chain["error"] and chain["length"] == expected_length else "FAIL"
        if chain["error"]:
            failures.append(f"chain {number}: trace: {chain['error']}")
        elif chain["length"] != expected_length:
            failures.append(f"chain {number}: trace gives {chain['length']} flops, the stitch report {expected_length}")
        if not good:
            seen = f"the pattern after {measured[0]} cycles{' inverted' if measured[1] else ''}" if measured \
                else "no shifted copy of the pattern"
            failures.append(f"chain {number}: simulation shows {seen}, expected after {expected_length} cycles"
                            f"{'' if len(polarities) == 2 else (' inverted' if polarities[0] else ' not inverted')}"
                            f" ({unknown} unknown bits after that)")
        rows.append((number, chain["length"], expected_length, measured[0] if measured else None,
                     "yes" if chain.get("inverted") else "no", verdict))
    if summary["off_chain_count"]:
        failures.append(f"{summary['off_chain_count']} scan flops on no chain, such as {summary['off_chain'][:3]}")
    if summary["on_two_chains"]:
        failures.append(f"scan flops on two chains: {summary['on_two_chains'][:3]}")
    if summary["missing_models"]:
        failures.append(f"cells without a model: {summary['missing_models']}")

    print(f"scan flush of {summary['top']}: {count} chains, {summary['scan_flops']} scan flops, {cycles} shift cycles")
    print(f"{'chain':>5} {'traced':>7} {'report':>7} {'shifted':>8} {'inverts':>8}  result")
    for number, traced, reported, shifted, inverts, verdict in rows:
        print(f"{number:>5} {str(traced):>7} {reported:>7} {str(shifted):>8} {inverts:>8}  {verdict}")
    for failure in failures:
        print(f"  {failure}")
    print("SCAN FLUSH PASS" if not failures else f"SCAN FLUSH FAIL ({len(failures)} findings)")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    models = steps.add_parser("models")
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--output", required=True)

    setup = steps.add_parser("prepare")
    setup.add_argument("--netlist", nargs="+", required=True, help="top netlist first, then its blocks")
    setup.add_argument("--top", required=True)
    setup.add_argument("--chains", type=int, required=True)
    setup.add_argument("--stitch-report", required=True)
    setup.add_argument("--tile-stitch-report")
    setup.add_argument("--models", required=True, help="cell models, with their kinds beside them (.json)")
    setup.add_argument("--model-file", nargs="*", default=[], help="models of macros, such as the SRAM")
    setup.add_argument("--model-module", nargs="*", default=[], help="modules those files define")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--break-chain", type=int)
    setup.add_argument("--out", required=True)

    compare = steps.add_parser("check")
    compare.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.step == "models":
        write_models(arguments)
        return 0
    if arguments.step == "prepare":
        return prepare(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
