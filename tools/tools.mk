# Tool commands, and the rules of synthesis, simulation and equivalence for each level

BUILD ?= build
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

# the router runs the layout stages' Tcl scripts: $(PNR) SCRIPT.tcl
PNR_EXE ?= laypnr
PNR_THREADS ?= 4
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# RTL of each level: the design file's list where it exists, else every file in rtl/ with the package first
RTL_ALL := rtl/merc_pkg.sv $(filter-out rtl/merc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
design_list = $(shell python3 tools/design_files.py $(1) $(2))
RTL_merc_slice ?= $(or $(call design_list,designs/merc_slice.json,rtl),$(filter-out rtl/merc_top%,$(RTL_ALL)))
RTL_merc_top ?= $(or $(call design_list,design.json,rtl),$(RTL_ALL))

# The top takes the slice as a black box, or with SLICE_LIB as a hardened block with its timing view.
# The TAP's flops are the only ones with an asynchronous reset.
SLICE_LIB ?=
TAP_CELLS ?= u_tap.*
SYNTH_FLAGS_merc_slice =
SYNTH_FLAGS_merc_top = -blackbox merc_slice -tap '$(TAP_CELLS)' $(if $(SLICE_LIB),-lib $(SLICE_LIB))
REF_FLAGS_merc_slice =
REF_FLAGS_merc_top = --blackbox merc_slice
EQ_CLOCKS_merc_slice = clk
EQ_CLOCKS_merc_top = clk tck
EQ_BUDGET_S ?= 3600

# one equivalence job: level, netlist, job folder
define eq_job
	rm -rf $(3)
	mkdir -p $(3)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(shell cat $(BUILD)/$(1)/synth/libs.txt)) $(REF_FLAGS_$(1)) \
		--remove-port scan_out -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(RTL_$(1)) \
		> $(3)/ref.log 2>&1 || { tail -n 20 $(3)/ref.log; exit 1; }
	python3 tools/eq_prepare.py --top $(1) --netlist $(2) --libs $(BUILD)/$(1)/synth/libs.txt \
		--hints $(BUILD)/$(1)/synth/hints --findings $(3)/in/ref.findings --folder $(3) \
		$(addprefix --clock ,$(EQ_CLOCKS_$(1))) --constant scan_en=0 --remove-port scan_out --budget $(EQ_BUDGET_S)
	cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -n 3 eqcheck.log; exit $$status
endef

# synthesis reads the functional constraints and the files they source, never the layout's own
define level_rules
$(BUILD)/$(1)/synth/$(1).v: tools/synth.tcl $$(RTL_$(1)) $$(filter-out %/layout.sdc,$$(wildcard constraints/$(1)/*.sdc))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(GATESYN) tools/synth.tcl $(1) $$(@D) constraints/$(1)/func.sdc $$(SYNTH_FLAGS_$(1)) $$(RTL_$(1)) \
		> $$(@D)/synth.log 2>&1 || { tail -n 40 $$(@D)/synth.log; exit 1; }
	grep -h "FLOW-04[02]\|Warning: \[SDC" $$(@D)/synth.log || true
	cat $$(@D)/counts.txt

.PHONY: synth-$(1) eq-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# The scan outputs are tied in the RTL and stitched in the layout, so they leave both designs,
# and scan_en is held at 0. eq-LEVEL proves the synthesized netlist, eq-placed-LEVEL the netlist of the
# placed and stitched database.
$(BUILD)/eq/$(1)/pass: $(BUILD)/$(1)/synth/$(1).v tools/eq_prepare.py
	$$(call eq_job,$(1),$$<,$(BUILD)/eq/$(1))
	touch $$@

$(BUILD)/$(1)/scan_stitch.v: $(BUILD)/$(1)/scan_stitch.odb scripts/write_netlist.tcl
	BUILD_DIR=$(BUILD)/$(1) STAGE=scan_stitch $$(PNR) scripts/write_netlist.tcl > $(BUILD)/$(1)/write_netlist.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/write_netlist.log; exit 1; }

$(BUILD)/eq/$(1)_placed/pass: $(BUILD)/$(1)/scan_stitch.v tools/eq_prepare.py
	$$(call eq_job,$(1),$$<,$(BUILD)/eq/$(1)_placed)
	touch $$@

.PHONY: eq-placed-$(1)
eq-placed-$(1): $(BUILD)/eq/$(1)_placed/pass
eq-$(1): $(BUILD)/eq/$(1)/pass
endef
$(foreach level,merc_slice merc_top,$(eval $(call level_rules,$(level))))

.PHONY: synth eq sim
synth: synth-merc_slice synth-merc_top
eq: eq-merc_slice eq-merc_top

# simulator: the top's bench, one run of its plusargs list, with the kit's models of the flops and
# clock gates that the RTL places
SIM_DESIGN ?= design.json
SIM_RUN ?= 0
SIM_SEED ?= 1
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACROS ?= macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v
sim:
	$(POPPY) sim $(addprefix -v ,$(SIM_CELLS) $(SIM_MACROS)) $(call design_list,$(SIM_DESIGN),bench) \
		--top $(call design_list,$(SIM_DESIGN),top) --seed $(SIM_SEED) --timescale 1ns/1ps \
		--threads 4 --build-threads 4 --cache $(BUILD)/sim/cache \
		$(shell python3 tools/design_files.py $(SIM_DESIGN) plusargs $(SIM_RUN)) +period_ns=1.111
