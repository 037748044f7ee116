# OWN CHECKS OF THE B0 STEPPING
# The A0 rules name their files through TOP and SLICE, so these must never change here, or make
# would build A0 stages into the B0 folders. Where an A0 macro reads one of them, the target sets
# a private value, which its prerequisites do not inherit.
CHECKS_B0 := $(BUILD)/checks_b0
SLICE_B0 := $(BUILD)/lb_slice_b0
TOP_B0 := $(BUILD)/freeland_lb_b0
SLICE_VIEWS_B0 := $(abspath $(SLICE_B0))

# A0's routed netlists are named by absolute paths, for which no rule exists, so that reading
# them never starts an A0 stage.
A0_SLICE_NETLIST := $(abspath $(SLICE)/final.v)
A0_TOP_NETLIST := $(abspath $(TOP)/final.v)

.PHONY: own-checks-b0 scan-sim-slice-b0 scan-sim-top-b0 scan-sim-slice-b0-fault xcheck-b0 flat-timing-b0 \
  clock-window-b0 ir-sum-b0 check-floorplan-b0 check-rows-b0 check-top-b0

# SCAN SHIFT SIMULATION
# B0 adds no flop, so every chain must keep A0's length and polarity, both traced in the
# routed netlists. The shift then runs as for A0, on the B0 netlists and sources.
SCAN_B0 := $(CHECKS_B0)/scan
TOP_SCAN_B0 := $(CHECKS_B0)/top_scan
SCAN_SOURCES_B0 := $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(SCAN_SOURCES))

# $(call same_chains,A0_LIST,B0_LIST,FOLDER) compares the chains of two traced lists.
same_chains = grep -E '^(// scan|localparam)' $(1) > $(3)/a0_chains.txt; \
  grep -E '^(// scan|localparam)' $(2) > $(3)/b0_chains.txt; \
  if test -s $(3)/a0_chains.txt && diff $(3)/a0_chains.txt $(3)/b0_chains.txt > $(3)/chains.diff; then \
    echo "chains: $$(grep -c '^// scan' $(3)/b0_chains.txt) chains as in A0"; \
  else echo "chains: B0 differs from A0"; cat $(3)/chains.diff; false; fi

$(SCAN_B0)/netlist.v: $(SLICE_B0)/final.v
	mkdir -p $(@D)
	$(RVT_NAMES) $< > $@

$(SCAN_B0)/chains.svh: $(SCAN_B0)/netlist.v tests/scan/chains.py
	$(PYTHON_EXE) tests/scan/chains.py $< > $@.next
	mv $@.next $@

$(SCAN_B0)/a0_chains.svh: $(A0_SLICE_NETLIST) tests/scan/chains.py
	mkdir -p $(@D)
	$(PYTHON_EXE) tests/scan/chains.py $< > $@.next
	mv $@.next $@

scan-sim-slice-b0: private SCAN_SIM := $(SCAN_B0)
scan-sim-slice-b0: private SCAN_SOURCES := $(SCAN_SOURCES_B0)
scan-sim-slice-b0: $(SCAN_B0)/netlist.v $(SCAN_B0)/chains.svh $(SCAN_B0)/a0_chains.svh tests/scan/scan_tb.sv \
  $(B0_SOURCES)
	$(call same_chains,$(SCAN_B0)/a0_chains.svh,$(SCAN_B0)/chains.svh,$(SCAN_B0))
	$(call scan_files,$(SCAN_B0)/netlist.v,$(SCAN_B0)/files.f)
	$(call simulate_gates,$(SCAN_B0)/files.f,scan_tb) > $(SCAN_B0)/sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|ERROR)' $(SCAN_B0)/sim.log; \
	  test $$status -eq 0 && grep -q '^chains: [0-9]* passed, 0 failed$$' $(SCAN_B0)/sim.log

$(TOP_SCAN_B0)/top.v: $(TOP_B0)/final.v
	mkdir -p $(@D)
	$(RVT_NAMES) $< > $@

$(TOP_SCAN_B0)/slice.v: $(SLICE_B0)/final.v
	mkdir -p $(@D)
	$(RVT_NAMES) $< > $@

$(TOP_SCAN_B0)/chains.svh: $(TOP_SCAN_B0)/top.v $(TOP_SCAN_B0)/slice.v tests/scan/chains.py
	$(PYTHON_EXE) tests/scan/chains.py $(TOP_SCAN_B0)/top.v $(TOP_SCAN_B0)/slice.v > $@.next
	mv $@.next $@

$(TOP_SCAN_B0)/a0_chains.svh: $(A0_TOP_NETLIST) $(A0_SLICE_NETLIST) tests/scan/chains.py
	mkdir -p $(@D)
	$(PYTHON_EXE) tests/scan/chains.py $(A0_TOP_NETLIST) $(A0_SLICE_NETLIST) > $@.next
	mv $@.next $@

