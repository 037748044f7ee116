# FLAT TIMING AND CLOCK WINDOW
# Both scripts time the whole block flat at one corner. The top's routed netlist takes the
# routed slice netlist as the module of its eight instances, and each instance takes the
# slice's own parasitics. The table macro has a typical view only, so both corners read it.
TIMING_CHECK := $(CHECKS)/timing
FAST_KIT_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(KIT_LIBS))
FLAT_INPUTS := $(TOP)/final.v $(TOP)/final.rpt $(SLICE)/final.v $(SLICE)/final.spef $(MACRO_LIB)

# $(call flat_session,CORNER,SDC,TOP_SPEF,SCRIPT,LOG) runs SCRIPT on the flat block and shows
# its result lines.
flat_session = $(if $(value timing),,$(error no timing command is defined for the layout tool)) \
  CORNER=$(1) TIMING_SDC=$(2) TOP_SPEF=$(3) SLICE_SPEF=$(SLICE)/final.spef \
  TOP_NETLIST=$(TOP)/final.v SLICE_NETLIST=$(SLICE)/final.v \
  TIMING_LIBS="$(if $(filter fast,$(1)),$(FAST_KIT_LIBS),$(KIT_LIBS)) $(MACRO_LIB)" \
  $(call timing,$(4)) > $(5) 2>&1; status=$$?; grep -E '^(flat_timing|clock_window|unannotated|Error)' $(5)

# $(call flat_timing,CORNER,SDC,TOP_SPEF,LOG)
flat_timing = $(call flat_session,$(1),$(2),$(3),scripts/flat_timing.tcl,$(4))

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
flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(TIMING_CHECK)
	$(call flat_timing,slow,$(TOP_SDC),$(TOP)/final.slow.spef,$(TIMING_CHECK)/flat_slow.log); \
	  test $$status -eq 0 && grep -q '^flat_timing slow setup wns_ps [0-9.]* tns_ps [-0-9.]* paths 0$$' \
	    $(TIMING_CHECK)/flat_slow.log
	$(call flat_timing,fast,$(TOP_SDC),$(TOP)/final.fast.spef,$(TIMING_CHECK)/flat_fast.log); \
	  test $$status -eq 0 && grep -q '^flat_timing fast hold wns_ps [0-9.]* tns_ps [-0-9.]* paths 0$$' \
	    $(TIMING_CHECK)/flat_fast.log

clock-window: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_window.tcl flow/scripts/clock_arrival.tcl
	mkdir -p $(TIMING_CHECK)
	$(call clock_window,$(TOP)/final.slow.spef,$(TIMING_CHECK)/clock_window.log); \
	  test $$status -eq 0 && grep -q '^clock_window PASS$$' $(TIMING_CHECK)/clock_window.log

# The constraints are copied with the core clock cut by about 7% (A0 at 1,100 ps in place of
# 1,176 ps, C0 at 900 ps in place of 1,000 ps), which must leave negative setup slack at the
# slow corner while every net stays annotated. D0 is cut to 1,000 ps, about 15%, because its
# flat setup slack at 1,176 ps is over 100 ps and a cut to 1,100 ps still passed.
FLAT_FAULT_PERIOD_a0 := 1100
FLAT_FAULT_PERIOD_c0 := 900
FLAT_FAULT_PERIOD_d0 := 1000
FLAT_FAULT_PERIOD := $(FLAT_FAULT_PERIOD_$(STEPPING))
$(if $(FLAT_FAULT_PERIOD),,$(error no fault period is set for $(STEPPING)))
FLAT_FAULT_SDC := $(TIMING_CHECK)/fault/$(notdir $(TOP_SDC))

flat-timing-fault: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(TIMING_CHECK)/fault
	cp constraints/lb_common.sdc $(TIMING_CHECK)/fault/
	sed 's/^set core_period [0-9]*$$/set core_period $(FLAT_FAULT_PERIOD)/' $(TOP_SDC) > $(FLAT_FAULT_SDC)
	! cmp -s $(TOP_SDC) $(FLAT_FAULT_SDC)
	$(call flat_timing,slow,$(FLAT_FAULT_SDC),$(TOP)/final.slow.spef, \
	  $(TIMING_CHECK)/fault/flat_slow.log); \
	  test $$status -ne 0 && grep -q '^flat_timing slow parasitics .* loaded 0 limit 0$$' $(TIMING_CHECK)/fault/flat_slow.log \
	    && grep -q '^flat_timing slow setup wns_ps -[0-9.]* tns_ps -[0-9.]* paths [1-9][0-9]*$$' \
	      $(TIMING_CHECK)/fault/flat_slow.log \
	    && grep -q '^flat_timing FAIL: setup slack is negative$$' $(TIMING_CHECK)/fault/flat_slow.log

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
