# SLICE: CLOCK TREE, ROUTING AND FINISHING
# The Makefile includes this file ahead of its own slice section, so the names that both
# use are set here as well.
# A stepping other than A0 reads its own settings on top of A0's, so its stamps take both.
SLICE := $(BUILD)/lb_slice$(STEP)
SLICE_CONFIG := flow/lb_slice/config$(STEP).mk
SLICE_SETTINGS := $(sort flow/lb_slice/config.mk $(SLICE_CONFIG))
SLICE_SDC := constraints/lb_slice$(STEP)_func.sdc
SLICE_CONSTRAINTS := $(SLICE_SDC) constraints/lb_common.sdc

# These stages run in a flow folder of their own, which the floorplan rule leaves alone.
SLICE_BACKEND := $(SLICE)/backend
SLICE_BACKEND_RESULTS := $(call layout_results,$(SLICE_BACKEND),lb_slice)
SLICE_BACKEND_LOGS := $(SLICE_BACKEND)/logs/asap7/lb_slice/base
SLICE_REPORT_SCRIPTS := flow/scripts/stage_report.tcl flow/scripts/clock_arrival.tcl flow/scripts/stage_summary.py

.PHONY: cts-slice route-slice final-slice
cts-slice: $(SLICE)/cts.odb $(SLICE)/cts.rpt
route-slice: $(SLICE)/route.odb $(SLICE)/grt.rpt $(SLICE)/route.rpt $(SLICE)/route.png
final-slice: $(SLICE)/final.gds $(SLICE)/final.rpt

# $(call slice_report,DATABASE,PARASITICS,CORNER) times a database of the slice at one corner,
# in a session of its own and with the committed constraints, into DATABASE.CORNER.rpt.
slice_report = $(call layout,$(SLICE_CONFIG),$(SLICE_BACKEND),run RUN_SCRIPT=$(abspath flow/scripts/stage_report.tcl) \
  RUN_LOG_NAME_STEM=report_$(notdir $(basename $(1)))_$(3) REPORT_DB=$(abspath $(1)) REPORT_CORNER=$(3) \
  REPORT_SDC=$(abspath $(SLICE_SDC)) REPORT_PARASITICS=$(2) $(4)) > $(basename $(1)).$(3).rpt

# Clock tree, timing repair at both corners
$(SLICE)/cts.stamp: STAMP_INPUTS = $(SLICE)/place.odb $(SLICE)/place.sdc $(SLICE_SETTINGS) $(SLICE_CONSTRAINTS) \
  flow/scripts/cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_arrival.tcl tools/flow.mk
$(SLICE)/cts.stamp: $(SLICE)/place.odb
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	rm -rf $(SLICE_BACKEND)
	mkdir -p $(SLICE_BACKEND_RESULTS)
	cp $(SLICE)/place.odb $(SLICE_BACKEND_RESULTS)/3_place.odb
	cp $(SLICE)/place.sdc $(SLICE_BACKEND_RESULTS)/3_place.sdc
	$(call layout,$(SLICE_CONFIG),$(SLICE_BACKEND),do-cts)
	cp $(SLICE_BACKEND_RESULTS)/4_cts.sdc $(SLICE)/cts.sdc
	cp $(SLICE_BACKEND_RESULTS)/4_cts.odb $@

$(SLICE)/cts.rpt: $(SLICE)/cts.odb $(SLICE_REPORT_SCRIPTS)
	$(call slice_report,$(SLICE)/cts.odb,placement,slow)
	$(call slice_report,$(SLICE)/cts.odb,placement,fast)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(SLICE)/cts.slow.rpt fast=$(SLICE)/cts.fast.rpt \
	  $(SLICE_BACKEND_LOGS)/4_1_cts.log > $@
	cat $@

