# Layout stages after the scan stitch, to the final files and the slice's views for the top
#
# Each stage runs one script with PNR and saves a database and a DEF under build/LEVEL/; it is rebuilt when its
# script, the shared settings or the stage before it changed. Repair reads the layout constraints, which leave the
# test pins free so that shift paths get hold repair too; sign-off checks each mode on its own.

KLAYOUT ?= klayout
SDC_LAYOUT_merc_slice ?= constraints/merc_slice/layout.sdc
# the layout repairs at SS and FF; sign-off of the top also reads the slice at the typical corner
VIEW_CORNERS ?= SS FF TT

# the kit's register files have no layout: they stay empty cells in the GDS, black boxes to the checks
GDS_ALLOW_EMPTY ?= fakeregfile_.*

POST_COMMON = flow/$(1)/settings.tcl flow/$(1)/timing.tcl $(LAYOUT_COMMON) $(POST_VIEWS_$(1))
post_env = $(call layout_env,$(1)) SDC=$(SDC_LAYOUT_$(1)) $(POST_ENV_$(1))

# stage rule: level, stage, stage before it
define post_stage
$(BUILD)/$(1)/$(2).odb: flow/$(1)/$(2).tcl $(call POST_COMMON,$(1)) $(BUILD)/$(1)/$(3).odb $(SDC_LAYOUT_$(1))
	$$(call post_env,$(1)) $$(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
	grep -h "^timing \|^worst slack\|^tns\|^Design area\|^eco:\|GRT-9010\|Number of violations\|CTS-0901" \
		$(BUILD)/$(1)/$(2).log | tail -n 12 || true
endef

$(eval $(call post_stage,merc_slice,resize,scan_stitch))
$(eval $(call post_stage,merc_slice,cts,resize))
$(eval $(call post_stage,merc_slice,grt,cts))
$(eval $(call post_stage,merc_slice,fill,grt))
$(eval $(call post_stage,merc_slice,route,fill))
$(eval $(call post_stage,merc_slice,eco,route))
$(eval $(call post_stage,merc_slice,final,eco))

SLICE_FINAL := $(BUILD)/merc_slice/final
SLICE_FINAL_VIEWS := $(SLICE_FINAL)/merc_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_FINAL)/merc_slice_$(corner).lib)

$(SLICE_FINAL)/merc_slice.def $(SLICE_FINAL)/merc_slice.v: $(BUILD)/merc_slice/final.odb

# GDS: the kit's cells merged into the routed DEF by KLayout, with the platform's layer map (pins on their
# own datatype, with labels) and each cell kept as an instance
$(SLICE_FINAL)/merc_slice.gds: $(BUILD)/merc_slice/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --reference-dir $(@D) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef > $(@D)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=merc_slice -rd in_def=$(@D)/merc_slice.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	grep -h "ERROR\|WARNING" $(@D)/gds.log || true

