#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: scripts/scan_shift.sh TOP OUT_DIR NETLIST... [+PLUSARG...]
set -u

repo=$(cd "$(dirname "$0")/.." && pwd -P)
simulator=${SCAN_SIM:-$repo/tools/xcheck_sim.sh}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
top=${1:-}
out=${2:-}

fail() {
  echo "FAIL scan shift $top: $*"
  exit 1
}

[ -n "$top" ] && [ -n "$out" ] && [ $# -ge 3 ] || fail "usage: scan_shift.sh TOP OUT_DIR NETLIST... [+PLUSARG...]"
shift 2
netlists=()
plusargs=()
for item in "$@"; do
  case $item in
    +*) plusargs+=("$item") ;;
    *) netlists+=("$(cd "$(dirname "$item")" 2>/dev/null && pwd -P)/$(basename "$item")") ;;
  esac
done
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
done
[ -x "$simulator" ] || fail "simulator hook $simulator not found"
mkdir -p "$out"
out=$(cd "$out" && pwd -P)

# chains traced from scan_in through SI and QN pins; the bench is written for those lengths and polarities
python3 "$repo/scripts/scan_chains.py" --top "$top" --out "$out" "${netlists[@]}" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain tracing failed (log $out/trace.log)"

models=$(python3 "$repo/scripts/cell_models.py" --kit "$kit_cells" --out "$out/cells/low_vt.v" --list) ||
  fail "cell models could not be prepared"
sources=("${netlists[@]}" "$repo"/macros/*.v)
for file in $models; do
  sources+=("$file")
done
sources+=("$out/merc_scan_tb.sv")

log=$out/shift.log
(cd "$out" && "$simulator" merc_scan_tb "${sources[@]}" "${plusargs[@]}") > "$log" 2>&1
rc=$?
grep -E "^(MISMATCH|FAILED|PASS|FAIL)|ERROR" "$log"
if [ $rc -ne 0 ] || ! grep -q "^PASS merc_scan_tb" "$log"; then
  fail "exit code $rc, log $log"
fi
echo "PASS scan shift $top (log $log)"
