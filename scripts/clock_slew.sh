#!/usr/bin/env bash
# Clock-tree slew at each mode and corner on the flat final layout. Usage: scripts/clock_slew.sh [OUT_DIR];
# CLOCK_SLEW_LIMIT_PS sets a limit for every clock over the constraints' set_max_transition -clock_path.
CHECK=clock_slew exec "$(dirname "$0")/flat_timing.sh" "${1:-build/clock_slew}"
