.PHONY: views-slice synth-top place-top

# SLICE VIEWS
# The top reads the slice from its abstract and from one timing model a corner, each written
# in a session of its own. They are taken from the slice database of SLICE_VIEW_STAGE, the
# routed one with its extracted parasitics, and its constraints without their port drivers,
# so the models carry the slice's own clock latency. SLICE_VIEW_STAGE=place gives views of
# the placed slice, without parasitics, for a quick start of the top.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_SPEF ?= $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE)/final.spef)
VIEW_SLICE := $(SLICE)
VIEW_FOLDER := $(VIEW_SLICE)/views
VIEW_SOURCE := $(VIEW_SLICE)/$(SLICE_VIEW_STAGE)
SLICE_LEF := $(VIEW_SLICE)/lb_slice.lef
SLICE_LIBS := $(VIEW_SLICE)/lb_slice_ss.lib $(VIEW_SLICE)/lb_slice_ff.lib

# The top's flow reads the slow and fast models, and sign-off also the typical one.
views-slice: $(SLICE_LEF) $(SLICE_LIBS) $(VIEW_SLICE)/lb_slice_tt.lib

$(VIEW_FOLDER)/views.stamp: STAMP_INPUTS = $(VIEW_SOURCE).odb $(VIEW_SOURCE).sdc $(SLICE_VIEW_SPEF) \
  flow/scripts/views.tcl $(SLICE_SETTINGS) tools/flow.mk
$(VIEW_FOLDER)/views.stamp: $(VIEW_SOURCE).odb

$(VIEW_FOLDER)/lb_slice.sdc: $(VIEW_FOLDER)/views.stamp
	grep -v '^set_driving_cell' $(VIEW_SOURCE).sdc > $@

# $(call slice_view,CORNER,LIBERTY,LEF)
slice_view = $(call layout,$(SLICE_CONFIG),$(VIEW_FOLDER)/flow,run \
  RUN_SCRIPT=$(abspath flow/scripts/views.tcl) RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1) \
  VIEW_DB=$(abspath $(VIEW_SOURCE).odb) VIEW_SDC=$(abspath $(VIEW_FOLDER)/lb_slice.sdc) \
  VIEW_SPEF=$(if $(SLICE_VIEW_SPEF),$(abspath $(SLICE_VIEW_SPEF))) \
  VIEW_LIB=$(abspath $(2)) VIEW_LEF=$(if $(3),$(abspath $(3))) VIEW_BEYOND=$(abspath $(VIEW_FOLDER)/lb_slice.beyond)) \
  > $(VIEW_FOLDER)/views_$(1).log 2>&1 \
  || { tail -20 $(VIEW_FOLDER)/views_$(1).log; exit 1; }

# The abstract's obstructions are cut back to the slice's outline, or the router of the top
# finds no access to the pins on the slice's edges. The grid's metal that reaches beyond the
# outline is then added back as obstructions of its own.
$(VIEW_SLICE)/lb_slice_ss.lib $(SLICE_LEF) &: $(VIEW_FOLDER)/lb_slice.sdc flow/scripts/views.tcl flow/scripts/clip_abstract.py
	$(call slice_view,slow,$(VIEW_SLICE)/lb_slice_ss.lib,$(SLICE_LEF))
	$(PYTHON_EXE) flow/scripts/clip_abstract.py $(SLICE_LEF) $(VIEW_FOLDER)/lb_slice.beyond

$(VIEW_SLICE)/lb_slice_ff.lib: $(VIEW_FOLDER)/lb_slice.sdc flow/scripts/views.tcl
	$(call slice_view,fast,$@)

$(VIEW_SLICE)/lb_slice_tt.lib: $(VIEW_FOLDER)/lb_slice.sdc flow/scripts/views.tcl
	$(call slice_view,typical,$@)

