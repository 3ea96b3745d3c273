#!/usr/bin/env python3
"""Lay out an eqcheck job: the netlist without the scan outputs, the hints and the job file."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# findings of gatesyn ref under which an x of the reference may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"error: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"error: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"error: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, help="file with one Liberty path a line")
    parser.add_argument("--hints", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--folder", required=True, help="job folder; ref.v lies in its in/ already")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    folder = Path(args.folder)
    inputs = folder / "in"
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(remove_outputs(netlist, args.top, args.remove_port))
    shutil.copytree(args.hints, inputs / "hints", dirs_exist_ok=True)

    kinds = set()
    for line in Path(args.findings).read_text().splitlines():
        if line.strip():
            kinds.add(line.split()[0])
    loose = sorted(kinds & DONT_CARE_KINDS)
    if loose:
        print(f"note: the reference has findings of kind {' '.join(loose)}: golden_x is dont_care")

    libs = [line.strip() for line in Path(args.libs).read_text().splitlines() if line.strip()]
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/hints']",
        f"budget_wall_s: {args.budget}",
        "threads: 4",
        "report_json: 'report.json'",
    ]
    if constants:
        lines.append("constants: {" + constants + "}")
    if len(args.clock) > 1:
        # several clocks: glitches and crossings are left to the timing and crossing checks
        lines.append("control_rule: off")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