# The views' constraints are the functional ones without set_driving_cell, since write_timing_model would count the
# clock port's driver into every arc
$(SLICE_FINAL)/views_sdc/func.sdc: $(wildcard constraints/merc_slice/*.sdc)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in constraints/merc_slice/*.sdc; do sed '/^ *set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

# one session a corner, the slow one first, which also writes the LEF
$(SLICE_FINAL)/merc_slice_SS.lib $(SLICE_FINAL)/merc_slice.lef &: flow/merc_slice/views.tcl $(BUILD)/merc_slice/final.odb \
		$(SLICE_FINAL)/views_sdc/func.sdc
	$(call layout_env,merc_slice) CORNERS=SS VIEW_SDC=$(SLICE_FINAL)/views_sdc/func.sdc $(PNR) flow/merc_slice/views.tcl \
		> $(SLICE_FINAL)/views_SS.log 2>&1 || { tail -n 30 $(SLICE_FINAL)/views_SS.log; exit 1; }

$(SLICE_FINAL)/merc_slice_%.lib: flow/merc_slice/views.tcl $(BUILD)/merc_slice/final.odb $(SLICE_FINAL)/views_sdc/func.sdc
	$(call layout_env,merc_slice) CORNERS=$* VIEW_SDC=$(SLICE_FINAL)/views_sdc/func.sdc $(PNR) flow/merc_slice/views.tcl \
		> $(SLICE_FINAL)/views_$*.log 2>&1 || { tail -n 30 $(SLICE_FINAL)/views_$*.log; exit 1; }

# picture of the routed slice
$(BUILD)/merc_slice/merc_slice_route.png: flow/merc_slice/routed_picture.tcl $(SLICE_FINAL)/merc_slice.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/merc_slice PLATFORM_DIR=$(PLATFORM_DIR) $(PICTURE) -exit \
		flow/merc_slice/routed_picture.tcl > $(BUILD)/merc_slice/route_picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/merc_slice/route_picture.log; exit 1; }

.PHONY: route-merc_slice views-merc_slice picture-route-merc_slice
route-merc_slice: $(SLICE_FINAL)/merc_slice.def $(SLICE_FINAL)/merc_slice.gds
views-merc_slice: $(SLICE_FINAL_VIEWS)
picture-route-merc_slice: $(BUILD)/merc_slice/merc_slice_route.png

# The top's stages after the scan stitch time each slice by the views of its routed layout (TOP_SLICE_VIEWS), one
# corner a file, and merge its GDS
SDC_LAYOUT_merc_top ?= constraints/merc_top/layout.sdc
POST_VIEWS_merc_top = $(TOP_SLICE_LEF) $(foreach corner,SS FF,$(TOP_SLICE_VIEWS)/merc_slice_$(corner).lib)
POST_ENV_merc_top = SLICE_VIEWS=$(TOP_SLICE_VIEWS)

$(eval $(call post_stage,merc_top,resize,scan_stitch))
$(eval $(call post_stage,merc_top,cts,resize))
$(eval $(call post_stage,merc_top,grt,cts))
$(eval $(call post_stage,merc_top,fill,grt))
$(eval $(call post_stage,merc_top,route,fill))
$(eval $(call post_stage,merc_top,eco,route))
$(eval $(call post_stage,merc_top,final,eco))

TOP_FINAL := $(BUILD)/merc_top/final

$(TOP_FINAL)/merc_top.def $(TOP_FINAL)/merc_top.v: $(BUILD)/merc_top/final.odb

# GDS: as the slice's, with the slice's own GDS as a cell. The slice's copy leaves the kit's cells empty, which the
# kit's GDS fills once, and gives its own via cells the slice's name, so that they can't merge with the top's.
$(TOP_FINAL)/merc_top.gds: $(BUILD)/merc_top/final.odb $(TOP_SLICE_VIEWS)/merc_slice.gds flow/merc_top/slice_gds.py \
		$(TOP_SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --reference-dir $(@D) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(TOP_SLICE_LEF)) > $(@D)/gds.log 2>&1
	$(KLAYOUT) -zz -rd in_file=$(TOP_SLICE_VIEWS)/merc_slice.gds -rd out_file=$(@D)/merc_slice_cell.gds \
		-rd cell=merc_slice -r flow/merc_top/slice_gds.py >> $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=merc_top -rd in_def=$(@D)/merc_top.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(@D)/merc_slice_cell.gds" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	grep -h "ERROR\|WARNING\|slice cell" $(@D)/gds.log || true

# picture of the routed top
$(BUILD)/merc_top/merc_top_route.png: flow/merc_top/routed_picture.tcl $(TOP_FINAL)/merc_top.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/merc_top PLATFORM_DIR=$(PLATFORM_DIR) \
		SLICE_LEF=$(TOP_SLICE_LEF) $(PICTURE) -exit flow/merc_top/routed_picture.tcl \
		> $(BUILD)/merc_top/route_picture.log 2>&1 || { tail -n 20 $(BUILD)/merc_top/route_picture.log; exit 1; }

.PHONY: route-merc_top picture-route-merc_top
route-merc_top: $(TOP_FINAL)/merc_top.def $(TOP_FINAL)/merc_top.gds
picture-route-merc_top: $(BUILD)/merc_top/merc_top_route.png

# Hand-off views for chip integration, from each level's final database and the parasitics that its sign-off run
# extracted from the same DEF: GDS, DEF, netlist, abstract, SPEF a corner, the constraints by mode, and a timing view
# for each mode and corner, one session each. The top's views time the slices by the slice's hand-off views.
# The slice is handed over in its functional mode, the one the top's views time it in. The top adds scan shift, since
# the chip times its scan chains through the top. Its BIST view came out equal to the functional one but for the static
# test pins and the resets (top at SS, signed-off layout), so the functional view serves BIST.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECKS ?= $(BUILD)/handoff_checks
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES_merc_slice ?= func
HANDOFF_MODES_merc_top ?= func shift
HANDOFF_DB_merc_slice = $(BUILD)/merc_slice/final.odb
HANDOFF_DB_merc_top = $(BUILD)/merc_top/final.odb
HANDOFF_SIGNAL_LAYERS_merc_slice ?= M1 M2 M3 M4 M5
HANDOFF_SUPPLY_LAYERS_merc_slice ?= M6
HANDOFF_SIGNAL_LAYERS_merc_top ?= M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYERS_merc_top ?= M8 M9

# a timing view's name, level_corner in the functional mode (the name the top's scripts read a slice's view by) and
# level_mode_corner in the others
handoff_name = $(1)_$(if $(filter func,$(2)),,$(2)_)$(3)
handoff_sdc = $(filter-out %/layout.sdc,$(wildcard constraints/$(1)/*.sdc))
handoff_views = $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(1)/$(call handoff_name,$(1),$(mode),$(corner)).lib))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1).,gds def v lef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	$(patsubst constraints/$(1)/%,$(HANDOFF)/$(1)/sdc/%,$(call handoff_sdc,$(1))) $(call handoff_views,$(1))
view_sdc = $(patsubst constraints/$(1)/%,$(HANDOFF)/$(1)/views_sdc/%,$(call handoff_sdc,$(1)))

# sign-off's parasitics are made by the sign-off run alone
$(BUILD)/signoff/%.spef:
	@echo "$@ is missing: the hand-off takes the parasitics of the level's sign-off run"; exit 1

define handoff_level
$(addprefix $(HANDOFF)/$(1)/$(1).,gds def v): $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/final/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/sdc/%.sdc: constraints/$(1)/%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# the views' constraints leave out set_driving_cell, since the view would count the clock port's driver into every arc
$(HANDOFF)/$(1)/views_sdc/%.sdc: constraints/$(1)/%.sdc
	mkdir -p $$(@D)
	sed '/^ *set_driving_cell/d' $$< > $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/signoff/$(1)/parasitics/%.spef $(BUILD)/$(1)/final/$(1).def
	cmp -s $(BUILD)/signoff/$(1)/layout/final.def $(BUILD)/$(1)/final/$(1).def \
		|| { echo "$(1): the sign-off run's parasitics are of another layout than $(BUILD)/$(1)/final"; exit 1; }
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: handoff-lef-$(1)
handoff-lef-$(1): $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).def
	python3 scripts/check_lef.py --lef $(HANDOFF)/$(1)/$(1).lef --def $(HANDOFF)/$(1)/$(1).def --macro $(1) \
		--signal-layers $(HANDOFF_SIGNAL_LAYERS_$(1)) --supply-layers $(HANDOFF_SUPPLY_LAYERS_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The slice's abstract is the one that the top was placed and routed with
$(HANDOFF)/merc_slice/merc_slice.lef: $(SLICE_FINAL)/merc_slice.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/merc_slice/merc_slice_%.lib: flow/merc_slice/views.tcl $(HANDOFF_DB_merc_slice) \
		$(HANDOFF)/merc_slice/merc_slice_%.spef $(call view_sdc,merc_slice)
	mkdir -p $(HANDOFF_CHECKS)/merc_slice
	$(call layout_env,merc_slice) CORNERS=$* VIEW_MODE=func VIEW_NAME=merc_slice_$* VIEW_DIR=$(@D) \
		VIEW_SDC=$(HANDOFF)/merc_slice/views_sdc/func.sdc VIEW_SPEF=$(HANDOFF)/merc_slice/merc_slice_$*.spef \
		$(PNR) flow/merc_slice/views.tcl > $(HANDOFF_CHECKS)/merc_slice/views_func_$*.log 2>&1 \
		|| { tail -n 30 $(HANDOFF_CHECKS)/merc_slice/views_func_$*.log; exit 1; }

# the top's views: mode, corner; the functional mode's slow corner also writes the abstract
define handoff_top_view
$(HANDOFF)/merc_top/$(call handoff_name,merc_top,$(1),$(2)).lib $(if $(filter func-SS,$(1)-$(2)),$(HANDOFF)/merc_top/merc_top.lef) &: \
		flow/merc_top/views.tcl $(HANDOFF_DB_merc_top) $(HANDOFF)/merc_top/merc_top_$(2).spef \
		$(call view_sdc,merc_top) $(HANDOFF)/merc_slice/merc_slice_$(2).lib
	mkdir -p $(HANDOFF_CHECKS)/merc_top
	$(call layout_env,merc_top) SLICE_VIEWS=$(HANDOFF)/merc_slice CORNERS=$(2) VIEW_MODE=$(1) \
		VIEW_NAME=$(call handoff_name,merc_top,$(1),$(2)) VIEW_DIR=$(HANDOFF)/merc_top VIEW_DB=$(HANDOFF_DB_merc_top) \
		VIEW_SDC=$(HANDOFF)/merc_top/views_sdc/$(1).sdc VIEW_SPEF=$(HANDOFF)/merc_top/merc_top_$(2).spef \
		VIEW_LEF=$(if $(filter func-SS,$(1)-$(2)),$(HANDOFF)/merc_top/merc_top.lef) \
		$(PNR) flow/merc_top/views.tcl > $(HANDOFF_CHECKS)/merc_top/views_$(1)_$(2).log 2>&1 \
		|| { tail -n 30 $(HANDOFF_CHECKS)/merc_top/views_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES_merc_top),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_top_view,$(mode),$(corner)))))

# Each timing view against its layout's own port timing at the same corner, under the same constraints and on the
# same parasitics (scripts/check_liberty.tcl, then scripts/check_liberty.py). Setup and hold come out of the same
# timer as the view's, within 0.05 ps. The delay arcs differ by the view's linear reading between the points of its
# load axis, up to 1.4 ps at SS on the layouts of top-signoff-4 and slice-signoff-5, so 2 ps are allowed, a quarter
# of the hold uncertainty.
HANDOFF_LIBERTY_TOLERANCE ?= 2.0
define handoff_liberty_check
.PHONY: handoff-liberty-$(1)-$(2)-$(3)
handoff-liberty-$(1)-$(2)-$(3): $(HANDOFF)/$(1)/$(call handoff_name,$(1),$(2),$(3)).lib scripts/check_liberty.tcl \
		scripts/check_liberty.py $(HANDOFF)/$(1)/$(1)_$(3).spef $(call view_sdc,$(1)) \
		$(if $(filter merc_top,$(1)),$(HANDOFF)/merc_slice/merc_slice_$(3).lib)
	mkdir -p $(HANDOFF_CHECKS)/$(1)
	$(call layout_env,$(1)) SLICE_VIEWS=$(HANDOFF)/merc_slice LEVEL=$(1) CORNERS=$(3) VIEW_DB=$(HANDOFF_DB_$(1)) \
		VIEW_SDC=$(HANDOFF)/$(1)/views_sdc/$(2).sdc VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
		CHECK_REPORT=$(HANDOFF_CHECKS)/$(1)/ports_$(2)_$(3).rpt $(PNR) scripts/check_liberty.tcl \
		> $(HANDOFF_CHECKS)/$(1)/ports_$(2)_$(3).log 2>&1 || { tail -n 30 $(HANDOFF_CHECKS)/$(1)/ports_$(2)_$(3).log; exit 1; }
	python3 scripts/check_liberty.py --lib $(HANDOFF)/$(1)/$(call handoff_name,$(1),$(2),$(3)).lib \
		--report $(HANDOFF_CHECKS)/$(1)/ports_$(2)_$(3).rpt --tolerance $(HANDOFF_LIBERTY_TOLERANCE) --label "$(1) $(2) $(3)"
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_liberty_check,$(level),$(mode),$(corner))))))

# The pin-order file given to the fabric neighbour, doc/merc_top_pins.txt, is generated from the top's final DEF by
# make pin-order; the hand-off writes it again and fails where the committed file differs
.PHONY: pin-order handoff-pin-order handoff-views
pin-order: scripts/pin_order.py $(TOP_FINAL)/merc_top.def
	python3 scripts/pin_order.py $(TOP_FINAL)/merc_top.def -o doc/merc_top_pins.txt

$(HANDOFF)/merc_top/merc_top_pins.txt: scripts/pin_order.py $(TOP_FINAL)/merc_top.def
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(TOP_FINAL)/merc_top.def -o $@

handoff-pin-order: $(HANDOFF)/merc_top/merc_top_pins.txt
	mkdir -p $(HANDOFF_CHECKS)
	diff -u doc/merc_top_pins.txt $< > $(HANDOFF_CHECKS)/pin_order.diff \
		|| { head -n 20 $(HANDOFF_CHECKS)/pin_order.diff; echo "doc/merc_top_pins.txt differs from the final layout"; exit 1; }
	echo "pin order: doc/merc_top_pins.txt is the final layout's"

HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/merc_top/merc_top_pins.txt
HANDOFF_CHECK_TARGETS := $(foreach level,$(LEVELS),handoff-lef-$(level) \
	$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-$(level)-$(mode)-$(corner)))) \
	handoff-pin-order
handoff-views: $(HANDOFF_FILES)
