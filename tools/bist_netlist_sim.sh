#!/usr/bin/env bash
# Simulator hook of the BIST netlist simulation, run in the current folder:
# TOP SDF|zero THREADS FILES... [+PLUSARG...]; SDF is SCOPE=FILE of the slow corner, zero runs without cell delays.
# With an SDF, the simulator's own summaries are restated for tests/bist_netlist/run.sh as
#   annotation: cells A B arcs A B wires A B unresolved N checks A B skipped N errors N macros A B  (applied, in file)
#   timing violation: INSTANCE CELL CHECK  (one line a violation)
#   timing-check violations: N  (or: timing-check violations: unread)
top=$1
delays=$2
threads=$3
shift 3

case $delays in
  zero)
    timing=(-nospecify)
    ;;
  *=*)
    # The macro models have no specify block, so their arcs from the SDF are applied at their pins. The
    # wires into the top's output ports act as well. Negative setup and hold limits of the kit's flops act.
    # Violations are listed and leave the flops' values alone.
    rm -f timing_checks.txt
    timing=(-sdf "max:$delays" -sdf_mtm max -sdf_macro fakeregfile_64x64,fakeregfile_128x64 -sdf_port_wires
      +neg_tchk -tchk_report timing_checks.txt)
    ;;
  *)
    echo "bist_netlist_sim.sh: delays must be zero or SCOPE=FILE, not $delays" >&2
    exit 2
    ;;
esac

poppy sim --top "$top" --timescale 1ns/1ps --seed 1 --threads "$threads" --build-threads "$threads" \
  --cache "${SIM_CACHE:-cache}" "${timing[@]}" "$@" 2>&1 | tee simulator.log
status=${PIPESTATUS[0]}
[ "$delays" = zero ] && exit "$status"

# annotation summary
sed -nE 's/^\[sdf\] .*cells ([0-9]+)\/([0-9]+) matched .*; IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*/cells \1 \2 arcs \4 \3 wires \6 \5 unresolved \7 checks \9 \8/p' \
  simulator.log > annotation.tmp
sed -nE 's/^\[sdf\] .*skipped constructs ([0-9]+); parse errors ([0-9]+);.*macro shells: ([0-9]+)\/([0-9]+) matched.*/skipped \1 errors \2 macros \3 \4/p' \
  simulator.log > annotation_tail.tmp
if [ "$(wc -l < annotation.tmp)" = 1 ] && [ "$(wc -l < annotation_tail.tmp)" = 1 ]; then
  echo "annotation: $(cat annotation.tmp) $(cat annotation_tail.tmp)"
else
  echo "annotation: unread"
fi
rm -f annotation.tmp annotation_tail.tmp

# timing-check violations: time, instance, cell, check, reference, event, limit, shortfall
if [ -f timing_checks.txt ] && head -n 1 timing_checks.txt | grep -q "instance.*check"; then
  awk -F'\t' 'NR > 1 && NF > 1 { print "timing violation: " $2 " " $3 " " $4; count++ }
    END { print "timing-check violations: " count + 0 }' timing_checks.txt
else
  echo "timing-check violations: unread"
fi
exit "$status"
