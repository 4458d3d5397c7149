#!/usr/bin/env python3
"""Scan test of the final top netlist: every chain flushed, loaded, captured once and unloaded."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_flush import (Position, Tracer, escaped, expand_bus_connections, expected_lengths,  # noqa: E402
                        liberty_kinds, read_netlist, strip_netlist)

X = 2
FLUSH_LENGTH = 104
TAIL_LENGTH = 16
CONSTANT = re.compile(r"(\d*)'([bh])([0-9a-fA-FxXzZ]+)|([01])")


# Liberty functions in three-valued logic, with the unknown handled as the cell models do

def parse(expression):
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
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return disjunction()


def kleene(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        value = kleene(node[1], values)
        return X if value == X else 1 - value
    left, right = kleene(node[1], values), kleene(node[2], values)
    if kind == "and":
        return 0 if 0 in (left, right) else (1 if left == right == 1 else X)
    if kind == "or":
        return 1 if 1 in (left, right) else (0 if left == right == 0 else X)
    return X if X in (left, right) else left ^ right


class Function:
    """A function as a table over its inputs, each 0, 1 or unknown."""

    def __init__(self, expression):
        node = parse(expression)
        self.inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        count = len(self.inputs)
        self.table = []
        for index in range(3 ** count):
            values = {}
            for position, name in enumerate(self.inputs):
                values[name] = (index // 3 ** position) % 3
            self.table.append(kleene(node, values))

    def __call__(self, values):
        index = 0
        for position, value in enumerate(values):
            index += value * 3 ** position
        return self.table[index]


# chains, traced backwards with the polarity of each element

def state_polarity(cell, pin):
    """0 where the output pin shows the stored state, 1 where it shows its complement."""
    group = cell["ff"] or cell["latch"]
    state, inverse = (group["names"] + [""])[:2]
    function = (cell["pins"][pin]["function"] or "").strip()
    if function == state:
        return 0
    if function == inverse:
        return 1
    raise SystemExit(f"output {pin} shows neither {state} nor {inverse}")


def domain_name(root):
    if root == "clk":
        return "clk"
    if root == "clk via dr_top/u_axi_clock_gate.u_cell":
        return "axi_clk"
    return root


def trace_chain(tracer, cells, chain):
    at = Position(tracer.top, tracer.top, f"scan_out[{chain}]")
    parity = 0
    elements = []
    seen = set()
    while True:
        found = tracer.driving_cell(at, seen)
        if found[0] == "error":
            return {"error": found[1], "elements": elements[::-1]}
        if found[0] == "port":
            if found[1] != f"scan_in[{chain}]":
                return {"error": f"chain reaches input {found[1]}", "elements": elements[::-1]}
            break
        _, instance, pin = found
        master, connections = tracer.modules[at.module]["instances"][instance]
        kind = tracer.kinds.get(master)
        if kind is None or kind["kind"] == "clock_gate" or pin not in kind["paths"]:
            return {"error": f"chain passes {instance} ({master}) pin {pin}, which does not pass scan data",
                    "elements": elements[::-1]}
        source, inverted = kind["paths"][pin]
        if kind["kind"] in ("scan_flop", "latch"):
            clock_net = connections.get(kind.get("clock") or "CLK")
            root = tracer.clock_root(Position(at.path, at.module, clock_net, at.stack)) if clock_net else "unclocked"
            elements.append({"kind": "flop" if kind["kind"] == "scan_flop" else "latch",
                             "instance": f"{at.path}/{instance}", "master": master, "block": at.path,
                             "domain": domain_name(root), "out_parity": parity ^ state_polarity(cells[master], pin)})
        parity ^= int(inverted)
        at.net = connections.get(source)
        if at.net is None:
            return {"error": f"{instance} pin {source} is unconnected", "elements": elements[::-1]}
    elements.reverse()
    return {"error": None, "elements": elements, "parity": parity}


def domain_changes(elements):
    """Where consecutive flops of a chain differ in clock or block, and whether a lockup latch lies between."""
    changes = []
    previous = None
    latches = []
    position = 0
    for element in elements:
        if element["kind"] == "latch":
            latches.append(element["instance"])
            continue
        if previous and (previous["domain"] != element["domain"] or previous["block"] != element["block"]):
            changes.append({"position": position, "from": previous["domain"], "to": element["domain"],
                            "from_block": previous["block"], "to_block": element["block"], "latches": latches})
        previous = element
        latches = []
        position += 1
    if previous:
        changes.append({"position": position, "from": previous["domain"], "to": "scan_out",
                        "from_block": previous["block"], "to_block": "scan_out", "latches": latches})
    return changes


# the whole netlist, flattened to leaf cells for the capture

class Flat:

    def __init__(self, modules, top):
        self.parent = {}
        self.constants = {}
        self.cells = []
        self.modules = modules
        self.walk(top, top, {})

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net_key(self, path, ports, net):
        if not net:
            return None
        match = CONSTANT.fullmatch(net)
        if match:
            digits = (match.group(3) or match.group(4)).lower()
            if digits[-1] in "xz":
                return ("constant", X)
            return ("constant", int(digits, 16 if match.group(2) == "h" else 2) & 1)
        return ports.get(net, (path, net))

    def walk(self, module_name, path, ports):
        module = self.modules[module_name]
        for left, right in module["assigns"]:
            left_key, right_key = self.net_key(path, ports, left), self.net_key(path, ports, right)
            if right_key and right_key[0] == "constant":
                self.constants[left_key] = right_key[1]
            elif left_key and right_key:
                self.union(left_key, right_key)
        for instance, (master, connections) in module["instances"].items():
            keys = {pin: self.net_key(path, ports, net) for pin, net in connections.items()}
            if master in self.modules:
                self.walk(master, f"{path}/{instance}", {pin: key for pin, key in keys.items() if key})
            else:
                self.cells.append((f"{path}/{instance}", master, keys))


class Capture:
    """Next state of every chain flop at one capture edge, from the loaded state and the held inputs."""

    def __init__(self, flat, cells, kinds, chain_flops):
        self.flat = flat
        self.cells = cells
        self.functions = {}
        self.drivers = {}
        self.flop_cell = {}
        for index, (path, master, keys) in enumerate(flat.cells):
            for pin in kinds.get(master, {}).get("outputs", []):
                key = keys.get(pin)
                if key and key[0] != "constant":
                    self.drivers[flat.find(key)] = (index, pin)
            if path in chain_flops:
                self.flop_cell[path] = index
        for key, value in flat.constants.items():
            self.drivers[flat.find(key)] = ("constant", value)

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            cell = self.cells[master]
            if pin == "next_state":
                expression = cell["ff"]["next_state"]
            else:
                expression = cell["pins"][pin]["function"] or ""
            self.functions[(master, pin)] = Function(expression) if expression else None
        return self.functions[(master, pin)]

    def run(self, state, inputs):
        """state: stored value of each chain flop by path; inputs: value of each top port by key."""
        values = {}
        for key, value in inputs.items():
            values[self.flat.find(key)] = value

        def pin_key(index, pin):
            key = self.flat.cells[index][2].get(pin)
            return None if key is None else (key if key[0] == "constant" else self.flat.find(key))

        def known(key):
            if key is None:
                return X
            if key[0] == "constant":
                return key[1]
            return values.get(key, X)

        def leaf(key):
            """The value of a net that no logic cell drives, or the driving cell's function and input nets."""
            driver = self.drivers.get(key)
            if driver is None:
                return X
            if driver[0] == "constant":
                return driver[1]
            index, pin = driver
            path, master, _ = self.flat.cells[index]
            cell = self.cells.get(master)
            if cell is None:
                return X
            if cell["ff"] or cell["latch"]:
                stored = state.get(path, X) if cell["ff"] else X
                return stored if stored == X else stored ^ state_polarity(cell, pin)
            function = self.function(master, pin)
            if function is None:
                return X
            return function, [pin_key(index, name) for name in function.inputs]

        # Depth first, each net once. A net that is expanded and not yet settled lies on the path to the
        # top of the stack, so meeting it again means a loop, whose value is taken as unknown.
        expanded = set()

        def settle(root):
            stack = [root]
            while stack:
                key = stack[-1]
                if key is None or key[0] == "constant" or key in values:
                    stack.pop()
                    continue
                found = leaf(key)
                if not isinstance(found, tuple):
                    values[key] = found
                    stack.pop()
                    continue
                function, needed = found
                waiting = [need for need in needed
                           if need is not None and need[0] != "constant" and need not in values]
                if key in expanded or not waiting:
                    values[key] = function([known(need) for need in needed])
                    expanded.discard(key)
                    stack.pop()
                    continue
                expanded.add(key)
                stack.extend(need for need in waiting if need not in expanded)

        captured = {}
        for path, index in self.flop_cell.items():
            master = self.flat.cells[index][1]
            function = self.function(master, "next_state")
            needed = [pin_key(index, name) for name in function.inputs]
            for need in needed:
                settle(need)
            captured[path] = function([known(need) for need in needed])
        return captured


