#!/usr/bin/env python3
"""IR maps per rail and level, and the drop at every clock buffer and clock gate with the top's and the slice's added."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

CLOCK_CELL = re.compile(r"^(BUF|CKBUF|INV|CKINV|HB\d|ICG)")
CLOCK_INPUTS = {"A", "CLK"}
CLOCK_OUTPUTS = {"Y", "GCLK"}
DEF_ORIENT = {"N", "S", "FN", "FS"}


class Miss(Exception):
    pass


def read_def(path):
    """Die box, components {name: (cell, x, y, orient)} and the clock cells traced from the clock ports."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = re.search(r"^DESIGN (\S+)", text, re.M)[1]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = {}
    for name, cell, x, y, orient in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section[1]):
        components[name.replace("\\", "")] = (cell, float(x) / units, float(y) / units, orient)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for body in section[1].split(";"):
        head = re.match(r"\s*-\s+(\S+)", body)
        if head:
            nets[head[1].replace("\\", "")] = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
    return die, design, components, nets


def clock_cells(components, nets, ports):
    """Buffers, inverters and gates reached from the clock ports through clock inputs."""
    pin_net = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    todo = [net for net, pins in nets.items() if any(owner == "PIN" and pin in ports for owner, pin in pins)]
    if not todo:
        raise Miss(f"no net reaches the clock ports {' '.join(ports)}")
    found, seen = {}, set(todo)
    while todo:
        for owner, pin in nets[todo.pop()]:
            cell = components.get(owner, ("",))[0]
            if owner in found or pin not in CLOCK_INPUTS or not CLOCK_CELL.match(cell):
                continue
            found[owner] = cell
            for output in CLOCK_OUTPUTS:
                net = pin_net.get((owner, output))
                if net and net not in seen:
                    seen.add(net)
                    todo.append(net)
    return found


def read_voltages(path, supply):
    """Rows of a voltage file as arrays, and the rail's nominal voltage (the supply or 0)."""
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or not {"Instance", "X location", "Y location", "Voltage"} <= rows[0].keys():
        raise Miss(f"{path}: no rows with Instance, X location, Y location and Voltage")
    try:
        volts = numpy.array([float(row["Voltage"]) for row in rows])
        xy = numpy.array([(float(row["X location"]), float(row["Y location"])) for row in rows])
    except ValueError as error:
        raise Miss(f"{path}: {error}")
    nominal = supply if numpy.median(volts) > supply / 2 else 0.0
    names = numpy.array([row["Instance"].replace("\\", "") for row in rows])
    return {"names": names, "xy": xy, "drop": numpy.abs(volts - nominal), "nominal": nominal}


def worst_by_instance(rail):
    worst = {}
    for name, drop in zip(rail["names"], rail["drop"]):
        if name and drop > worst.get(name, -1.0):
            worst[name] = drop
    return worst


def placed(xy, origin, size, orient):
    """Slice coordinates in the top, for the placements that keep the slice upright."""
    x, y = xy[:, 0], xy[:, 1]
    if orient in ("FN", "S"):
        x = size[0] - x
    if orient in ("FS", "S"):
        y = size[1] - y
    return numpy.stack([origin[0] + x, origin[1] + y], axis=1)


