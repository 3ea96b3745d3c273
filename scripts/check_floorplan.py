#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""
import argparse
import csv
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

ORIENT_FLIP_X = {"N": False, "FN": True, "S": True, "FS": False}


def read_settings(folder):
    settings = {}
    for path in [os.path.join(folder, "..", "common", "die_plan.tcl")] + sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        for line in open(path):
            match = re.match(r"set (\w+) (.+)$", line.rstrip())
            if match:
                value = match.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                macros[name]["pins"][pin] = {"use": use, "rects": []}
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = [float(v) for v in words[1:5]]
                macros[name]["pins"][pin]["rects"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die = [int(v) * scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((int(x) * scale, int(y) * scale, int(count) * int(step) * scale))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        use = re.search(r"\+ USE (\w+)", block)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "box": [int(place.group(2 + i % 2)) * scale + int(layer.group(2 + i)) * scale for i in range(4)]
            if layer and place else None,
        }
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name, body = match.groups()
        nets[name.replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", body)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def netlist_port_order(path, module):
    text = open(path).read()
    match = re.search(r"module\s+%s\s*\(([^;]*)\)\s*;" % module, text)
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", match.group(1))
    return [w for w in words if w not in ("input", "output", "inout", "wire", "logic", "reg", "signed")]


class Check:
    def __init__(self, level):
        self.level = level
        self.misses = 0
        self.passes = 0

    def miss(self, text):
        print(f"MISS {self.level}: {text}")
        self.misses += 1

    def ok(self, text):
        print(f"ok   {self.level}: {text}")
        self.passes += 1


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, macros):
    """Die-coordinate edge (west, east, south, north) on which a macro's signal pins sit."""
    master = macros[component["master"]]
    width, height = master["size"]
    xs = []
    ys = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, box in pin["rects"]:
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
    mean_x = sum(xs) / len(xs) / width
    mean_y = sum(ys) / len(ys) / height
    if abs(mean_x - 0.5) >= abs(mean_y - 0.5):
        edge = "west" if mean_x < 0.5 else "east"
    else:
        edge = "south" if mean_y < 0.5 else "north"
    orient = component["orient"]
    flip_x = orient in ("FN", "S")
    flip_y = orient in ("FS", "S")
    if flip_x and edge in ("west", "east"):
        edge = "east" if edge == "west" else "west"
    if flip_y and edge in ("south", "north"):
        edge = "north" if edge == "south" else "south"
    return edge


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(pin, die, tolerance=0.5):
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    return "inside"


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def expected_order(pins, order, patterns):
    names = []
    taken = set()
    buses = {}
    for name in pins:
        base, index = bus_key(name)
        buses.setdefault(base, []).append((index, name))
    for pattern in patterns:
        for base in order:
            if base in buses and base not in taken and fnmatch.fnmatchcase(base, pattern):
                taken.add(base)
                names += [n for _, n in sorted(buses[base])]
    return names


def check_pin_order(check, design, names, edge, what):
    pins = design["pins"]
    along = "x" if edge in ("south", "north") else "y"
    placed = sorted(names, key=lambda n: pins[n][along])
    if placed == names:
        check.ok(f"{what}: {len(names)} pins in order along the {edge} edge")
        return
    first = next(i for i, (a, b) in enumerate(zip(placed, names)) if a != b)
    check.miss(f"{what}: pin order along the {edge} edge breaks at position {first}: {placed[first]} stands where "
               f"{names[first]} belongs")


def read_pin_order(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        edge, group, name, layer, offset, width, depth = line.split()
        rows.append((edge, name, layer, float(offset), float(width), float(depth)))
    return rows


def check_pin_order_file(check, design, path):
    """The placed pins of the south and east edges against the pin-order file given to the fabric neighbour."""
    if not os.path.exists(path):
        check.miss(f"no pin-order file {path}")
        return
    try:
        rows = read_pin_order(path)
    except ValueError as error:
        check.miss(f"{path} has a line that does not read: {error}")
        return
    die = design["die"]
    for edge, axis in (("south", 0), ("east", 1)):
        wanted = [r for r in rows if r[0] == edge]
        placed = []
        for name, pin in design["pins"].items():
            if pin["use"] != "SIGNAL" or pin["box"] is None or pin_side(pin, die) != edge:
                continue
            box = pin["box"]
            placed.append((edge, name, pin["layer"], (box[axis] + box[axis + 2]) / 2 - die[axis],
                           box[axis + 2] - box[axis], box[3 - axis] - box[1 - axis]))
        placed.sort(key=lambda r: r[3])
        names = [(r[1], r[2]) for r in placed]
        expected = [(r[1], r[2]) for r in wanted]
        if names != expected:
            first = next((i for i, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
            here = names[first] if first < len(names) else "nothing"
            there = expected[first] if first < len(expected) else "nothing"
            check.miss(f"{edge} edge against {os.path.basename(path)}: {len(names)} pins placed, {len(expected)} listed; "
                       f"at position {first} {here} stands where the file has {there}")
            continue
        worst = max((max(abs(a[3] - b[3]), abs(a[4] - b[4]), abs(a[5] - b[5])) for a, b in zip(placed, wanted)),
                    default=0.0)
        if worst > 0.0015:
            check.miss(f"{edge} edge against {os.path.basename(path)}: pins in order, but up to {worst:.3f} um off "
                       f"the listed offsets or shapes")
        else:
            check.ok(f"{edge} edge: {len(names)} pins in the order, on the layers and at the offsets of "
                     f"{os.path.basename(path)}")


def trace_chains(check, design, macros, settings):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    loads = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            pin_net[(comp, pin)] = net
    for net, terms in nets.items():
        loads[net] = [(c, p) for c, p in terms if c != "PIN"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    total = sum(1 for name in design["pins"] if name.startswith("scan_in["))
    chains = list(range(total))
    if check.level == "merc_top":
        # the low chains pass through the slices, a block of the slice's own chain count each
        per_slice = sum(1 for pin in macros["merc_slice"]["pins"] if pin.startswith("scan_in["))
        slices = sorted(n for n, c in components.items() if c["master"] == "merc_slice")
        chains = list(range(len(slices) * per_slice, total))
        wrong = 0
        for number, name in enumerate(slices):
            for bit in range(per_slice):
                index = number * per_slice + bit
                # placement's repair may have put buffers or pairs of inverters between the port and the slice
                frontier = [(pin_net.get(("PIN", f"scan_in[{index}]")), 0)]
                reached = False
                for _ in range(32):
                    if any(not inverted and (name, f"scan_in[{bit}]") in nets.get(n, []) for n, inverted in frontier):
                        reached = True
                        break
                    frontier = [(pin_net.get((c, "Y")), inverted ^ components[c]["master"].startswith("INV"))
                                for n, inverted in frontier for c, p in loads.get(n, [])
                                if p == "A" and components[c]["master"].startswith(("BUF", "INV"))]
                if not reached:
                    wrong += 1
        if wrong or total - len(slices) * per_slice < 2:
            check.miss(f"{wrong} of the slices' {len(slices) * per_slice} chains do not start at their scan_in bits")
        else:
            check.ok(f"chains 0 to {len(slices) * per_slice - 1} enter the {len(slices)} slices, {per_slice} each; "
                     f"core chains {chains[0]} to {chains[-2]}, AXI chain {chains[-1]}")
    limit = int(settings["scan_max_length"])
    sync = settings["scan_sync_first_stage"].split()
    on_chain = set()
    for index in chains:
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            check.miss(f"chain {index}: scan_in[{index}] drives nothing")
            continue
        net = start
        order = []
        ended = False
        while True:
            si = [c for c, p in loads.get(net, []) if p == "SI" and c in scan_flops]
            if len(si) > 1:
                check.miss(f"chain {index}: net {net} feeds {len(si)} scan inputs")
                break
            if si:
                flop = si[0]
                if flop in on_chain:
                    check.miss(f"chain {index}: {flop} is on two chains or a loop")
                    break
                order.append(flop)
                on_chain.add(flop)
                net = pin_net.get((flop, "QN"))
                continue
            # the chain ends through buffers at its scan output
            frontier = [net]
            for _ in range(4):
                if any(c == "PIN" and p == f"scan_out[{index}]" for n in frontier for c, p in nets.get(n, [])):
                    ended = True
                    break
                frontier = [pin_net.get((c, "Y")) for n in frontier for c, p in loads.get(n, [])
                            if p == "A" and components[c]["master"].startswith("BUF")]
            break
        if not ended:
            check.miss(f"chain {index}: after {len(order)} flops it does not reach scan_out[{index}]")
            continue
        if len(order) > limit:
            check.miss(f"chain {index}: {len(order)} flops, over the {limit} allowed")
        elif not order:
            check.miss(f"chain {index}: no flops")
        elif any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in sync):
            check.miss(f"chain {index}: ends on a synchronizer's first stage, {order[-1]}")
        else:
            hops = [abs(components[a]["x"] - components[b]["x"]) + abs(components[a]["y"] - components[b]["y"])
                    for a, b in zip(order, order[1:])]
            check.ok(f"chain {index}: scan_in[{index}] to scan_out[{index}] through {len(order)} flops, ends at {order[-1]}, "
                     f"longest hop {max(hops, default=0):.1f} um")
    stray = scan_flops - on_chain
    if stray:
        check.miss(f"{len(stray)} scan flops are on no chain, such as {sorted(stray)[0]}")
    else:
        check.ok(f"all {len(scan_flops)} scan flops are on the {len(chains)} chains")

    # every SE pin reaches the scan enable port through buffers alone
    driver = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp != "PIN" and pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
                driver[net] = comp
    bad = 0
    for flop in scan_flops:
        net = pin_net.get((flop, "SE"))
        depth = 0
        while net is not None and depth < 8 and not any(c == "PIN" and p == settings["scan_en_port"] for c, p in nets[net]):
            source = driver.get(net)
            if source is None or not components[source]["master"].startswith("BUF"):
                net = None
                break
            net = pin_net.get((source, "A"))
            depth += 1
        if net is None or depth >= 8:
            bad += 1
    if bad:
        check.miss(f"{bad} scan flops have SE off the buffered scan enable")
    else:
        check.ok("every SE pin is fed from the scan enable through buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["merc_slice", "merc_top"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_path", help="placed DEF; default BUILD/LEVEL/scan_stitch.def")
    parser.add_argument("--netlist", help="netlist whose port order the pins follow; default BUILD/LEVEL/synth/LEVEL.v")
    parser.add_argument("--pin-order", help="pin-order file that the top's edges are held to; default doc/merc_top_pins.txt")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()
    level = args.level
    check = Check(level)
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", level)
    settings = read_settings(folder)
    def_path = args.def_path or os.path.join(args.build, level, "scan_stitch.def")
    netlist = args.netlist or os.path.join(args.build, level, "synth", f"{level}.v")
    for path in (def_path, netlist):
        if not os.path.exists(path):
            print(f"MISS {level}: {path} does not exist")
            return 1
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", f"{m}.lef") for m in ("fakeregfile_64x64", "fakeregfile_128x64")]
    if level == "merc_top":
        lefs.append(os.path.join(args.build, "merc_slice", "final", "merc_slice.lef"))
    macros = read_lef(lefs)
    design = read_def(def_path)
    die = design["die"]
    components = design["components"]
    pins = design["pins"]

    # everything placed
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        check.miss(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    else:
        check.ok(f"all {len(components)} instances are placed")

    # utilization: cells and macros over the core (the rows' span) at the floorplan and now
    blocks = {n: c for n, c in components.items() if macros[c["master"]]["class"].startswith("BLOCK")}
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    macro_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in blocks.values())
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                    for n, c in components.items() if n not in blocks)
    floorplan = os.path.join(args.build, level, "floorplan.def")
    if level == "merc_slice":
        target = float(settings["slice_utilization"])
        start = read_def(floorplan)
        start_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                         for c in start["components"].values())
        start_die = start["die"]
        start_util = 100 * start_area / ((start_die[2] - start_die[0]) * (start_die[3] - start_die[1]))
        if abs(start_util - target) > 1.0:
            check.miss(f"start utilization {start_util:.1f}%, the settings ask for {target:.1f}%")
        else:
            check.ok(f"start utilization {start_util:.1f}% (target {target:.1f}%)")
    else:
        aspect = (die[3] - die[1]) / (die[2] - die[0])
        if abs(aspect - 0.5) > 0.02:
            check.miss(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um is not a 2:1 rectangle")
        else:
            check.ok(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, 2:1")
    print(f"     {level}: placed utilization {100 * (cell_area + macro_area) / die_area:.1f}% "
          f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, die {die_area:.0f} um2)")

    # macro keep-outs. At the top the slices stand on the port-buffer strip, the top's lowest rows, which hold the
    # channel port buffers under the slice pins: there a slice's keep-out is the clearance above the strip.
    halo = float(settings.get("macro_halo", settings.get("block_halo", "0")))
    core_cells = [(n, c) for n, c in components.items()
                  if n not in blocks and not macros[c["master"]]["class"].startswith("CORE WELLTAP")]
    strip_top = None
    if level == "merc_top":
        row_ys = sorted({row[1] for row in design["rows"]})
        row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
        strip_top = row_ys[0] + int(settings["port_strip_rows"]) * row_height
    intruders = 0
    for name, block in blocks.items():
        box = box_of(block, macros)
        south = halo
        if strip_top is not None and re.match(r"^u_slice\d$", name):
            south = min(halo, box[1] - strip_top)
        grown = (box[0] - halo, box[1] - south + 1e-6, box[2] + halo, box[3] + halo)
        for cell_name, cell in core_cells:
            if overlaps(grown, box_of(cell, macros)):
                intruders += 1
                if intruders <= 3:
                    check.miss(f"{cell_name} lies in the {halo} um keep-out of {name}")
    if not intruders:
        check.ok(f"no cell in the {halo} um keep-out of the {len(blocks)} macros and blocks")
    elif intruders > 3:
        check.miss(f"{intruders} cells in macro keep-outs in all")

    # macro orientation: the pin edge faces placed logic, not the die edge or another macro
    reach = halo + 3.0
    for name, block in sorted(blocks.items()):
        if macros[block["master"]]["class"] != "BLOCK" or block["master"] == "merc_slice":
            continue
        box = box_of(block, macros)
        edge = pin_edge(block, macros)
        strip = {"west": (box[0] - reach, box[1], box[0], box[3]), "east": (box[2], box[1], box[2] + reach, box[3]),
                 "south": (box[0], box[1] - reach, box[2], box[1]), "north": (box[0], box[3], box[2], box[3] + reach)}[edge]
        outside = strip[0] < die[0] - 1e-6 or strip[2] > die[2] + 1e-6 or strip[1] < die[1] - 1e-6 or strip[3] > die[3] + 1e-6
        blocked = [n for n, b in blocks.items() if n != name and overlaps(strip, box_of(b, macros))]
        logic = sum(1 for _, c in core_cells if overlaps((strip[0] - 3, strip[1], strip[2] + 3, strip[3]), box_of(c, macros)))
        if outside or blocked or logic == 0:
            reason = "the die edge" if outside else (f"macro {blocked[0]}" if blocked else "no logic")
            check.miss(f"{name} ({block['orient']}) has its pins on its {edge} edge, facing {reason}")
        else:
            check.ok(f"{name} ({block['orient']}) faces the logic with its {edge} pin edge")

    # routing layers against the specification's
    limits = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", f"{level}.limits.toml")
    top_layer = {"merc_slice": "M5", "merc_top": "M7"}[level]
    if os.path.exists(limits):
        routing = tomllib.load(open(limits, "rb")).get("routing", {})
        top_layer = routing.get("top_layer", top_layer)
    if settings.get("max_routing_layer") != top_layer:
        check.miss(f"max_routing_layer is {settings.get('max_routing_layer')}, the specification's top layer is {top_layer}")
    else:
        check.ok(f"signal routing up to {top_layer}")
    layer_rank = {f"M{i}": i for i in range(1, 10)}
    high = [n for n, p in pins.items() if p["use"] == "SIGNAL" and p["layer"]
            and layer_rank.get(p["layer"], 0) > layer_rank[top_layer]]
    if high:
        check.miss(f"{len(high)} signal pins above {top_layer}, such as {high[0]}")
    if level == "merc_slice":
        supply = {p["layer"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
        if supply != {settings["pdn_pin_layer"]}:
            check.miss(f"supply pins on {sorted(supply)}, not on {settings['pdn_pin_layer']} alone")
        else:
            check.ok(f"supply pins on {settings['pdn_pin_layer']}")

    # pin sides and order
    order = netlist_port_order(netlist, level)
    signal = [n for n, p in pins.items() if p["use"] == "SIGNAL"]
    unplaced_pins = [n for n in signal if pins[n]["x"] is None]
    if unplaced_pins:
        check.miss(f"{len(unplaced_pins)} pins are not placed, such as {unplaced_pins[0]}")
        return 1
    if level == "merc_slice":
        south = expected_order(signal, order, ["ch_*"])
        north = expected_order(signal, order, ["*"])
        north = [n for n in north if n not in south]
        groups = [("channel port", south, "south"), ("host-side ports", north, "north")]
    else:
        south = expected_order(signal, order, ["ch0_*", "ch1_*", "host_*", "ch2_*", "ch3_*"])
        east = [n for n in expected_order(signal, order, ["*"]) if n not in south]
        groups = [("interface ports", south, "south"), ("control, test and TAP ports", east, "east")]
    for what, names, edge in groups:
        wrong = [n for n in names if pin_side(pins[n], die) != edge]
        if wrong:
            check.miss(f"{what}: {len(wrong)} pins off the {edge} edge, such as {wrong[0]}")
        else:
            check.ok(f"{what}: all {len(names)} on the {edge} edge")
            check_pin_order(check, design, names, edge, what)

    if level == "merc_top":
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
        check_pin_order_file(check, design, args.pin_order or os.path.join(root, "doc", "merc_top_pins.txt"))

        # interface layers and channel pins right below the slices' own
        layers = {pins[n]["layer"] for n in south}
        if not layers <= {"M5", "M7"}:
            check.miss(f"interface pins on {sorted(layers)}, not on M5 and M7")
        else:
            check.ok("interface pins on M5 and M7")
        slice_lef = macros["merc_slice"]
        worst = 0.0
        for name in south:
            match = re.match(r"^ch(\d)_(.*)$", name)
            if not match:
                continue
            component = components.get(f"u_slice{match.group(1)}")
            rects = slice_lef["pins"].get(f"ch_{match.group(2)}", {}).get("rects")
            if component is None or not rects:
                check.miss(f"{name}: no matching slice pin")
                continue
            layer, box = rects[0]
            x = component["x"] + (box[0] + box[2]) / 2
            worst = max(worst, abs(x - pins[name]["x"]))
            if layer != pins[name]["layer"]:
                worst = max(worst, 1e9)
        if worst > 0.2:
            check.miss(f"channel pins stand up to {worst:.3f} um off the slices' channel pins, or on another layer")
        else:
            check.ok(f"channel pins within {worst:.3f} um of the slices' channel pins, on their layer")

        # slices in a row along the south edge, with the channels
        slices = sorted((components[f"u_slice{i}"]["x"], i) for i in range(4) if f"u_slice{i}" in components)
        if [i for _, i in slices] != [0, 1, 2, 3]:
            check.miss("slices are not in order 0 to 3 from west to east")
        boxes = {i: box_of(components[f"u_slice{i}"], macros) for i in range(4)}
        # the slices stand on the port-buffer strip: its clearance above the strip's top, on the slices' grid step,
        # so that their pins meet the port buffers below them with short wires
        step = float(settings["slice_step"])
        expected = math.ceil((strip_top + float(settings["strip_clearance"])) / step - 1e-6) * step
        off = max(abs(boxes[i][1] - expected) for i in range(4))
        if off > 1e-3:
            check.miss(f"slices stand up to {off:.3f} um off {expected:.3f} um, the strip's top "
                       f"({strip_top:.3f} um) and its clearance on the {step} um step")
        else:
            check.ok(f"slices stand at {expected:.3f} um, on the port-buffer strip ({settings['port_strip_rows']} rows "
                     f"to {strip_top:.3f} um) and its clearance")
        band = die[3] - max(boxes[i][3] for i in range(4))
        plan = os.path.join(args.build, "merc_slice", "floorplan.log")
        derived = None
        if os.path.exists(plan):
            match = re.search(r"^floorplan: band ([\d.]+) um", open(plan).read(), re.M)
            derived = float(match.group(1)) if match else None
        if derived is None:
            check.miss(f"no derived band height in {plan}")
        elif abs(band - derived) > 1.0:
            check.miss(f"north band {band:.2f} um, the slice outline was solved for {derived:.2f} um")
        else:
            check.ok(f"north band {band:.2f} um (derived {derived:.2f} um)")
        for left, right in ((0, 1), (2, 3)):
            channel = boxes[right][0] - boxes[left][2]
            if channel > float(settings["slice_channel"]) + 1e-6 or channel > 12.0 + 1e-6:
                check.miss(f"channel between slices {left} and {right} is {channel:.3f} um, over 12 um")
            else:
                check.ok(f"channel between slices {left} and {right} is {channel:.3f} um")

        # bumps clear of the interface edge, alternating on the grid. bumps.csv lists the feed points on the straps
        # under each bump's pad: each point belongs to the pad of the nearest grid position, and must lie on it.
        bumps_path = os.path.join(args.build, level, "bumps.csv")
        if not os.path.exists(bumps_path):
            check.miss(f"{bumps_path} does not exist")
        else:
            points = list(csv.DictReader(open(bumps_path)))
            pitch = float(settings["bump_pitch"])
            size = float(settings["bump_size"])
            keepout = float(settings["bump_keepout"])
            width = die[2] - die[0]
            columns = int(math.floor((width - size) / pitch)) + 1
            west = die[0] + (width - (columns - 1) * pitch) / 2
            pads = {}
            stray = []
            for point in points:
                x, y = float(point["x"]), float(point["y"])
                key = (round((x - west) / pitch), round(y / pitch))
                centre = (west + key[0] * pitch, key[1] * pitch)
                if abs(x - centre[0]) > size / 2 + 1e-6 or abs(y - centre[1]) > size / 2 + 1e-6:
                    stray.append(point)
                pads.setdefault(key, set()).add(point["net"])
            if not points:
                check.miss(f"{bumps_path} lists no feed point")
            elif stray:
                check.miss(f"{len(stray)} feed points lie off every bump pad, such as {stray[0]['net']} at "
                           f"({stray[0]['x']}, {stray[0]['y']})")
            else:
                check.ok(f"{len(points)} feed points, each on one of {len(pads)} bump pads of {size} um")
            mixed = [k for k, v in pads.items() if len(v) != 1]
            if mixed:
                check.miss(f"{len(mixed)} bump pads hold feed points of both nets")
            low = [k for k in pads if k[1] * pitch - size / 2 < die[1] + keepout]
            if low:
                check.miss(f"{len(low)} bump pads within {keepout} um of the south edge")
            else:
                check.ok(f"{len(pads)} bump pads, none within {keepout} um of the south edge")
            nets = {k: next(iter(v)) for k, v in pads.items() if len(v) == 1}
            clash = [k for k, v in nets.items() if nets.get((k[0], k[1] + 1)) == v or nets.get((k[0] + 1, k[1])) == v]
            if clash:
                check.miss(f"{len(clash)} bump pads beside a pad of the same net")
            else:
                check.ok("VDD and VSS bump pads alternate")

    trace_chains(check, design, macros, settings)
    print(f"{level}: {check.passes} passed, {check.misses} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
