# TOP-LEVEL FLOORPLAN AND STRUCTURE CHECK
# The check runs in the layout tool with the top's flow settings in its environment, on the
# routed database, and counts the slice's cells from its routed DEF.
TOP_CHECK := $(CHECKS)/top_floorplan
TOP_CHECK_FLOW := $(CHECKS)/top_flow

# $(call check_top,DESIGN,LOG) checks a database or DEF of the top.
check_top = $(call layout,$(TOP_CONFIG),$(TOP_CHECK_FLOW),run RUN_SCRIPT=$(abspath scripts/check_top.tcl) \
  RUN_LOG_NAME_STEM=check_top CHECK_DESIGN=$(abspath $(1)) CHECK_SLICE_DEF=$(abspath $(SLICE)/final.def)) \
  > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|check_top|Error)' $(2)

.PHONY: check-top check-top-fault
check-top: $(TOP)/final.odb $(SLICE)/final.def scripts/check_top.tcl flow/scripts/drop_logic.tcl
	mkdir -p $(TOP_CHECK)
	$(call check_top,$(TOP)/final.odb,$(TOP_CHECK)/check.log); \
	  test $$status -eq 0 && grep -q '^check_top: [0-9]* checks, 0 failed$$' $(TOP_CHECK)/check.log

# A copy of the routed DEF with the second column of slices moved east, so that the channel
# west of it exceeds the limit, and the spare groups beside DROP_COUNT thinned out must fail on
# exactly those two counts.
check-top-fault: $(TOP)/final.def $(SLICE)/final.def scripts/check_top.tcl flow/scripts/drop_logic.tcl tests/cases/top_floorplan_fault.py
	mkdir -p $(TOP_CHECK)/fault
	$(PYTHON_EXE) tests/cases/top_floorplan_fault.py $(TOP)/final.def $(TOP_CHECK)/fault/final.def
	$(call check_top,$(TOP_CHECK)/fault/final.def,$(TOP_CHECK)/fault/check.log); \
	  test $$status -ne 0 && grep -q '^FAIL channels' $(TOP_CHECK)/fault/check.log \
	    && grep -q '^FAIL spares at the flag' $(TOP_CHECK)/fault/check.log \
	    && test $$(grep -c '^FAIL ' $(TOP_CHECK)/fault/check.log) -eq 2 \
	    && grep -q '^check_top: [0-9]* checks, 2 failed$$' $(TOP_CHECK)/fault/check.log

# SCAN SHIFT SIMULATION OF THE WHOLE BLOCK
# The top's routed netlist runs with the routed slice's netlist as the module of its eight
# instances, both mapped onto the RVT cell models as for the slice. The expected length of a
# chain is that of the slice's chain of the same name, eight times over, and the top's own
# flops behind them, all traced in the good netlists.
TOP_SCAN_SIM := $(CHECKS)/top_scan
RVT_NAMES := sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /'

$(TOP_SCAN_SIM)/top.v: $(TOP)/final.v
	mkdir -p $(@D)
	$(RVT_NAMES) $< > $@

$(TOP_SCAN_SIM)/slice.v: $(SLICE)/final.v
	mkdir -p $(@D)
	$(RVT_NAMES) $< > $@

$(TOP_SCAN_SIM)/chains.svh: $(TOP_SCAN_SIM)/top.v $(TOP_SCAN_SIM)/slice.v tests/scan/chains.py
	$(PYTHON_EXE) tests/scan/chains.py $(TOP_SCAN_SIM)/top.v $(TOP_SCAN_SIM)/slice.v > $@.next
	mv $@.next $@

# $(call top_scan_run,NETLIST,FOLDER) simulates the shift with the top's netlist NETLIST and
# keeps its file list and log in FOLDER.
top_scan_run = $(if $(SCAN_CELL_MODELS),,$(error no cell models in $(FLOW_HOME))) \
  printf '%s\n' +incdir+$(TOP_SCAN_SIM) $(SCAN_CELL_MODELS) $(SCAN_SOURCES) $(1) $(TOP_SCAN_SIM)/slice.v \
    tests/scan/scan_tb.sv > $(2)/files.f; \
  sed -n 's|^// scan|scan|p' $(TOP_SCAN_SIM)/chains.svh; \
  $(call simulate_gates,$(2)/files.f,scan_tb) > $(2)/sim.log 2>&1; \
  status=$$?; grep -E '^(chain|ERROR)' $(2)/sim.log

.PHONY: scan-sim-top scan-sim-top-fault
scan-sim-top: $(TOP_SCAN_SIM)/top.v $(TOP_SCAN_SIM)/slice.v $(TOP_SCAN_SIM)/chains.svh tests/scan/scan_tb.sv
	$(call top_scan_run,$(TOP_SCAN_SIM)/top.v,$(TOP_SCAN_SIM)); \
	  test $$status -eq 0 && grep -q '^chains: [0-9]* passed, 0 failed$$' $(TOP_SCAN_SIM)/sim.log

scan-sim-top-fault: $(TOP_SCAN_SIM)/top.v $(TOP_SCAN_SIM)/slice.v $(TOP_SCAN_SIM)/chains.svh tests/scan/scan_tb.sv \
  tests/cases/scan_fault.py
	mkdir -p $(TOP_SCAN_SIM)/fault
	$(PYTHON_EXE) tests/cases/scan_fault.py $(TOP_SCAN_SIM)/top.v $(TOP_SCAN_SIM)/fault/top.v
	$(call top_scan_run,$(TOP_SCAN_SIM)/fault/top.v,$(TOP_SCAN_SIM)/fault); \
	  test $$status -ne 0 && grep -q '^chains: [0-9]* passed, 1 failed$$' $(TOP_SCAN_SIM)/fault/sim.log
