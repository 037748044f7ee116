# TOP: CLOCK TREE, ROUTING AND FINISHING
# These stages run in a flow folder of their own, which the floorplan rule leaves alone.
TOP_BACKEND := $(TOP)/backend
TOP_BACKEND_RESULTS := $(call layout_results,$(TOP_BACKEND),freeland_lb)
TOP_BACKEND_LOGS := $(TOP_BACKEND)/logs/asap7/freeland_lb/base
TOP_STAGE_LOGS := $(TOP)/logs
TOP_REPORT_SCRIPTS := flow/scripts/top_stage_report.tcl flow/scripts/clock_arrival.tcl flow/scripts/stage_summary.py

# The clock tree and every report read the slice's own clock insertion from its final reports.
SLICE_FINAL := $(VIEW_SLICE)/final

# Each stage keeps its logs beside its results, because a new clock tree empties the flow's
# folder while later stages may stand.
keep_logs = mkdir -p $(TOP_STAGE_LOGS) && cp $(addprefix $(TOP_BACKEND_LOGS)/,$(1)) $(TOP_STAGE_LOGS)/

.PHONY: cts-top route-top final-top
cts-top: $(TOP)/cts.odb $(TOP)/cts.rpt
route-top: $(TOP)/route.odb $(TOP)/grt.rpt $(TOP)/route.rpt $(TOP)/route.png
final-top: $(TOP)/final.gds $(TOP)/final.rpt

# $(call top_report,DATABASE,PARASITICS,CORNER) times a database of the top at one corner, in
# a session of its own and with the committed constraints, into DATABASE.CORNER.rpt.
top_report = $(call layout,$(TOP_CONFIG),$(TOP_BACKEND),run RUN_SCRIPT=$(abspath flow/scripts/top_stage_report.tcl) \
  RUN_LOG_NAME_STEM=report_$(notdir $(basename $(1)))_$(3) REPORT_DB=$(abspath $(1)) REPORT_CORNER=$(3) \
  REPORT_SDC=$(abspath $(TOP_SDC)) REPORT_PARASITICS=$(2) REPORT_SLICE_REPORTS=$(abspath $(SLICE_FINAL)) $(4)) \
  > $(basename $(1)).$(3).rpt

# Clock tree, timing repair at both corners
$(TOP)/cts.stamp: STAMP_INPUTS = $(TOP)/place.odb $(TOP)/place.sdc $(TOP_SETTINGS) $(TOP_CONSTRAINTS) $(SLICE_LIBS) \
  $(SLICE_FINAL).slow.rpt flow/scripts/top_cts.tcl flow/scripts/top_post_cts.tcl flow/scripts/clock_arrival.tcl flow/scripts/port_buffers.tcl \
  tools/route_limits.tcl tools/flow.mk
$(TOP)/cts.stamp: $(TOP)/place.odb $(SLICE_FINAL).rpt
$(TOP)/cts.odb: $(TOP)/cts.stamp
	rm -rf $(TOP_BACKEND)
	mkdir -p $(TOP_BACKEND_RESULTS)
	cp $(TOP)/place.odb $(TOP_BACKEND_RESULTS)/3_place.odb
	cp $(TOP)/place.sdc $(TOP_BACKEND_RESULTS)/3_place.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),do-cts)
	$(call keep_logs,4_1_cts.log)
	cp $(TOP_BACKEND_RESULTS)/4_cts.sdc $(TOP)/cts.sdc
	cp $(TOP_BACKEND_RESULTS)/4_cts.odb $@

$(TOP)/cts.rpt: $(TOP)/cts.odb $(SLICE_FINAL).rpt $(TOP_REPORT_SCRIPTS)
	$(call top_report,$(TOP)/cts.odb,placement,slow)
	$(call top_report,$(TOP)/cts.odb,placement,fast)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(TOP)/cts.slow.rpt fast=$(TOP)/cts.fast.rpt \
	  $(TOP_STAGE_LOGS)/4_1_cts.log > $@
	cat $@

# Global route, judged by its own hook before detailed routing, then filler cells
# The reports of an earlier global route are removed, because the judging hook reads them all.
$(TOP)/route.stamp: STAMP_INPUTS = $(TOP)/cts.odb $(TOP)/cts.sdc $(TOP_SETTINGS) $(SLICE_LIBS) \
  flow/scripts/top_grt.tcl flow/scripts/top_post_grt.tcl flow/scripts/clock_arrival.tcl flow/scripts/port_buffers.tcl \
  $(SLICE_FINAL).slow.rpt tools/flow.mk
$(TOP)/route.stamp: $(TOP)/cts.odb
$(TOP)/route.odb $(TOP)/grt.odb &: $(TOP)/route.stamp
	mkdir -p $(TOP_BACKEND_RESULTS)
	rm -f $(TOP_BACKEND)/reports/asap7/freeland_lb/base/congestion*.rpt
	cp $(TOP)/cts.odb $(TOP_BACKEND_RESULTS)/4_cts.odb
	cp $(TOP)/cts.sdc $(TOP_BACKEND_RESULTS)/4_cts.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),do-5_1_grt)
	cp $(TOP_BACKEND_RESULTS)/5_1_grt.odb $(TOP)/grt.odb
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call keep_logs,5_1_grt.log 5_2_route.log 5_3_fillcell.log)
	cp $(TOP_BACKEND_RESULTS)/5_route.sdc $(TOP)/route.sdc
	cp $(TOP_BACKEND_RESULTS)/5_route.odb $(TOP)/route.odb

