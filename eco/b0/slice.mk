# B0 SLICE
# B0 is made from the routed A0 slice by a metal-only change. A0 is read and never remade, so
# its files are inputs of the stamps below but no prerequisites of these rules.
B0_SLICE := $(BUILD)/lb_slice_b0
B0_SLICE_FLOW := $(B0_SLICE)/flow
B0_SLICE_RESULTS := $(call layout_results,$(B0_SLICE_FLOW),lb_slice)
B0_CORNERS := slow fast typical
B0_SLICE_SPEF := $(foreach corner,$(B0_CORNERS),$(B0_SLICE)/final.$(corner).spef)
B0_SLICE_LEF := $(B0_SLICE)/lb_slice.lef
B0_SLICE_LIBS := $(B0_SLICE)/lb_slice_ss.lib $(B0_SLICE)/lb_slice_ff.lib $(B0_SLICE)/lb_slice_tt.lib
B0_SLICE_SYNTH := $(B0_SLICE)/synth

.PHONY: b0-slice views-slice-b0 synth-slice-b0 equivalence-slice-b0 paths-slice-b0 xor-slice-b0 xor-fault
b0-slice: $(B0_SLICE)/final.gds $(B0_SLICE)/final.rpt views-slice-b0 synth-slice-b0

# ECO
# Spare cells take the new pointer rule, and only the touched nets are routed again. The
# constraints are A0's.
$(B0_SLICE)/eco.stamp: STAMP_INPUTS = $(SLICE)/final.odb $(SLICE)/final.sdc $(SLICE_SDC) $(SLICE_CONFIG) \
  eco/b0/slice_eco.tcl tools/flow.mk
$(B0_SLICE)/final.odb $(B0_SLICE)/final.def $(B0_SLICE)/final.v $(B0_SLICE)/final.sdc $(B0_SLICE_SPEF) &: \
  $(B0_SLICE)/eco.stamp
	rm -rf $(B0_SLICE_FLOW)
	$(call layout,$(SLICE_CONFIG),$(B0_SLICE_FLOW),run RUN_SCRIPT=$(abspath eco/b0/slice_eco.tcl) \
	  RUN_LOG_NAME_STEM=eco ECO_START=$(abspath $(SLICE)/final.odb) ECO_SDC=$(abspath $(SLICE_SDC)) \
	  ECO_OUT=$(abspath $(B0_SLICE)) ECO_CORNERS='$(B0_CORNERS)') > $(B0_SLICE)/eco.log 2>&1 \
	  || { tail -30 $(B0_SLICE)/eco.log; exit 1; }
	cp $(SLICE)/final.sdc $(B0_SLICE)/final.sdc
	grep '^slice_eco: ' $(B0_SLICE)/eco.log

