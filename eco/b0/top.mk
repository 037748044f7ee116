# B0 TOP
# The B0 top is made from the routed A0 top by eco/b0/top_eco.tcl, which wires spare cells
# into the drop flag and its read path, with the B0 slice's views and GDS in place of A0's.
# B0_TOP_SLICE may point at another folder of slice views, such as A0's in build/lb_slice.
include tools/b0_top.mk

B0_TOP := $(BUILD)/freeland_lb_b0
B0_TOP_FLOW := $(B0_TOP)/flow
B0_TOP_RESULTS := $(call layout_results,$(B0_TOP_FLOW),freeland_lb)
B0_TOP_SLICE ?= $(BUILD)/lb_slice_b0
B0_TOP_SLICE_LEF := $(B0_TOP_SLICE)/lb_slice.lef
B0_TOP_SLICE_SS := $(B0_TOP_SLICE)/lb_slice_ss.lib
B0_TOP_SLICE_LIBS := $(B0_TOP_SLICE_SS) $(B0_TOP_SLICE)/lb_slice_ff.lib $(B0_TOP_SLICE)/lb_slice_tt.lib
B0_TOP_SLICE_GDS := $(B0_TOP_SLICE)/final.gds
B0_TOP_SPEF := $(addprefix $(B0_TOP)/final.,slow.spef fast.spef typical.spef)

# Neither A0 build is ever remade from here. Their files are inputs of the stamps, so that a
# new A0 database or new slice views redo the B0 stages, but never prerequisites, which would
# let make rebuild them. The B0 slice's views are prerequisites, so that its own rules run.
B0_TOP_SLICE_FILES := $(if $(filter $(abspath $(VIEW_SLICE)),$(abspath $(B0_TOP_SLICE))),,\
  $(B0_TOP_SLICE_LEF) $(B0_TOP_SLICE_LIBS) $(B0_TOP_SLICE_GDS))

.PHONY: b0-top synth-top-b0 equivalence-top-b0 paths-top-b0
b0-top: $(B0_TOP)/final.gds $(B0_TOP)/final.sdc $(B0_TOP)/final.rpt $(B0_TOP)/synth.v

# $(call b0_top_layout,TARGETS) runs the top's flow settings in the B0 folder.
b0_top_layout = $(call layout,$(TOP_CONFIG),$(B0_TOP_FLOW),$(1) SLICE_VIEWS=$(abspath $(B0_TOP_SLICE)))

# ECO
# The ECO writes the database, DEF, netlist and parasitics, and eco.rpt keeps its record of
# the spares, nets and router. The constraints are A0's, since B0 adds no port or clock.
$(B0_TOP)/eco.stamp: STAMP_INPUTS = $(TOP)/final.odb $(TOP)/final.sdc eco/b0/top_eco.tcl $(TOP_CONFIG) \
  $(B0_TOP_SLICE_SS) tools/flow.mk
$(B0_TOP)/eco.stamp: $(B0_TOP_SLICE_FILES)
$(B0_TOP)/final.odb $(B0_TOP)/final.def $(B0_TOP)/final.v $(B0_TOP_SPEF) $(B0_TOP)/eco.rpt &: $(B0_TOP)/eco.stamp
	mkdir -p $(B0_TOP_FLOW)
	$(call b0_top_layout,run RUN_SCRIPT=$(abspath eco/b0/top_eco.tcl) RUN_LOG_NAME_STEM=eco \
	  B0_START_DB=$(abspath $(TOP)/final.odb) B0_OUT=$(abspath $(B0_TOP))) > $(B0_TOP)/eco.log 2>&1 \
	  || { tail -20 $(B0_TOP)/eco.log; exit 1; }
	grep '^eco:' $(B0_TOP)/eco.log > $(B0_TOP)/eco.rpt
	cat $(B0_TOP)/eco.rpt

$(B0_TOP)/final.sdc: $(B0_TOP)/eco.stamp
	cp $(TOP)/final.sdc $@

# GDS
# The flow's merge streams the DEF from its own results folder, where its layer file finds
# the LEFs, and takes the slice from B0_TOP_SLICE.
$(B0_TOP)/gds.stamp: STAMP_INPUTS = $(B0_TOP)/final.def $(B0_TOP_SLICE_GDS) $(B0_TOP_SLICE_LEF) $(TOP_CONFIG) \
  flow/scripts/gds_plain.py tools/flow.mk
