#!/usr/bin/env bash
# Lint and bring-up runs of merc_top; TOP_SLICE=FILE replaces rtl/merc_slice.sv for a stand-in
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd -P)
build=${TOP_BUILD:-$repo/build/top/unit}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
slice=${TOP_SLICE:-$repo/rtl/merc_slice.sv}

rtl=(
  rtl/merc_pkg.sv rtl/merc_clock_gate.sv rtl/merc_sync.sv rtl/merc_reset_sync.sv
  rtl/merc_sram_128x64.sv rtl/merc_sram_64x64.sv rtl/merc_bist_march.sv
  macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
)
for f in "$repo"/rtl/merc_top_*.sv; do rtl+=("rtl/$(basename "$f")"); done
rtl+=(rtl/merc_top.sv)
sources=()
for f in "${rtl[@]}"; do sources+=("$repo/$f"); done
stand_in=""
if [ "$slice" != "$repo/rtl/merc_slice.sv" ]; then
  echo "slice taken from $slice"
  stand_in="+stand_in"
fi
sources+=("$slice")
if [ "$slice" = "$repo/rtl/merc_slice.sv" ]; then
  for f in "$repo"/rtl/merc_slice_*.sv "$repo"/rtl/merc_secded_*.sv "$repo"/rtl/merc_crc32c.sv; do
    [ -f "$f" ] && sources+=("$f")
  done
fi

passed=0
failed=0
mkdir -p "$build/logs"

# lint of the top's own files, every warning on; the other files are linted by their owners
others="$build/others.vlt"
echo '`verilator_config' > "$others"
for f in "$kit_cells" "${sources[@]}"; do
  case "$(basename "$f")" in
    merc_top.sv | merc_top_*.sv) ;;
    *) echo "lint_off -file \"$f\"" >> "$others" ;;
  esac
done
if verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module merc_top "$others" "$repo/tests/unit/top_lint.vlt" "$kit_cells" \
    "${sources[@]}" \
    > "$build/logs/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "MISS lint (log $build/logs/lint.log)"
fi

# bench build
binary="$build/obj/Vmerc_top_tb"
rm -f "$binary"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-SPECIFYIGN \
    -Wno-INITIALDLY -Mdir "$build/obj" --top-module merc_top_tb "$repo/tests/unit/merc_top_tb.sv" "$kit_cells" \
    "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  echo "MISS bench build (log $build/logs/build.log)"
fi

# runs that must pass
passing=(
  "+source=axi"
  "+source=pin"
  "+source=tap"
  "+source=axi +sram_fault=u_return.g_macro[3] +expect_mask=8"
  "+source=tap +sram_fault=u_return.g_macro[0] +expect_mask=1"
  "+source=pin +sram_fault=u_slice2 +expect_mask=FF8000000"
)

# runs that must fail: a spoiled check, DRS back-pressure against the latency check, trst_n released
# with tms low against the TAP's release check, a wrong fail bit
failing=(
  "+break=1"
  "+break=12"
  "+break=26"
  "+drs_stall"
  "+trst_tms_low"
  "+source=axi +sram_fault=u_return.g_macro[5] +expect_mask=8"
)

run() {
  local log="$build/logs/run_$(echo "$1" | tr -c 'a-zA-Z0-9=\n' '_').log"
  if [ ! -x "$binary" ]; then
    echo "no binary" > "$log"
    return 2
  fi
  # shellcheck disable=SC2086
  timeout 60 "$binary" $1 $stand_in > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed" "$log"; then
    return 0
  fi
  return 1
}

for args in "${passing[@]}"; do
  if run "$args"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "MISS merc_top_tb $args"
  fi
done

for args in "${failing[@]}"; do
  run "$args"
  status=$?
  if [ $status -eq 1 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "MISS merc_top_tb $args was expected to fail"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
