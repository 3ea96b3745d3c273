#!/usr/bin/env python3
"""Holds a level's Liberty timing view to the port timing of its routed layout at the same corner.

The layout's port timing comes from scripts/check_liberty.tcl: every port timed from and to ideal clocks at the clock
ports, with no uncertainty, under the constraints that the view was written from. Each path then gives the quantity
that the view's arc holds. At an input: setup = data delay - capture clock latency + setup time, hold = capture clock
latency - data delay + hold time, the worst over the registers that the input reaches. At an output: clock to output
from the launching clock edge at the clock port, latest and earliest. The view is read at zero slew on its clock and
data pins and at the constraints' output load, which are the conditions of the layout's timing.
"""
import argparse
import re
import sys
from collections import defaultdict


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    stream = liberty_tokens(open(path).read())
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(value).strip('"')
                continue
            if stream[position] != "(":
                raise ValueError(f"{path}: unexpected '{stream[position]}' after '{name}'")
            position += 1
            values = []
            while stream[position] != ")":
                if stream[position] != ",":
                    values.append(stream[position].strip('"'))
                position += 1
            position += 1
            if stream[position] == "{":
                position += 1
                node["groups"].append(group(name, values))
                position += 1
            else:
                if stream[position] == ";":
                    position += 1
                node["attrs"].setdefault(name, []).append(values)
        return node

    if stream[:2] != ["library", "("]:
        raise ValueError(f"{path}: not a Liberty library")
    close = stream.index(")")
    position = close + 2
    return group("library", [s.strip('"') for s in stream[2:close]])


def numbers(text):
    return [float(v) for v in text.replace('"', "").split(",") if v.strip()]


