#!/usr/bin/env python3
"""SLVT share, cell counts, channels between slices and the slices' start utilization, from netlists and DEFs."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
ESTIMATES = {"merc_slice": 27000, "merc_top": 17000}


def read_modules(paths):
    """{module: [cell type of each instance]} from structural Verilog."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#].*?;(.*?)\bendmodule\b", text, re.S):
            statements = body.split(";")
            modules[name] = [match[1] for statement in statements
                             if (match := re.match(r"\s*(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", statement, re.S))
                             and match[1] not in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")]
    return modules


def leaf_cells(modules, top, stop):
    """Kit cells below top, without physical cells, stopping at the modules in stop; and instances of those."""
    cells, blocks, unknown = [], {}, set()
    todo = [top]
    while todo:
        for cell in modules[todo.pop()]:
            if cell in stop:
                blocks[cell] = blocks.get(cell, 0) + 1
            elif cell in modules:
                todo.append(cell)
            elif KIT_CELL.search(cell):
                if not PHYSICAL.match(cell):
                    cells.append(cell)
            elif not cell.startswith("fakeregfile"):
                unknown.add(cell)
    return cells, blocks, unknown


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    components = {}
    for body in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", body)
        if match:
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
            components[match[1].replace("\\", "")] = (match[2], *((float(place[1]) / units, float(place[2]) / units, place[3]) if place else (None, None, None)))
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M)]
    return die, components, rows


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/merc_top/final/merc_top.v")
    parser.add_argument("--slice-netlist", default="build/merc_slice/final/merc_slice.v")
    parser.add_argument("--top-def", default="build/merc_top/final/merc_top.def")
    parser.add_argument("--slice-def", default="build/merc_slice/final/merc_slice.def")
    parser.add_argument("--slice-start-def", default="build/merc_slice/floorplan.def", help="the slice's floorplan, before any cell is added")
    parser.add_argument("--lef", nargs="*", help="LEFs with the cells' and macros' sizes; default the kit's R, L and SL cells and fakeregfile_64x64")
    parser.add_argument("--slvt-pct", type=float, default=35.0)
    parser.add_argument("--channel-um", type=float, default=12.0)
    parser.add_argument("--start-util-pct", type=float, default=53.0)
    parser.add_argument("--util-tolerance", type=float, default=1.0, help="points either side of the start utilization")
    parser.add_argument("--channels", default="u_slice0:u_slice1 u_slice2:u_slice3")
    args = parser.parse_args()
    misses = []

    # cells and SLVT share, each level and in total
    modules = read_modules([args.top_netlist, args.slice_netlist])
    for name in ("merc_top", "merc_slice"):
        if name not in modules:
            raise OSError(f"no module {name} in {args.top_netlist} or {args.slice_netlist}")
    slice_cells, _, slice_unknown = leaf_cells(modules, "merc_slice", set())
    top_cells, blocks, top_unknown = leaf_cells(modules, "merc_top", {"merc_slice"})
    for level, unknown in (("merc_slice", slice_unknown), ("merc_top", top_unknown)):
        if unknown:
            misses.append(f"{level}: cells of no known kind: {' '.join(sorted(unknown)[:5])}")
    copies = blocks.get("merc_slice", 0)
    if copies != 4:
        misses.append(f"merc_top holds {copies} slices, not 4")
    print(f"{'level':<24} {'cells':>8} {'SLVT':>8} {'SLVT %':>7} {'estimate':>9} {'of estimate':>11}")
    totals = [0, 0]
    for level, cells, copies_of in (("merc_slice", slice_cells, copies), ("merc_top", top_cells, 1)):
        slvt = sum(1 for cell in cells if cell.endswith("_ASAP7_75t_SL"))
        share = 100 * slvt / len(cells) if cells else 0.0
        totals[0] += copies_of * len(cells)
        totals[1] += copies_of * slvt
        print(f"{level + (' (own)' if level == 'merc_top' else ''):<24} {len(cells):>8} {slvt:>8} {share:>7.1f} {ESTIMATES[level]:>9} "
              f"{100 * len(cells) / ESTIMATES[level]:>10.0f}%")
        if not cells:
            misses.append(f"{level}: no kit cell in the netlist")
        elif share > args.slvt_pct:
            misses.append(f"{level}: SLVT {share:.1f}% of {len(cells)} cells, over {args.slvt_pct}%")
    total_share = 100 * totals[1] / totals[0] if totals[0] else 0.0
    print(f"{'all levels':<24} {totals[0]:>8} {totals[1]:>8} {total_share:>7.1f} {ESTIMATES['merc_top'] + 4 * ESTIMATES['merc_slice']:>9} "
          f"{100 * totals[0] / (ESTIMATES['merc_top'] + 4 * ESTIMATES['merc_slice']):>10.0f}%")
    if total_share > args.slvt_pct:
        misses.append(f"all levels: SLVT {total_share:.1f}% of {totals[0]} cells, over {args.slvt_pct}%")

    # channels between neighbouring slices, in the top's final layout
    slice_die, _, _ = read_def(args.slice_def)
    width = slice_die[2] - slice_die[0]
    _, top_parts, _ = read_def(args.top_def)
    for pair in args.channels.split():
        left, right = pair.split(":")
        if left not in top_parts or right not in top_parts or top_parts[left][1] is None or top_parts[right][1] is None:
            misses.append(f"{args.top_def} does not place {left} and {right}")
            continue
        channel = top_parts[right][1] - (top_parts[left][1] + width)
        print(f"channel {left} to {right}: {channel:.3f} um")
        if channel > args.channel_um + 1e-6 or channel < 0:
            misses.append(f"channel between {left} and {right} is {channel:.3f} um, outside 0 to {args.channel_um} um")

    # the slice's utilization at its floorplan: synthesized cells and macros over the rows
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = args.lef or [*glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"), f"{platform}/lef/fakeregfile_64x64.lef"]
    sizes = lef_sizes(lefs)
    start_die, start_parts, rows = read_def(args.slice_start_def)
    missing = sorted({cell for cell, *_ in start_parts.values() if cell not in sizes})
    if missing or not rows:
        misses.append(f"{args.slice_start_def}: no size for {' '.join(missing[:5])}" if missing else f"{args.slice_start_def} has no rows")
    else:
        area = sum(sizes[cell][0] * sizes[cell][1] for cell, *_ in start_parts.values())
        core = (max(x + span for x, _, span in rows) - min(x for x, _, _ in rows)) * \
               (max(y for _, y, _ in rows) + sizes_row_height(rows) - min(y for _, y, _ in rows))
        util = 100 * area / core
        print(f"slice utilization at its floorplan: {util:.1f}% ({area:.0f} um2 over {core:.0f} um2)")
        if abs(util - args.start_util_pct) > args.util_tolerance:
            misses.append(f"slice utilization at its floorplan {util:.1f}%, not {args.start_util_pct}% within {args.util_tolerance} points")

    for line in misses:
        print(f"MISS: {line}")
    return 1 if misses else 0


def sizes_row_height(rows):
    ys = sorted({y for _, y, _ in rows})
    return min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.27


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, TypeError, KeyError) as error:
        print(f"MISS: {error}")
        sys.exit(1)
