#!/usr/bin/env bash
# Unit testbenches on Verilator and on the four-state simulator; --negative runs each check's spoiled case
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd -P)
build=${UNIT_BUILD:-$repo/build/unit}
four_state=${FOUR_STATE_SIM:-$repo/tools/unit_sim.sh}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
negative=0
[ "${1:-}" = "--negative" ] && negative=1

declare -A files
files[tb_secded]="rtl/merc_secded_enc.sv rtl/merc_secded_syndrome.sv rtl/merc_secded_correct.sv"
files[tb_crc32c]="rtl/merc_crc32c.sv"
files[tb_sram]="rtl/merc_sram_64x64.sv rtl/merc_sram_128x64.sv macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v"
files[tb_bist]="rtl/merc_bist_march.sv ${files[tb_sram]}"
files[tb_sync]="rtl/merc_sync.sv rtl/merc_reset_sync.sv"
files[tb_clock_gate]="rtl/merc_clock_gate.sv"
benches="tb_secded tb_crc32c tb_sram tb_bist tb_sync tb_clock_gate"

# runs that must pass: bench and plusargs
passing=(
  "tb_secded"
  "tb_crc32c"
  "tb_sram"
  "tb_bist"
  "tb_bist +sram_fault=u_small1 +expect_small=2"
  "tb_bist +sram_fault=u_large0 +expect_large=1"
  "tb_bist +sram_fault=u_large +expect_large=3"
  "tb_sync"
  "tb_clock_gate"
)

# runs that must fail: every check group spoiled once, a fault nobody expects, an expected fault that is absent
failing=(
  "tb_secded +break=1" "tb_secded +break=2" "tb_secded +break=3" "tb_secded +break=4" "tb_secded +break=5"
  "tb_secded +break=6"
  "tb_crc32c +break=1" "tb_crc32c +break=2" "tb_crc32c +break=3"
  "tb_sram +break=1" "tb_sram +break=2" "tb_sram +break=3" "tb_sram +break=4"
  "tb_bist +break=1" "tb_bist +break=2" "tb_bist +break=3" "tb_bist +break=4" "tb_bist +break=5"
  "tb_bist +sram_fault=u_small1" "tb_bist +expect_large=2"
  "tb_sync +break=1" "tb_sync +break=2"
  "tb_clock_gate +break=1" "tb_clock_gate +break=2" "tb_clock_gate +break=3"
)

sources() {
  local list=("$repo/tests/unit/$1.sv")
  for f in ${files[$1]}; do list+=("$repo/$f"); done
  [ "$1" = tb_clock_gate ] && list+=("$kit_cells")
  echo "${list[@]}"
}

passed=0
failed=0
report() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "MISS $2 (log $3)"
  fi
}

mkdir -p "$build/verilator" "$build/four_state" "$build/logs"

# Verilator builds
for bench in $benches; do
  rm -f "$build/verilator/$bench/V$bench"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-SPECIFYIGN \
      -Mdir "$build/verilator/$bench" --top-module "$bench" $(sources "$bench") \
      > "$build/logs/$bench.build.log" 2>&1; then
    report fail "verilator build $bench" "$build/logs/$bench.build.log"
  fi
done

if [ ! -x "$four_state" ]; then
  echo "MISS four-state simulator hook $four_state not found"
  failed=$((failed + 1))
  four_state=""
fi

one_run() {
  local want=$1
  shift
  local bench=$1
  shift
  local tag
  tag=$(echo "$bench $*" | tr ' +=' '___')
  local log_v="$build/logs/$tag.verilator.log"
  local log_f="$build/logs/$tag.four_state.log"
  local rc

  if [ -x "$build/verilator/$bench/V$bench" ]; then
    (cd "$build/verilator/$bench" && "./V$bench" "$@") > "$log_v" 2>&1
    rc=$?
  else
    echo "no binary" > "$log_v"
    rc=127
  fi
  if { [ "$want" = pass ] && [ $rc -eq 0 ] && grep -q "^PASS $bench" "$log_v"; } ||
     { [ "$want" = fail ] && [ $rc -ne 0 ] && [ $rc -ne 127 ] && grep -q "FAIL\|checks failed" "$log_v"; }; then
    report ok
  else
    report fail "verilator $want: $bench $*" "$log_v"
  fi

  if [ -n "$four_state" ]; then
    (cd "$build/four_state" && "$four_state" "$bench" $(sources "$bench") "$@") > "$log_f" 2>&1
    rc=$?
    if { [ "$want" = pass ] && [ $rc -eq 0 ] && grep -q "^PASS $bench" "$log_f"; } ||
       { [ "$want" = fail ] && [ $rc -ne 0 ] && grep -q "FAIL\|checks failed" "$log_f"; }; then
      report ok
    else
      report fail "four-state $want: $bench $*" "$log_f"
    fi
  fi
}

for run in "${passing[@]}"; do
  one_run pass $run
done
if [ $negative -eq 1 ]; then
  for run in "${failing[@]}"; do
    one_run fail $run
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
