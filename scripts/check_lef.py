#!/usr/bin/env python3
"""Holds a level's LEF abstract to the routed DEF it was written from.

Outline, then every signal pin with its direction, layer and shape, the pins of each die edge in order, the supply
pins against the supply straps on the grid's top layers, and the obstructions: every signal layer closed over the
die but for a notch around each pin, nothing that covers a pin, and nothing on the supply layers.
"""
import argparse
import re
import sys

import klayout.db as db


def nm(value):
    return int(round(float(value) * 1000))


def read_lef(path, macro):
    lef = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    obstructions = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            lef["size"] = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            layer = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            obstructions = True
            pin = None
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(nm(v) for v in words[1:5])
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif obstructions:
                lef["obstructions"].setdefault(layer, []).append(box)
            else:
                raise ValueError(f"{path}: a RECT outside any pin or obstruction")
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and obstructions:
            obstructions = False
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    if lef["size"] is None:
        raise ValueError(f"{path}: no macro {macro}")
    return lef


ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path, supply_layers):
    text = open(path).read()
    scale = 1000 / int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) * scale for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in re.split(r"\n    - ", section)[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        pin = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
               "shapes": []}
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if place is None:
                    raise ValueError(f"{path}: pin {name} has a shape and no place")
                turn = ORIENTS[place.group(3)]
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = [int(place.group(1)) + c[0] for c in corners]
                ys = [int(place.group(2)) + c[1] for c in corners]
                box = (min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale)
                pin["shapes"].append((layer, tuple(int(round(v)) for v in box)))
        pins[name.replace("\\", "")] = pin
    supply = {}
    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for block in re.split(r"\n    - ", section)[1:]:
        net = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)((?: \+ SHAPE \w+)?(?: \( [-\d* ]+ \))+)(?! \S*VIA)",
                                               block):
            if layer not in supply_layers or int(width) == 0:
                continue
            coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            if len(coords) < 2:
                continue
            x, y = coords[0]
            previous = (int(x), int(y))
            half = int(width) // 2
            for x, y in coords[1:]:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                box = (min(previous[0], point[0]), min(previous[1], point[1]), max(previous[0], point[0]),
                       max(previous[1], point[1]))
                if box[0] == box[2]:
                    box = (box[0] - half, box[1], box[2] + half, box[3])
                else:
                    box = (box[0], box[1] - half, box[2], box[3] + half)
                supply.setdefault(net, {}).setdefault(layer, []).append(tuple(int(round(v * scale)) for v in box))
                previous = point
    return {"die": [int(round(v)) for v in die], "pins": pins, "supply": supply}


def region(boxes):
    shapes = db.Region()
    for box in boxes:
        shapes.insert(db.Box(*box))
    return shapes.merged()


def side(box, width, height):
    if box[1] <= 0:
        return "south"
    if box[3] >= height:
        return "north"
    if box[0] <= 0:
        return "west"
    if box[2] >= width:
        return "east"
    return "inside"


def edge_order(pins, width, height):
    order = {}
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            face = side(box, width, height)
            along = (box[0] + box[2]) if face in ("south", "north") else (box[1] + box[3])
            order.setdefault(face, []).append((along, name, layer))
    return {face: [(name, layer) for _, name, layer in sorted(items)] for face, items in order.items()}