$(TOP)/grt.rpt: $(TOP)/grt.odb $(SLICE_FINAL).rpt $(TOP_REPORT_SCRIPTS)
	$(call top_report,$(TOP)/grt.odb,global_routing,slow)
	$(call top_report,$(TOP)/grt.odb,global_routing,fast)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(TOP)/grt.slow.rpt fast=$(TOP)/grt.fast.rpt \
	  $(TOP_STAGE_LOGS)/5_1_grt.log > $@
	cat $@

$(TOP)/route.rpt $(TOP)/route.def &: $(TOP)/route.odb $(SLICE_FINAL).rpt $(TOP_REPORT_SCRIPTS)
	$(call top_report,$(TOP)/route.odb,extraction,slow,REPORT_DEF=$(abspath $(TOP)/route.def))
	$(call top_report,$(TOP)/route.odb,extraction,fast)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(TOP)/route.slow.rpt fast=$(TOP)/route.fast.rpt \
	  $(TOP_STAGE_LOGS)/5_2_route.log $(TOP_STAGE_LOGS)/5_3_fillcell.log > $(TOP)/route.rpt
	cat $(TOP)/route.rpt

$(TOP)/route.png: $(TOP)/route.def flow/scripts/top_picture.tcl
	PICTURE_DEF=$(TOP)/route.def PICTURE_BLOCK_LEF=$(SLICE_LEF) PICTURE_FILE=$@ \
	  $(call picture,flow/scripts/top_picture.tcl,$(TOP)/route_picture.log)

# Final database, DEF, netlist, parasitics and GDS with the slices' own GDS merged in
$(TOP)/final.stamp: STAMP_INPUTS = $(TOP)/route.odb $(TOP)/route.sdc $(TOP_SETTINGS) $(VIEW_SLICE)/final.gds \
  flow/scripts/top_final_report.tcl flow/scripts/gds_plain.py tools/flow.mk
$(TOP)/final.stamp: $(TOP)/route.odb $(VIEW_SLICE)/final.gds
$(TOP)/final.odb $(TOP)/final.sdc $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds &: $(TOP)/final.stamp
	mkdir -p $(TOP_BACKEND_RESULTS)
	cp $(TOP)/route.odb $(TOP_BACKEND_RESULTS)/5_route.odb
	cp $(TOP)/route.sdc $(TOP_BACKEND_RESULTS)/5_route.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),do-finish do-gds)
	$(call keep_logs,6_1_fill.log 6_report.log 6_1_merge.log)
	$(PYTHON_EXE) flow/scripts/gds_plain.py $(TOP_BACKEND_RESULTS)/6_final.gds $(TOP)/final.gds
	cp $(TOP_BACKEND_RESULTS)/6_final.def $(TOP)/final.def
	cp $(TOP_BACKEND_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_BACKEND_RESULTS)/6_final.spef $(TOP)/final.spef
	cp $(TOP_BACKEND_RESULTS)/6_final.sdc $(TOP)/final.sdc
	cp $(TOP_BACKEND_RESULTS)/6_final.odb $(TOP)/final.odb

# The final reports extract the routed top once for each corner and keep that corner's SPEF.
$(TOP)/final.rpt: $(TOP)/final.odb $(SLICE_FINAL).rpt $(VIEW_SLICE)/lb_slice_tt.lib $(TOP_REPORT_SCRIPTS)
	$(call top_report,$(TOP)/final.odb,extraction,slow)
	$(call top_report,$(TOP)/final.odb,extraction,fast)
	$(call top_report,$(TOP)/final.odb,extraction,typical)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(TOP)/final.slow.rpt fast=$(TOP)/final.fast.rpt \
	  typical=$(TOP)/final.typical.rpt $(TOP_STAGE_LOGS)/6_1_fill.log $(TOP_STAGE_LOGS)/6_report.log \
	  $(TOP_STAGE_LOGS)/6_1_merge.log > $@
	cat $@

# SLICE PORT BUDGETS
# The top's part of each slice budget that the top's placement sets (broadcast, core reset and
# load report), read on the routed top at the slow corner against the budget in the slice's
# constraints, for the plan's derivation of those budgets.
SLICE_BUDGETS_a0 := bc_* input 300 rst_n input 350 load_* output 400
SLICE_BUDGETS_c0 := bc_* input 300 rst_n input 150 load_* output 400
SLICE_BUDGETS_d0 := bc_* input 350 rst_n input 200 load_* output 400

.PHONY: slice-budgets
slice-budgets: $(TOP)/final.budgets.rpt

$(TOP)/final.budgets.rpt: $(TOP)/final.odb $(TOP)/final.slow.spef $(SLICE_FINAL).slow.rpt flow/scripts/slice_budgets.tcl
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),run RUN_SCRIPT=$(abspath flow/scripts/slice_budgets.tcl) \
	  RUN_LOG_NAME_STEM=slice_budgets REPORT_DB=$(abspath $(TOP)/final.odb) REPORT_SDC=$(abspath $(TOP_SDC)) \
	  REPORT_PARASITICS=$(abspath $(TOP)/final.slow.spef) SLICE_CLOCK_REPORT=$(abspath $(SLICE_FINAL).slow.rpt) \
	  REPORT_GROUPS='$(SLICE_BUDGETS_$(STEPPING))') > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^slice_budgets' $@.log > $@
	cat $@
