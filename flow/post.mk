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
