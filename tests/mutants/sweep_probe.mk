# PROBE OF THE SWEEP'S TABLE CHECK
# Sweep writes must change only the fields that they age. sweep-probe runs, for A0, C0 and D0,
# every testbench run of the stepping's sign-off on its RTL with one fault at a time: in one lane
# of slice 6, one table macro's sweep writes also write bit 1 of field u (u = 0 to 15). It prints,
# for each macro and lane, the fields whose fault some run caught, and fails unless every field of
# both macros is caught on every lane. Every run must pass with no fault, and every run must end
# with a BENCH line.
PROBE := $(BUILD)/sweep_probe
PROBE_JOBS ?= 4
PROBE_MODELS := rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/fakeregfile_128x64.sv

# $(call sweep_probe,STEPPING,DESIGN FILE,BENCH FOLDER,LANE FILE,LANES,PERIOD)
sweep_probe = rm -rf $(PROBE)/$(1) && \
  $(PYTHON_EXE) tests/mutants/sweep_probe.py prepare $(PROBE)/$(1) $(2) $(3) $(4) $(5) $(6) $(PROBE_MODELS) && \
  xargs -P $(PROBE_JOBS) -I{} sh -c '$(call simulate,{}.f,freeland_lb_tb) > {}.log 2>&1' < $(PROBE)/$(1)/jobs.txt; \
  $(PYTHON_EXE) tests/mutants/sweep_probe.py summary $(PROBE)/$(1) $(1) | tee -a $(PROBE)/summary.txt; \
  test $${PIPESTATUS[0]} -eq 0

.PHONY: sweep-probe sweep-probe-fault
sweep-probe: SHELL := /bin/bash
sweep-probe: THREADS := 1
sweep-probe: b0-sources
	rm -f $(PROBE)/summary.txt && mkdir -p $(PROBE)
	status=0; \
	  $(call sweep_probe,a0,design.json,tb,rtl/lb_lane.sv,4,1.176) || status=1; \
	  $(call sweep_probe,c0,designs/freeland_lb_c0.json,$(B0_TB_DIR),c0/rtl/lb_lane.sv,4,1.0) || status=1; \
	  $(call sweep_probe,d0,designs/freeland_lb_d0.json,$(B0_TB_DIR),c0/rtl/lb_lane.sv,3,1.176) || status=1; \
	  exit $$status

# FAULT CASES
# Three copies of D0's probe folder, each changed once, must each fail the summary with its own
# message: the run without a fault caught, a log cut short, and the one run that catches a field
# passing. Run after sweep-probe. visibility may also catch field 9 of that lane, through its
# lookups on every lane after the pass, but never field 3.
PROBE_FAULT := $(PROBE)/fault
probe_fault = rm -rf $(PROBE_FAULT)/$(1) && cp -r $(PROBE)/d0 $(PROBE_FAULT)/$(1) && $(2) && \
  { $(PYTHON_EXE) tests/mutants/sweep_probe.py summary $(PROBE_FAULT)/$(1) d0 > $(PROBE_FAULT)/$(1).txt; \
    status=$$?; grep '^probe:' $(PROBE_FAULT)/$(1).txt; \
    test $$status -eq 1 && grep -q '$(3)' $(PROBE_FAULT)/$(1).txt; }

sweep-probe-fault: SHELL := /bin/bash
sweep-probe-fault:
	test -f $(PROBE)/d0/cases.json
	grep -qx 'd0 macro 1 lane 2: 16 of 16 fields caught .*catching runs: test_sweep 16\(, test_visibility 1\)\?' $(PROBE)/summary.txt
	mkdir -p $(PROBE_FAULT)
	$(call probe_fault,none,cp $(PROBE_FAULT)/none/m1l2u3_test_sweep.log $(PROBE_FAULT)/none/none_test_sweep.log,run test_sweep without a fault: caught)
	$(call probe_fault,short,sed -i '/^BENCH/d' $(PROBE_FAULT)/short/m0l1u5_test_load.log,macro 0 lane 1 field 5 run test_load: no BENCH line)
	$(call probe_fault,missed,cp $(PROBE_FAULT)/missed/none_test_sweep.log $(PROBE_FAULT)/missed/m1l2u3_test_sweep.log,macro 1 lane 2 field 3: caught by no run)
