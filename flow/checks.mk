# FLOORPLAN AND SCAN CHECK
# The check runs in the layout tool with the slice's flow settings in its environment, once on
# the floorplan for the outline and once on the placed design for the chains and spares.
CHECKS := $(BUILD)/checks$(STEP)
CHECK_FLOW := $(CHECKS)/flow
FLOORPLAN_CHECK := $(CHECKS)/floorplan

# $(call check_floorplan,DESIGN,STAGE) checks a database or DEF of the slice.
check_floorplan = $(call layout,$(SLICE_CONFIG),$(CHECK_FLOW),run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
  RUN_LOG_NAME_STEM=check_$(2) CHECK_STAGE=$(2) CHECK_DESIGN=$(abspath $(1)))

# $(call check_floorplan_passes,DESIGN,STAGE,LOG) shows the results and passes only on a
# complete run without a failure.
check_floorplan_passes = $(call check_floorplan,$(1),$(2)) > $(3) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(3); \
  test $$status -eq 0 && grep -q '^check_floorplan: [0-9]* checks, 0 failed$$' $(3)

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(SLICE)/floorplan.odb $(SLICE)/place.odb
	mkdir -p $(FLOORPLAN_CHECK)
	$(call check_floorplan_passes,$(SLICE)/floorplan.odb,floorplan,$(FLOORPLAN_CHECK)/floorplan.log)
	$(call check_floorplan_passes,$(SLICE)/place.odb,place,$(FLOORPLAN_CHECK)/place.log)

# A copy of the placed DEF with one pin on the wrong edge and one macro turned over must fail
# on exactly those two counts. The turned macro's supply pins also leave the grid, so the grid
# checks may fail with them. Where the ring's bits stand in pairs (SLICE_RING_PINS = middle),
# the copy also parts one pair, which must fail the pin order as a third count.
check-floorplan-fault: $(SLICE)/place.def tests/cases/floorplan_fault.py
	mkdir -p $(FLOORPLAN_CHECK)/fault
	$(PYTHON_EXE) tests/cases/floorplan_fault.py $(SLICE)/place.def $(FLOORPLAN_CHECK)/fault/place.def \
	  > $(FLOORPLAN_CHECK)/fault/changes.log; status=$$?; cat $(FLOORPLAN_CHECK)/fault/changes.log; exit $$status
	$(call check_floorplan,$(FLOORPLAN_CHECK)/fault/place.def,place) > $(FLOORPLAN_CHECK)/fault/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(FLOORPLAN_CHECK)/fault/check.log; \
	  parted=$$(grep -c 'ring pair parted' $(FLOORPLAN_CHECK)/fault/changes.log); \
	  test $$status -ne 0 && grep -q '^FAIL pin sides' $(FLOORPLAN_CHECK)/fault/check.log \
	    && grep -q '^FAIL macro orientation' $(FLOORPLAN_CHECK)/fault/check.log \
	    && { test $$parted -eq 0 || grep -q '^FAIL pin order' $(FLOORPLAN_CHECK)/fault/check.log; } \
	    && test $$(grep '^FAIL ' $(FLOORPLAN_CHECK)/fault/check.log | grep -cv '^FAIL grid V') -eq $$((2 + parted))

# SCAN SHIFT SIMULATION
# The placed netlist keeps its scan ports and runs on the kit's RVT cell models. The flavours
# of a cell share one function, so a run-time copy of the netlist maps LVT and SLVT names onto
# RVT. The expected length and polarity of each chain come from the good netlist, so a broken
# copy is judged against them.
SCAN_SIM := $(CHECKS)/scan
SCAN_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_SOURCES := $(filter %/lb_pkg.sv,$(SLICE_RTL)) rtl/sim/fakeregfile_128x64.sv

.PHONY: scan-sim-slice scan-sim-slice-fault
$(SCAN_SIM)/placed.v: $(SLICE)/place.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(call layout,$(SLICE_CONFIG),$(CHECK_FLOW),run RUN_SCRIPT=$(abspath tests/scan/write_netlist.tcl) \
	  RUN_LOG_NAME_STEM=scan_netlist NETLIST_DB=$(abspath $<) NETLIST_FILE=$(abspath $@)) > $(SCAN_SIM)/netlist.log

$(SCAN_SIM)/netlist.v: $(SCAN_SIM)/placed.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

$(SCAN_SIM)/chains.svh: $(SCAN_SIM)/netlist.v tests/scan/chains.py
	$(PYTHON_EXE) tests/scan/chains.py $< > $@

