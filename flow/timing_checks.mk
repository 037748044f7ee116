# FLAT TIMING AND CLOCK WINDOW
# Both scripts time the whole block flat at one corner. The top's routed netlist takes the
# routed slice netlist as the module of its eight instances, and each instance takes the
# slice's own parasitics. The table macro has a typical view only, so both corners read it.
# The slice keeps the one SPEF of the flow's final stage, which serves both corners because
# the kit's extraction rules hold a single RC corner.
TIMING_CHECK := $(CHECKS)/timing
FAST_KIT_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(KIT_LIBS))
FLAT_INPUTS := $(TOP)/final.v $(TOP)/final.rpt $(SLICE)/final.v $(SLICE)/final.spef $(MACRO_LIB)
TOP_SHIFT_SDC := constraints/freeland_lb_shift.sdc

# $(call flat_session,CORNER,SDC,TOP_SPEF,SCRIPT,LOG) runs SCRIPT on the flat block and shows
# its result lines.
flat_session = $(if $(value timing),,$(error no timing command is defined for the layout tool)) \
  CORNER=$(1) TIMING_SDC=$(2) TOP_SPEF=$(3) SLICE_SPEF=$(SLICE)/final.spef \
  TOP_NETLIST=$(TOP)/final.v SLICE_NETLIST=$(SLICE)/final.v \
  TIMING_LIBS="$(if $(filter fast,$(1)),$(FAST_KIT_LIBS),$(KIT_LIBS)) $(MACRO_LIB)" \
  $(call timing,$(4)) > $(5) 2>&1; status=$$?; grep -E '^(flat_timing|clock_window|unannotated|Error)' $(5)

# Checks judged at each corner
FLAT_CHECKS_slow := setup hold
FLAT_CHECKS_fast := hold

# $(call flat_mode,CORNER,MODE) is the environment of a flat timing session in MODE.
flat_mode = TIMING_MODE=$(2) TIMING_CHECKS="$(FLAT_CHECKS_$(1))"

# $(call flat_timing,CORNER,MODE,SDC,TOP_SPEF,LOG)
flat_timing = $(call flat_mode,$(1),$(2)) $(call flat_session,$(1),$(3),$(4),scripts/flat_timing.tcl,$(5))

# $(call flat_passes,CORNER,MODE,LOG) holds if the session ended cleanly and every check of the
# corner has no violating path.
flat_passes = test $$status -eq 0 \
  $(foreach check,$(FLAT_CHECKS_$(1)),&& grep -q '^flat_timing $(1) $(2) $(check) wns_ps [0-9.]* tns_ps [-0-9.]* paths 0$$' $(3)) \
  && grep -q '^flat_timing $(1) $(2) PASS$$' $(3)

# $(call flat_fails,CORNER,MODE,LOG) holds if the session failed every check of the corner on
# negative slack alone, with every loaded net annotated.
flat_fails = test $$status -ne 0 && grep -q '^flat_timing $(1) parasitics .* loaded 0 limit 0$$' $(3) \
  $(foreach check,$(FLAT_CHECKS_$(1)),&& grep -q '^flat_timing $(1) $(2) $(check) wns_ps -[0-9.]* tns_ps -[0-9.]* paths [1-9][0-9]*$$' $(3) \
    && grep -q '^flat_timing $(1) $(2) FAIL: $(check) slack is negative$$' $(3))

# $(call flat_judged,CORNER,MODE,SDC,FOLDER,TEST) runs one session into FOLDER and sets failed
# unless TEST (flat_passes or flat_fails) holds for its log.
flat_judged = $(call flat_timing,$(1),$(2),$(3),$(TOP)/final.$(1).spef,$(4)/flat_$(1)_$(2).log); \
  $(call flat_verdict,$(1),$(2),$(4)/flat_$(1)_$(2).log,$(5))

# $(call flat_verdict,CORNER,MODE,LOG,TEST)
flat_verdict = $(call $(4),$(1),$(2),$(3)) || { failed=1; \
  echo "flat-timing: $(1) $(2) $(if $(filter flat_passes,$(4)),failed,did not fail as it must)"; }

