#!/usr/bin/env python3
"""The slice's abstract as the top routes to it."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--reach", nargs=2, metavar=("LAYER", "UM"), action="append", default=[])
parser.add_argument("--spacing", nargs=2, metavar=("LAYER", "UM"), action="append", default=[])
args = parser.parse_args()
reach = {layer: float(um) for layer, um in args.reach}
spacing = {layer: float(um) for layer, um in args.spacing}

text = open(args.lef).read()
macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
width, height = map(float, re.search(r"^\s*SIZE ([-0-9.]+) BY ([-0-9.]+) ;", text, re.M).groups())

# pin shapes by layer, from PIN to END of each pin
pins = {}
for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+", text, re.M | re.S):
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
        if found and layer:
            pins.setdefault(layer, []).append(tuple(map(float, found.groups())))

# The abstract's obstructions reach a little past the block's edges and cover the pins on the edge, so the router
# finds no way onto the pins of a layer that the top can't reach from above. Each obstruction gets a notch over every
# pin of its layer that ends on the north or south edge, so that the top's wires enter the pin straight along it.
# The north face's pins on a layer named by --reach stop short of the top's crossing tracks, so no via finds room on
# them: in the top's copy they reach that far past the edge, where the top's own wire will be.
def reach_pin(block):
    layer = None
    lines = []
    for line in block.group(0).splitlines(keepends=True):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"(\s*RECT\s+[-0-9.]+ [-0-9.]+ [-0-9.]+ )([-0-9.]+)( ;.*)", line, re.S)
        if found and layer in reach and float(found.group(2)) >= height:
            line = f"{found.group(1)}{height + reach[layer]:.3f}{found.group(3)}"
            reached[0] += 1
        lines.append(line)
    return "".join(lines)


reached = [0]
text = re.sub(r"^  PIN \S+\n.*?^  END \S+", reach_pin, text, flags=re.M | re.S)

start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
lines = text[start:end].splitlines()
out = []
layer = None
notches = 0
for line in lines:
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        out.append(line)
        continue
    found = re.match(r"(\s*)RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
    if not found:
        out.append(line)
        continue
    indent = found.group(1)
    x1, y1, x2, y2 = map(float, found.groups()[1:])
    edge_pins = [p for p in pins.get(layer, []) if x1 <= p[0] and p[2] <= x2 and (p[3] >= height or p[1] <= 0.0)]
    if not edge_pins:
        out.append(line)
        continue

    # the body below the deepest edge pin of each face, then strips along each face between the pins' notches
    north = [p for p in edge_pins if p[3] >= height]
    south = [p for p in edge_pins if p[1] <= 0.0]
    body_bottom = max([p[3] for p in south], default=y1)
    body_top = min([p[1] for p in north], default=y2)
    pieces = [(x1, body_bottom, x2, body_top)]
    # a notch is as wide as the pin and the layer's spacing at each side, so that a wire of the pin's width fits
    margin = spacing.get(layer, 0.0)
    for face, bottom, top in ((north, body_top, y2), (south, y1, body_bottom)):
        x = x1
        for pin in sorted(face):
            if pin[0] - margin > x:
                pieces.append((x, bottom, pin[0] - margin, top))
            x = max(x, pin[2] + margin)
            notches += 1
        if x < x2 and face:
            pieces.append((x, bottom, x2, top))
    for piece in pieces:
        out.append(f"{indent}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")

with open(args.out, "w") as file:
    file.write(text[:start] + "\n".join(out) + text[end:])
print(f"slice abstract: {macro}, {notches} pin notches in its obstructions, {reached[0]} pins reach past the edge")