scan-sim-top-b0: private TOP_SCAN_SIM := $(TOP_SCAN_B0)
scan-sim-top-b0: private SCAN_SOURCES := $(SCAN_SOURCES_B0)
scan-sim-top-b0: $(TOP_SCAN_B0)/top.v $(TOP_SCAN_B0)/slice.v $(TOP_SCAN_B0)/chains.svh $(TOP_SCAN_B0)/a0_chains.svh \
  tests/scan/scan_tb.sv $(B0_SOURCES)
	$(call same_chains,$(TOP_SCAN_B0)/a0_chains.svh,$(TOP_SCAN_B0)/chains.svh,$(TOP_SCAN_B0))
	$(call top_scan_run,$(TOP_SCAN_B0)/top.v,$(TOP_SCAN_B0)); \
	  test $$status -eq 0 && grep -q '^chains: [0-9]* passed, 0 failed$$' $(TOP_SCAN_B0)/sim.log

# A copy of A0's slice chains with one flop more on the first chain must fail the comparison.
scan-sim-slice-b0-fault: $(SCAN_B0)/chains.svh $(SCAN_B0)/a0_chains.svh
	mkdir -p $(SCAN_B0)/fault
	awk '/^localparam int CHAIN_LENGTH/ && match($$0, /[0-9]+,/) { \
	  $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH - 1) + 1) substr($$0, RSTART + RLENGTH - 1) } \
	  { print }' $(SCAN_B0)/a0_chains.svh > $(SCAN_B0)/fault/a0_chains.svh
	! cmp -s $(SCAN_B0)/a0_chains.svh $(SCAN_B0)/fault/a0_chains.svh
	($(call same_chains,$(SCAN_B0)/fault/a0_chains.svh,$(SCAN_B0)/chains.svh,$(SCAN_B0)/fault)) \
	  > $(SCAN_B0)/fault/compare.log; status=$$?; cat $(SCAN_B0)/fault/compare.log; \
	  test $$status -ne 0 && grep -q '^chains: B0 differs from A0$$' $(SCAN_B0)/fault/compare.log \
	    && test $$(grep -c '^[<>] localparam int CHAIN_LENGTH ' $(SCAN_B0)/fault/compare.log) -eq 2

# FOUR-STATE CHECK
XCHECK_B0 := $(CHECKS_B0)/xcheck
XCHECK_SOURCES_B0 := $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(XCHECK_SOURCES))

xcheck-b0: $(B0_SOURCES)
	$(call xcheck_run,$(XCHECK_SOURCES_B0),$(XCHECK_B0)); \
	  test $$status -eq 0 && grep -q '^xcheck: [0-9]* passed, 0 failed$$' $(XCHECK_B0)/sim.log

# FLAT TIMING AND CLOCK WINDOW
# B0 keeps its parasitics a corner a file at both levels, so each session reads those of its
# own corner. B0 is timed with A0's constraints in both modes.
TIMING_B0 := $(CHECKS_B0)/timing
FLAT_INPUTS_B0 := $(TOP_B0)/final.v $(TOP_B0)/final.slow.spef $(TOP_B0)/final.fast.spef $(SLICE_B0)/final.v \
  $(SLICE_B0)/final.slow.spef $(SLICE_B0)/final.fast.spef $(MACRO_LIB)

# $(call flat_session_b0,CORNER,SCRIPT,LOG[,SDC]) reads the functional constraints unless SDC
# names others.
flat_session_b0 = $(if $(value timing),,$(error no timing command is defined for the layout tool)) \
  CORNER=$(1) TIMING_SDC=$(or $(4),$(TOP_SDC)) TOP_SPEF=$(TOP_B0)/final.$(1).spef SLICE_SPEF=$(SLICE_B0)/final.$(1).spef \
  TOP_NETLIST=$(TOP_B0)/final.v SLICE_NETLIST=$(SLICE_B0)/final.v \
  TIMING_LIBS="$(if $(filter fast,$(1)),$(FAST_KIT_LIBS),$(KIT_LIBS)) $(MACRO_LIB)" \
  $(call timing,$(2)) > $(3) 2>&1; status=$$?; grep -E '^(flat_timing|clock_window|unannotated|Error)' $(3)

# $(call flat_judged_b0,CORNER,MODE,SDC) runs one session of the flat check and judges it as A0's.
flat_judged_b0 = $(call flat_mode,$(1),$(2)) \
  $(call flat_session_b0,$(1),scripts/flat_timing.tcl,$(TIMING_B0)/flat_$(1)_$(2).log,$(3)); \
  $(call flat_verdict,$(1),$(2),$(TIMING_B0)/flat_$(1)_$(2).log,flat_passes)

flat-timing-b0: $(FLAT_INPUTS_B0) $(TOP_SHIFT_SDC) scripts/flat_timing.tcl
	mkdir -p $(TIMING_B0)
	failed=0; \
	  $(call flat_judged_b0,slow,func,$(TOP_SDC)); \
	  $(call flat_judged_b0,fast,func,$(TOP_SDC)); \
	  $(call flat_judged_b0,slow,shift,$(TOP_SHIFT_SDC)); \
	  $(call flat_judged_b0,fast,shift,$(TOP_SHIFT_SDC)); \
	  test $$failed -eq 0