# $(call clock_window,TOP_SPEF,LOG)
clock_window = $(call flat_session,slow,$(TOP_SDC),$(1),scripts/clock_window.tcl,$(2))

# The physical window of clk and its physical skew, in ps, as each stepping's tree is aimed:
# lowest and highest arrival, then the skew. B0 keeps A0's tree and takes A0's figures.
CLOCK_WINDOW_a0 := 510 566 50
CLOCK_WINDOW_c0 := 510 566 50
CLOCK_WINDOW_d0 := 510 555 35
$(if $(word 3,$(CLOCK_WINDOW_$(STEPPING))),,$(error no clock window is set for $(STEPPING)))
export CLOCK_WINDOW_MIN_PS := $(word 1,$(CLOCK_WINDOW_$(STEPPING)))
export CLOCK_WINDOW_MAX_PS := $(word 2,$(CLOCK_WINDOW_$(STEPPING)))
export CLOCK_SKEW_MAX_PS := $(word 3,$(CLOCK_WINDOW_$(STEPPING)))

.PHONY: flat-timing flat-timing-fault clock-window clock-window-fault
flat-timing: $(FLAT_INPUTS) $(TOP_SHIFT_SDC) scripts/flat_timing.tcl
	mkdir -p $(TIMING_CHECK)
	failed=0; \
	  $(call flat_judged,slow,func,$(TOP_SDC),$(TIMING_CHECK),flat_passes); \
	  $(call flat_judged,fast,func,$(TOP_SDC),$(TIMING_CHECK),flat_passes); \
	  $(call flat_judged,slow,shift,$(TOP_SHIFT_SDC),$(TIMING_CHECK),flat_passes); \
	  $(call flat_judged,fast,shift,$(TOP_SHIFT_SDC),$(TIMING_CHECK),flat_passes); \
	  test $$failed -eq 0

clock-window: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_window.tcl flow/scripts/clock_arrival.tcl
	mkdir -p $(TIMING_CHECK)
	$(call clock_window,$(TOP)/final.slow.spef,$(TIMING_CHECK)/clock_window.log); \
	  test $$status -eq 0 && grep -q '^clock_window PASS$$' $(TIMING_CHECK)/clock_window.log

# The functional constraints are copied with the core clock cut by about 7% (A0 at 1,100 ps in
# place of 1,176 ps, C0 at 900 ps in place of 1,000 ps), which must leave negative setup slack at
# the slow corner while every net stays annotated. D0 is cut to 1,000 ps, about 15%, because its
# flat setup slack at 1,176 ps is near 100 ps, so a cut to 1,100 ps would still pass. Both copies of
# the constraints then raise the hold uncertainty to 200 ps, far above any flat hold slack, and
# the shift copy also sets the setup uncertainty to the whole shift period, so that every check
# of both modes must fail at both corners.
FLAT_FAULT_PERIOD_a0 := 1100
FLAT_FAULT_PERIOD_c0 := 900
FLAT_FAULT_PERIOD_d0 := 1000
FLAT_FAULT_PERIOD := $(FLAT_FAULT_PERIOD_$(STEPPING))
$(if $(FLAT_FAULT_PERIOD),,$(error no fault period is set for $(STEPPING)))
FLAT_FAULT_HOLD_PS := 200
FLAT_FAULT := $(TIMING_CHECK)/fault
FLAT_FAULT_SDC := $(FLAT_FAULT)/$(notdir $(TOP_SDC))
FLAT_FAULT_SHIFT_SDC := $(FLAT_FAULT)/$(notdir $(TOP_SHIFT_SDC))