# Global route, judged by its own hook before detailed routing, then filler cells
$(SLICE)/route.stamp: STAMP_INPUTS = $(SLICE)/cts.odb $(SLICE)/cts.sdc $(SLICE_SETTINGS) flow/scripts/post_grt.tcl tools/flow.mk
$(SLICE)/route.stamp: $(SLICE)/cts.odb
$(SLICE)/route.odb $(SLICE)/grt.odb &: $(SLICE)/route.stamp
	mkdir -p $(SLICE_BACKEND_RESULTS)
	cp $(SLICE)/cts.odb $(SLICE_BACKEND_RESULTS)/4_cts.odb
	cp $(SLICE)/cts.sdc $(SLICE_BACKEND_RESULTS)/4_cts.sdc
	$(call layout,$(SLICE_CONFIG),$(SLICE_BACKEND),do-5_1_grt)
	cp $(SLICE_BACKEND_RESULTS)/5_1_grt.odb $(SLICE)/grt.odb
	$(call layout,$(SLICE_CONFIG),$(SLICE_BACKEND),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(SLICE_BACKEND_RESULTS)/5_route.sdc $(SLICE)/route.sdc
	cp $(SLICE_BACKEND_RESULTS)/5_route.odb $(SLICE)/route.odb

$(SLICE)/grt.rpt: $(SLICE)/grt.odb $(SLICE_REPORT_SCRIPTS)
	$(call slice_report,$(SLICE)/grt.odb,global_routing,slow)
	$(call slice_report,$(SLICE)/grt.odb,global_routing,fast)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(SLICE)/grt.slow.rpt fast=$(SLICE)/grt.fast.rpt \
	  $(SLICE_BACKEND_LOGS)/5_1_grt.log > $@
	cat $@

$(SLICE)/route.rpt $(SLICE)/route.def &: $(SLICE)/route.odb $(SLICE_REPORT_SCRIPTS)
	$(call slice_report,$(SLICE)/route.odb,extraction,slow,REPORT_DEF=$(abspath $(SLICE)/route.def))
	$(call slice_report,$(SLICE)/route.odb,extraction,fast)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(SLICE)/route.slow.rpt fast=$(SLICE)/route.fast.rpt \
	  $(SLICE_BACKEND_LOGS)/5_2_route.log $(SLICE_BACKEND_LOGS)/5_3_fillcell.log > $(SLICE)/route.rpt
	cat $(SLICE)/route.rpt

$(SLICE)/route.png: $(SLICE)/route.def flow/scripts/picture.tcl
	PICTURE_DEF=$(SLICE)/route.def PICTURE_FILE=$@ $(call picture,flow/scripts/picture.tcl,$(SLICE)/route_picture.log)

# Final database, DEF, netlist, parasitics and GDS
$(SLICE)/final.stamp: STAMP_INPUTS = $(SLICE)/route.odb $(SLICE)/route.sdc $(SLICE_SETTINGS) flow/scripts/gds_pins.py tools/flow.mk
$(SLICE)/final.stamp: $(SLICE)/route.odb
$(SLICE)/final.odb $(SLICE)/final.sdc $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.gds &: $(SLICE)/final.stamp
	mkdir -p $(SLICE_BACKEND_RESULTS)
	cp $(SLICE)/route.odb $(SLICE_BACKEND_RESULTS)/5_route.odb
	cp $(SLICE)/route.sdc $(SLICE_BACKEND_RESULTS)/5_route.sdc
	$(call layout,$(SLICE_CONFIG),$(SLICE_BACKEND),do-finish do-gds)
	$(PYTHON_EXE) flow/scripts/gds_pins.py $(SLICE_BACKEND_RESULTS)/6_final.gds $(SLICE)/final.gds
	cp $(SLICE_BACKEND_RESULTS)/6_final.def $(SLICE)/final.def
	cp $(SLICE_BACKEND_RESULTS)/6_final.v $(SLICE)/final.v
	cp $(SLICE_BACKEND_RESULTS)/6_final.spef $(SLICE)/final.spef
	cp $(SLICE_BACKEND_RESULTS)/6_final.sdc $(SLICE)/final.sdc
	cp $(SLICE_BACKEND_RESULTS)/6_final.odb $(SLICE)/final.odb

$(SLICE)/final.rpt: $(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_REPORT_SCRIPTS)
	$(call slice_report,$(SLICE)/final.odb,$(abspath $(SLICE)/final.spef),slow)
	$(call slice_report,$(SLICE)/final.odb,$(abspath $(SLICE)/final.spef),fast)
	$(call slice_report,$(SLICE)/final.odb,$(abspath $(SLICE)/final.spef),typical)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(SLICE)/final.slow.rpt fast=$(SLICE)/final.fast.rpt \
	  typical=$(SLICE)/final.typical.rpt $(SLICE_BACKEND_LOGS)/6_1_fill.log $(SLICE_BACKEND_LOGS)/6_report.log \
	  $(SLICE_BACKEND_LOGS)/6_1_merge.log > $@
	cat $@


# PATHS FOR THE RECORDS
# Each lane's pointer-to-pick path and every table macro's write port, read on the final
# database with its extracted parasitics, setup at the slow corner and hold at the fast.
# The lane count is read from the stepping's package.
.PHONY: paths-slice
paths-slice: $(SLICE)/final.paths.slow.rpt $(SLICE)/final.paths.fast.rpt
SLICE_LANES = $(shell sed -n 's/^ *localparam int LANES = \([0-9][0-9]*\);.*/\1/p' $(filter %/lb_pkg.sv,$(SLICE_RTL)))

$(SLICE)/final.paths.%.rpt: $(SLICE)/final.odb $(SLICE)/final.spef flow/scripts/path_report.tcl
	$(call layout,$(SLICE_CONFIG),$(SLICE_BACKEND),run RUN_SCRIPT=$(abspath flow/scripts/path_report.tcl) \
	  RUN_LOG_NAME_STEM=paths_$* REPORT_DB=$(abspath $(SLICE)/final.odb) REPORT_CORNER=$* \
	  REPORT_LANES=$(or $(SLICE_LANES),$(error no LANES in the package of $(SLICE_RTL))) REPORT_SDC=$(abspath $(SLICE_SDC)) REPORT_PARASITICS=$(abspath $(SLICE)/final.spef)) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -E '^(lane|Endpoint|-|[a-z_].* [0-9.-]+ *\(?(MET|VIOLATED))' $@.log > $@ || true
	cat $@
