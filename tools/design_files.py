#!/usr/bin/env python3
"""Print one list of a design JSON file for make: rtl, bench, top or plusargs."""

import json
import sys


def main():
    path, what = sys.argv[1], sys.argv[2]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError):
        return
    bench = design.get("bench") or {}
    if what == "rtl":
        words = [name for name in design.get("files", []) if name.startswith("rtl/")]
    elif what == "bench":
        words = design.get("files", []) + bench.get("files", [])
    elif what == "top":
        words = [bench.get("top", "")]
    elif what == "plusargs":
        runs = bench.get("plusargs") or [""]
        words = [runs[int(sys.argv[3]) if len(sys.argv) > 3 else 0]]
    else:
        sys.exit(f"error: unknown list {what}")
    print(" ".join(words))


if __name__ == "__main__":
    main()