def nearest(points, xy, values):
    out = numpy.empty(len(points))
    chunk = max(1, int(4e6 // max(1, len(xy))))
    for start in range(0, len(points), chunk):
        part = points[start:start + chunk]
        distance = ((part[:, None, :] - xy[None, :, :]) ** 2).sum(axis=2)
        out[start:start + chunk] = values[distance.argmin(axis=1)]
    return out


def write_png(path, rail, die, pixel_um=1.0):
    """Worst drop per pixel, blue at none to red at the rail's worst; grey where no node lies."""
    width = max(1, int((die[2] - die[0]) / pixel_um) + 1)
    height = max(1, int((die[3] - die[1]) / pixel_um) + 1)
    image = numpy.full((height, width), -1.0)
    column = numpy.clip(((rail["xy"][:, 0] - die[0]) / pixel_um).astype(int), 0, width - 1)
    row = numpy.clip(((die[3] - rail["xy"][:, 1]) / pixel_um).astype(int), 0, height - 1)
    numpy.maximum.at(image, (row, column), rail["drop"])
    top = image.max() if image.max() > 0 else 1.0
    share = numpy.clip(image / top, 0, 1)
    rgb = numpy.stack([255 * share, 255 * (1 - numpy.abs(2 * share - 1)), 255 * (1 - share)], axis=2).astype(numpy.uint8)
    rgb[image < 0] = (96, 96, 96)
    raw = b"".join(b"\x00" + line.tobytes() for line in rgb)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def rails_of(run):
    files = sorted((Path(run) / "ir").glob("*.voltage.csv"))
    if not files:
        raise Miss(f"no voltage files under {run}/ir")
    return {file.name[:-len(".voltage.csv")]: file for file in files}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="runs/ir", help="folder for the record")
    parser.add_argument("--label", default="current", help="name of this record, such as before or after a grid change")
    parser.add_argument("--top-run", default="build/signoff/merc_top")
    parser.add_argument("--slice-run", default="build/signoff/merc_slice")
    parser.add_argument("--top-def", default="build/merc_top/final/merc_top.def")
    parser.add_argument("--slice-def", default="build/merc_slice/final/merc_slice.def")
    parser.add_argument("--clock-ports", default="clk tck")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the power corner")
    parser.add_argument("--top-clock-pct", type=float, default=1.1, help="top's share of the clock-cell budget at 1 x")
    parser.add_argument("--slice-clock-pct", type=float, default=0.5, help="slice's share of the clock-cell budget at 1 x")
    parser.add_argument("--clock-pct", type=float, default=1.6, help="clock-cell limit at 1 x, levels added")
    parser.add_argument("--rail-pct", type=float, default=2.4, help="rail limit at 1 x, levels added")
    parser.add_argument("--scale", type=float, default=1.25, help="power scale of the specification's limits")
    args = parser.parse_args()

    out = Path(args.out) / args.label
    out.mkdir(parents=True, exist_ok=True)
    misses = []
    percent = 100 / args.supply

    top_die, _, top_parts, top_nets = read_def(args.top_def)
    slice_die, slice_design, slice_parts, slice_nets = read_def(args.slice_def)
    ports = args.clock_ports.split()
    top_clock = clock_cells(top_parts, top_nets, ports)
    slice_clock = clock_cells(slice_parts, slice_nets, ports)
    slices = {name: part for name, part in top_parts.items() if part[0] == slice_design}
    if not slices:
        raise Miss(f"{args.top_def} places no {slice_design}")
    slice_size = (slice_die[2] - slice_die[0], slice_die[3] - slice_die[1])

    top_rails, slice_rails = rails_of(args.top_run), rails_of(args.slice_run)
    if top_rails.keys() != slice_rails.keys():
        raise Miss(f"the levels have different rails: top {sorted(top_rails)}, slice {sorted(slice_rails)}")

    rail_rows, clock_rows = [], []
    for rail_name in sorted(top_rails):
        top, own = read_voltages(top_rails[rail_name], args.supply), read_voltages(slice_rails[rail_name], args.supply)
        for level, rail, die in (("merc_top", top, top_die), ("merc_slice", own, slice_die)):
            write_png(out / f"{level}.{rail_name}.png", rail, die)
            at = int(rail["drop"].argmax())
            rail_rows.append({"level": level, "rail": rail_name, "worst_mv": 1e3 * rail["drop"][at], "worst_pct": percent * rail["drop"][at],
                              "at": rail["names"][at], "x_um": rail["xy"][at][0], "y_um": rail["xy"][at][1]})

        top_worst, own_worst = worst_by_instance(top), worst_by_instance(own)
        for name, cell in sorted(top_clock.items()):
            if name not in top_worst:
                misses.append(f"{rail_name}: the top's voltage file has no row for clock cell {name}")
                continue
            clock_rows.append({"rail": rail_name, "instance": name, "cell": cell, "top_mv": 1e3 * top_worst[name], "slice_mv": 0.0})

        own_names = numpy.array(sorted(slice_clock))
        missing = [name for name in own_names if name not in own_worst]
        misses += [f"{rail_name}: the slice's voltage file has no row for clock cell {name}" for name in missing]
        own_names = numpy.array([name for name in own_names if name in own_worst])
        own_xy = numpy.array([slice_parts[name][1:3] for name in own_names]).reshape(-1, 2)
        for instance, (_, x, y, orient) in sorted(slices.items()):
            if orient not in DEF_ORIENT:
                raise Miss(f"{instance} is placed {orient}; only N, S, FN and FS are handled")
            keep = top["names"] == instance
            if not keep.any():
                box = (top["xy"][:, 0] >= x) & (top["xy"][:, 0] <= x + slice_size[0]) & (top["xy"][:, 1] >= y) & (top["xy"][:, 1] <= y + slice_size[1])
                keep = box
            if not keep.any():
                misses.append(f"{rail_name}: the top's voltage file has no node on {instance}")
                continue
            under = nearest(placed(own_xy, (x, y), slice_size, orient), top["xy"][keep], top["drop"][keep]) if len(own_names) else []
            for name, top_drop in zip(own_names, under):
                clock_rows.append({"rail": rail_name, "instance": f"{instance}/{name}", "cell": slice_parts[name][0],
                                   "top_mv": 1e3 * top_drop, "slice_mv": 1e3 * own_worst[name]})
            # rail across the levels: every slice row over the top's node below it
            total = own["drop"] + nearest(placed(own["xy"], (x, y), slice_size, orient), top["xy"][keep], top["drop"][keep])
            at = int(total.argmax())
            rail_rows.append({"level": f"merc_top+{instance}", "rail": rail_name, "worst_mv": 1e3 * total[at], "worst_pct": percent * total[at],
                              "at": f"{instance}/{own['names'][at]}", "x_um": own["xy"][at][0], "y_um": own["xy"][at][1]})
            if percent * total[at] > args.rail_pct:
                misses.append(f"{rail_name}: {percent * total[at]:.3f}% at {instance}/{own['names'][at]}, top and slice added, "
                              f"over {args.rail_pct}% at 1 x ({args.rail_pct * args.scale:g}% at {args.scale:g} x)")

    if not clock_rows:
        misses.append("no clock buffer or clock gate found in either level")
    for row in clock_rows:
        row["top_pct"], row["slice_pct"] = row["top_mv"] * percent / 1e3, row["slice_mv"] * percent / 1e3
        row["total_pct"] = row["top_pct"] + row["slice_pct"]
        row["scaled_pct"] = row["total_pct"] * args.scale
        where = f"{row['rail']} at clock cell {row['instance']} ({row['cell']})"
        if row["total_pct"] > args.clock_pct:
            misses.append(f"{where}: {row['total_pct']:.3f}% with the levels added, over {args.clock_pct}% at 1 x "
                          f"({row['scaled_pct']:.3f}% at {args.scale:g} x)")
        if row["top_pct"] > args.top_clock_pct:
            misses.append(f"{where}: the top's grid drops {row['top_pct']:.3f}%, over its budget of {args.top_clock_pct}%")
        if row["slice_pct"] > args.slice_clock_pct:
            misses.append(f"{where}: the slice's grid drops {row['slice_pct']:.3f}%, over its budget of {args.slice_clock_pct}%")

    for row in rail_rows:
        row["scaled_pct"] = row["worst_pct"] * args.scale
    write_csv(out / "rails.csv", rail_rows, ["level", "rail", "worst_mv", "worst_pct", "scaled_pct", "at", "x_um", "y_um"])
    write_csv(out / "clock_cells.csv", clock_rows, ["rail", "instance", "cell", "top_mv", "slice_mv", "top_pct", "slice_pct", "total_pct", "scaled_pct"])
    write_summary(out / "summary.rst", args, rail_rows, clock_rows, misses)

    for line in misses:
        print(f"MISS: {line}")
    worst = max(clock_rows, key=lambda row: row["total_pct"], default=None)
    if worst:
        print(f"worst clock cell: {worst['instance']} on {worst['rail']}, {worst['total_pct']:.3f}% at 1 x, {worst['scaled_pct']:.3f}% at {args.scale:g} x")
    print(f"{len(clock_rows)} clock-cell rows and {len(rail_rows)} rail rows in {out}")
    return 1 if misses else 0


def write_csv(path, rows, columns):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, columns, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})