# $(call scan_files,NETLIST,LIST) writes the file list of a scan simulation.
scan_files = $(if $(SCAN_CELL_MODELS),,$(error no cell models in $(FLOW_HOME))) \
  printf '%s\n' +incdir+$(SCAN_SIM) $(SCAN_CELL_MODELS) $(SCAN_SOURCES) $(1) tests/scan/scan_tb.sv > $(2)

scan-sim-slice: $(SCAN_SIM)/netlist.v $(SCAN_SIM)/chains.svh tests/scan/scan_tb.sv
	$(call scan_files,$(SCAN_SIM)/netlist.v,$(SCAN_SIM)/files.f)
	$(call simulate_gates,$(SCAN_SIM)/files.f,scan_tb) > $(SCAN_SIM)/sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|ERROR)' $(SCAN_SIM)/sim.log; \
	  test $$status -eq 0 && grep -q '^chains: [0-9]* passed, 0 failed$$' $(SCAN_SIM)/sim.log

scan-sim-slice-fault: $(SCAN_SIM)/netlist.v $(SCAN_SIM)/chains.svh tests/scan/scan_tb.sv tests/cases/scan_fault.py
	mkdir -p $(SCAN_SIM)/fault
	$(PYTHON_EXE) tests/cases/scan_fault.py $(SCAN_SIM)/netlist.v $(SCAN_SIM)/fault/netlist.v
	$(call scan_files,$(SCAN_SIM)/fault/netlist.v,$(SCAN_SIM)/fault/files.f)
	$(call simulate_gates,$(SCAN_SIM)/fault/files.f,scan_tb) > $(SCAN_SIM)/fault/sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|ERROR)' $(SCAN_SIM)/fault/sim.log; \
	  test $$status -ne 0 && grep -q '^chains: [0-9]* passed, 1 failed$$' $(SCAN_SIM)/fault/sim.log

# FOUR-STATE CHECK
XCHECK := $(CHECKS)/xcheck
XCHECK_TOP_RTL := $(filter-out $(SLICE_RTL),$(TOP_RTL))
XCHECK_LANE := $(filter %/lb_lane.sv,$(SLICE_RTL))
XCHECK_SOURCES := $(SLICE_RTL) $(XCHECK_TOP_RTL) rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/fakeregfile_128x64.sv \
  tests/xcheck/xcheck_tb.sv

# $(call xcheck_run,LIST,FOLDER) simulates the sources in LIST and keeps the log in FOLDER.
xcheck_run = mkdir -p $(2) && printf '%s\n' $(1) > $(2)/files.f && \
  { $(call simulate,$(2)/files.f,xcheck_tb) > $(2)/sim.log 2>&1; status=$$?; \
    grep -E '^([a-z_]+: |ERROR)' $(2)/sim.log; }

.PHONY: xcheck xcheck-fault
xcheck:
	$(call xcheck_run,$(XCHECK_SOURCES),$(XCHECK)); \
	  test $$status -eq 0 && grep -q '^xcheck: [0-9]* passed, 0 failed$$' $(XCHECK)/sim.log

# The fault removes the reset of a lane's credit count, which must leave desc_ready unknown.
xcheck-fault:
	mkdir -p $(XCHECK)/fault
	sed '/in_flight <= 4.d0;/d' $(XCHECK_LANE) > $(XCHECK)/fault/lb_lane.sv
	! cmp -s $(XCHECK_LANE) $(XCHECK)/fault/lb_lane.sv
	$(call xcheck_run,$(patsubst $(XCHECK_LANE),$(XCHECK)/fault/lb_lane.sv,$(XCHECK_SOURCES)),$(XCHECK)/fault); \
	  test $$status -ne 0 && grep -q '^desc_ready: [0-9]* samples, [1-9][0-9]* unknown$$' $(XCHECK)/fault/sim.log

# ROW LEGALITY OF THE TOP
# OpenROAD's check_placement stops with a range error on the top, whose rows run only in the
# strips and the spine. This check stands in for it: every standard cell on a row, on its site
# grid and turned as its row allows, no two cells overlapping and none over a slice.
ROWS_CHECK := $(CHECKS)/rows

# $(call check_rows,DESIGN,LOG) checks a database or DEF of the top.
check_rows = $(call layout,$(TOP_CONFIG),$(ROWS_CHECK)/flow,run RUN_SCRIPT=$(abspath scripts/check_rows.tcl) \
  RUN_LOG_NAME_STEM=check_rows CHECK_DESIGN=$(abspath $(1))) > $(2) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|check_rows|Error)' $(2)

