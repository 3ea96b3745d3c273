#!/usr/bin/env bash
# Memory BIST on the routed netlists from the pins, the TAP and AXI4-Lite, on good macros and with one stuck bit.
# Usage: tests/bist_netlist/run.sh OUT_DIR [--zero] [--negative] [CASE...]
# --zero runs without cell delays; otherwise the slow corner's SDF is written from the routed netlists and
# parasitics. --negative adds runs that must fail. CASE names runs of the list below (default: all).
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd -P)
simulator=${BIST_SIM:-$repo/tools/bist_netlist_sim.sh}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
top_netlist=${TOP_NETLIST:-$repo/build/merc_top/final/merc_top.v}
slice_netlist=${SLICE_NETLIST:-$repo/build/merc_slice/final/merc_slice.v}
top_spef=${TOP_SPEF:-$repo/build/signoff/merc_top/parasitics/SS.spef}
slice_spef=${SLICE_SPEF:-$repo/build/signoff/merc_slice/parasitics/SS.spef}
threads=${BIST_THREADS:-4}
port_wire_count=0
timeout_s=${BIST_TIMEOUT_S:-3600}

out=${1:-}
[ -n "$out" ] || { echo "FAIL bist netlist: usage: run.sh OUT_DIR [--zero] [--negative] [CASE...]"; exit 1; }
shift
zero=0
negative=0
selected=()
for item in "$@"; do
  case $item in
    --zero) zero=1 ;;
    --negative) negative=1 ;;
    *) selected+=("$item") ;;
  esac
done

fail() {
  echo "FAIL bist netlist: $*"
  exit 1
}

# name, entry, fault pattern (- for none), expected fail bits (- for none). Fail bit m is the top's read-return
# macro m, and 9 + 9 s + m is slice s's macro m (8 is the byte-valid macro).
cases=(
  "pin_good pin - -"
  "tap_good tap - -"
  "axi_good axi - -"
  "pin_top3 pin u_return.g_macro[3] 3"
  "tap_slice2_data5 tap u_slice2.g_data[5] 32"
  "axi_slice3_valid axi u_slice3.u_valid_sram 44"
)

# Runs that must fail, each on the check named first: the bench (a fault that is not expected, an expected
# fault that is absent), the count of faulty macro models (a pattern that names a macro in every slice), the
# timing checks (an 800 ps clock) and the SDF annotation (the SDF read into one slice). The last field is a
# plusarg for the bench or the scope of the SDF.
negatives=(
  "bench neg_unexpected_fault axi u_slice0.g_data[0] - -"
  "bench neg_missing_fault pin - 17 -"
  "models neg_fault_in_four tap g_data[5] 14,23,32,41 -"
  "timing neg_fast_clock pin - - +clk_period_ps=800"
  "annotation neg_wrong_scope pin - - scope=merc_bist_netlist_tb.dut.u_slice0"
)

mkdir -p "$out"
out=$(cd "$out" && pwd -P)
[ -x "$simulator" ] || fail "simulator hook $simulator not found"
for file in "$top_netlist" "$slice_netlist" "$repo/rtl/merc_pkg.sv" "$repo/tests/bist_netlist/merc_bist_netlist_tb.sv" \
    "$repo/macros/fakeregfile_64x64.v" "$repo/macros/fakeregfile_128x64.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# Cell models: the kit's regular-Vt files, and copies of them renamed for the low-Vt cells, so that each cell
# holds its own specify block for the SDF
cells=$out/cells
mkdir -p "$cells"
models=()
for file in "$kit_cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  models+=("$file")
  for vt in L SL; do
    copy=$cells/$(basename "$file" .v)_$vt.v
    sed -E "s/^(module [A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$vt/" "$file" > "$copy"
    [ "$(grep -c "^module .*_ASAP7_75t_$vt\b" "$copy")" -eq "$(grep -c "^module" "$file")" ] ||
      fail "cell models for $vt not written from $file"
    models+=("$copy")
  done
