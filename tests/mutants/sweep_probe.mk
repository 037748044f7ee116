# PROBE OF THE SWEEP'S TABLE CHECK
# Sweep writes must change only the fields that they age. sweep-probe runs, for A0, C0 and D0,
# every testbench run of the stepping's sign-off on its RTL with one fault at a time: in one lane
# of slice 6, the second table macro's sweep writes also write bit 1 of field u (u = 0 to 15).
# It prints, for each lane, the fields whose fault some run caught. Every run must pass with no
# fault, and every run must end with a BENCH line. It is a measurement of the testbench, not a
# gate: the target passes whatever the counts are.
PROBE := $(BUILD)/sweep_probe
PROBE_JOBS ?= 4
PROBE_MODELS := rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/fakeregfile_128x64.sv

# $(call sweep_probe,STEPPING,DESIGN FILE,BENCH FOLDER,LANE FILE,LANES,PERIOD)
sweep_probe = rm -rf $(PROBE)/$(1) && \
  $(PYTHON_EXE) tests/mutants/sweep_probe.py prepare $(PROBE)/$(1) $(2) $(3) $(4) $(5) $(6) $(PROBE_MODELS) && \
  xargs -P $(PROBE_JOBS) -I{} sh -c '$(call simulate,{}.f,freeland_lb_tb) > {}.log 2>&1' < $(PROBE)/$(1)/jobs.txt; \
  $(PYTHON_EXE) tests/mutants/sweep_probe.py summary $(PROBE)/$(1) $(1) | tee -a $(PROBE)/summary.txt; \
  test $${PIPESTATUS[0]} -eq 0

.PHONY: sweep-probe
sweep-probe: SHELL := /bin/bash
sweep-probe: THREADS := 1
sweep-probe: b0-sources
	rm -f $(PROBE)/summary.txt && mkdir -p $(PROBE)
	$(call sweep_probe,a0,design.json,tb,rtl/lb_lane.sv,4,1.176)
	$(call sweep_probe,c0,designs/freeland_lb_c0.json,$(B0_TB_DIR),c0/rtl/lb_lane.sv,4,1.0)
	$(call sweep_probe,d0,designs/freeland_lb_d0.json,$(B0_TB_DIR),c0/rtl/lb_lane.sv,3,1.176)
