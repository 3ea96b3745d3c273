#!/usr/bin/env bash
# Flat timing of the top with every slice read from its own netlist and parasitics, one sta session per
# mode and corner. Usage: scripts/flat_timing.sh [OUT_DIR]; the inputs default to the sign-off runs' layouts.
# CHECK=clock_slew runs scripts/clock_slew.tcl on the same sessions in place of the slack check.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/flat_timing}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

top=${FLAT_TOP:-merc_top}
top_netlist=${TOP_NETLIST:-$signoff_dir/merc_top/layout/final.v}
slice_netlist=${SLICE_NETLIST:-$signoff_dir/merc_slice/layout/final.v}
# %s stands for the corner
top_spef=${TOP_SPEF:-$signoff_dir/merc_top/parasitics/%s.spef}
slice_spef=${SLICE_SPEF:-$signoff_dir/merc_slice/parasitics/%s.spef}
slices=${SLICES:-u_slice0 u_slice1 u_slice2 u_slice3}
modes=${MODES:-func shift bist}
corners=${CORNERS:-SS FF}
sdc_pattern=${SDC_PATTERN:-constraints/merc_top/%s.sdc}
typical_only=${TYPICAL_ONLY:-fakeregfile_64x64 fakeregfile_128x64}
jobs=${JOBS:-4}
check=${CHECK:-slack}
case $check in
  slack) script=flat_timing.tcl report=paths.rpt results=2
    header="mode,corner,check,wns_ns,tns_ns" fields='$2","$3","$4","$6","$8' ;;
  clock_slew) script=clock_slew.tcl report=clock_pins.csv results=1
    header="mode,corner,check,worst_ps,limit,pins,over,worst_pin" fields='$2","$3","$4","$6","$8","$10","$12","$14' ;;
  *) echo "MISS: unknown CHECK $check"; exit 1 ;;
esac

# every Vt flavour of the kit's cells at the corner, then the macros' typical views. The kit ships a second
# SIMPLE_RVT_FF library under the same library name, and only the first release is read, as in sign-off.
corner_libs() {
  local name="LIBS_$1"
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
    return
  fi
  local vt group
  for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE; do
      ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_$1_nldm_*.lib* | head -n 1
    done
    ls "$liberty"/asap7sc7p5t_SEQ_${vt}VT_$1_nldm_*.lib
  done
  ls "$platform"/lib/NLDM/fakeregfile_64x64.lib "$platform"/lib/NLDM/fakeregfile_128x64.lib
}

mkdir -p "$out"
misses=0

# The kit's clock gates have a CLK to GCLK rise arc without a condition and a fall arc whose condition scan_en=1
# meets. With scan_en held at 1 the timer then finds no rising path through the gate to a generated clock on its
# output, and clk_axi lost its latency up to the divider's gate in shift (hold -392 ps at SS). The fall arc's
# condition is taken out of a copy of each sequential library, as in sign-off's own timing sessions.
liberty=$(realpath "$out")/liberty
mkdir -p "$liberty"
for corner in $corners; do
  for vt in R L SL; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib; do
      copy="$liberty/$(basename "$file")"
      sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' "$file" > "$copy"
      if [ "$(wc -l < "$file")" = "$(wc -l < "$copy")" ]; then
        echo "MISS: no clock-gate arc condition taken out of $file"
        misses=1
      fi
    done
  done
done

for file in "$top_netlist" "$slice_netlist"; do
  if [ ! -f "$file" ]; then
    echo "MISS: no netlist $file"
    misses=1
  fi
done
for corner in $corners; do
  for file in "$(printf "$top_spef" "$corner")" "$(printf "$slice_spef" "$corner")"; do
    if [ ! -f "$file" ]; then
      echo "MISS: no parasitics $file"
      misses=1
    fi
  done
done
for mode in $modes; do
  if [ ! -f "$(printf "$sdc_pattern" "$mode")" ]; then
    echo "MISS: no constraints $(printf "$sdc_pattern" "$mode")"
    misses=1
  fi
done
[ $misses = 0 ] || exit 1

# one session a mode and corner, since several corners in one session mix a divided clock's latencies
run_session() {
  local mode=$1 corner=$2 blocks="" slice
  for slice in $slices; do
    blocks="$blocks $slice $(realpath "$(printf "$slice_spef" "$corner")")"
  done
  FLAT_LIBS="$(corner_libs "$corner" | tr '\n' ' ')" \
  FLAT_NETLISTS="$(realpath "$top_netlist") $(realpath "$slice_netlist")" \
  FLAT_TOP=$top \
  FLAT_TOP_SPEF="$(realpath "$(printf "$top_spef" "$corner")")" \
  FLAT_BLOCKS="$blocks" \
  FLAT_SDC="$(printf "$sdc_pattern" "$mode")" \
  FLAT_ROOT="$root" \
  FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_TYPICAL_ONLY="$typical_only" \
  FLAT_REPORT="$(realpath "$out")/$mode.$corner.$report" \
    timeout "${SESSION_TIMEOUT:-3600}" sta -no_init -no_splash -exit "$root/scripts/$script" \
    > "$out/$mode.$corner.log" 2>&1
  echo "$mode $corner $?" > "$out/$mode.$corner.status"
}
export -f run_session corner_libs
export root out liberty script report top top_netlist slice_netlist top_spef slice_spef slices sdc_pattern typical_only platform
for name in $(compgen -v LIBS_); do export "$name"; done

rm -f "$out"/*.status "$out"/*.log "$out"/*.unannotated.txt
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_session "$0" "$1"'

# one line per miss, and a table of the slacks
table="$out/$check.csv"
echo "$header" > "$table"
for mode in $modes; do
  for corner in $corners; do
    log="$out/$mode.$corner.log"
    read -r _ _ status < "$out/$mode.$corner.status" 2>/dev/null || status=missing
    grep "^RESULT" "$log" 2>/dev/null | awk "{print $fields}" >> "$table"
    grep "^MISS" "$log" 2>/dev/null | sed 's/^MISS /MISS: /'
    grep "^NOTE" "$log" 2>/dev/null | sed 's/^NOTE /note: /'
    if [ "$status" != 0 ]; then
      misses=1
      if ! grep -q "^MISS" "$log" 2>/dev/null; then
        echo "MISS: $mode $corner: the session ended with status $status; see $log"
        tail -n 5 "$log" 2>/dev/null
      fi
    elif [ "$(grep -c "^RESULT" "$log")" != "$results" ]; then
      misses=1
      echo "MISS: $mode $corner: the result lines are missing from $log"
    fi
  done
done
column -s, -t "$table"
exit $misses