.PHONY: check-rows check-rows-fault
check-rows: $(TOP)/final.odb scripts/check_rows.tcl
	mkdir -p $(ROWS_CHECK)
	$(call check_rows,$(TOP)/final.odb,$(ROWS_CHECK)/final.log); \
	  test $$status -eq 0 && grep -q '^check_rows: [0-9]* cells on [0-9]* rows, 0 failed$$' $(ROWS_CHECK)/final.log

# A copy of the routed DEF with one cell moved onto another, one moved half a site and one
# moved over a slice must fail on exactly those three counts.
check-rows-fault: $(TOP)/final.def scripts/check_rows.tcl tests/cases/rows_fault.py
	mkdir -p $(ROWS_CHECK)/fault
	$(PYTHON_EXE) tests/cases/rows_fault.py $(TOP)/final.def $(ROWS_CHECK)/fault/final.def
	$(call check_rows,$(ROWS_CHECK)/fault/final.def,$(ROWS_CHECK)/fault/check.log); \
	  test $$status -ne 0 && grep -q '^FAIL on rows ' $(ROWS_CHECK)/fault/check.log \
	    && grep -q '^FAIL on sites ' $(ROWS_CHECK)/fault/check.log \
	    && grep -q '^FAIL overlaps ' $(ROWS_CHECK)/fault/check.log \
	    && test $$(grep -c '^FAIL ' $(ROWS_CHECK)/fault/check.log) -eq 3

# STATIC DROP OVER BOTH LEVELS
# The worst drop of each level, from the sign-off runs of the slice and the top, is added per
# rail and held to the specification's 2%.
IR_SUM := $(CHECKS)/ir
SIGNOFF_REPORTS ?= $(BUILD)/signoff

.PHONY: ir-sum ir-sum-fault
ir-sum: scripts/ir_sum.py
	mkdir -p $(IR_SUM)
	$(PYTHON_EXE) scripts/ir_sum.py $(SIGNOFF_REPORTS)/lb_slice$(STEP)/report.json \
	  $(SIGNOFF_REPORTS)/freeland_lb$(STEP)/report.json > $(IR_SUM)/sum.log; status=$$?; cat $(IR_SUM)/sum.log; \
	  test $$status -eq 0

ir-sum-fault: scripts/ir_sum.py tests/cases/ir_fault.py
	mkdir -p $(IR_SUM)/fault
	$(PYTHON_EXE) tests/cases/ir_fault.py $(SIGNOFF_REPORTS)/freeland_lb$(STEP)/report.json $(IR_SUM)/fault/report.json
	$(PYTHON_EXE) scripts/ir_sum.py $(SIGNOFF_REPORTS)/lb_slice$(STEP)/report.json $(IR_SUM)/fault/report.json \
	  > $(IR_SUM)/fault/sum.log; status=$$?; cat $(IR_SUM)/fault/sum.log; \
	  test $$status -ne 0 && grep -q '^FAIL VDD ' $(IR_SUM)/fault/sum.log && grep -q '^ir_sum: 2 rails, 1 failed$$' $(IR_SUM)/fault/sum.log

# METAL GAPS AT SHORT EDGES
# Sign-off runs signoff/metal_gaps.drc on each level's GDS (decks.own). Here it runs on a small
# planted layout, with a 17 nm gap at a short edge on each of M1, M2 and M3 and an 18 nm one
# beside each, and must mark exactly the three 17 nm gaps.
METAL_GAPS := $(CHECKS)/metal_gaps

.PHONY: check-metal-gaps-fault
check-metal-gaps-fault: signoff/metal_gaps.drc tests/cases/metal_gaps.py
	mkdir -p $(METAL_GAPS)
	$(PYTHON_EXE) tests/cases/metal_gaps.py draw $(METAL_GAPS)/case.gds
	klayout -b -r signoff/metal_gaps.drc -rd input=$(abspath $(METAL_GAPS)/case.gds) -rd top_cell=metal_gaps_case \
	  -rd report=$(abspath $(METAL_GAPS)/case.lyrdb) -rd threads=1 > $(METAL_GAPS)/case.log 2>&1 \
	  || { tail -20 $(METAL_GAPS)/case.log; exit 1; }
	$(PYTHON_EXE) tests/cases/metal_gaps.py judge $(METAL_GAPS)/case.lyrdb