# GDS
# The flow's own merge streams the DEF in its results folder, as for A0.
$(B0_SLICE)/final.gds: $(B0_SLICE)/final.def flow/scripts/gds_pins.py
	mkdir -p $(B0_SLICE_RESULTS)
	cp $(B0_SLICE)/final.def $(B0_SLICE_RESULTS)/6_final.def
	$(call layout,$(SLICE_CONFIG),$(B0_SLICE_FLOW),do-gds) > $(B0_SLICE)/gds.log 2>&1 \
	  || { tail -20 $(B0_SLICE)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/gds_pins.py $(B0_SLICE_RESULTS)/6_final.gds $@

# STAGE REPORTS
# Each corner is timed in a session of its own on its own parasitics.
b0_slice_report = $(call layout,$(SLICE_CONFIG),$(B0_SLICE_FLOW),run RUN_SCRIPT=$(abspath flow/scripts/stage_report.tcl) \
  RUN_LOG_NAME_STEM=report_final_$(1) REPORT_DB=$(abspath $(B0_SLICE)/final.odb) REPORT_CORNER=$(1) \
  REPORT_SDC=$(abspath $(SLICE_SDC)) REPORT_PARASITICS=$(abspath $(B0_SLICE)/final.$(1).spef)) \
  > $(B0_SLICE)/final.$(1).rpt

$(B0_SLICE)/final.rpt: $(B0_SLICE)/final.odb $(B0_SLICE_SPEF) $(SLICE_REPORT_SCRIPTS)
	$(foreach corner,$(B0_CORNERS),$(call b0_slice_report,$(corner)) &&) true
	$(PYTHON_EXE) flow/scripts/stage_summary.py $(foreach corner,$(B0_CORNERS),$(corner)=$(B0_SLICE)/final.$(corner).rpt) > $@
	grep -E '^slice_eco: ' $(B0_SLICE)/eco.log >> $@
	cat $@

# VIEWS FOR THE TOP
# As for A0: the abstract and one timing model a corner, each written in a session of its own
# from constraints without their port drivers. The pins must stay as A0 has them.
B0_VIEW_FOLDER := $(B0_SLICE)/views

views-slice-b0: $(B0_SLICE_LEF) $(B0_SLICE_LIBS)

$(B0_VIEW_FOLDER)/lb_slice.sdc: $(B0_SLICE)/final.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(call b0_slice_view,CORNER,LIBERTY,LEF)
b0_slice_view = $(call layout,$(SLICE_CONFIG),$(B0_VIEW_FOLDER)/flow,run \
  RUN_SCRIPT=$(abspath flow/scripts/views.tcl) RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1) \
  VIEW_DB=$(abspath $(B0_SLICE)/final.odb) VIEW_SDC=$(abspath $(B0_VIEW_FOLDER)/lb_slice.sdc) \
  VIEW_SPEF=$(abspath $(B0_SLICE)/final.$(1).spef) \
  VIEW_LIB=$(abspath $(2)) VIEW_LEF=$(if $(3),$(abspath $(3))) VIEW_BEYOND=$(abspath $(B0_VIEW_FOLDER)/lb_slice.beyond)) \
  > $(B0_VIEW_FOLDER)/views_$(1).log 2>&1 \
  || { tail -20 $(B0_VIEW_FOLDER)/views_$(1).log; exit 1; }

# lef_pins keeps the pin blocks of an abstract.
lef_pins = sed -n '/^  *PIN /,/^  *END /p' $(1)

$(B0_SLICE)/lb_slice_ss.lib $(B0_SLICE_LEF) &: $(B0_VIEW_FOLDER)/lb_slice.sdc $(B0_SLICE)/final.odb \
  $(B0_SLICE)/final.slow.spef flow/scripts/views.tcl flow/scripts/clip_abstract.py
	$(call b0_slice_view,slow,$(B0_SLICE)/lb_slice_ss.lib,$(B0_SLICE_LEF))
	$(PYTHON_EXE) flow/scripts/clip_abstract.py $(B0_SLICE_LEF) $(B0_VIEW_FOLDER)/lb_slice.beyond
	$(call lef_pins,$(SLICE_LEF)) > $(B0_VIEW_FOLDER)/a0_pins.lef
	$(call lef_pins,$(B0_SLICE_LEF)) > $(B0_VIEW_FOLDER)/b0_pins.lef
	test -s $(B0_VIEW_FOLDER)/b0_pins.lef && cmp $(B0_VIEW_FOLDER)/a0_pins.lef $(B0_VIEW_FOLDER)/b0_pins.lef

$(B0_SLICE)/lb_slice_ff.lib: $(B0_VIEW_FOLDER)/lb_slice.sdc $(B0_SLICE)/final.odb $(B0_SLICE)/final.fast.spef \
  flow/scripts/views.tcl
	$(call b0_slice_view,fast,$@)

$(B0_SLICE)/lb_slice_tt.lib: $(B0_VIEW_FOLDER)/lb_slice.sdc $(B0_SLICE)/final.odb $(B0_SLICE)/final.typical.spef \
  flow/scripts/views.tcl
	$(call b0_slice_view,typical,$@)

# SYNTHESIS OF THE B0 RTL
# The patched RTL is synthesized as A0's was. Its netlist is sign-off's reference for the
# equivalence of the layout, and its stages guide the project's own proof.
synth-slice-b0: $(B0_SLICE_SYNTH)/synth.v

