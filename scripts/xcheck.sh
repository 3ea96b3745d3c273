#!/usr/bin/env bash
# Four-state reset check of merc_top on the RTL or on the synthesized netlists: scripts/xcheck.sh [rtl|netlist] [+PLUSARG...]
set -u

repo=$(cd "$(dirname "$0")/.." && pwd -P)
build=${XCHECK_BUILD:-$repo/build/xcheck}
simulator=${XCHECK_SIM:-$repo/tools/xcheck_sim.sh}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mode=${1:-rtl}
shift || true

fail() {
  echo "FAIL xcheck $mode: $*"
  exit 1
}

[ -x "$simulator" ] || fail "simulator hook $simulator not found"

# Design files. XCHECK_DESIGN replaces them with a list of files of its own (used for the spoiled case).
sources=("$repo/rtl/merc_pkg.sv")
case $mode in
  rtl)
    for file in "$repo"/rtl/*.sv; do
      [ "$file" = "$repo/rtl/merc_pkg.sv" ] || sources+=("$file")
    done
    sources+=("$repo"/macros/*.v "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    ;;
  netlist)
    sources+=("$repo/build/merc_top/synth/merc_top.v" "$repo/build/merc_slice/synth/merc_slice.v" "$repo"/macros/*.v)
    models=$(python3 "$repo/scripts/cell_models.py" --kit "$kit_cells" --out "$build/cells/low_vt.v" --list) ||
      fail "cell models could not be prepared"
    for file in $models; do
      sources+=("$file")
    done
    ;;
  *)
    fail "unknown mode (rtl or netlist)"
    ;;
esac
if [ -n "${XCHECK_DESIGN:-}" ]; then
  sources=("$repo/rtl/merc_pkg.sv")
  for file in $XCHECK_DESIGN; do
    sources+=("$file")
  done
fi
sources+=("$repo/tests/xcheck/merc_xcheck_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

run=$build/$mode
log=$build/$mode.log
mkdir -p "$run"
(cd "$run" && "$simulator" merc_xcheck_tb "${sources[@]}" "$@") > "$log" 2>&1
rc=$?

grep -E "^(UNKNOWN|window|PASS|FAIL)|ERROR" "$log"
if [ $rc -ne 0 ] || ! grep -q "^PASS merc_xcheck_tb" "$log"; then
  fail "exit code $rc, log $log"
fi
echo "PASS xcheck $mode (log $log)"