# TOP
TOP := $(BUILD)/freeland_lb$(STEP)
TOP_CONFIG := flow/freeland_lb/config$(STEP).mk
TOP_SETTINGS := $(sort flow/freeland_lb/config.mk $(TOP_CONFIG))
TOP_FLOW := $(TOP)/flow
TOP_RESULTS := $(call layout_results,$(TOP_FLOW),freeland_lb)
TOP_SDC := constraints/freeland_lb$(STEP)_func.sdc
TOP_CONSTRAINTS := $(TOP_SDC) constraints/lb_common.sdc
TOP_DESIGN := $(if $(STEP),designs/freeland_lb$(STEP).json,design.json)
TOP_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(*json.load(open("$(TOP_DESIGN)"))["files"])')
$(if $(TOP_RTL),,$(error no RTL files listed in $(TOP_DESIGN)))

synth-top: $(TOP)/synth.v

# Synthesis, with every slice a hardened block at the slow corner
$(TOP)/synth.stamp: STAMP_INPUTS = $(TOP_RTL) $(TOP_CONSTRAINTS) $(MACRO_LIB) $(SLICE_LEF) \
  $(VIEW_SLICE)/lb_slice_ss.lib tools/synth.tcl tools/flow.mk
$(TOP)/synth.stamp: $(MACRO_LIB) $(SLICE_LEF) $(VIEW_SLICE)/lb_slice_ss.lib
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize_with_blocks,freeland_lb,$(TOP_SDC),$(TOP),$(TOP_RTL),lb_slice,$(VIEW_SLICE)/lb_slice_ss.lib,$(SLICE_LEF))

# Floorplan, power grid and scan flops
$(TOP)/floorplan.stamp: STAMP_INPUTS = $(TOP)/synth.v $(TOP_CONSTRAINTS) $(TOP_SETTINGS) $(SLICE_LEF) $(SLICE_LIBS) \
  flow/scripts/top_floorplan.tcl flow/scripts/scan.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl \
  flow/scripts/top_bumps.tcl tools/flow.mk
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(SLICE_LIBS)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	rm -rf $(TOP_FLOW)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(TOP_SDC))" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_FLOW),do-1_synth do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP)/floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement: spares, scan chains, global and detailed placement
$(TOP)/place.stamp: STAMP_INPUTS = $(TOP)/floorplan.odb $(TOP)/floorplan.sdc $(TOP_SETTINGS) $(SLICE_LIBS) \
  flow/scripts/top_spares.tcl flow/scripts/drop_logic.tcl flow/scripts/top_scan.tcl tools/flow.mk
$(TOP)/place.stamp: $(TOP)/floorplan.odb
$(TOP)/place.odb: $(TOP)/place.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_FLOW),do-place)
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

$(TOP)/place.rpt $(TOP)/place.def &: $(TOP)/place.odb $(SLICE_LIBS) flow/scripts/report.tcl
	$(call layout,$(TOP_CONFIG),$(TOP_FLOW),run RUN_SCRIPT=$(abspath flow/scripts/report.tcl) \
	  RUN_LOG_NAME_STEM=report_place REPORT_STAGE=3_place REPORT_DEF=$(abspath $(TOP)/place.def)) > $(TOP)/place.rpt

$(TOP)/place.png: $(TOP)/place.def flow/scripts/top_picture.tcl
	PICTURE_DEF=$(TOP)/place.def PICTURE_BLOCK_LEF=$(SLICE_LEF) PICTURE_FILE=$@ \
	  $(call picture,flow/scripts/top_picture.tcl,$(TOP)/picture.log)

place-top: $(TOP)/place.odb $(TOP)/place.rpt $(TOP)/place.png

include flow/freeland_lb/backend.mk

# SPINE DEMAND
# The signal nets that cross each cut of the spine on the placed top, against the horizontal
# tracks of M4 and M6 over the spine's height, for the spine's sizing in the records.
.PHONY: spine-demand
spine-demand: $(TOP)/spine_demand.rpt

$(TOP)/spine_demand.rpt: $(TOP)/place.odb flow/scripts/spine_demand.tcl
	$(call layout,$(TOP_CONFIG),$(TOP_FLOW),run RUN_SCRIPT=$(abspath flow/scripts/spine_demand.tcl) \
	  RUN_LOG_NAME_STEM=spine_demand REPORT_STAGE=3_place) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^spine_demand' $@.log > $@
	tail -1 $@