$(B0_SLICE_SYNTH)/synth.stamp: STAMP_INPUTS = $(B0_SLICE_RTL) $(SLICE_CONSTRAINTS) $(MACRO_LIB) tools/synth.tcl tools/flow.mk
$(B0_SLICE_SYNTH)/synth.stamp: $(B0_SLICE_RTL) $(MACRO_LIB)
$(B0_SLICE_SYNTH)/synth.v: $(B0_SLICE_SYNTH)/synth.stamp
	$(call synthesize,lb_slice,$(SLICE_SDC),$(B0_SLICE_SYNTH),$(B0_SLICE_RTL))

# EQUIVALENCE
# The routed B0 netlist, with its scan chains, against the B0 RTL.
equivalence-slice-b0: $(B0_SLICE)/equivalence.pass

$(B0_SLICE)/equivalence.stamp: STAMP_INPUTS = $(B0_SLICE)/final.odb $(B0_SLICE_RTL) $(B0_SLICE_SYNTH)/synth.v \
  flow/scripts/write_netlist.tcl tools/flow.mk
$(B0_SLICE)/equivalence.stamp: $(B0_SLICE)/final.odb $(B0_SLICE_SYNTH)/synth.v
$(B0_SLICE)/equivalence.pass: $(B0_SLICE)/equivalence.stamp
	$(call equivalence,lb_slice,$(B0_SLICE_RTL),$(B0_SLICE)/final.odb,$(B0_SLICE_SYNTH)/stages,$(B0_SLICE)/equivalence)
	grep Verdict $(B0_SLICE)/equivalence/run.log > $@

# POINTER LOOP
# Each lane's loop from the pointer through the choice and back, on the B0 database with its
# extracted parasitics, setup at the slow corner and hold at the fast.
paths-slice-b0: $(B0_SLICE)/final.paths.slow.rpt $(B0_SLICE)/final.paths.fast.rpt

$(B0_SLICE)/final.paths.%.rpt: $(B0_SLICE)/final.odb $(B0_SLICE)/final.%.spef eco/b0/pointer_paths.tcl
	$(call layout,$(SLICE_CONFIG),$(B0_SLICE_FLOW),run RUN_SCRIPT=$(abspath eco/b0/pointer_paths.tcl) \
	  RUN_LOG_NAME_STEM=paths_$* REPORT_DB=$(abspath $(B0_SLICE)/final.odb) REPORT_CORNER=$* REPORT_LANES=4 \
	  REPORT_SDC=$(abspath $(SLICE_SDC)) REPORT_PARASITICS=$(abspath $(B0_SLICE)/final.$*.spef)) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -E '^lane ' $@.log > $@
	cat $@

# LAYER XOR
# Every layer under V1 of the B0 slice's GDS must equal A0's.
XOR_CHECK := $(BUILD)/xor

# $(call layer_xor,FIRST,SECOND,LOG) compares two GDS files and shows the table.
layer_xor = $(PYTHON_EXE) scripts/layer_xor.py $(1) $(2) > $(3) 2>&1; status=$$?; cat $(3)

xor-slice-b0: $(B0_SLICE)/final.gds scripts/layer_xor.py
	mkdir -p $(XOR_CHECK)
	$(call layer_xor,$(SLICE)/final.gds,$(B0_SLICE)/final.gds,$(XOR_CHECK)/slice_b0.log); \
	  test $$status -eq 0 && grep -q '^layer_xor: [0-9]* layers compared, 0 differ$$' $(XOR_CHECK)/slice_b0.log

# A copy of the A0 slice's GDS with one cell moved by a site must fail, on M1 among others.
xor-fault: scripts/layer_xor.py tests/cases/xor_fault.py
	mkdir -p $(XOR_CHECK)/fault
	$(PYTHON_EXE) tests/cases/xor_fault.py $(SLICE)/final.gds $(XOR_CHECK)/fault/final.gds
	$(call layer_xor,$(SLICE)/final.gds,$(XOR_CHECK)/fault/final.gds,$(XOR_CHECK)/fault/xor.log); \
	  test $$status -eq 1 && grep -q '^layer_xor: [0-9]* layers compared, [1-9][0-9]* differ$$' $(XOR_CHECK)/fault/xor.log \
	    && grep -q '^M1 .* FAIL$$' $(XOR_CHECK)/fault/xor.log