flat-timing-fault: $(FLAT_INPUTS) $(TOP_SHIFT_SDC) scripts/flat_timing.tcl
	mkdir -p $(FLAT_FAULT)
	cp constraints/lb_common.sdc $(FLAT_FAULT)/
	sed 's/^set core_period [0-9]*$$/set core_period $(FLAT_FAULT_PERIOD)/' $(TOP_SDC) > $(FLAT_FAULT_SDC)
	! cmp -s $(TOP_SDC) $(FLAT_FAULT_SDC)
	echo 'set_clock_uncertainty -hold $(FLAT_FAULT_HOLD_PS) [all_clocks]' >> $(FLAT_FAULT_SDC)
	cp $(TOP_SHIFT_SDC) $(FLAT_FAULT_SHIFT_SDC)
	echo 'set_clock_uncertainty -setup $$shift_period [all_clocks]' >> $(FLAT_FAULT_SHIFT_SDC)
	echo 'set_clock_uncertainty -hold $(FLAT_FAULT_HOLD_PS) [all_clocks]' >> $(FLAT_FAULT_SHIFT_SDC)
	failed=0; \
	  $(call flat_judged,slow,func,$(FLAT_FAULT_SDC),$(FLAT_FAULT),flat_fails); \
	  $(call flat_judged,fast,func,$(FLAT_FAULT_SDC),$(FLAT_FAULT),flat_fails); \
	  $(call flat_judged,slow,shift,$(FLAT_FAULT_SHIFT_SDC),$(FLAT_FAULT),flat_fails); \
	  $(call flat_judged,fast,shift,$(FLAT_FAULT_SHIFT_SDC),$(FLAT_FAULT),flat_fails); \
	  test $$failed -eq 0

# The top's parasitics are copied with thirty times the capacitance on the clock net of the
# first column (slices 0 and 4), once for each clock, which must put their flops late of the
# window for clk and over the late cap for ring_clk.
CLOCK_FAULT_FACTOR := 30

# $(call clock_fault_spef,NET,SPEF) scales the capacitance of one net of the top's parasitics.
clock_fault_spef = awk -v net=$(1) -v factor=$(CLOCK_FAULT_FACTOR) ' \
	  $$1 == "*NAME_MAP" { names = 1 } \
	  names && $$2 == net { id = $$1 } \
	  $$1 == "*D_NET" { names = 0; inside = ($$2 == id); if (inside) $$3 *= factor } \
	  inside && $$1 == "*CAP" { caps = 1; print; next } \
	  caps && /^\*/ { caps = 0 } \
	  caps { $$NF *= factor } \
	  $$1 == "*END" { inside = 0 } \
	  { print }' $(TOP)/final.slow.spef > $(2) && ! cmp -s $(TOP)/final.slow.spef $(2)

clock-window-fault: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_window.tcl flow/scripts/clock_arrival.tcl
	mkdir -p $(TIMING_CHECK)/fault
	$(call clock_fault_spef,clk_column0,$(TIMING_CHECK)/fault/final.slow.spef)
	$(call clock_window,$(TIMING_CHECK)/fault/final.slow.spef,$(TIMING_CHECK)/fault/clock_window.log); \
	  test $$status -ne 0 && grep -q \
	    '^clock_window clk physical_outside_$(CLOCK_WINDOW_MIN_PS)_$(CLOCK_WINDOW_MAX_PS) [1-9][0-9]* limit 0 margin -[1-9][0-9]* FAIL$$' \
	    $(TIMING_CHECK)/fault/clock_window.log \
	    && grep -q '^clock_window FAIL' $(TIMING_CHECK)/fault/clock_window.log
	$(call clock_fault_spef,ring_clk_column0,$(TIMING_CHECK)/fault/final.ring.slow.spef)
	$(call clock_window,$(TIMING_CHECK)/fault/final.ring.slow.spef,$(TIMING_CHECK)/fault/clock_window_ring.log); \
	  test $$status -ne 0 && grep -q '^clock_window ring_clk late_max_ps [0-9.]* limit 595 margin -[0-9.]* FAIL$$' \
	    $(TIMING_CHECK)/fault/clock_window_ring.log \
	    && grep -q '^clock_window FAIL' $(TIMING_CHECK)/fault/clock_window_ring.log