# steps

def reconnect(path, instance, pin, net):
    """Moves one pin of one instance to another net, in place."""
    text = Path(path).read_text()
    start = text.find(f" {instance.strip()} ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        raise SystemExit(f"instance {instance.strip()} not found in {path}")
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance.strip()} not found in {path}")
    Path(path).write_text(text[:start] + changed + text[end:])


def top_inputs(modules, top):
    ports = {}
    for port, direction in modules[top]["ports"].items():
        if direction == "input":
            bus = port.split("[")[0]
            ports.setdefault(bus, []).append(port)
    return ports


HELD_PINS = {"rst_n": 1, "jtag_trst_n": 0, "jtag_tck": 0, "jtag_tms": 1, "jtag_tdi": 0, "scan_mode": 1}
BENCH_PINS = ("clk", "scan_in", "scan_en") + tuple(HELD_PINS)


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + [arguments.stitch_report, arguments.tile_stitch_report, arguments.models]:
        if not Path(path).exists():
            raise SystemExit(f"input {path} not found")
    cells, _ = liberty_kinds(arguments.liberty)
    kinds = json.loads(Path(arguments.models + ".json").read_text())
    expected = expected_lengths(arguments.stitch_report, arguments.tile_stitch_report)
    if sorted(expected) != list(range(arguments.chains)):
        raise SystemExit(f"stitch report gives chains {sorted(expected)}, expected 0 to {arguments.chains - 1}")

    copies = [out / f"netlist_{index}.v" for index in range(len(arguments.netlist))]
    for source, copy in zip(arguments.netlist, copies):
        strip_netlist(source, copy)

    # The check's own test: a flop of the chain's top segment skips its predecessor
    if arguments.break_chain is not None:
        chain, position = arguments.break_chain
        modules = read_netlist(copies)
        expand_bus_connections(modules)
        traced = trace_chain(Tracer(modules, kinds, arguments.top), cells, chain)
        flops = [element for element in traced["elements"] if element["kind"] == "flop"]
        if traced["error"] or position < 1 or position >= len(flops):
            raise SystemExit(f"chain {chain} cannot be broken at flop {position}")
        victim, before = flops[position], flops[position - 1]
        if victim["block"] != arguments.top or before["block"] != arguments.top:
            raise SystemExit("the link to break must lie in the top module")
        victim_name, before_name = victim["instance"].split("/", 1)[1], before["instance"].split("/", 1)[1]
        skipped_source = modules[arguments.top]["instances"][before_name][1]["SI"]
        reconnect(copies[0], escaped(victim_name), "SI", escaped(skipped_source).strip())
        print(f"broken link: {victim_name} takes its scan input from {skipped_source}, "
              f"so {before_name} leaves chain {chain}")

    modules = read_netlist(copies)
    expand_bus_connections(modules)
    if arguments.top not in modules:
        raise SystemExit(f"module {arguments.top} not in the netlist")
    tracer = Tracer(modules, kinds, arguments.top)
    missing = sorted({master for module in modules.values() for master, _ in module["instances"].values()
                      if master not in modules and master not in kinds and master not in arguments.model_module})
    chains = []
    on_chain = {}
    for number in range(arguments.chains):
        traced = trace_chain(tracer, cells, number)
        flops = [element for element in traced["elements"] if element["kind"] == "flop"]
        for flop in flops:
            on_chain.setdefault(flop["instance"], []).append(number)
        chains.append({"chain": number, "error": traced["error"], "flops": flops,
                       "parity": traced.get("parity"), "length": len(flops) if not traced["error"] else None,
                       "expected_length": expected[number],
                       "latches": [element["instance"] for element in traced["elements"] if element["kind"] == "latch"],
                       "changes": domain_changes(traced["elements"]) if not traced["error"] else [],
                       "domains": sorted({flop["domain"] for flop in flops}),
                       "tiles": sorted({flop["block"].split("/")[1] for flop in flops if flop["block"] != arguments.top})})
    every_flop = tracer.scan_flops()
    off_chain = [flop for flop in every_flop if flop not in on_chain]
    twice = [flop for flop, where in on_chain.items() if len(where) > 1]

    # Stimulus: the flush pattern (0011 repeated with a marker), a random load, one capture cycle, and a
    # second pattern that pushes the captured state out
    generator = random.Random(arguments.seed)
    longest = max(max(expected.values()), max((chain["length"] or 0) for chain in chains))
    load_end = FLUSH_LENGTH + longest
    cycles = load_end + 1 + longest + TAIL_LENGTH
    streams = []
    for number in range(arguments.chains):
        stream = [((index + number) >> 1) & 1 for index in range(FLUSH_LENGTH)]
        marker = 8 + (number % 8) * 4
        stream[marker:marker + 8] = [1, 1, 1, 1, 1, 1, 1, 0]
        stream += [generator.randint(0, 1) for _ in range(longest)]
        stream += [0]
        stream += [((index + number + 1) >> 1) & 1 for index in range(longest + TAIL_LENGTH)]
        streams.append(stream)
    enables = [0 if index == load_end else 1 for index in range(cycles)]

    # Held inputs: the bench's pins as the bench holds them, every other input random
    input_values = {}
    plusargs = []
    for bus, bits in sorted(top_inputs(modules, arguments.top).items()):
        if bus in BENCH_PINS:
            for bit in bits:
                input_values[bit] = HELD_PINS.get(bus, X)
            continue
        word = 0
        for bit in bits:
            index = int(bit[len(bus) + 1:-1]) if "[" in bit else 0
            value = generator.randint(0, 1)
            input_values[bit] = value
            word |= value << index
        plusargs.append(f"+{bus}={word:x}")

    # Loaded state of every flop, its capture, and the response the chains must show
    state = {}
    for chain in chains:
        if chain["error"]:
            continue
        parity = chain["parity"]
        for position, flop in enumerate(chain["flops"]):
            state[flop["instance"]] = streams[chain["chain"]][load_end - 1 - position] ^ parity ^ flop["out_parity"]
    flat = Flat(modules, arguments.top)
    capture = Capture(flat, cells, kinds, state)
    inputs = {(arguments.top, port): value for port, value in input_values.items()}
    inputs[(arguments.top, "scan_en")] = 0
    for number in range(arguments.chains):
        inputs[(arguments.top, f"scan_in[{number}]")] = streams[number][load_end]
    captured = capture.run(state, inputs)

    responses = []
    for chain in chains:
        number = chain["chain"]
        stream = streams[number]
        response = ["x"] * cycles
        if not chain["error"]:
            length = chain["length"]
            parity = chain["parity"]
            for sample in range(length, load_end + 1):
                response[sample] = str(stream[sample - length] ^ parity)
            for sample in range(load_end + 1, cycles):
                position = length + load_end - sample
                if position >= 0:
                    flop = chain["flops"][position]
                    value = captured[flop["instance"]]
                    response[sample] = "x" if value == X else str(value ^ flop["out_parity"])
                elif sample - length >= load_end + 1:
                    response[sample] = str(stream[sample - length] ^ parity)
        chain["captured_known"] = sum(1 for flop in chain["flops"] if captured.get(flop["instance"], X) != X)
        chain["captured_ones"] = sum(1 for flop in chain["flops"] if captured.get(flop["instance"]) == 1)
        responses.append(response)

    with open(out / "stimulus.txt", "w") as handle:
        for index in range(cycles):
            bits = "".join(str(streams[number][index]) for number in reversed(range(arguments.chains)))
            handle.write(f"{enables[index]} {bits}\n")
    with open(out / "expected.txt", "w") as handle:
        for index in range(cycles):
            handle.write("".join(responses[number][index] for number in reversed(range(arguments.chains))) + "\n")

    summary = {
        "top": arguments.top,
        "netlist": [str(Path(path).resolve()) for path in arguments.netlist],
        "layouts": arguments.layouts,
        "chains": [{key: value for key, value in chain.items() if key != "flops"} | {
            "first": chain["flops"][0]["instance"] if chain["flops"] else None,
            "last": chain["flops"][-1]["instance"] if chain["flops"] else None} for chain in chains],
        "scan_flops": len(every_flop),
        "off_chain": off_chain[:20],
        "off_chain_count": len(off_chain),
        "on_two_chains": twice[:20],
        "missing_models": missing,
        "cycles": cycles,
        "load_end": load_end,
        "flush_length": FLUSH_LENGTH,
        "streams": streams,
        "leaf_cells": len(flat.cells),
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    (out / "files.f").write_text("\n".join([str(Path(arguments.models).resolve())]
                                           + [str(Path(path).resolve()) for path in arguments.model_file]
                                           + [str(copy.resolve()) for copy in copies]
                                           + [str(Path(arguments.bench).resolve())]) + "\n")
    (out / "plusargs").write_text(f"+stimulus={(out / 'stimulus.txt').resolve()} "
                                  f"+response={(out / 'response.txt').resolve()} +cycles={cycles} "
                                  + " ".join(plusargs) + "\n")
    for chain in chains:
        state_text = chain["error"] or f"{chain['length']} flops, {len(chain['latches'])} latches, " \
                                       f"{chain['captured_known']} captured values known"
        print(f"trace chain {chain['chain']}: {state_text} (stitch report {chain['expected_length']})")
    print(f"scan flops {len(every_flop)}, off every chain {len(off_chain)}, on two chains {len(twice)}, "
          f"leaf cells {len(flat.cells)}, {cycles} cycles with the capture at cycle {load_end}")
    if missing:
        print(f"cells without a model: {' '.join(missing)}")
        return 1
    return 0


def check(arguments):
    out = Path(arguments.out)
    paths = [out / name for name in ("chains.json", "expected.txt", "response.txt")]
    for path in paths:
        if not path.exists():
            print(f"SCAN FINAL FAIL: {path} not found")
            return 1
    summary = json.loads(paths[0].read_text())
    expected_lines = paths[1].read_text().split()
    observed_lines = paths[2].read_text().split()
    chains = summary["chains"]
    count = len(chains)
    cycles = summary["cycles"]
    load_end = summary["load_end"]
    failures = []
    if len(observed_lines) != cycles or len(expected_lines) != cycles:
        failures.append(f"simulation wrote {len(observed_lines)} cycles of {cycles}")
    if any(len(line) != count for line in observed_lines + expected_lines):
        failures.append("a response line does not hold one bit a chain")
    rows = []
    for chain in chains:
        number = chain["chain"]
        column = count - 1 - number
        observed = [line[column] if len(line) == count else "x" for line in observed_lines]
        expected = [line[column] if len(line) == count else "x" for line in expected_lines]
        stream = summary["streams"][number]
        reported = chain["expected_length"]

        # shift at the stitch report's length, over the flush and the load, either polarity
        window = range(reported, min(load_end + 1, len(observed)))
        shift_good = any(all(observed[sample] == str(stream[sample - reported] ^ inverted) for sample in window)
                         for inverted in (0, 1)) and len(window) > summary["flush_length"]

        # every bit that the trace and the capture predict
        shift_miss = capture_miss = capture_compared = 0
        first_miss = None
        for sample in range(min(cycles, len(observed))):
            if expected[sample] == "x":
                continue
            in_capture = load_end < sample <= load_end + (chain["length"] or 0)
            capture_compared += int(in_capture)
            if observed[sample] != expected[sample]:
                if in_capture:
                    capture_miss += 1
                else:
                    shift_miss += 1
                first_miss = sample if first_miss is None else first_miss

        if chain["error"]:
            failures.append(f"chain {number}: trace: {chain['error']}")
        elif chain["length"] != reported:
            failures.append(f"chain {number}: trace gives {chain['length']} flops, the stitch report {reported}")
        if not shift_good:
            failures.append(f"chain {number}: the flush pattern does not come out after {reported} cycles")
        if shift_miss or capture_miss:
            failures.append(f"chain {number}: {shift_miss} shifted and {capture_miss} captured bits differ, "
                            f"first at cycle {first_miss}")
        if not chain["error"] and capture_compared == 0:
            failures.append(f"chain {number}: no captured bit is known")
        unchanged = [change for change in chain["changes"] if not change["latches"]]
        if unchanged:
            failures.append(f"chain {number}: {len(unchanged)} domain or block changes without a lockup latch")
        good = not chain["error"] and chain["length"] == reported and shift_good and not shift_miss \
            and not capture_miss and capture_compared > 0 and not unchanged
        rows.append((chain, capture_compared, "pass" if good else "FAIL"))
    if summary["off_chain_count"]:
        failures.append(f"{summary['off_chain_count']} scan flops on no chain, such as {summary['off_chain'][:3]}")
    if summary["on_two_chains"]:
        failures.append(f"scan flops on two chains: {summary['on_two_chains'][:3]}")
    if summary["missing_models"]:
        failures.append(f"cells without a model: {summary['missing_models']}")

    print(f"scan test of {summary['top']}: {count} chains, {summary['scan_flops']} scan flops, "
          f"{summary['leaf_cells']} leaf cells, {cycles} cycles, capture at cycle {load_end}")
    print(f"netlists: {' '.join(summary['netlist'])}")
    print(f"layouts: {' '.join(summary['layouts']) or 'not given'}")
    print(f"{'chain':>5} {'length':>6} {'report':>6} {'tile':>7} {'domains':>12} {'latches':>7} "
          f"{'captured':>8} {'known':>6}  result")
    for chain, compared, verdict in rows:
        tiles = ",".join(tile.replace("u_tile_", "") for tile in chain["tiles"]) or "-"
        print(f"{chain['chain']:>5} {str(chain['length']):>6} {chain['expected_length']:>6} {tiles:>7} "
              f"{'+'.join(chain['domains']):>12} {len(chain['latches']):>7} {compared:>8} "
              f"{chain.get('captured_known', 0):>6}  {verdict}")
    print("domain and block changes (position of the first flop after the change, latches between):")
    for chain, _, _ in rows:
        for change in chain["changes"]:
            blocks = "" if change["from_block"] == change["to_block"] else \
                f" {change['from_block'].split('/')[-1]} to {change['to_block'].split('/')[-1]}"
            latches = ", ".join(latch.split("/", 1)[1] for latch in change["latches"]) or "none"
            print(f"  chain {chain['chain']} at {change['position']}: {change['from']} to {change['to']}{blocks}, "
                  f"latch {latches}")
    for failure in failures:
        print(f"  {failure}")
    print("SCAN FINAL PASS" if not failures else f"SCAN FINAL FAIL ({len(failures)} findings)")
    return 0 if not failures else 1


def table(arguments):
    """The chains as a table for the documents, from a passing run."""
    summary = json.loads((Path(arguments.out) / "chains.json").read_text())
    result = (Path(arguments.out) / "result.txt").read_text()
    if "SCAN FINAL PASS" not in result:
        raise SystemExit(f"{arguments.out}: the run did not pass")
    tile_chains = {}
    for line in Path(arguments.stitch_report).read_text().splitlines():
        match = re.match(r"chain (\d+): .*(u_tile_\d+) chain (\d+)", line)
        if match:
            tile_chains[int(match.group(1))] = f"{match.group(2)} chain {match.group(3)}"
    rows = [("chain", "pins", "flops (top + tile)", "tile", "clock changes", "lockup latches")]
    for chain in summary["chains"]:
        entry = next(change for change in chain["changes"] if change["to_block"] not in (summary["top"], "scan_out"))
        clocks = [f"{change['from']} to {change['to']} at {change['position']}" for change in chain["changes"]
                  if change["from"] != change["to"] and change["to"] != "scan_out"]
        latches = [latch.split("/", 1)[1] for latch in chain["latches"]]
        rows.append((str(chain["chain"]), f"``scan_in[{chain['chain']}]``, ``scan_out[{chain['chain']}]``",
                     f"{chain['length']:,} ({entry['position']} + {chain['length'] - entry['position']:,})",
                     tile_chains.get(chain["chain"], "-"), ", ".join(clocks) or "none", ", ".join(latches)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    setup = steps.add_parser("prepare")
    setup.add_argument("--netlist", nargs="+", required=True, help="top netlist first, then its blocks")
    setup.add_argument("--top", required=True)
    setup.add_argument("--chains", type=int, required=True)
    setup.add_argument("--stitch-report", required=True)
    setup.add_argument("--tile-stitch-report", required=True)
    setup.add_argument("--models", required=True, help="cell models, with their kinds beside them (.json)")
    setup.add_argument("--liberty", nargs="+", required=True, help="the Liberty that the models come from")
    setup.add_argument("--model-file", nargs="*", default=[], help="models of macros, such as the SRAM")
    setup.add_argument("--model-module", nargs="*", default=[], help="modules those files define")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--layouts", nargs="*", default=[], help="the DEFs that the netlists were written from")
    setup.add_argument("--break-chain", type=int, nargs=2, metavar=("CHAIN", "FLOP"))
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)

    compare = steps.add_parser("check")
    compare.add_argument("--out", required=True)

    listing = steps.add_parser("table")
    listing.add_argument("--out", required=True)
    listing.add_argument("--stitch-report", required=True)

    arguments = parser.parse_args()
    steps = {"prepare": prepare, "check": check, "table": table}
    return steps[arguments.step](arguments)


if __name__ == "__main__":
    sys.exit(main())
