#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets of the plan."""
import argparse
import os
import re
import sys

# Targets of the plan
TOP_ASPECT = (1.5, 1.85)
MAX_CHANNEL_UM = 12.0
CHAIN_SPREAD_PCT = 2.0
TOP_CHAINS = 32
TILE_CHAINS = 4
TILE_UTILIZATION_PCT = 68.0
TILE_UTILIZATION_SLACK_PCT = 8.0
LAYER_LIMITS = {"top": ("M7", "M9"), "tile": ("M6", "M6")}
# sites, and the M4 and M5 tracks that macro pins lie on, at the top as in each macro
SITE_UM = 0.054
PIN_TRACK_PITCH_UM = 0.048
PIN_TRACK_OFFSET_UM = 0.012
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def __call__(self, ok, text):
        print(("ok      " if ok else "FAILED  ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1
        return ok


def statements(text, section):
    """The statements ('- ... ;') of one DEF section."""
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for s in statements(text, "COMPONENTS"):
        name, master = s.split()[1:3]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", s)
        if place:
            components[name] = (master, place.group(1), float(place.group(2)) / units,
                                float(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = {}
    supply_pins = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", s)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", s)
        if re.search(r"\+ USE (POWER|GROUND)", s):
            supply_pins[name] = layer.group(1) if layer else None
        elif layer and place:
            pins[name] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
        else:
            pins[name] = (None, None, None)
    nets = {}
    for s in statements(text, "NETS"):
        name = s.split()[1]
        head = s.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    signal_layers = set()
    for s in statements(text, "NETS"):
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", s))
    return {"die": die, "components": components, "pins": pins, "supply_pins": supply_pins, "nets": nets,
            "special_layers": special_layers, "signal_layers": signal_layers}


def read_lefs(paths):
    """Size, class and signal pin extent of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            xs = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.findall(r"RECT ([\d.-]+) [\d.-]+ ([\d.-]+) [\d.-]+", pin.group(2)):
                    xs += [float(rect[0]), float(rect[1])]
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                            "class": kind.group(1) if kind else "", "pin_x": (min(xs), max(xs)) if xs else None}
    return macros


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def turned_offset(step, pitch, residue):
    """The least multiple of step whose remainder modulo pitch is residue, on the 1 nm grid."""
    step, pitch = round(step * 1000), round(pitch * 1000)
    residue = round(residue * 1000) % pitch
    for k in range(pitch + 1):
        if k * step % pitch == residue:
            return k * step / 1000.0
    raise ValueError("no multiple of %.3f um meets the tracks of a turned tile" % (step / 1000.0))


def box(component, macros):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_number(layer):
    return int(layer[1:]) if layer and layer.startswith("M") else 99


def side_of(pin, die, tolerance=0.5):
    _, x, y = pin
    if x is None:
        return "unplaced"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def trace_chain(design, start_net, stop, tile_lengths=None):
    """Counts scan flops from a net to the stop pin, through buffers, latches and tiles."""
    components = design["components"]
    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            sinks.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    flops = latches = 0
    net = start_net
    seen = set()
    while net not in seen:
        seen.add(net)
        frontier = [net]
        found = None
        visited = set()
        while frontier and not found:
            current = frontier.pop()
            visited.add(current)
            for inst, pin in sinks.get(current, []):
                if (inst, pin) == stop:
                    return flops, latches, True
                master = components.get(inst, ("",))[0]
                if pin == "SI":
                    found = ("flop", inst)
                elif master.startswith("DLL") and pin == "D":
                    found = ("latch", inst)
                elif master == "dr_tile" and pin.startswith("scan_in["):
                    found = ("tile", inst, pin)
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = drivers.get((inst, "Y"))
                    if out and out not in visited:
                        frontier.append(out)
        if not found:
            return flops, latches, False
        if found[0] == "flop":
            flops += 1
            net = drivers.get((found[1], "QN"))
        elif found[0] == "latch":
            latches += 1
            net = drivers.get((found[1], "Q"))
        else:
            index = found[2][len("scan_in["):-1]
            flops += tile_lengths[int(index)] if tile_lengths else 0
            net = drivers.get((found[1], "scan_out[%s]" % index))
        if net is None:
            return flops, latches, False
    return flops, latches, False


def port_net(design, port):
    for net, connections in design["nets"].items():
        if ("PIN", port) in connections:
            return net
    return None


def chain_lengths(design, chains, tile_lengths=None):
    lengths = []
    for chain in range(chains):
        start = port_net(design, "scan_in[%d]" % chain)
        flops, latches, ended = trace_chain(design, start, ("PIN", "scan_out[%d]" % chain), tile_lengths)
        lengths.append((flops, latches, ended))
    return lengths


def check_chains(check, lengths, expect_latches):
    ended = all(item[2] for item in lengths)
    check(ended, "every scan chain runs from its scan_in to its scan_out (%d of %d)"
          % (sum(item[2] for item in lengths), len(lengths)))
    # Chains that change clock at this level hold a latch more for each change, which the target check
    # counts crossing by crossing; here each chain needs the latches of its tile boundaries at least.
    latches_ok = all(item[1] >= expect_latches for item in lengths)
    check(latches_ok, "each chain has at least %d lockup latch(es) at this level (%d to %d found)"
          % (expect_latches, min(item[1] for item in lengths), max(item[1] for item in lengths)))
    flops = [item[0] for item in lengths]
    spread = 100.0 * (max(flops) - min(flops)) / max(flops) if flops and max(flops) else 100.0
    check(spread <= CHAIN_SPREAD_PCT, "chain lengths %d to %d flops, spread %.2f%% (at most %.1f%%)"
          % (min(flops), max(flops), spread, CHAIN_SPREAD_PCT))
    return flops


def check_layers(check, level, design, settings):
    top_signal, top_supply = LAYER_LIMITS[level]
    signal = settings.get("signal_layers", "").split()
    clock = settings.get("clock_layers", "").split()
    check(len(signal) == 2 and layer_number(signal[1]) <= layer_number(top_signal),
          "signal layers %s end at or below %s" % ("-".join(signal), top_signal))
    check(len(clock) == 2 and layer_number(clock[1]) <= layer_number(top_signal),
          "clock layers %s end at or below %s" % ("-".join(clock), top_signal))
    high_pins = sorted(name for name, pin in design["pins"].items()
                       if pin[0] and layer_number(pin[0]) > layer_number(top_signal))
    check(not high_pins, "no pin above %s (%s)" % (top_signal, ", ".join(high_pins[:5]) or "none"))
    high_wires = sorted(layer for layer in design["signal_layers"] if layer_number(layer) > layer_number(top_signal))
    check(not high_wires, "no signal wire above %s (%s)" % (top_signal, ", ".join(high_wires) or "none"))
    high_supply = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(top_supply))
    high_supply += sorted(name for name, layer in design["supply_pins"].items() if layer_number(layer) > layer_number(top_supply))
    check(not high_supply, "no supply wire or pin above %s" % top_supply)


def check_keep_outs(check, design, macros, halo_x, halo_y):
    blocks = [box(c, macros) for name, c in design["components"].items() if macros[c[0]]["class"] == "BLOCK"]
    inside = []
    for name, component in design["components"].items():
        if macros[component[0]]["class"] == "BLOCK" or component[1] == "UNPLACED":
            continue
        x0, y0, x1, y1 = box(component, macros)
        for bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 + halo_x - 1e-3 and x1 > bx0 - halo_x + 1e-3 and y0 < by1 + halo_y - 1e-3 and y1 > by0 - halo_y + 1e-3:
                inside.append(name)
                break
    check(not inside, "no cell within %.2f x %.2f um of a macro (%d found%s)"
          % (halo_x, halo_y, len(inside), ": " + ", ".join(inside[:5]) if inside else ""))


def check_top(check, design, macros, settings, tile_lengths):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    check(width > height and TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
          "die %.3f x %.3f um, %.3f:1, wider than tall near 5:3" % (width, height, aspect))

    components = design["components"]
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))

    # Tiles
    tiles = {int(re.search(r"u_tile_(\d+)$", n).group(1)): n for n, c in components.items()
             if c[0] == "dr_tile" and re.search(r"u_tile_(\d+)$", n)}
    check(sorted(tiles) == list(range(8)), "eight tiles u_tile_0 to u_tile_7")
    if sorted(tiles) != list(range(8)):
        return
    boxes = {index: box(components[name], macros) for index, name in tiles.items()}
    top_row = [boxes[i] for i in range(4)]
    bottom_row = [boxes[i] for i in range(4, 8)]
    check(all(components[tiles[i]][4] == "N" for i in range(4)), "top row u_tile_0 to 3 is R0")
    check(all(components[tiles[i]][4] == "S" for i in range(4, 8)), "bottom row u_tile_4 to 7 is R180")
    check(len({round(b[1], 3) for b in top_row}) == 1 and len({round(b[1], 3) for b in bottom_row}) == 1
          and bottom_row[0][3] < top_row[0][1], "tiles stand in two rows, the chain's first half on top")
    check(all(top_row[i][0] < top_row[i + 1][0] for i in range(3)), "top row runs west to east, 0 to 3")
    check(all(bottom_row[i][0] > bottom_row[i + 1][0] for i in range(3)), "bottom row runs east to west, 4 to 7")
    # A turned tile's pins meet the tracks only some sites along from an upright tile's, so the bottom row
    # stands off by the least whole number of sites that brings them back (flow/top/floorplan.tcl)
    offsets = [abs(boxes[i][0] - boxes[7 - i][0]) for i in range(4)]
    allowed = turned_offset(SITE_UM, PIN_TRACK_PITCH_UM, 2 * PIN_TRACK_OFFSET_UM - (top_row[0][2] - top_row[0][0]))
    check(all(offset <= allowed + 1e-3 for offset in offsets),
          "tile k stands over tile 7-k (at most %.3f um off, %.3f allowed)" % (max(offsets), allowed))
    channels = [top_row[i + 1][0] - top_row[i][2] for i in range(3)]
    check(all(0 < c <= MAX_CHANNEL_UM for c in channels),
          "channels %s um (at most %.0f)" % (", ".join("%.3f" % c for c in channels), MAX_CHANNEL_UM))
    spine = top_row[0][1] - bottom_row[0][3]
    print("        spine %.3f um high, west strip %.3f um, east strip %.3f um"
          % (spine, top_row[0][0] - x0, x1 - top_row[3][2]))

    # SRAMs
    srams = {int(re.search(r"u_sram_(\d+)", n).group(1)): n for n, c in components.items()
             if c[0] == "fakeram_256x64" and re.search(r"u_sram_(\d+)", n)}
    check(sorted(srams) == list(range(8)), "eight SRAMs u_sram_0 to u_sram_7")
    if sorted(srams) == list(range(8)):
        sboxes = [box(components[srams[i]], macros) for i in range(8)]
        check(len({round(b[1], 3) for b in sboxes}) == 1 and all(bottom_row[0][3] <= b[1] and b[3] <= top_row[0][1]
                                                                for b in sboxes),
              "SRAMs stand in one line on the spine")
        check(all(sboxes[i][0] < sboxes[i + 1][0] for i in range(7)), "SRAMs in index order west to east")
        pin_x = macros["fakeram_256x64"]["pin_x"]
        west_pins = pin_x is not None and pin_x[0] < 0.1
        facing = west_pins
        for pair in range(4):
            left, right = components[srams[2 * pair]], components[srams[2 * pair + 1]]
            facing = facing and left[4] == "FN" and right[4] == "N" and sboxes[2 * pair][2] < sboxes[2 * pair + 1][0]
        check(facing, "each pair MY and R0, pin edges facing a shared strip")

    # Keep-outs
    check_keep_outs(check, design, macros, float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))

    # Pin sides
    die = design["die"]
    expected = [(r"^cand_", "west"), (r"^surv_", "east"), (r"^(axi_|jtag_|scan_|clk$|rst_n$)", "south")]
    for pattern, side in expected:
        names = [n for n in design["pins"] if re.match(pattern, n)]
        wrong = [n for n in names if side_of(design["pins"][n], die) != side]
        check(names and not wrong, "%d %s pins on the %s edge%s" % (len(names), pattern, side,
                                                                   " (not: %s)" % ", ".join(wrong[:5]) if wrong else ""))
    centre = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        pin = design["pins"].get(name, (None, None, None))
        check(pin[1] is not None and abs(pin[1] - centre) <= 5.0, "%s within 5 um of the south centre" % name)

    # Power mesh
    check({"M7", "M8", "M9"} <= design["special_layers"], "supply straps on M7, M8 and M9")

    # Chains
    lengths = chain_lengths(design, TOP_CHAINS, tile_lengths)
    flops = check_chains(check, lengths, 1)
    check(all(int(settings.get(k, 0)) == v for k, v in (("scan_chains", TOP_CHAINS), ("chains_per_tile", TILE_CHAINS))),
          "flow settings give %d chains, %d through each tile" % (TOP_CHAINS, TILE_CHAINS))
    return flops


def check_tile(check, design, macros, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check(abs(width - height) / max(width, height) <= 0.01, "tile %.3f x %.3f um, square" % (width, height))
    cell_area = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if FILL_CELLS.match(master):
            continue
        w, h = macros[master]["size"]
        cell_area += w * h
    margin = float(settings.get("core_margin", 0))
    core = (width - 2 * margin) * (height - 2 * margin)
    utilization = 100.0 * cell_area / core
    check(abs(utilization - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_SLACK_PCT,
          "placed utilization %.1f%% (plan %.0f%% at the floorplan, placement and repair within %.0f points)"
          % (utilization, TILE_UTILIZATION_PCT, TILE_UTILIZATION_SLACK_PCT))
    expected = [(r"^chain_in_", "west"), (r"^chain_out_", "east"),
                (r"^(refit_|ctrl_|status_|clk$|rst_n$|scan_)", "south")]
    for pattern, side in expected:
        names = [n for n in design["pins"] if re.match(pattern, n)]
        wrong = [n for n in names if side_of(design["pins"][n], design["die"]) != side]
        check(names and not wrong, "%d %s pins on the %s edge%s" % (len(names), pattern, side,
                                                                   " (not: %s)" % ", ".join(wrong[:5]) if wrong else ""))
    lengths = chain_lengths(design, TILE_CHAINS)
    return check_chains(check, lengths, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "tile"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of cells and macros")
    parser.add_argument("--tile-def", help="placed DEF of the tile, for the chains through it (top)")
    parser.add_argument("--bumps", nargs=2, metavar=("BUILT", "COMMITTED"),
                        help="feed points written by the power grid and those that sign-off reads (top)")
    args = parser.parse_args()

    check = Check()
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    missing = sorted({c[0] for c in design["components"].values()} - set(macros))
    if not check(not missing, "every master has a LEF view (%s)" % (", ".join(missing[:5]) or "all")):
        print("floorplan check: %d items passed, %d failed" % (check.passes, check.failures))
        return 1
    check_layers(check, args.level, design, settings)
    if args.level == "top":
        tile_lengths = None
        if args.tile_def and os.path.exists(args.tile_def):
            tile_flops = chain_lengths(read_def(args.tile_def), TILE_CHAINS)
            tile_lengths = [item[0] for item in tile_flops]
            print("        tile chains %s flops" % tile_lengths)
        check(tile_lengths is not None, "the tile's placed DEF is read for the chains through it")
        check_top(check, design, macros, settings, tile_lengths)
        if args.bumps:
            built, committed = ([line for line in open(path) if not line.startswith("#")] if os.path.exists(path)
                                else None for path in args.bumps)
            check(built is not None and built == committed, "sign-off's bump feed points are those of this grid")
        else:
            check(False, "the bump feed points are compared (--bumps)")
    else:
        check_tile(check, design, macros, settings)
    print("floorplan check: %d items passed, %d failed" % (check.passes, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
