#!/usr/bin/env python3
"""Writes merc_top's pin order for the fabric neighbour from the final DEF.

The interface pins of the south edge are listed from west to east, the control and test pins of the east edge from
south to north, each with its layer, its offset along the edge and its shape. The script fails where the layout breaks
the order that the neighbour expects: channels 0 and 1, then host, then channels 2 and 3 along the south edge, each
bus in ascending bit order, and no signal pin off those two edges.
"""
import argparse
import re
import sys

SOUTH_GROUPS = ["ch0", "ch1", "host", "ch2", "ch3"]


def read_pins(path):
    text = open(path).read()
    scale = 1.0 / int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) * scale for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for block in re.split(r"\n    - ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if len(shapes) != 1 or place is None or place.group(3) != "N":
            raise ValueError(f"pin {name}: expected one shape, placed with orientation N")
        layer, x1, y1, x2, y2 = shapes[0]
        x = int(place.group(1))
        y = int(place.group(2))
        box = [(x + int(x1)) * scale, (y + int(y1)) * scale, (x + int(x2)) * scale, (y + int(y2)) * scale]
        pins.append({"name": name, "layer": layer, "box": box})
    return die, pins


def edge_of(box, die):
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    return "inside"


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(die, pins):
    """Rows of (edge, group, pin, layer, offset, width, depth), and the faults against the neighbour's order."""
    faults = []
    rows = []
    by_edge = {}
    for pin in pins:
        by_edge.setdefault(edge_of(pin["box"], die), []).append(pin)
    for edge in ("north", "west", "inside"):
        for pin in by_edge.get(edge, []):
            faults.append(f"{pin['name']} is on the {edge} edge")
    for edge, axis in (("south", 0), ("east", 1)):
        ordered = sorted(by_edge.get(edge, []), key=lambda p: (p["box"][axis] + p["box"][axis + 2]) / 2)
        for pin in ordered:
            box = pin["box"]
            centre = (box[axis] + box[axis + 2]) / 2 - die[axis]
            width = box[axis + 2] - box[axis]
            depth = box[3 - axis] - box[1 - axis]
            if edge == "south":
                group = pin["name"].split("_")[0]
                if group not in SOUTH_GROUPS:
                    faults.append(f"{pin['name']} is on the south edge, which holds the interface groups alone")
            else:
                group = "control"
            rows.append((edge, group, pin["name"], pin["layer"], centre, width, depth))

    # groups in the neighbour's order, each in one run
    runs = []
    for row in rows:
        if row[0] == "south" and (not runs or runs[-1] != row[1]):
            runs.append(row[1])
    if runs != SOUTH_GROUPS:
        faults.append(f"south edge groups run {' '.join(runs)}, the neighbour expects {' '.join(SOUTH_GROUPS)}")

    # every bus in one run, in ascending bit order
    for edge in ("south", "east"):
        seen = {}
        previous = None
        for row in (r for r in rows if r[0] == edge):
            base, index = bus_of(row[2])
            if index is None:
                previous = None
                continue
            if base in seen and previous != base:
                faults.append(f"bus {base} is split on the {edge} edge at {row[2]}")
            if base in seen and previous == base and index != seen[base] + 1:
                faults.append(f"bus {base} goes from bit {seen[base]} to bit {index} on the {edge} edge")
            if base not in seen and index != 0:
                faults.append(f"bus {base} starts at bit {index} on the {edge} edge")
            seen[base] = index
            previous = base
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path", help="final DEF of merc_top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        die, pins = read_pins(args.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"MISS pin order: can't read {args.def_path}: {error}")
        return 1
    rows, faults = pin_rows(die, pins)
    for fault in faults[:20]:
        print(f"MISS pin order: {fault}")
    if faults:
        print(f"MISS pin order: {len(faults)} faults, no file written")
        return 1
    south = sum(1 for r in rows if r[0] == "south")
    east = len(rows) - south
    with open(args.output, "w") as out:
        out.write("# merc_top pin order for the fabric neighbour: the interface pins of the south edge from west to east\n"
                  "# (channels 0 and 1, host, channels 2 and 3, each bus in ascending bit order), then the control and\n"
                  "# test pins of the east edge from south to north.\n"
                  "# Generated by scripts/pin_order.py from merc_top.def, the final DEF of the routed top. Do not edit.\n"
                  f"# Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; {south} south pins, {east} east pins.\n"
                  "# offset: from the die's south-west corner to the pin's centre line, along the edge, in um;\n"
                  "# width: across the pin along the edge; depth: from the edge into the die.\n"
                  "#\n")
        out.write(f"# {'edge':<5} {'group':<7} {'pin':<24} {'layer':<5} {'offset':>9} {'width':>6} {'depth':>6}\n")
        for edge, group, name, layer, offset, width, depth in rows:
            out.write(f"{edge:<7} {group:<7} {name:<24} {layer:<5} {offset:9.3f} {width:6.3f} {depth:6.3f}\n")
    print(f"pin order: {south} south pins in groups {' '.join(SOUTH_GROUPS)}, {east} east pins, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