def interpolate(axis, value):
    """Index pair and weight for a value on an axis, extrapolating past its ends as timers do."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_value(table, templates, point):
    template = templates.get(table["args"][0] if table["args"] else "scalar", {})
    variables = []
    axes = []
    for number in (1, 2, 3):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = table["attrs"].get(f"index_{number}") or template.get(f"index_{number}")
        if index is None:
            raise ValueError(f"table {table['kind']} has no index_{number}")
        variables.append(variable)
        axes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table["attrs"]["values"][0]]
    if not variables:
        return rows[0][0]
    for variable in variables:
        if variable not in point:
            raise ValueError(f"table {table['kind']} has an axis {variable} that the check does not set")
    first = interpolate(axes[0], point[variables[0]])
    if len(variables) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, weight = first
        return line[low] + weight * (line[high] - line[low])
    second = interpolate(axes[1], point[variables[1]])
    low, high, weight = first
    low2, high2, weight2 = second
    near = rows[low][low2] + weight2 * (rows[low][high2] - rows[low][low2])
    far = rows[high][low2] + weight2 * (rows[high][high2] - rows[high][low2])
    return near + weight * (far - near)


CHECK_TYPES = {
    "setup_rising": ("setup", "rising"), "setup_falling": ("setup", "falling"),
    "recovery_rising": ("setup", "rising"), "recovery_falling": ("setup", "falling"),
    "hold_rising": ("hold", "rising"), "hold_falling": ("hold", "falling"),
    "removal_rising": ("hold", "rising"), "removal_falling": ("hold", "falling"),
}
DELAY_TYPES = {"rising_edge": "rising_edge", "falling_edge": "falling_edge", "combinational": "combinational"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


def view_arcs(path, load):
    """Every port arc of the view as {(port, related pin, kind, edge or side): value in ps}."""
    library = read_liberty(path)
    if library["attrs"].get("time_unit", "1ps") != "1ps":
        raise ValueError(f"{path}: time unit {library['attrs'].get('time_unit')}, the check reads ps")
    templates = {}
    for group in library["groups"]:
        if group["kind"].endswith("_template"):
            templates[group["args"][0]] = group["attrs"]
    cells = [g for g in library["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, the view has one")
    pins = {}

    def collect(node):
        for group in node["groups"]:
            if group["kind"] == "pin":
                pins[group["args"][0]] = group
            elif group["kind"] == "bus":
                collect(group)

    collect(cells[0])
    arcs = {}
    skipped = defaultdict(int)
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", "")
            tables = {t["kind"]: t for t in timing["groups"]}
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                values = [table_value(tables[t], templates, point) for t in ("rise_constraint", "fall_constraint")
                          if t in tables]
                key = (name, related, check, edge)
                arcs[key] = max([arcs.get(key, -1e30)] + values)
            elif kind in DELAY_TYPES:
                side = "early" if "sdf_cond" in timing["attrs"] else "late"
                # a timer adds the output pin's own capacitance, the port net inside the level, to the load
                own = float(pin["attrs"].get("capacitance", 0.0))
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + own}
                values = [table_value(tables[t], templates, point) for t in ("cell_rise", "cell_fall") if t in tables]
                key = (name, related, DELAY_TYPES[kind], side)
                if side == "late":
                    arcs[key] = max([arcs.get(key, -1e30)] + values)
                else:
                    arcs[key] = min([arcs.get(key, 1e30)] + values)
            elif kind in CLOCK_TYPES:
                skipped[kind] += 1
            else:
                raise ValueError(f"{path}: pin {name} has an arc of type {kind} that the check does not read")
    # an arc without an early group gives its late values to early timing too
    stand_ins = set()
    for (name, related, kind, side), value in list(arcs.items()):
        if side == "late" and (name, related, kind, "early") not in arcs:
            arcs[(name, related, kind, "early")] = value
            stand_ins.add((name, related, kind, "early"))
    return arcs, stand_ins, skipped, pins


# layout's port timing

ROW_TWO = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S.*?)\s*$")
ROW_ONE = re.compile(r"^\s*(-?\d+\.\d+)\s+(\S.*?)\s*$")
CLOCK_ROW = re.compile(r"^clock (\S+?)(')? \((rise|fall) edge\)$")
PORT_ROW = re.compile(r"^([v^]) (\S+) \(in\)$")
PIN_ROW = re.compile(r"^[v^] (\S+) \(\S+\)$")
MARGINS = {"library setup time": ("setup", -1), "library recovery time": ("setup", -1),
           "library hold time": ("hold", 1), "library removal time": ("hold", 1)}


def read_paths(path):
    text = open(path).read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    for block in blocks:
        head, _, body = block.partition("\n---")
        start = re.search(r"^Startpoint: (.*?)\n(?=Endpoint:)", head, re.S | re.M)
        end = re.search(r"^Endpoint: (.*?)\n(?=Path Group:)", head, re.S | re.M)
        group = re.search(r"^Path Group: (.*)$", head, re.M)
        kind = re.search(r"^Path Type: (\w+)$", head, re.M)
        if not (start and end and group and kind):
            raise ValueError(f"{path}: a path without its header: {head[:200]!r}")
        rows = []
        for line in body.split("\n"):
            match = ROW_TWO.match(line)
            if match:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(3)))
                continue
            match = ROW_ONE.match(line)
            if match:
                rows.append((None, float(match.group(1)), match.group(2)))
        yield {"start": " ".join(start.group(1).split()), "end": " ".join(end.group(1).split()),
               "group": group.group(1).strip(), "type": kind.group(1), "rows": rows}


def clock_edge(section):
    """Edge of the clock at its port: the port row's transition, else the clock row's (a primed clock is inverted)."""
    for _, _, description in section:
        match = PORT_ROW.match(description)
        if match:
            return "rising" if match.group(1) == "^" else "falling"
    for _, _, description in section:
        match = CLOCK_ROW.match(description)
        if match:
            return "rising" if (match.group(3) == "rise") != bool(match.group(2)) else "falling"
    raise ValueError("a clock section without a clock")


def sections(rows):
    names = [d for _, _, d in rows]
    if "data arrival time" not in names:
        raise ValueError("a path without a data arrival time")
    arrival = names.index("data arrival time")
    required = names.index("data required time", arrival) if "data required time" in names[arrival:] else len(rows)
    return rows[:arrival], rows[arrival][1], rows[arrival + 1:required]


def layout_arcs(path):
    values = {}
    exceptions = 0
    clock_ports = {}
    paths = list(read_paths(path))
    # clock roots: the clock port at the head of a launching clock path
    for item in paths:
        launch, _, _ = sections(item["rows"])
        clock = next((CLOCK_ROW.match(d) for _, _, d in launch if CLOCK_ROW.match(d)), None)
        port = next((PORT_ROW.match(d).group(2) for _, _, d in launch if PORT_ROW.match(d)), None)
        if clock and port and "input port" not in item["start"]:
            clock_ports[clock.group(1)] = port
    for item in paths:
        rows = item["rows"]
        if item["group"] == "path delay" or any(d in ("max_delay", "min_delay") for _, _, d in rows):
            exceptions += 1
            continue
        launch, arrival, capture = sections(rows)
        start = item["start"].split(" (")[0]
        end = item["end"].split(" (")[0]
        late = item["type"] == "max"
        launch_clock = next((CLOCK_ROW.match(d) for _, _, d in launch if CLOCK_ROW.match(d)), None)
        if "(output port" in item["end"]:
            if "(input port" in item["start"]:
                begin = next(t for _, t, d in launch if PORT_ROW.match(d) and PORT_ROW.match(d).group(2) == start)
                key = (end, start, "combinational")
            elif "(clock source" in item["start"]:
                if launch_clock.group(1) not in clock_ports:
                    raise ValueError(f"clock {launch_clock.group(1)} reaches {end} with no clock port known")
                begin = launch[0][1]
                key = (end, clock_ports[launch_clock.group(1)], "combinational")
            else:
                port = next((PORT_ROW.match(d).group(2) for _, _, d in launch if PORT_ROW.match(d)), None)
                if launch_clock is None or port is None:
                    raise ValueError(f"path {start} to {end}: no launching clock at a port")
                begin = next(t for _, t, d in launch if CLOCK_ROW.match(d))
                edge = "rising_edge" if clock_edge(launch) == "rising" else "falling_edge"
                key = (end, port, edge)
            value = arrival - begin
            side = "late" if late else "early"
            full = key + (side,)
            values[full] = max(values.get(full, -1e30), value) if late else min(values.get(full, 1e30), value)
            continue
        if "(input port" not in item["start"]:
            raise ValueError(f"path {start} to {end} neither starts at an input nor ends at an output")
        begin = next(t for _, t, d in launch if PORT_ROW.match(d) and PORT_ROW.match(d).group(2) == start)
        clock = next((CLOCK_ROW.match(d) for _, _, d in capture if CLOCK_ROW.match(d)), None)
        port = next((PORT_ROW.match(d).group(2) for _, _, d in capture if PORT_ROW.match(d)), None)
        margin = next(((MARGINS[d], delay) for delay, _, d in capture if d in MARGINS), None)
        if clock is None or port is None or margin is None:
            raise ValueError(f"path {start} to {end}: no capture clock at a port or no check")
        edge_time = next(t for _, t, d in capture if CLOCK_ROW.match(d))
        pins = [t for _, t, d in capture if PIN_ROW.match(d) and not PORT_ROW.match(d)]
        latency = (pins[-1] if pins else edge_time) - edge_time
        (check, sign), delay = margin
        data = arrival - begin
        value = data - latency + sign * delay if check == "setup" else latency - data + sign * delay
        key = (start, port, check, clock_edge(capture))
        values[key] = max(values.get(key, -1e30), value)
    return values, exceptions, len(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib", required=True, help="the view")
    parser.add_argument("--report", required=True, help="the layout's port timing from scripts/check_liberty.tcl")
    parser.add_argument("--load", type=float, default=4.0, help="output load of the constraints, fF")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference, ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--show", type=int, default=10, help="misses to list")
    args = parser.parse_args()
    label = args.label or args.lib
    try:
        model, stand_ins, clock_arcs, pins = view_arcs(args.lib, args.load)
        layout, exceptions, total = layout_arcs(args.report)
    except (OSError, ValueError, KeyError, StopIteration, IndexError) as error:
        print(f"MISS {label}: can't compare: {error!r}")
        return 1
    if total == 0:
        print(f"MISS {label}: the layout's port timing holds no path")
        return 1
    misses = []
    worst = defaultdict(lambda: (0.0, None))
    compared = 0
    for key in sorted(set(model) | set(layout)):
        port, related, kind, side = key
        if key not in layout:
            if key in stand_ins:
                continue
            misses.append(f"{port}: {kind} {side} to {related} in the view ({model[key]:.1f} ps), no such path in the layout")
            continue
        if key not in model:
            misses.append(f"{port}: {kind} {side} to {related} in the layout ({layout[key]:.1f} ps), no such arc in the view")
            continue
        compared += 1
        difference = model[key] - layout[key]
        group = f"{kind} {side}"
        if abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key)
        if abs(difference) > args.tolerance:
            misses.append(f"{port}: {kind} {side} to {related}: view {model[key]:.2f} ps, layout {layout[key]:.2f} ps "
                          f"({difference:+.2f})")
    print(f"{label}: {len(pins)} pins, {compared} arcs compared with {total} layout paths "
          f"({exceptions} under path exceptions left out); clock arcs not compared: "
          + (", ".join(f"{n} {k}" for k, n in sorted(clock_arcs.items())) or "none"))
    for group, (difference, key) in sorted(worst.items()):
        if key:
            print(f"  {group}: largest difference {difference:+.2f} ps at {key[0]} to {key[1]}")
    for miss in misses[:args.show]:
        print(f"MISS {label}: {miss}")
    if len(misses) > args.show:
        print(f"MISS {label}: {len(misses) - args.show} more")
    if misses:
        print(f"{label}: FAIL, {len(misses)} arcs off by more than {args.tolerance} ps or missing")
        return 1
    print(f"{label}: pass, every arc within {args.tolerance} ps of the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
