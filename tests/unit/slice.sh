#!/usr/bin/env bash
# Slice bring-up bench on Verilator
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd -P)
build=${SLICE_BUILD:-$repo/build/slice/bench}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-SPECIFYIGN \
  -Mdir "$build" --top-module merc_slice_tb "$repo/rtl/merc_pkg.sv" "$repo"/rtl/merc_slice*.sv \
  "$repo/rtl/merc_clock_gate.sv" "$repo/rtl/merc_sram_64x64.sv" "$repo/macros/fakeregfile_64x64.v" \
  "$repo/rtl/merc_secded_enc.sv" "$repo/rtl/merc_secded_syndrome.sv" "$repo/rtl/merc_secded_correct.sv" \
  "$repo/rtl/merc_crc32c.sv" "$repo/rtl/merc_bist_march.sv" "$kit_cells" "$repo/tests/unit/merc_slice_tb.sv" \
  > "$build/build.log" 2>&1 || { echo "MISS merc_slice_tb build (log $build/build.log)"; echo "0 passed, 1 failed"; exit 1; }
(cd "$build" && ./Vmerc_slice_tb "$@") | tee "$build/run.log"
if grep -q "^PASS merc_slice_tb" "$build/run.log"; then echo "1 passed, 0 failed"; exit 0; fi
echo "0 passed, 1 failed"
exit 1