clock-window-b0: $(FLAT_INPUTS_B0) scripts/flat_timing.tcl scripts/clock_window.tcl flow/scripts/clock_arrival.tcl
	mkdir -p $(TIMING_B0)
	$(call flat_session_b0,slow,scripts/clock_window.tcl,$(TIMING_B0)/clock_window.log); \
	  test $$status -eq 0 && grep -q '^clock_window PASS$$' $(TIMING_B0)/clock_window.log

# STATIC DROP OVER BOTH LEVELS
IR_B0 := $(CHECKS_B0)/ir
IR_REPORTS_B0 ?= $(SIGNOFF_REPORTS)/lb_slice_b0/report.json $(SIGNOFF_REPORTS)/freeland_lb_b0/report.json

ir-sum-b0: scripts/ir_sum.py
	mkdir -p $(IR_B0)
	$(PYTHON_EXE) scripts/ir_sum.py $(IR_REPORTS_B0) > $(IR_B0)/sum.log; status=$$?; cat $(IR_B0)/sum.log; \
	  test $$status -eq 0

# FLOORPLAN AND STRUCTURE
# The ECO moves no cell, so the routed B0 databases must pass the checks that A0 passed on its
# placed slice and routed top. The slice has no floorplan database of its own in B0, so its
# utilization at the floorplan stays A0's.
FLOORPLAN_B0 := $(CHECKS_B0)/floorplan
ROWS_B0 := $(CHECKS_B0)/rows
TOP_FLOORPLAN_B0 := $(CHECKS_B0)/top_floorplan

# The spares' share is held over the placed cells, so the fillers and decaps that routing adds
# are left out of the copy of the slice that is checked.
$(FLOORPLAN_B0)/placed_cells.def: $(SLICE_B0)/final.def
	mkdir -p $(@D)
	awk 'FNR == 1 { pass++; fill = 0 } \
	  /^COMPONENTS / { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / { fill = ($$3 ~ /^(FILLER|DECAP)/); if (fill && pass == 1) removed++ } \
	  pass == 1 { next } \
	  /^COMPONENTS / { print "COMPONENTS", $$2 - removed, ";"; next } \
	  inside && fill { if (/;[ \t]*$$/) fill = 0; next } \
	  { print } \
	  END { print "placed_cells: " removed " fillers and decaps left out" > "/dev/stderr" }' $< $< > $@.next
	mv $@.next $@

check-floorplan-b0: private CHECK_FLOW := $(CHECKS_B0)/flow
check-floorplan-b0: $(FLOORPLAN_B0)/placed_cells.def scripts/check_floorplan.tcl
	$(call check_floorplan_passes,$(FLOORPLAN_B0)/placed_cells.def,place,$(FLOORPLAN_B0)/final.log)

# The top's flow settings take the slice's abstract from SLICE_VIEWS.
check-rows-b0: private ROWS_CHECK := $(ROWS_B0)
check-rows-b0: private export SLICE_VIEWS := $(SLICE_VIEWS_B0)
check-rows-b0: $(TOP_B0)/final.odb scripts/check_rows.tcl
	mkdir -p $(ROWS_B0)
	$(call check_rows,$(TOP_B0)/final.odb,$(ROWS_B0)/final.log); \
	  test $$status -eq 0 && grep -q '^check_rows: [0-9]* cells on [0-9]* rows, 0 failed$$' $(ROWS_B0)/final.log

check-top-b0: private SLICE := $(SLICE_B0)
check-top-b0: private TOP_CHECK_FLOW := $(CHECKS_B0)/top_flow
check-top-b0: private export SLICE_VIEWS := $(SLICE_VIEWS_B0)
check-top-b0: $(TOP_B0)/final.odb $(SLICE_B0)/final.def scripts/check_top.tcl flow/scripts/drop_logic.tcl
	mkdir -p $(TOP_FLOORPLAN_B0)
	$(call check_top,$(TOP_B0)/final.odb,$(TOP_FLOORPLAN_B0)/check.log); \
	  test $$status -eq 0 && grep -q '^check_top: [0-9]* checks, 0 failed$$' $(TOP_FLOORPLAN_B0)/check.log

# ALL B0 CHECKS
# The layer XOR, equivalence and path targets of B0 come from the stepping's own make files.
OWN_CHECKS_B0 := scan-sim-slice-b0 scan-sim-top-b0 scan-sim-slice-b0-fault xcheck-b0 flat-timing-b0 clock-window-b0 \
  ir-sum-b0 check-floorplan-b0 check-rows-b0 check-top-b0 xor-slice-b0 xor-top-b0 equivalence-slice-b0 \
  equivalence-top-b0 paths-slice-b0 paths-top-b0

own-checks-b0: $(OWN_CHECKS_B0)
