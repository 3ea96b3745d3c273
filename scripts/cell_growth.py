#!/usr/bin/env python3
"""Cells that layout adds to each level, by cause, from the stage databases of one layout run."""

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

# stages in the order that the flow runs them; the synthesized netlist is the floorplan's input
STAGES = ["floorplan", "scan_swap", "macros", "pins", "pdn", "place", "scan_stitch", "resize", "cts", "grt", "fill",
          "route", "eco", "final"]
REPAIR_STAGES = {"resize", "cts", "grt", "eco"}
LEVELS = ["merc_slice", "merc_top"]

# groups in table order
GROUPS = ["clock tree", "scan_en tree", "hold repair", "slew and load repair", "setup repair", "port buffers", "ties",
          "other", "taps and endcaps", "fill and decap"]
PHYSICAL_GROUPS = {"taps and endcaps", "fill and decap"}

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
BAND_HEIGHT_UM = 40.0


class Miss(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """{macro: {area um2, class, pins {pin: direction}, width, height, centers {pin: (x, y) um}}}."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"area": 0.0, "class": "", "pins": {}, "width": 0.0, "height": 0.0, "centers": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "PORT" and pin is not None:
                in_port = True
            elif words[0] == "RECT" and in_port and pin not in macros[name]["centers"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macros[name]["centers"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == name:
                    name = None
    if not macros:
        raise Miss(f"no macros in {paths}")
    return macros


def read_components(path, placed=False):
    """{instance: master}, or {instance: (master, x, y, orientation)} in DEF units with placed."""
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
    inside = False
    declared = None
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if not match:
                raise Miss(f"{path}: unparsed component line: {line.strip()}")
            name = plain(match[1])
            if placed:
                if match[3] is None:
                    raise Miss(f"{path}: {name} has no location")
                components[name] = (match[2], int(match[3]), int(match[4]), match[5])
            else:
                components[name] = match[2]
    if declared is None or len(components) != declared:
        raise Miss(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_def_head(path):
    """DEF units per um and die box."""
    with open(path) as file:
        head = file.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        raise Miss(f"{path}: no units or die area")
    return int(units[1]), [int(value) for value in die.groups()]


def read_ports(path, units):
    """{port: (x, y) um} of the DEF's PINS section."""
    ports = {}
    inside = False
    current = None
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("PINS"):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = plain(stripped.split()[1])
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", stripped)
            if match and current is not None and current not in ports:
                ports[current] = (int(match[1]) / units, int(match[2]) / units)
    if not ports:
        raise Miss(f"{path}: no placed ports")
    return ports


def read_nets(path):
    """{net: [(instance or 'PIN', pin)]} from the DEF's NETS section."""
    nets = {}
    inside = False
    declared = None
    current = None
    collecting = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("NETS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = plain(stripped.split()[1])
                nets[current] = []
                collecting = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if collecting:
                head = stripped.split("+")[0]
                for instance, pin in connection.findall(head):
                    nets[current].append((plain(instance), plain(pin)))
                if "+" in stripped or stripped.endswith(";"):
                    collecting = False
    if declared is None or len(nets) != declared:
        raise Miss(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def read_synth_names(path):
    """Instance names of a flat structural netlist."""
    names = set()
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as file:
        for line in file:
            match = statement.match(line)
            if match and match[1] not in keywords:
                names.add(plain(match[2]))
    if not names:
        raise Miss(f"{path}: no instances")
    return names


def read_power(path):
    """{instance: total W} of the sign-off's power table."""
    power = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            raise Miss(f"{path}: no total_w column")
        for row in reader:
            power[row["instance"]] = float(row["total_w"])
    return power


def identity_stage(name, stages):
    """First stage of the last unbroken run of stages that hold the name up to the final one; a name that a later
    session gave to a new cell after the old one was removed starts again there."""
    start = None
    for stage in STAGES:
        if name in stages[stage]:
            if start is None:
                start = stage
        else:
            start = None
    return start


def classify(name, master, stage, macro_class):
    """Group of one cell of the final layout."""
    if master.startswith("TAPCELL"):
        return "taps and endcaps"
    if master.startswith(("DECAP", "FILLER")):
        return "fill and decap"
    if macro_class.startswith("BLOCK"):
        return "macro"
    if stage == "synthesis":
        return "synthesis"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("u_scan_en_") or re.match(r"^u_scan_out.*buf$", name):
        return "scan_en tree"
    if re.match(r"^hold\d+$", name):
        return "hold repair"
    if name.startswith("port_buffer_") or (re.match(r"^(input|output)\d+$", name) and stage == "resize"):
        return "port buffers"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if re.match(r"^(load_slew|max_length|eco_slew|fanout|wire)\d+$", name):
        return "slew and load repair"
    # placement's timing-driven pass runs repair_design and keeps its buffers
    if re.match(r"^rebuffer\d+$", name) and stage == "place":
        return "slew and load repair"
    if re.match(r"^(rebuffer|remap|split|clone)\d+$", name) and stage in REPAIR_STAGES:
        return "setup repair"
    return "other"


class Netlist:
    """Connectivity of the final layout with pin directions from the LEF views."""

    def __init__(self, nets, components, macros):
        self.components = components
        self.macros = macros
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    # an input port drives its net, an output port loads it
                    if not any(self.direction(other, other_pin) == "OUTPUT" for other, other_pin in connections
                               if other != "PIN"):
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pins[instance][pin] = net
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance][0]

    def location(self, instance, pin, units):
        """Pin of a block or macro at its shape's centre; any other cell's pin at the cell's origin; in um."""
        master, x, y, orientation = self.components[instance]
        view = self.macros[master]
        if not view["class"].startswith("BLOCK") or pin not in view["centers"]:
            return x / units, y / units
        px, py = view["centers"][pin]
        width, height = view["width"], view["height"]
        offset = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
        if orientation not in offset:
            raise Miss(f"{instance} stands in orientation {orientation}, which the pin locations do not handle")
        dx, dy = offset[orientation]
        return x / units + dx, y / units + dy

    def direction(self, instance, pin):
        master = self.components.get(instance)
        if master is None:
            raise Miss(f"net pin on {instance}, which is no component")
        pins = self.macros[master[0]]["pins"]
        if pin not in pins:
            raise Miss(f"pin {pin} of {instance} ({master[0]}) is not in its LEF view")
        return pins[pin]

    def passes(self, instance):
        return instance != "PIN" and PASS_THROUGH.match(self.master(instance)) is not None

    def root(self, instance):
        """Driver that feeds a buffer chain: the first driver upstream that is not a buffer or inverter."""
        seen = set()
        while True:
            net = self.pins[instance].get("A")
            if net is None or net not in self.driver:
                return ("none", instance, "A")
            driver, pin = self.driver[net]
            if not self.passes(driver) or driver in seen:
                return (self.driver_kind(driver, pin), driver, pin)
            seen.add(driver)
            instance = driver

    def sinks(self, instance):
        """Loads that a buffer chain reaches: every load downstream that is not a buffer or inverter."""
        found = []
        todo = [instance]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.pins[current].get("Y")
            if net is None:
                continue
            for load, pin in self.loads.get(net, []):
                if self.passes(load):
                    todo.append(load)
                else:
                    found.append((self.load_kind(load, pin), load, pin))
        return found, seen - {instance}

    def driver_kind(self, instance, pin):
        if instance == "PIN":
            return "input port"
        master = self.master(instance)
        macro_class = self.macros[master]["class"]
        if master == "merc_slice":
            return "slice output"
        if macro_class.startswith("BLOCK"):
            return "macro output"
        if SEQUENTIAL.match(master):
            return "register"
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def load_kind(self, instance, pin):
        if instance == "PIN":
            return "output port"
        master = self.master(instance)
        macro_class = self.macros[master]["class"]
        if master == "merc_slice":
            return "slice input"
        if macro_class.startswith("BLOCK"):
            return "macro input"
        if SEQUENTIAL.match(master):
            return {"D": "register D", "SI": "register SI", "SE": "register SE", "CLK": "clock pin"}.get(pin, "register other")
        if master.startswith("ICG"):
            return "clock pin" if pin == "CLK" else "clock gate enable"
        return "logic"


def generic(name):
    """A name with its indices and copies folded, to group like nets."""
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_\d+_", "_*_", name)
    name = re.sub(r"\d+$", "*", name)
    return name


def endpoint_label(kind, instance, pin):
    if instance == "PIN":
        return generic(pin)
    if kind in ("slice output", "slice input", "macro input", "macro output"):
        return f"{generic(instance)}/{generic(pin)}"
    if kind in ("logic", "tie"):
        return kind
    return generic(instance.split("$")[0])


def summarise(rows, key, value_fields):
    table = collections.OrderedDict()
    for row in rows:
        entry = table.setdefault(key(row), {field: 0.0 for field in value_fields})
        entry["count"] = entry.get("count", 0) + 1
        for field in value_fields:
            entry[field] += row[field]
    return table


def analyse_level(level, args, macros):
    build = Path(args.build) / level
    stages = {}
    for stage in STAGES:
        path = build / f"{stage}.def"
        if not path.is_file():
            raise Miss(f"no stage DEF {path}")
        stages[stage] = read_components(path)
    synth_path = build / "synth" / f"{level}.v"
    synth = read_synth_names(synth_path)
    floorplan = set(stages["floorplan"])
    if synth != floorplan:
        raise Miss(f"{level}: the floorplan's cells are not the synthesized netlist's "
                   f"({len(synth - floorplan)} only in synthesis, {len(floorplan - synth)} only in the floorplan)")

    units, _ = read_def_head(build / "final.def")
    final = read_components(build / "final.def", placed=True)
    for name, (master, _, _, _) in final.items():
        if master not in macros:
            raise Miss(f"{level}: {name} is a {master}, which no LEF view describes")
    if set(final) != set(stages["final"]):
        raise Miss(f"{level}: final.def read twice gave different cells")

    power_path = Path(args.signoff) / level / "power" / "instances.tsv"
    power = read_power(power_path)
    missing = [name for name in final if name not in power]
    if missing:
        raise Miss(f"{level}: {len(missing)} cells of the final layout have no power in {power_path}, such as {missing[0]}")

    # band along the south die edge, in this level's own coordinates (the slices sit at the top's south edge)
    band_top = BAND_HEIGHT_UM * units - args.band_offset.get(level, 0)

    rows = []
    reused = 0
    for name, (master, x, y, _) in final.items():
        start = identity_stage(name, stages)
        if start == "floorplan":
            stage = "synthesis"
        else:
            stage = start
            if any(name in stages[earlier] for earlier in STAGES[:STAGES.index(start)]):
                reused += 1
        area, macro_class, height = macros[master]["area"], macros[master]["class"], macros[master]["height"]
        group = classify(name, master, stage, macro_class)
        height *= units
        rows.append({"instance": name, "master": master, "stage": stage, "group": group, "area": area,
                     "power": power[name], "band": (y + height / 2) < band_top, "x": x / units, "y": y / units})

    removed_synth = sorted(name for name in floorplan if name not in final)
    netlist = Netlist(read_nets(build / "final.def"), final, macros)

    # trace each added buffer or inverter to the driver that feeds it and the loads it serves
    traced = {}
    for row in rows:
        if row["group"] in ("synthesis", "macro") or row["group"] in PHYSICAL_GROUPS:
            continue
        if not netlist.passes(row["instance"]):
            continue
        kind, driver, pin = netlist.root(row["instance"])
        sinks, _ = netlist.sinks(row["instance"])
        traced[row["instance"]] = (kind, driver, pin, sinks)
        row["root"] = f"{kind}: {endpoint_label(kind, driver, pin)}"
        kinds = collections.Counter(sink[0] for sink in sinks)
        row["sinks"] = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())
        row["sink_kind"] = kinds.most_common(1)[0][0] if kinds else "none"
        labels = collections.Counter(endpoint_label(*sink) for sink in sinks)
        row["sink_label"] = labels.most_common(1)[0][0] if labels else "none"

    digests = {}
    for path in (build / "final.def", synth_path):
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        digests[str(path)] = digest.hexdigest()

    return {"rows": rows, "removed_synth": removed_synth, "reused": reused, "netlist": netlist, "traced": traced,
            "digests": digests,
            "units": units, "ports": read_ports(build / "final.def", units),
            "synth_count": sum(1 for name in synth if not macros[stages["floorplan"][name]]["class"].startswith("BLOCK"))}


def hold_chain_heads(level_data):
    """Hold buffers that no other hold buffer drives: one for each net that hold repair delayed."""
    netlist = level_data["netlist"]
    heads = []
    for row in level_data["rows"]:
        if row["group"] != "hold repair":
            continue
        net = netlist.pins[row["instance"]].get("A")
        driver = netlist.driver.get(net, ("", ""))[0]
        if not re.match(r"^hold\d+$", driver):
            heads.append(row["instance"])
    return sorted(heads)


def write_path_script(level, heads, out):
    """OpenROAD script that reports, for the worst min path through each hold chain, the launch and capture figures."""
    listing = out / f"{level}_hold_heads.txt"
    listing.write_text("\n".join(heads) + "\n")
    script = out / f"{level}_hold_paths.tcl"
    script.write_text(f"""# Worst min path through the head of each hold chain of {level}, at the one corner that CORNERS names
# (written by scripts/cell_growth.py)
source $::env(FLOW_DIR)/{level}/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/{level}/timing.tcl

# STAGE names the database (final by default). The final one takes the sign-off's parasitics (SPEF); an earlier one
# takes the estimate that its stage repaired on: placement for cts, a new global route for grt, with the layer
# adjustment of the global route stage (ROUTING_ADJUSTMENT).
set stage [expr {{[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}}]
if {{$stage ni {{final cts grt}}}} {{
  error "STAGE $stage: the script times final, cts or grt"
}}
read_db [file join $::env(BUILD_DIR) $stage.odb]
if {{$stage eq "final"}} {{
  read_spef $::env(SPEF)
}}
set ::clock_tree_built 1
constrain_stage
set_propagated_clock [all_clocks]
if {{$stage eq "grt"}} {{
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(ROUTING_ADJUSTMENT)
  global_route
  estimate_parasitics -global_routing
}} elseif {{$stage eq "cts"}} {{
  estimate_parasitics -placement
}}

# path properties come in the constraints' time unit
set to_ps [expr {{[sta::unit_scale time] * 1e12}}]

# with EXAMPLES set, the full report of the worst min path through each head it names, and nothing else
if {{[info exists ::env(EXAMPLES)]}} {{
  set out [open $::env(PATHS_OUT) w]
  foreach head $::env(EXAMPLES) {{
    sta::redirect_string_begin
    report_checks -path_delay min -through [get_pins $head/A] -format full_clock_expanded -digits 1
    puts $out "head $head"
    puts $out [sta::redirect_string_end]
  }}
  close $out
  puts "hold paths: [llength $::env(EXAMPLES)] examples reported"
  exit
}}

set file [open {listing}]
set heads [split [string trim [read $file]] \n]
close $file
set out [open $::env(PATHS_OUT) w]
puts $out "head\tstartpoint\tendpoint\tslack_ps\tlaunch_ps\tarrival_ps\tcapture_clock_ps\thold_cells"
foreach head $heads {{
  # a head that a later stage added is not in an earlier database
  if {{![llength [get_pins -quiet $head/A]]}} {{
    continue
  }}
  set paths [find_timing_paths -path_delay min -through [get_pins $head/A] -group_path_count 1 -endpoint_path_count 1]
  if {{![llength $paths]}} {{
    puts $out "$head\t-\t-\t-\t-\t-\t-\t-"
    continue
  }}
  set path [lindex $paths 0]
  set points [get_property $path points]
  set launch [expr {{[get_property [lindex $points 0] arrival] * $to_ps}}]
  set arrival [expr {{[get_property [lindex $points end] arrival] * $to_ps}}]

  # each hold cell on the path with its delay, input pin to output pin
  set cells {{}}
  set previous $launch
  foreach point $points {{
    set time [expr {{[get_property $point arrival] * $to_ps}}]
    if {{[regexp {{^(hold[0-9]+)/Y$}} [get_full_name [get_property $point pin]] -> name]}} {{
      lappend cells [format "%s:%.1f" $name [expr {{$time - $previous}}]]
    }}
    set previous $time
  }}

  set end_pin [get_property $path endpoint]
  set capture -
  if {{![$end_pin is_top_level_port]}} {{
    foreach clock_name {{CLK wclk clk}} {{
      set clock_pin [get_pins -quiet [get_full_name [$end_pin instance]]/$clock_name]
      if {{[llength $clock_pin]}} {{
        set capture [format %.1f [expr {{[get_property $clock_pin arrival_max_rise] * $to_ps}}]]
        break
      }}
    }}
  }}
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $head [get_full_name [get_property $path startpoint]] \
    [get_full_name $end_pin] [expr {{[get_property $path slack] * $to_ps}}] $launch $arrival $capture [join $cells ,]]
}}
close $out
puts "hold paths: [llength $heads] chain heads reported on $stage"
""")
    return script


def read_paths(path):
    """{head: row} of the hold path script's table."""
    rows = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames is None or "hold_cells" not in reader.fieldnames:
            raise Miss(f"{path}: not a table of the hold path script")
        for row in reader:
            cells = {}
            if row["hold_cells"] not in ("", "-"):
                for item in row["hold_cells"].split(","):
                    name, delay = item.split(":")
                    cells[name] = float(delay)
            row["cells"] = cells
            rows[row["head"]] = row
    if not rows:
        raise Miss(f"{path}: no paths")
    return rows


def hold_chains(level_data, heads):
    """{head: hold cells that the head feeds through hold cells alone, the head included}."""
    netlist = level_data["netlist"]
    chains = {}
    for head in heads:
        members = [head]
        todo = [head]
        while todo:
            current = todo.pop()
            for load, _ in netlist.loads.get(netlist.pins[current].get("Y"), []):
                if re.match(r"^hold\d+$", load):
                    members.append(load)
                    todo.append(load)
        chains[head] = members
    return chains


def path_side(netlist, name):
    if name == "-":
        return "none"
    if "/" not in name:
        return "port"
    instance, pin = name.rsplit("/", 1)
    instance = plain(instance)
    if instance not in netlist.components:
        raise Miss(f"path point {name} is on no cell of the layout")
    master = netlist.master(instance)
    if master == "merc_slice":
        return "slice pin"
    if netlist.macros[master]["class"].startswith("BLOCK"):
        return "macro pin"
    if SEQUENTIAL.match(master):
        return "register" if pin in ("CLK", "QN", "Q") else f"register {pin}"
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    return "logic"


def removable(entry, margin, relief=0.0):
    """Share of a chain that its path could lose and keep the margin at every corner: the path's slack over the margin,
    as a share of all the hold delay on the path, so that chains on one path share it out. relief is slack that a
    change of constraints would give the path."""
    shares = []
    for corner, (slack, total) in entry["corners"].items():
        if total <= 0:
            continue
        shares.append(min(1.0, max(0.0, (slack + relief - margin) / total)))
    return min(shares) if shares else 0.0


def hold_need(level, level_data, corner_paths, stage_paths, reliefs, limit):
    """Hold chains by the kind of the worst min path through their head, with the share of them that the final layout
    does not need, and the hold slack that earlier stages' estimates gave the same paths."""
    netlist = level_data["netlist"]
    by_name = {row["instance"]: row for row in level_data["rows"]}
    heads = hold_chain_heads(level_data)
    chains = hold_chains(level_data, heads)
    cells_in_chains = sum(len(members) for members in chains.values())
    hold_cells = sum(1 for row in level_data["rows"] if row["group"] == "hold repair")
    if cells_in_chains != hold_cells:
        raise Miss(f"{level}: {cells_in_chains} hold cells in chains, {hold_cells} hold cells in the layout")
    corners = list(corner_paths)
    hold_corner = "FF" if "FF" in corners else corners[0]
    margins = (0, 5, 8, 15)

    entries = []
    for head, members in chains.items():
        entry = {"head": head, "members": members, "corners": {}}
        for corner in corners:
            row = corner_paths[corner].get(head)
            if row is None:
                raise Miss(f"{level}: no {corner} path row for the hold chain head {head}")
            if row["slack_ps"] != "-":
                entry["corners"][corner] = (float(row["slack_ps"]), sum(row["cells"].values()))
        row = corner_paths[hold_corner][head]
        entry["row"] = row
        entry["start"] = path_side(netlist, row["startpoint"])
        entry["end"] = path_side(netlist, row["endpoint"])
        entry["label"] = (generic(plain(row["startpoint"]).split("$")[0]), generic(plain(row["endpoint"]).split("$")[0]))
        entry["delay"] = sum(row["cells"].get(member, 0.0) for member in members) if row["slack_ps"] != "-" else None
        entry["skew"] = None
        if row["capture_clock_ps"] not in ("-", "") and entry["start"] == "register":
            entry["skew"] = float(row["capture_clock_ps"]) - float(row["launch_ps"])
        entry["cells"] = len(members)
        entry["area"] = sum(by_name[member]["area"] for member in members)
        entry["power"] = sum(by_name[member]["power"] for member in members)
        entry["band_power"] = sum(by_name[member]["power"] for member in members if by_name[member]["band"])
        entry["stages"] = collections.Counter(by_name[member]["stage"] for member in members)
        entry["spare"] = {margin: removable(entry, margin) for margin in margins}
        entry["relief"] = 0.0
        for pattern, relief in reliefs:
            if re.search(pattern, plain(row["startpoint"])) or re.search(pattern, plain(row["endpoint"])):
                entry["relief"] = relief
        entry["spare"]["relief"] = removable(entry, 15, entry["relief"])
        entries.append(entry)

    # a chain keeps whole cells: as many as its share of the needed delay, and at least one where any is needed
    for entry in entries:
        entry["kept_cells"] = {margin: math.ceil(entry["cells"] * (1.0 - share) - 1e-9)
                               for margin, share in entry["spare"].items()}
        entry["kept_cells"]["relief"] = math.ceil(entry["cells"] * (1.0 - entry["spare"]["relief"]) - 1e-9)

    def spare_cells(members, margin, field="cells"):
        return sum((entry["cells"] - entry["kept_cells"][margin]) / entry["cells"] * entry[field] for entry in members)

    lines = [f"  {level}: hold chains by the worst min path through each head, at {', '.join(corners)}; spare: the "
             "cells of a chain that its path could lose and keep 0, 5, 8 or 15 ps of hold slack at every corner",
             f"    start -> end: chains, cells, power mW, band mW, mean chain delay ps at {hold_corner}, mean skew ps at "
             f"{hold_corner} (capture - launch, register starts), spare cells at 0 / 5 / 8 / 15 ps"]
    classes = collections.defaultdict(list)
    for entry in entries:
        classes[(entry["start"], entry["end"])].append(entry)
    for (start, end), members in sorted(classes.items(), key=lambda item: -sum(entry["cells"] for entry in item[1])):
        cells = sum(entry["cells"] for entry in members)
        power = sum(entry["power"] for entry in members)
        band = sum(entry["band_power"] for entry in members)
        delays = [entry["delay"] for entry in members if entry["delay"] is not None]
        skews = [entry["skew"] for entry in members if entry["skew"] is not None]
        delay = f"{sum(delays) / len(delays):.1f}" if delays else "-"
        skew = f"{sum(skews) / len(skews):.1f}" if skews else "-"
        stages = collections.Counter()
        for entry in members:
            stages.update(entry["stages"])
        stage_text = ", ".join(f"{stage} {stages[stage]}" for stage in STAGES if stages.get(stage))
        spare = " / ".join(f"{spare_cells(members, margin):.0f}" for margin in margins)
        lines.append(f"    {start} -> {end} [{stage_text}]: {len(members)}, {cells}, {power * 1e3:.3f}, {band * 1e3:.3f}, "
                     f"{delay}, {skew}, {spare}")
    total = sum(entry["cells"] for entry in entries)
    for margin in margins:
        lines.append(f"    all: {len(entries)} chains, {total} cells; spare at {margin} ps: {spare_cells(entries, margin):.0f} "
                     f"cells, {spare_cells(entries, margin, 'area'):.1f} um2, {spare_cells(entries, margin, 'power') * 1e3:.3f} mW, "
                     f"{spare_cells(entries, margin, 'band_power') * 1e3:.3f} mW in the band")
    relieved = [entry for entry in entries if entry["relief"]]
    for pattern, relief in reliefs:
        members = [entry for entry in relieved if entry["relief"] == relief and (
            re.search(pattern, plain(entry["row"]["startpoint"])) or re.search(pattern, plain(entry["row"]["endpoint"])))]
        lines.append(f"    relief {relief:g} ps on paths through {pattern}: {len(members)} chains, "
                     f"{sum(entry['cells'] for entry in members)} cells; spare at 15 ps {spare_cells(members, 15):.0f} as they "
                     f"are, {spare_cells(members, 'relief'):.0f} with the relief "
                     f"({spare_cells(members, 'relief', 'area'):.1f} um2, {spare_cells(members, 'relief', 'power') * 1e3:.3f} mW, "
                     f"{spare_cells(members, 'relief', 'band_power') * 1e3:.3f} mW in the band)")
    by_stage = collections.Counter()
    spare_by_stage = {margin: collections.Counter() for margin in margins}
    for entry in entries:
        for stage, count in entry["stages"].items():
            by_stage[stage] += count
            for margin in margins:
                spare_by_stage[margin][stage] += (entry["cells"] - entry["kept_cells"][margin]) / entry["cells"] * count
    lines.append("    by stage, with the spare cells at " + " / ".join(f"{margin}" for margin in margins) + " ps: " + ", ".join(
        f"{stage} {by_stage[stage]} (" + " / ".join(f"{spare_by_stage[margin][stage]:.0f}" for margin in margins) + ")"
        for stage in STAGES if by_stage.get(stage)))

    labels = collections.defaultdict(list)
    for entry in entries:
        labels[entry["label"]].append(entry)
    lines.append("    by start and end name: cells, spare at 0 / 5 / 8 / 15 ps, mean chain delay ps, mean skew ps, stages")
    for label, members in sorted(labels.items(), key=lambda item: -sum(entry["cells"] for entry in item[1]))[:limit]:
        cells = sum(entry["cells"] for entry in members)
        delays = [entry["delay"] for entry in members if entry["delay"] is not None]
        skews = [entry["skew"] for entry in members if entry["skew"] is not None]
        stages = collections.Counter()
        for entry in members:
            stages.update(entry["stages"])
        lines.append(f"      {cells:>6} (" + " / ".join(f"{spare_cells(members, margin):>5.0f}" for margin in margins) + ") "
                     f"{sum(delays) / max(1, len(delays)):6.1f} {sum(skews) / len(skews) if skews else float('nan'):6.1f}  "
                     f"{label[0]} -> {label[1]}  [{', '.join(f'{stage} {count}' for stage, count in stages.items())}]")

    # the same paths as the earlier stages' estimates saw them: slack without any hold cell on the path
    for (stage, corner), rows in sorted(stage_paths.items()):
        final = corner_paths.get(corner)
        if final is None:
            raise Miss(f"{level}: {stage} paths at {corner}, but no final paths at {corner}")
        lines.append(f"    {stage} estimate against the final extraction at {corner}, by start and end name: heads, mean "
                     "launch, capture clock and slack without hold cells ps at the stage, the same at the final layout")
        pairs = collections.defaultdict(list)
        for head, row in rows.items():
            last = final.get(head)
            if row["slack_ps"] == "-" or last is None or last["slack_ps"] == "-":
                continue
            label = (generic(plain(last["startpoint"]).split("$")[0]), generic(plain(last["endpoint"]).split("$")[0]))
            pairs[label].append((row, last))
        for label, members in sorted(pairs.items(), key=lambda item: -len(item[1]))[:limit]:
            def mean(values):
                values = [value for value in values if value is not None]
                return f"{sum(values) / len(values):.1f}" if values else "-"

            def value(text):
                return None if text in ("-", "") else float(text)

            early = [(value(row["launch_ps"]), value(row["capture_clock_ps"]),
                      float(row["slack_ps"]) - sum(row["cells"].values())) for row, _ in members]
            late = [(value(last["launch_ps"]), value(last["capture_clock_ps"]),
                     float(last["slack_ps"]) - sum(last["cells"].values())) for _, last in members]
            lines.append(f"      {len(members):>5}  {label[0]} -> {label[1]}: "
                         f"{mean(item[0] for item in early)} {mean(item[1] for item in early)} {mean(item[2] for item in early)}"
                         f" | {mean(item[0] for item in late)} {mean(item[1] for item in late)} {mean(item[2] for item in late)}")

    # examples: in each large class the chain with the most delay, and the chain nearest the class's mean delay
    examples = []
    for (start, end), members in sorted(classes.items(), key=lambda item: -sum(entry["cells"] for entry in item[1])):
        usable = [entry for entry in members if entry["delay"] is not None]
        if not usable:
            continue
        largest = max(usable, key=lambda entry: entry["delay"])
        mean_delay = sum(entry["delay"] for entry in usable) / len(usable)
        typical = min(usable, key=lambda entry: abs(entry["delay"] - mean_delay))
        for entry in (typical, largest):
            if entry["head"] not in [example["head"] for example in examples]:
                examples.append(entry)
        if len(examples) >= limit:
            break
    lines.append(f"    examples at {hold_corner}: head, start -> end, chain cells, chain delay, path slack, launch, capture "
                 "clock, slack and hold delay of the path at each corner")
    for entry in examples:
        row = entry["row"]
        corners_text = ", ".join(f"{corner} {slack:.1f}/{total:.1f}" for corner, (slack, total) in entry["corners"].items())
        lines.append(f"      {entry['head']} {plain(row['startpoint'])} -> {plain(row['endpoint'])}: {entry['cells']} cells, "
                     f"{entry['delay']:.1f} ps, slack {row['slack_ps']}, launch {row['launch_ps']}, "
                     f"capture {row['capture_clock_ps']}; {corners_text}")
    return lines, [entry["head"] for entry in examples]


def table_rows(level_data):
    rows = level_data["rows"]
    groups = summarise([row for row in rows if row["group"] not in ("synthesis", "macro")], lambda row: row["group"],
                       ["area", "power"])
    band = summarise([row for row in rows if row["group"] not in ("synthesis", "macro") and row["band"]],
                     lambda row: row["group"], ["power"])
    return groups, band


def format_group_table(level, level_data):
    groups, band = table_rows(level_data)
    rows = level_data["rows"]
    logic = [row for row in rows if row["group"] not in PHYSICAL_GROUPS and row["group"] != "macro"]
    cells_power = sum(row["power"] for row in logic)
    lines = [f"{level}: {path} sha256 {digest}" for path, digest in level_data["digests"].items()]
    lines += [f"{level}: {level_data['synth_count']} cells after synthesis, {len(logic)} logic cells in the final layout, "
             f"{len(level_data['removed_synth'])} synthesized cells removed by layout, "
             f"{level_data['reused']} names that a later stage gave to a new cell",
             f"{'group':24} {'count':>7} {'area um2':>10} {'power mW':>9} {'share':>6} {'band mW':>8}"]
    for group in ["synthesis"] + GROUPS:
        if group == "synthesis":
            entry = summarise([row for row in rows if row["group"] == "synthesis"], lambda row: "synthesis",
                              ["area", "power"]).get("synthesis")
            band_power = sum(row["power"] for row in rows if row["group"] == "synthesis" and row["band"])
        else:
            entry = groups.get(group)
            band_power = band.get(group, {}).get("power", 0.0)
        if entry is None:
            lines.append(f"{group:24} {0:>7}")
            continue
        share = entry["power"] / cells_power * 100 if group not in PHYSICAL_GROUPS else 0.0
        lines.append(f"{group:24} {entry['count']:>7} {entry['area']:>10.1f} {entry['power'] * 1e3:>9.3f} "
                     f"{share:>5.1f}% {band_power * 1e3:>8.3f}")
    lines.append(f"{'standard cells (logic)':24} {len(logic):>7} {sum(row['area'] for row in logic):>10.1f} "
                 f"{cells_power * 1e3:>9.3f}")
    return lines


def stage_table(level_data, group):
    counts = collections.Counter(row["stage"] for row in level_data["rows"] if row["group"] == group)
    return ", ".join(f"{stage} {counts[stage]}" for stage in STAGES if counts.get(stage))


def cause_table(level_data, group, limit):
    """Added cells of one group by the driver they hang from and the loads they reach."""
    rows = [row for row in level_data["rows"] if row["group"] == group and "root" in row]
    kinds = collections.Counter((row["root"].split(":")[0], row["sink_kind"]) for row in rows)
    detail = collections.Counter((row["root"], row["sink_label"]) for row in rows)
    power = collections.defaultdict(float)
    for row in rows:
        power[(row["root"].split(":")[0], row["sink_kind"])] += row["power"]
    dead = [row for row in rows if row["sink_kind"] == "none"]
    lines = [f"  {group}: by driver kind and load kind ({len(rows)} cells traced, {len(dead)} of them reach no load)"]
    for (root, sink), count in kinds.most_common(limit):
        lines.append(f"    {count:>6}  {root} -> {sink}  ({power[(root, sink)] * 1e3:.3f} mW)")
    lines.append(f"  {group}: by driver and load")
    for (root, sink), count in detail.most_common(limit):
        lines.append(f"    {count:>6}  {root} -> {sink}")
    return lines


def repair_trees(level_data, group):
    """Trees of the slew and load repair: each driver with the repair buffers hung on it, its loads and their spread."""
    netlist = level_data["netlist"]
    by_root = collections.defaultdict(list)
    for row in level_data["rows"]:
        if row["group"] == group and row["instance"] in level_data["traced"]:
            kind, driver, pin, _ = level_data["traced"][row["instance"]]
            by_root[(kind, driver, pin)].append(row)
    trees = []
    for (kind, driver, pin), members in by_root.items():
        if driver == "PIN":
            net = next(net for net, (instance, port) in netlist.driver.items() if instance == "PIN" and port == pin)
        else:
            net = netlist.pins[driver].get(pin)
        sinks = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for load, load_pin in netlist.loads.get(current, []):
                if netlist.passes(load):
                    todo.append(netlist.pins[load].get("Y"))
                else:
                    sinks.append((load, load_pin))
        units = level_data["units"]
        if driver == "PIN":
            start = level_data["ports"].get(pin)
        else:
            start = netlist.location(driver, pin, units)
        points = [netlist.location(load, load_pin, units) if load != "PIN" else level_data["ports"].get(load_pin)
                  for load, load_pin in sinks]
        points = [point for point in points if point is not None]
        span = 0.0
        if points and start is not None:
            span = max(abs(point[0] - start[0]) + abs(point[1] - start[1]) for point in points)
        trees.append({"kind": kind, "driver": driver, "pin": pin, "buffers": len(members), "sinks": len(sinks),
                      "span": span, "power": sum(row["power"] for row in members),
                      "band_power": sum(row["power"] for row in members if row["band"]),
                      "label": endpoint_label(kind, driver, pin)})
    return trees


def tree_lines(trees, limit):
    lines = []
    buckets = collections.OrderedDict()
    for tree in trees:
        fanout = "1-4" if tree["sinks"] <= 4 else "5-32" if tree["sinks"] <= 32 else ">32"
        span = "<50" if tree["span"] < 50 else "50-150" if tree["span"] < 150 else "150-300" if tree["span"] < 300 else ">=300"
        key = (tree["kind"], fanout, span)
        entry = buckets.setdefault(key, [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += tree["buffers"]
        entry[2] += tree["power"]
        entry[3] += tree["span"]
    lines.append("    driver kind, loads, reach from the driver to its farthest load (um): nets, repair buffers, power mW, "
                 "buffers per 100 um of reach")
    for key, (nets, buffers, power, reach) in sorted(buckets.items(), key=lambda item: -item[1][1])[:limit]:
        density = f"{buffers / reach * 100:.2f}" if reach else "-"
        lines.append(f"    {key[0]:14} {key[1]:>5} {key[2]:>7}: {nets:>5} nets {buffers:>6} buffers {power * 1e3:8.3f} {density}")
    labels = collections.defaultdict(list)
    for tree in trees:
        labels[(tree["kind"], tree["label"])].append(tree)
    lines.append("    by driver name: buffers, nets, mean reach um, power mW, band mW")
    for (kind, label), members in sorted(labels.items(), key=lambda item: -sum(tree["buffers"] for tree in item[1]))[:limit]:
        buffers = sum(tree["buffers"] for tree in members)
        reach = sum(tree["span"] for tree in members) / len(members)
        power = sum(tree["power"] for tree in members)
        band = sum(tree["band_power"] for tree in members)
        lines.append(f"      {buffers:>6} {len(members):>5} {reach:6.0f} {power * 1e3:7.3f} {band * 1e3:7.3f}  {kind}: {label}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder that holds build/LEVEL/STAGE.def")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off runs, for the power of each instance")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--out", default="build/cell_growth")
    parser.add_argument("--paths", action="append", default=[], metavar="LEVEL:CORNER[:STAGE]=TSV",
                        help="table of the hold path script of a level at one corner, on the final layout or a stage")
    parser.add_argument("--relief", action="append", default=[], metavar="LEVEL:PATTERN=PS",
                        help="hold slack that a change of constraints would give the paths that start or end at PATTERN")
    parser.add_argument("--limit", type=int, default=12)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "lef" / "fakeregfile_64x64.lef", platform / "lef" / "fakeregfile_128x64.lef",
             Path(args.build) / "merc_slice" / "final" / "merc_slice.lef"]
    for path in lefs:
        if not path.is_file():
            raise Miss(f"no LEF {path}")
    macros = read_lef(lefs)

    # the slices stand at the top's south edge, so the band reaches into them by their own height above it
    top_final = read_components(Path(args.build) / "merc_top" / "final.def", placed=True)
    offsets = {top_final[name][2] for name in top_final if top_final[name][0] == "merc_slice"}
    if len(offsets) != 1:
        raise Miss(f"the slices stand at different heights {sorted(offsets)}: the band can't be one cut of the slice")
    args.band_offset = {"merc_slice": offsets.pop(), "merc_top": 0}

    paths = collections.defaultdict(dict)
    stage_paths = collections.defaultdict(dict)
    for item in args.paths:
        key, path = item.split("=", 1)
        fields = key.split(":")
        if len(fields) == 2:
            paths[fields[0]][fields[1]] = read_paths(path)
        elif len(fields) == 3 and fields[2] in STAGES:
            stage_paths[fields[0]][(fields[2], fields[1])] = read_paths(path)
        else:
            raise Miss(f"--paths {item}: give LEVEL:CORNER=TSV or LEVEL:CORNER:STAGE=TSV")
    report = []
    summary = {}
    for level in LEVELS:
        data = analyse_level(level, args, macros)
        with open(out / f"{level}_cells.tsv", "w", newline="") as file:
            fields = ["instance", "master", "stage", "group", "area", "power", "band", "x", "y", "root", "sinks"]
            writer = csv.DictWriter(file, fieldnames=fields, delimiter="\t", extrasaction="ignore")
            writer.writeheader()
            for row in sorted(data["rows"], key=lambda row: row["instance"]):
                writer.writerow(row)
        groups, band = table_rows(data)
        summary[level] = {group: {"count": entry["count"], "area_um2": round(entry["area"], 2),
                                  "power_mw": round(entry["power"] * 1e3, 4),
                                  "band_power_mw": round(band.get(group, {}).get("power", 0.0) * 1e3, 4)}
                          for group, entry in groups.items()}
        report += format_group_table(level, data)
        for group in GROUPS:
            if group in groups:
                report.append(f"  {group} by first stage: {stage_table(data, group)}")
        for group in ("hold repair", "slew and load repair", "setup repair", "port buffers", "scan_en tree", "other"):
            if group in groups:
                report += cause_table(data, group, args.limit)
        for group in ("slew and load repair", "setup repair"):
            if group in groups:
                report.append(f"  {group}: trees by driver")
                report += tree_lines(repair_trees(data, group), args.limit)
        heads = hold_chain_heads(data)
        script = write_path_script(level, heads, out)
        report.append(f"  hold chain heads: {len(heads)}; path script {script}")
        if level in paths:
            reliefs = [(item.split(":", 1)[1].rsplit("=", 1)[0], float(item.rsplit("=", 1)[1]))
                       for item in args.relief if item.split(":", 1)[0] == level]
            lines, examples = hold_need(level, data, paths[level], stage_paths.get(level, {}), reliefs, args.limit)
            report += lines
            (out / f"{level}_hold_examples.txt").write_text(" ".join(examples) + "\n")
        report.append("")
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        print(f"MISS: {miss}", file=sys.stderr)
        sys.exit(1)