done
[ ${#models[@]} -eq 15 ] || fail "expected 5 regular-Vt model files in $kit_cells, found $((${#models[@]} / 3))"

# Delays of the slow corner: every Vt of the kit's cells and the macros' views, the routed netlists and their
# extracted parasitics, with each slice's under its instance
delays=zero
if [ $zero -eq 0 ]; then
  sdf=$out/sdf/merc_top_SS.sdf
  if [ ! -s "$sdf" ] || [ "$sdf" -ot "$top_netlist" ] || [ "$sdf" -ot "$slice_netlist" ] || [ "$sdf" -ot "$top_spef" ] ||
      [ "$sdf" -ot "$slice_spef" ] || [ "$sdf" -ot "$repo/tests/bist_netlist/write_sdf.tcl" ]; then
    for file in "$top_spef" "$slice_spef"; do
      [ -f "$file" ] || fail "missing parasitics $file"
    done
    [ "$top_spef" -ot "$top_netlist" ] && fail "parasitics $top_spef are older than $top_netlist: run the sign-off first"
    [ "$slice_spef" -ot "$slice_netlist" ] &&
      fail "parasitics $slice_spef are older than $slice_netlist: run the sign-off first"
    libs=()
    for vt in R L SL; do
      for group in AO INVBUF OA SIMPLE; do
        libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -n 1)")
      done
      libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)")
    done
    libs+=("$platform/lib/NLDM/fakeregfile_64x64.lib" "$platform/lib/NLDM/fakeregfile_128x64.lib")
    for file in "${libs[@]}"; do
      [ -f "$file" ] || fail "missing library $file"
    done
    mkdir -p "$out/sdf"
    rm -f "$sdf"
    blocks=""
    for slice in u_slice0 u_slice1 u_slice2 u_slice3; do
      blocks="$blocks $slice $slice_spef"
    done
    echo "writing the slow corner's SDF (log $out/sdf/sta.log)"
    SDF_LIBS="${libs[*]}" SDF_NETLISTS="$top_netlist $slice_netlist" SDF_TOP=merc_top SDF_TOP_SPEF="$top_spef" \
      SDF_BLOCKS="$blocks" SDF_OUT="$sdf" \
      timeout "$timeout_s" sta -no_init -no_splash -threads "$threads" -exit "$repo/tests/bist_netlist/write_sdf.tcl" \
      > "$out/sdf/sta.log" 2>&1 || fail "SDF not written (log $out/sdf/sta.log)"
    [ -s "$sdf" ] || fail "SDF not written (log $out/sdf/sta.log)"
  fi
  # a loaded driver without parasitics would be timed with an ideal wire
  annotation=$sdf.annotation.txt
  grep -q "^Found" "$annotation" 2>/dev/null || fail "no annotation report $annotation"
  if grep -E "^Found [1-9][0-9]* (partially )?unannotated drivers" "$annotation" >/dev/null; then
    grep "^Found" "$annotation" | sed 's/^/note: /'
  fi
  delays="merc_bist_netlist_tb.dut=$sdf"

  # The simulator leaves some wires into the top's output ports unapplied, so those are counted apart
  port_wires=$out/sdf/port_wires.txt
  if [ ! -s "$port_wires" ] || [ "$port_wires" -ot "$sdf" ]; then
    awk '$1 == "(INTERCONNECT" && $3 !~ /\// {
      largest = 0
      for (i = 4; i <= NF; i++) { value = $i; gsub(/[()]/, "", value); split(value, part, "::"); if (part[2] + 0 > largest) largest = part[2] + 0 }
      count++
      if (largest > worst) { worst = largest; port = $3 }
    } END { print count + 0, worst + 0, port }' "$sdf" > "$port_wires"
  fi
  read -r port_wire_count port_wire_worst port_wire_name < "$port_wires"
  echo "wires into the top's output ports: $port_wire_count, the longest $port_wire_worst ps ($port_wire_name)"