class Check:
    def __init__(self, label):
        self.label = label
        self.misses = 0
        self.passes = 0

    def result(self, good, text):
        if good:
            print(f"ok   {self.label}: {text}")
            self.passes += 1
        else:
            print(f"MISS {self.label}: {text}")
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--signal-layers", nargs="+", required=True, help="routing layers that carry signals")
    parser.add_argument("--supply-layers", nargs="+", required=True, help="layers of the supply pins")
    args = parser.parse_args()
    check = Check(args.macro)
    try:
        lef = read_lef(args.lef, args.macro)
        layout = read_def(args.def_path, args.supply_layers)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"MISS {args.macro}: can't compare: {error!r}")
        return 1
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.result(die[:2] == [0, 0] and lef["size"] == (width, height),
                 f"outline {lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um, the DEF's die "
                 f"{width / 1000:.3f} x {height / 1000:.3f} um from ({die[0]}, {die[1]})")

    # signal pins
    lef_signal = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    def_signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(def_signal) - set(lef_signal))
    extra = sorted(set(lef_signal) - set(def_signal))
    check.result(not missing and not extra, f"{len(lef_signal)} signal pins, {len(def_signal)} in the DEF"
                 + (f"; missing {missing[:3]}" if missing else "") + (f"; not in the DEF {extra[:3]}" if extra else ""))
    wrong = [n for n in sorted(set(lef_signal) & set(def_signal))
             if lef_signal[n]["direction"] != def_signal[n]["direction"]]
    check.result(not wrong, "directions as in the DEF" + (f"; not so for {len(wrong)}, such as {wrong[0]}" if wrong else ""))
    wrong = [n for n in sorted(set(lef_signal) & set(def_signal))
             if sorted(lef_signal[n]["shapes"]) != sorted(def_signal[n]["shapes"])]
    example = ""
    if wrong:
        example = f"; {wrong[0]} is {lef_signal[wrong[0]]['shapes']} in the LEF, {def_signal[wrong[0]]['shapes']} in the DEF"
    check.result(not wrong, f"pin layers and shapes as in the DEF"
                 + (f"; not so for {len(wrong)} pins" + example if wrong else ""))
    lef_order = edge_order(lef_signal, width, height)
    def_order = edge_order(def_signal, width, height)
    for face in ("south", "east", "north", "west", "inside"):
        ours = lef_order.get(face, [])
        theirs = def_order.get(face, [])
        if not ours and not theirs:
            continue
        if ours == theirs:
            check.result(face != "inside", f"{face} edge: {len(ours)} pins in the DEF's order and on its layers")
            continue
        first = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        check.result(False, f"{face} edge: {len(ours)} pins in the LEF, {len(theirs)} in the DEF, apart from position "
                     f"{first}: {ours[first] if first < len(ours) else None} in the LEF, "
                     f"{theirs[first] if first < len(theirs) else None} in the DEF")

    # supply pins
    supply_pins = {n: p for n, p in lef["pins"].items() if p["use"] in ("POWER", "GROUND")}
    check.result(set(supply_pins) == set(layout["supply"]) and supply_pins,
                 f"supply pins {sorted(supply_pins)}, supply nets with straps on {' '.join(args.supply_layers)} in "
                 f"the DEF {sorted(layout['supply'])}")
    for net, pin in sorted(supply_pins.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check.result(set(args.supply_layers) <= set(layers), f"{net}: pin shapes on {layers}")
        # the writer may keep the DEF's own pin stubs where lower straps and rails meet the die edge
        others = [(layer, box) for layer, box in pin["shapes"] if layer not in args.supply_layers]
        stray = [(layer, box) for layer, box in others
                 if side(box, width, height) == "inside" or (box[2] - box[0]) * (box[3] - box[1]) > 1e6]
        if others:
            check.result(not stray, f"{net}: {len(others)} further shapes on {sorted({l for l, _ in others})}, "
                         + (f"{len(stray)} of them not stubs at the die edge, such as {stray[0]}" if stray
                            else "all stubs under 1 um2 at the die edge"))
        for layer in args.supply_layers:
            ours = region([box for shape_layer, box in pin["shapes"] if shape_layer == layer])
            theirs = region(layout["supply"].get(net, {}).get(layer, []))
            difference = (ours ^ theirs).area()
            check.result(difference == 0 and not theirs.is_empty(),
                         f"{net} on {layer}: {ours.count()} shapes covering {ours.area() / 1e6:.1f} um2, the DEF's "
                         f"straps {theirs.area() / 1e6:.1f} um2, {difference / 1e6:.3f} um2 apart")

    # obstructions
    outline = db.Region(db.Box(0, 0, width, height))
    routing = set(args.signal_layers) | set(args.supply_layers)
    present = {layer for layer in lef["obstructions"]}
    check.result(set(args.signal_layers) <= present, f"obstructions on {sorted(present & routing)}, the signal layers "
                 f"are {args.signal_layers}")
    covered = sorted(present & set(args.supply_layers))
    check.result(not covered, "no obstruction on the supply layers" if not covered else f"obstructions on {covered}")
    # a band of half a micron along each edge that holds signal pins, where an abstract may leave access strips
    edge_band = db.Region()
    bands = {"south": (0, 0, width, 500), "north": (0, height - 500, width, height),
             "west": (0, 0, 500, height), "east": (width - 500, 0, width, height)}
    for face in lef_order:
        if face in bands:
            edge_band.insert(db.Box(*bands[face]))
    for layer in args.signal_layers:
        shapes = region(lef["obstructions"].get(layer, []))
        outside = (shapes - outline).area()
        pins = region([box for pin in lef_signal.values() for shape_layer, box in pin["shapes"] if shape_layer == layer])
        covering = (shapes & pins).area()
        # what is left open must lie next to a pin, within a micron, or in the band along a pin edge: a notch around
        # a pin of the layer, signal or supply, or a strip that leaves access to the signal pins of another layer
        every_pin = region([box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"]
                            if pin["use"] not in ("POWER", "GROUND") or shape_layer == layer])
        open_area = outline - shapes
        stray = open_area - every_pin.sized(1000) - edge_band
        check.result(outside == 0 and covering == 0 and stray.is_empty(),
                     f"{layer}: obstruction {shapes.area() / 1e6:.1f} of {outline.area() / 1e6:.1f} um2, "
                     f"{outside / 1e6:.3f} um2 outside the outline, {covering / 1e6:.4f} um2 over pins, "
                     f"{stray.area() / 1e6:.3f} um2 open away from pins")
    print(f"{args.macro}: {check.passes} passed, {check.misses} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
