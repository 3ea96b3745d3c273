# Dunagiri-MERC build: RTL checks, layout stages per level, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
LEVELS := merc_slice merc_top

# Committed files whose content the build has seen get their recorded dates back, so that a new checkout redoes
# only the stages whose inputs' content changed (scripts/content_dates.py)
CONTENT_DATES := $(shell python3 scripts/content_dates.py $(BUILD))
ifneq ($(.SHELLSTATUS),0)
$(error scripts/content_dates.py failed: $(CONTENT_DATES))
endif

include tools/tools.mk
include flow/flow.mk
include flow/post.mk
-include model/model.mk

.PHONY: help unit bench early ci check signoff handoff xcheck bump-sources ci-function ci-early ci-floorplan ci-placed ci-pin-order \
	signoff-merc_slice signoff-merc_top own-scan own-flat own-ir own-targets own-slew own-xcheck bist-netlist

help:
	@echo "make unit      unit benches of the leaf units"
	@echo "make bench     top-level testbench runs on the RTL (sign-off groups lock, design, bench)"
	@echo "make model     Murphi models of the ordering rules (outside CI)"
	@echo "make ci        what CI runs on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off and the own checks"

unit:
	bash tests/unit/run.sh

bench:
	signoff run signoff/merc_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

ci:
	bash .ci/run

# landing checks, each a target of its own so that one failure leaves the others' results
CHECKS := ci-function unit xcheck place-merc_slice ci-placed ci-floorplan ci-pin-order eq-placed-merc_slice ci-early
check:
	bash scripts/run_checks.sh $(CHECKS)

ci-function:
	signoff run signoff/merc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci_function

xcheck:
	bash scripts/xcheck.sh rtl

ci-floorplan: check-floorplan-merc_slice

# the top's pins as placed, against the pin-order file that the fabric neighbour is given: the pins stage places
# them for good, so the routed slice and the top through its pins stage suffice. The slice's views of every corner
# are written too, since the top's early sign-off then reads them.
ci-pin-order: $(BUILD)/merc_top/pins.odb scripts/pin_order.py views-merc_slice
	python3 scripts/pin_order.py $(BUILD)/merc_top/pins.def -o $(BUILD)/merc_top/pins_order.txt
	diff -u doc/merc_top_pins.txt $(BUILD)/merc_top/pins_order.txt > $(BUILD)/merc_top/pins_order.diff \
		|| { head -n 20 $(BUILD)/merc_top/pins_order.diff; echo "the placed top's pins differ from doc/merc_top_pins.txt"; exit 1; }
	echo "pin order: the placed top's pins are those of doc/merc_top_pins.txt"

# the placed slice under every mode's constraints: a name that matches nothing or an unconstrained endpoint
# is a timer warning, turned into a failure here; macros and supplies are checked by the script itself
PLACED_SDC := constraints/merc_slice/shift.sdc constraints/merc_slice/bist.sdc constraints/merc_slice/func.sdc
ci-placed: $(BUILD)/merc_slice/scan_stitch.odb
	BUILD_DIR=$(BUILD)/merc_slice STAGE=scan_stitch SDC_FILES="$(PLACED_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR) scripts/check_placed.tcl > $(BUILD)/merc_slice/check_placed.log 2>&1 \
		|| { grep "^MISS\|ERROR" $(BUILD)/merc_slice/check_placed.log; exit 1; }
	! grep "STA-0366\|STA-0471\|not found\|unconstrained endpoints" $(BUILD)/merc_slice/check_placed.log
	grep "^placed checks" $(BUILD)/merc_slice/check_placed.log

# constraints and taps of each level before routing: the slice on its placed DEF, the top on its netlist
ci-early: $(BUILD)/merc_slice/scan_stitch.odb $(BUILD)/merc_top/synth/merc_top.v
	signoff run signoff/merc_slice.toml --early $(BUILD)/merc_slice/scan_stitch.def --out $(BUILD)/signoff/early_slice
	signoff run signoff/merc_top.toml --early $(BUILD)/merc_top/synth/merc_top.v --out $(BUILD)/signoff/early_top

# Sign-off: every level from RTL to GDS, the sign-off command on the slice and then on the top, and the
# project's own checks on the final layouts. Each step is a target, so that one failure leaves the rest. The
# two sign-offs run one after the other with the machine to themselves, and record their figures in runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS := signoff-merc_slice signoff-merc_top own-scan own-flat own-ir own-targets own-slew own-xcheck
signoff:
	LOG_DIR=$(BUILD)/signoff_steps bash scripts/run_checks.sh $(SIGNOFF_STEPS)

signoff-merc_slice: route-merc_slice views-merc_slice
	signoff run signoff/merc_slice.toml -j $(SIGNOFF_JOBS) --record

signoff-merc_top: route-merc_top
	python3 scripts/bump_sources.py $(BUILD)/merc_top/bumps.csv signoff/merc_top.toml --check
	signoff run signoff/merc_top.toml -j $(SIGNOFF_JOBS) --record

# the top's feed points in its sign-off configuration, from the bump plan of its grid
bump-sources: $(BUILD)/merc_top/pdn.odb
	python3 scripts/bump_sources.py $(BUILD)/merc_top/bumps.csv signoff/merc_top.toml

own-scan: route-merc_slice route-merc_top
	bash scripts/scan_shift.sh merc_slice $(BUILD)/scan/merc_slice $(BUILD)/merc_slice/final/merc_slice.v
	bash scripts/scan_shift.sh merc_top $(BUILD)/scan/merc_top $(BUILD)/merc_top/final/merc_top.v \
		$(BUILD)/merc_slice/final/merc_slice.v

own-flat:
	bash scripts/flat_timing.sh $(BUILD)/flat_timing

own-ir:
	python3 scripts/ir_maps.py $(BUILD)/ir --label current

own-targets:
	python3 scripts/targets.py

own-slew:
	CORNERS="SS TT FF" bash scripts/clock_slew.sh $(BUILD)/clock_slew

own-xcheck: route-merc_slice route-merc_top
	bash scripts/xcheck.sh netlist

# Hand-off: every view of each level into $(HANDOFF)/LEVEL (flow/post.mk), then each check of the views against the
# layouts as a target of its own, so that one failure leaves the others' results
handoff: handoff-views
	LOG_DIR=$(HANDOFF_CHECKS)/logs bash scripts/run_checks.sh $(HANDOFF_CHECK_TARGETS) bist-netlist

# memory BIST of all 45 macros on the routed netlists with the slow corner's delays: a start from the pins, the
# TAP and AXI4-Lite, each on good macros and with one stuck bit, and the runs that must fail
bist-netlist: route-merc_slice route-merc_top
	TOP_NETLIST=$(abspath $(BUILD)/merc_top/final/merc_top.v) SLICE_NETLIST=$(abspath $(BUILD)/merc_slice/final/merc_slice.v) \
		TOP_SPEF=$(abspath $(BUILD)/signoff/merc_top/parasitics/SS.spef) \
		SLICE_SPEF=$(abspath $(BUILD)/signoff/merc_slice/parasitics/SS.spef) \
		bash tests/bist_netlist/run.sh $(BUILD)/bist_netlist --negative
	mkdir -p $(HANDOFF)
	cp $(BUILD)/bist_netlist/summary.txt $(HANDOFF)/bist_netlist.txt