def write_summary(path, args, rail_rows, clock_rows, misses):
    lines = [f"IR drop record: {args.label}", "=" * (17 + len(args.label)), "",
             f"Read from {args.top_run}/ir and {args.slice_run}/ir, with the layouts {args.top_def} and {args.slice_def}.",
             f"Drops are shares of {args.supply} V at 1 x the workload's power, and at {args.scale:g} x scaled linearly.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Level", "     - Rail", "     - Worst drop (mV)", "     - At 1 x (%)", f"     - At {args.scale:g} x (%)", "     - At"]
    for row in rail_rows:
        lines += [f"   * - {row['level']}", f"     - {row['rail']}", f"     - {row['worst_mv']:.2f}", f"     - {row['worst_pct']:.3f}",
                  f"     - {row['scaled_pct']:.3f}", f"     - ``{row['at']}``"]
    lines += ["", f"Clock buffers and gates: {len(clock_rows)} rows (clock_cells.csv).",
              f"Limits at 1 x: top {args.top_clock_pct}%, slice {args.slice_clock_pct}%, added {args.clock_pct}%; rail with the levels added {args.rail_pct}%.", ""]
    for rail in sorted({row["rail"] for row in clock_rows}):
        worst = max((row for row in clock_rows if row["rail"] == rail), key=lambda row: row["total_pct"])
        lines.append(f"- {rail}: worst clock cell ``{worst['instance']}``, top {worst['top_pct']:.3f}% plus slice {worst['slice_pct']:.3f}% "
                     f"is {worst['total_pct']:.3f}% ({worst['scaled_pct']:.3f}% at {args.scale:g} x)")
    lines += ["", f"Misses: {len(misses)}", ""] + [f"- {line}" for line in misses[:50]]
    if len(misses) > 50:
        lines.append(f"- and {len(misses) - 50} more")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Miss, OSError, TypeError) as error:
        print(f"MISS: {error}")
        sys.exit(1)