fi

sources=("$repo/rtl/merc_pkg.sv" "$top_netlist" "$slice_netlist" "$repo/macros/fakeregfile_64x64.v"
  "$repo/macros/fakeregfile_128x64.v" "${models[@]}" "$repo/tests/bist_netlist/merc_bist_netlist_tb.sv")

export SIM_CACHE=$out/cache
summary=$out/summary.txt
: > "$summary"
misses=0

# The hook's annotation line must show every cell, arc, timing check and macro of the SDF applied. Wires into
# the top's output ports are counted apart, since the simulator leaves some of them unapplied.
annotation_misses() {
  local line
  line=$(grep -m1 "^annotation: cells" "$1") || { echo "no annotation summary"; return; }
  set -- ${line#annotation: }
  [ $# -eq 21 ] || { echo "unparsed annotation summary: $line"; return; }
  local misses=()
  [ "$2" -eq "$3" ] || misses+=("cells $2 of $3 matched")
  [ "$5" -eq "$6" ] || misses+=("arcs $5 of $6 applied")
  [ "$8" -ge $(($9 - port_wire_count)) ] || misses+=("wires $8 of $9 applied ($port_wire_count into output ports)")
  [ "${11}" -eq 0 ] || misses+=("${11} wires unresolved")
  [ "${13}" -eq "${14}" ] || misses+=("timing checks ${13} of ${14} applied")
  [ "${16}" -eq 0 ] && [ "${18}" -eq 0 ] || misses+=("${16} constructs skipped, ${18} parse errors")
  [ "${20}" -eq 45 ] && [ "${21}" -eq 45 ] || misses+=("macros ${20} of ${21} matched, expected 45")
  local text=""
  local miss
  for miss in "${misses[@]}"; do
    text="${text:+$text, }$miss"
  done
  echo "$text"
}

# one run: want (pass, or the check that must fail), name, entry, fault, expected bits, plusarg or SDF scope
one_run() {
  local want=$1 name=$2 entry=$3 fault=$4 expect=$5 extra=${6:--}
  local folder=$out/$name
  local log=$folder/sim.log
  local plusargs=("+entry=$entry")
  local run_delays=$delays
  local rc seconds announced expected_announced=0 violations=0 synchronizers="" annotation=""
  local failed=()
  [ "$fault" != - ] && plusargs+=("+sram_fault=$fault") && expected_announced=1
  [ "$expect" != - ] && plusargs+=("+expect_fail=$expect")
  case $extra in
    -) ;;
    +*) plusargs+=("$extra") ;;
    scope=*) run_delays="${extra#scope=}=${delays#*=}" ;;
  esac
  mkdir -p "$folder"
  seconds=$SECONDS
  (cd "$folder" && timeout "$timeout_s" "$simulator" merc_bist_netlist_tb "$run_delays" "$threads" "${sources[@]}" \
    "${plusargs[@]}") > "$log" 2>&1
  rc=$?
  seconds=$((SECONDS - seconds))

  # the bench
  if [ $rc -ne 0 ] || ! grep -q "^PASS merc_bist_netlist_tb" "$log" || grep -q "FAIL merc_bist_netlist_tb" "$log"; then
    failed+=(bench)
  fi

  # the fault must land in exactly one macro model
  announced=$(grep -c "bit 0 of word 1 stuck at 1" "$log")
  [ "$announced" -ne $expected_announced ] && failed+=(models)

  # Timing checks only report, and leave the flops' values alone. Only the first stage of a synchronizer
  # (meta_q of merc_sync and merc_reset_sync) may see its asynchronous input change within its setup or hold
  # window; any other violation fails the run.
  if [ $zero -eq 0 ]; then
    if ! grep -q "^timing-check violations: [0-9]" "$log"; then
      violations=unread
    else
      violations=$(grep "^timing violation: " "$log" | awk '!($3 ~ /\.meta_q(\[[0-9]+\])?\$_DFF/ && $5 ~ /^\$(setup|hold|setuphold)$/)' | wc -l)
      synchronizers=$(grep "^timing violation: " "$log" | awk '$3 ~ /\.meta_q(\[[0-9]+\])?\$_DFF/ && $5 ~ /^\$(setup|hold|setuphold)$/ {
        sub(/^merc_bist_netlist_tb\.dut\./, "", $3); print $3 " " $5}' | sort | uniq -c |
        awk '{printf "%s%s %s x%s", sep, $2, $3, $1; sep=", "}')
    fi
    [ "$violations" != 0 ] && failed+=(timing)
    annotation=$(annotation_misses "$log")
    [ -n "$annotation" ] && failed+=(annotation)
  fi

  local verdict=ok
  if [ "$want" = pass ]; then
    [ ${#failed[@]} -eq 0 ] || verdict="MISS: $name failed on: ${failed[*]}"
  elif [[ " ${failed[*]} " != *" $want "* ]]; then
    verdict="MISS: $name was expected to fail on $want, and failed on: ${failed[*]:-nothing}"
  fi

  {
    echo "case $name: entry $entry, fault ${fault/-/none}, expected fail bits ${expect/-/none}, ${extra/-/no setting}," \
      "must $([ "$want" = pass ] && echo pass || echo "fail on $want")"
    grep -E "^(engine open|start from|done seen|output phase|RESULT|fail bit|ERROR )" "$log" | head -n 12 | sed 's/^/  /'
    grep -E "^timing-check violations: " "$log" | sed 's/^/  /'
    grep -E "(PASS|FAIL) merc_bist_netlist_tb" "$log" | head -n 1 | sed 's/^/  /'
    [ -n "$synchronizers" ] && echo "  synchronizer first stages with a violation (allowed): $synchronizers"
    if [ $zero -eq 0 ]; then
      echo "  SDF annotation: ${annotation:-complete}; wires applied: $(grep -m1 "^annotation: cells" "$log" |
        awk '{print $9 " of " $10}') ($port_wire_count end at the top's output ports)"
    fi
    echo "  fault models: $announced, timing-check violations outside synchronizers: $violations, exit $rc, ${seconds} s"
    echo "  failed checks: ${failed[*]:-none}; $verdict"
  } | tee -a "$summary"
  [ "$verdict" = ok ]
}

chosen() {
  [ ${#selected[@]} -eq 0 ] && return 0
  local name
  for name in "${selected[@]}"; do
    [ "$name" = "$1" ] && return 0
  done
  return 1
}

# fault patterns hold brackets, which must not glob
set -f
for file in "$top_netlist" "$slice_netlist" $([ $zero -eq 0 ] && echo "$top_spef $slice_spef"); do
  echo "input: $file ($(date -u -r "$file" "+%Y-%m-%d %H:%M UTC"))"
done | tee -a "$summary"
echo "delays: $([ $zero -eq 1 ] && echo "none (zero delay)" || echo "slow corner SDF $sdf")" | tee -a "$summary"
for run in "${cases[@]}"; do
  set -- $run
  chosen "$1" || continue
  one_run pass "$@" || misses=$((misses + 1))
done
if [ $negative -eq 1 ]; then
  for run in "${negatives[@]}"; do
    set -- $run
    chosen "$2" || continue
    if [ $zero -eq 1 ] && { [ "$1" = timing ] || [ "$1" = annotation ]; }; then
      echo "case $2: needs cell delays, not run with --zero" | tee -a "$summary"
      continue
    fi
    one_run "$@" || misses=$((misses + 1))
  done
fi

if [ $misses -ne 0 ]; then
  fail "$misses runs missed (summary $summary)"
fi
echo "PASS bist netlist (summary $summary)"