$(B0_TOP)/gds.stamp: $(B0_TOP)/final.def $(B0_TOP_SLICE_FILES)
$(B0_TOP)/final.gds: $(B0_TOP)/gds.stamp
	mkdir -p $(B0_TOP_RESULTS)
	cp $(B0_TOP)/final.def $(B0_TOP_RESULTS)/6_final.def
	$(call b0_top_layout,do-gds) > $(B0_TOP)/gds.log 2>&1 || { tail -20 $(B0_TOP)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/gds_plain.py $(B0_TOP_RESULTS)/6_final.gds $@

# STAGE REPORTS
# One corner a session, as for A0, on the ECO's parasitics. The slice keeps A0's clock tree
# in B0, so the slice's insertion is read from A0's final reports.
# $(call b0_top_report,CORNER)
b0_top_report = $(call b0_top_layout,run RUN_SCRIPT=$(abspath flow/scripts/top_stage_report.tcl) \
  RUN_LOG_NAME_STEM=report_final_$(1) REPORT_DB=$(abspath $(B0_TOP)/final.odb) REPORT_CORNER=$(1) \
  REPORT_SDC=$(abspath $(TOP_SDC)) REPORT_PARASITICS=$(abspath $(B0_TOP)/final.$(1).spef) \
  REPORT_SLICE_REPORTS=$(abspath $(SLICE_FINAL))) > $(B0_TOP)/final.$(1).rpt

$(B0_TOP)/report.stamp: STAMP_INPUTS = $(B0_TOP)/final.odb $(B0_TOP_SPEF) $(B0_TOP_SLICE_LIBS) \
  $(addprefix $(SLICE_FINAL).,slow.rpt fast.rpt typical.rpt) $(TOP_CONSTRAINTS) $(TOP_REPORT_SCRIPTS) tools/flow.mk
$(B0_TOP)/report.stamp: $(B0_TOP)/final.odb $(B0_TOP_SPEF)
$(B0_TOP)/final.rpt: $(B0_TOP)/report.stamp $(B0_TOP)/eco.rpt
	$(call b0_top_report,slow)
	$(call b0_top_report,fast)
	$(call b0_top_report,typical)
	$(PYTHON_EXE) flow/scripts/stage_summary.py slow=$(B0_TOP)/final.slow.rpt fast=$(B0_TOP)/final.fast.rpt \
	  typical=$(B0_TOP)/final.typical.rpt > $@
	cat $(B0_TOP)/eco.rpt >> $@
	cat $@

# SYNTHESIS
# The patched RTL is synthesized as A0's is, with the slice a hardened block read from the
# B0 slice's views. Sign-off's equivalence check compares the routed B0 top with this netlist.
synth-top-b0: $(B0_TOP)/synth.v

$(B0_TOP)/synth.stamp: STAMP_INPUTS = $(B0_TOP_RTL) $(TOP_CONSTRAINTS) $(MACRO_LIB) $(B0_TOP_SLICE_LEF) \
  $(B0_TOP_SLICE_SS) tools/synth.tcl tools/flow.mk
$(B0_TOP)/synth.stamp: $(B0_TOP_RTL) $(MACRO_LIB) $(B0_TOP_SLICE_FILES)
$(B0_TOP)/synth.v: $(B0_TOP)/synth.stamp
	$(if $(B0_TOP_RTL),,$(error no B0 RTL: B0_TOP_RTL is empty))
	$(call synthesize_with_blocks,freeland_lb,$(TOP_SDC),$(B0_TOP),$(B0_TOP_RTL),lb_slice,$(B0_TOP_SLICE_SS),$(B0_TOP_SLICE_LEF))

# EQUIVALENCE
# The routed B0 netlist, with its scan chains and spares, is proved equal to the B0 RTL, guided
# by the stages of the B0 synthesis. The slices are black boxes on both sides and are proved on
# their own. The flag's register is the spare flop in the layout, which the hints are told.
B0_TOP_EQUIVALENCE := $(B0_TOP)/equivalence
B0_TOP_HINTS := $(B0_TOP)/hints

equivalence-top-b0: $(B0_TOP)/equivalence.pass

$(B0_TOP_HINTS)/ladder.txt: $(B0_TOP)/synth.v $(B0_TOP)/final.v $(B0_TOP)/eco.rpt tools/spare_ladder.py
	$(call spare_hints,$(B0_TOP)/stages,$(B0_TOP_HINTS),$(B0_TOP)/final.v,$$(awk '$$2 == "drop_flag" {print $$4}' $(B0_TOP)/eco.rpt))

$(B0_TOP)/equivalence.stamp: STAMP_INPUTS = $(B0_TOP)/final.odb $(B0_TOP_HINTS)/ladder.txt $(B0_TOP)/synth.v $(B0_TOP_RTL) \
  $(B0_TOP_SLICE_SS) flow/scripts/write_netlist.tcl tools/flow.mk tools/b0_top.mk
$(B0_TOP)/equivalence.stamp: $(B0_TOP)/final.odb $(B0_TOP_HINTS)/ladder.txt

# The slice's timing model joins the table macro's for this check alone.
$(B0_TOP)/equivalence.pass: private MACRO_LIB += $(abspath $(B0_TOP_SLICE_SS))
$(B0_TOP)/equivalence.pass: $(B0_TOP)/equivalence.stamp
	$(call equivalence_with_blocks,freeland_lb,$(B0_TOP_RTL),$(B0_TOP)/final.odb,$(B0_TOP_HINTS),$(B0_TOP_EQUIVALENCE),lb_slice)
	grep Verdict $(B0_TOP_EQUIVALENCE)/run.log > $@

# A copy of the B0 top whose core_data[31] takes A0's next state again must fail the proof.
.PHONY: equivalence-top-b0-fault
B0_TOP_FAULT := $(B0_TOP)/fault

equivalence-top-b0-fault: private MACRO_LIB += $(abspath $(B0_TOP_SLICE_SS))
equivalence-top-b0-fault: $(B0_TOP)/final.odb $(B0_TOP_HINTS)/ladder.txt tests/cases/b0_top_fault.tcl
	rm -rf $(B0_TOP_FAULT)
	mkdir -p $(B0_TOP_FAULT)
	FAULT_DB=$(B0_TOP)/final.odb FAULT_OUT=$(B0_TOP_FAULT)/final.odb $(call timing,tests/cases/b0_top_fault.tcl) \
	  > $(B0_TOP_FAULT)/edit.log 2>&1 || { tail -20 $(B0_TOP_FAULT)/edit.log; exit 1; }
	grep '^b0_top_fault:' $(B0_TOP_FAULT)/edit.log
	($(call equivalence_with_blocks,freeland_lb,$(B0_TOP_RTL),$(B0_TOP_FAULT)/final.odb,$(B0_TOP_HINTS),$(B0_TOP_FAULT)/equivalence,lb_slice)); \
	  test $$? -ne 0 && $(call equivalence_differs,$(B0_TOP_FAULT)/equivalence)

# FLAG PATHS
# Setup and hold into the flag's flop and into core_data[31], at the slow and fast corners
paths-top-b0: $(B0_TOP)/paths.rpt

# $(call b0_top_paths,CORNER)
b0_top_paths = $(call b0_top_layout,run RUN_SCRIPT=$(abspath eco/b0/top_paths.tcl) RUN_LOG_NAME_STEM=paths_$(1) \
  REPORT_DB=$(abspath $(B0_TOP)/final.odb) REPORT_CORNER=$(1) REPORT_SDC=$(abspath $(TOP_SDC)) \
  REPORT_PARASITICS=$(abspath $(B0_TOP)/final.$(1).spef)) > $(B0_TOP)/paths.$(1).log 2>&1 \
  || { tail -20 $(B0_TOP)/paths.$(1).log; exit 1; }

$(B0_TOP)/paths.rpt: $(B0_TOP)/report.stamp eco/b0/top_paths.tcl
	$(call b0_top_paths,slow)
	$(call b0_top_paths,fast)
	grep -h '^paths:' $(B0_TOP)/paths.slow.log $(B0_TOP)/paths.fast.log > $@
	cat $@

# LAYER XOR
# Every layer under V1 of the B0 top's GDS, the slices' included, must equal A0's.
.PHONY: xor-top-b0
xor-top-b0: $(B0_TOP)/final.gds scripts/layer_xor.py
	$(call layer_xor,$(TOP)/final.gds,$(B0_TOP)/final.gds,$(B0_TOP)/xor.log); \
	  test $$status -eq 0 && grep -q '^layer_xor: [0-9]* layers compared, 0 differ$$' $(B0_TOP)/xor.log
