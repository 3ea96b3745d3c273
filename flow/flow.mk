# Layout stages through global placement, one database and DEF a stage under build/LEVEL/
#
# PNR is the router's command, which runs one stage script (tools/tools.mk names it). A stage is rebuilt when
# its script, the shared settings or procedures, or the stage before it changed.

PNR ?= $(error PNR is not set: the router's command comes from tools/tools.mk)
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE ?= openroad

NETLIST_merc_slice ?= $(BUILD)/merc_slice/synth/merc_slice.v
NETLIST_merc_top ?= $(BUILD)/merc_top/synth/merc_top.v
SDC_merc_slice ?= constraints/merc_slice/func.sdc
SDC_merc_top ?= constraints/merc_top/func.sdc

LAYOUT_STAGES := floorplan scan_swap macros pins pdn place scan_stitch
LAYOUT_COMMON := $(wildcard flow/common/*.tcl)

# The top places and routes the slice by the views of its routed layout, which TOP_SLICE_VIEWS names the folder of:
# the abstract and the slow corner's timing model
TOP_SLICE_VIEWS ?= $(BUILD)/merc_slice/final
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/merc_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/merc_slice_SS.lib

layout_env = FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_$(1)) \
	SDC=$(SDC_$(1)) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)

# stage rule: level, stage, what the stage reads beyond the stage before it
define layout_stage
$(BUILD)/$(1)/$(2).odb: flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(LAYOUT_COMMON) $(3)
	mkdir -p $$(@D)
	$$(call layout_env,$(1)) $$(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
	grep -h "^floorplan:\|^scan \|^bumps:\|^Design area\|^wns\|^tns\|GPL-1019" $(BUILD)/$(1)/$(2).log || true
endef

define layout_level
$(eval $(call layout_stage,$(1),floorplan,$(NETLIST_$(1)) $(2)))
$(eval $(call layout_stage,$(1),scan_swap,$(BUILD)/$(1)/floorplan.odb))
$(eval $(call layout_stage,$(1),macros,$(BUILD)/$(1)/scan_swap.odb))
$(eval $(call layout_stage,$(1),pins,$(BUILD)/$(1)/macros.odb $(NETLIST_$(1))))
$(eval $(call layout_stage,$(1),pdn,$(BUILD)/$(1)/pins.odb))
$(eval $(call layout_stage,$(1),place,$(BUILD)/$(1)/pdn.odb $(SDC_$(1))))
$(eval $(call layout_stage,$(1),scan_stitch,$(BUILD)/$(1)/place.odb $(SDC_$(1))))

.PHONY: place-$(1) check-floorplan-$(1) picture-$(1) congestion-$(1)
place-$(1): $(BUILD)/$(1)/scan_stitch.odb

check-floorplan-$(1): $(BUILD)/$(1)/scan_stitch.odb
	python3 scripts/check_floorplan.py --level $(1) --build $(BUILD)

# global route of the placed level with overflow allowed: the router's overflow by layer and its report
congestion-$(1): $(BUILD)/$(1)/scan_stitch.odb flow/common/congestion.tcl
	$$(call layout_env,$(1)) LEVEL=$(1) $$(PNR) flow/common/congestion.tcl > $(BUILD)/$(1)/congestion.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/congestion.log; exit 1; }
	grep -h -A14 "Final congestion report" $(BUILD)/$(1)/congestion.log || true
	grep -h "^worst slack\|^tns\|GRT-0096\|GRT-0101" $(BUILD)/$(1)/congestion.log || true

# picture of the placed level from its DEF
picture-$(1): $(BUILD)/$(1)/scan_stitch.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
		SLICE_LEF=$(TOP_SLICE_LEF) $(PICTURE) -exit flow/common/picture.tcl \
		> $(BUILD)/$(1)/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(eval $(call layout_level,merc_slice,))
$(eval $(call layout_level,merc_top,$(TOP_SLICE_LEF) $(TOP_SLICE_LIB)))

# the placed slice's abstract, which the top's floorplan check reads for the slice's outline
SLICE_VIEWS := $(BUILD)/merc_slice/merc_slice.lef $(BUILD)/merc_slice/merc_slice.lib
$(SLICE_VIEWS) &: flow/merc_slice/abstract.tcl $(BUILD)/merc_slice/scan_stitch.odb
	$(call layout_env,merc_slice) $(PNR) flow/merc_slice/abstract.tcl > $(BUILD)/merc_slice/abstract.log 2>&1 \
		|| { tail -n 30 $(BUILD)/merc_slice/abstract.log; exit 1; }
check-floorplan-merc_top: $(SLICE_VIEWS)

.PHONY: place check-floorplan
place: place-merc_slice place-merc_top
check-floorplan: check-floorplan-merc_slice check-floorplan-merc_top
