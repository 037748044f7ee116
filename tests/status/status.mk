# SLICE STATUS CHECK
# A slice alone, driven at its ports, reads SLICE_STATUS through its own ring node during
# initialization, before, in and after a sweep pass. The RTL of each stepping runs at both clock
# periods, 1.176 ns and 1 ns, so that no read depends on the ratio of the core and ring clocks.
STATUS := $(BUILD)/status
STATUS_TB := tests/status/status_tb.sv
STATUS_MODELS := rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/fakeregfile_128x64.sv
STATUS_PATCH := tests/status/mutant8.patch
STATUS_FAULT := $(STATUS)/fault

status_rtl = $(shell $(PYTHON_EXE) -c 'import json; print(*json.load(open("$(1)"))["files"])')
STATUS_A0_RTL := $(call status_rtl,designs/lb_slice.json)
STATUS_C0_RTL := $(call status_rtl,designs/lb_slice_c0.json)
$(if $(and $(STATUS_A0_RTL),$(STATUS_C0_RTL)),,$(error no RTL files listed for the status check))

# $(call status_run,NAME,SOURCES,PERIOD) simulates the check on SOURCES with clk at PERIOD ns and
# keeps its file list and log in a folder of its own.
status_run = mkdir -p $(STATUS)/$(1) && \
  printf '%s\n' $(STATUS_MODELS) $(2) $(STATUS_TB) +period_ns=$(3) > $(STATUS)/$(1)/files.f && \
  $(call simulate,$(STATUS)/$(1)/files.f,status_tb) > $(STATUS)/$(1)/sim.log 2>&1; \
  status=$$?; grep -E '^(status|ERROR)' $(STATUS)/$(1)/sim.log | sed 's%^%$(1): %'

status_pass = test $$status -eq 0 && grep -q '^status: 6 passed, 0 failed$$' $(STATUS)/$(1)/sim.log

.PHONY: status-test status-test-fault
status-test: $(STATUS_TB) $(STATUS_A0_RTL) $(B0_SLICE_RTL) $(STATUS_C0_RTL)
	$(call status_run,a0_1176,$(STATUS_A0_RTL),1.176); $(call status_pass,a0_1176)
	$(call status_run,a0_1000,$(STATUS_A0_RTL),1.0); $(call status_pass,a0_1000)
	$(call status_run,b0_1176,$(B0_SLICE_RTL),1.176); $(call status_pass,b0_1176)
	$(call status_run,b0_1000,$(B0_SLICE_RTL),1.0); $(call status_pass,b0_1000)
	$(call status_run,c0_1176,$(STATUS_C0_RTL),1.176); $(call status_pass,c0_1176)
	$(call status_run,c0_1000,$(STATUS_C0_RTL),1.0); $(call status_pass,c0_1000)

# Mutant 8 of the slice's sign-off keeps the case item of SLICE_STATUS from ever matching, so every
# read of it gives 0. It survives the locked testbench on C0. On a patched copy of the C0 sources
# the reads during initialization and in the pass must fail and the three idle reads must pass.
status_fault = test $$status -ne 0 && grep -q '^status: 3 passed, 3 failed$$' $(STATUS)/$(1)/sim.log \
  && ! grep -q 'bench:' $(STATUS)/$(1)/sim.log

status-test-fault: $(STATUS_TB) $(STATUS_PATCH) $(STATUS_C0_RTL)
	rm -rf $(STATUS_FAULT)
	mkdir -p $(STATUS_FAULT)/c0
	cp -r rtl $(STATUS_FAULT)/rtl
	cp -r c0/rtl $(STATUS_FAULT)/c0/rtl
	grep -q '^@@ ' $(STATUS_PATCH)
	patch -s -p1 -d $(STATUS_FAULT) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(STATUS_PATCH)) < /dev/null
	! cmp -s rtl/lb_slice_regs.sv $(STATUS_FAULT)/rtl/lb_slice_regs.sv
	$(call status_run,fault/c0_1000,$(addprefix $(STATUS_FAULT)/,$(STATUS_C0_RTL)),1.0); \
	  $(call status_fault,fault/c0_1000)
	$(call status_run,fault/c0_1176,$(addprefix $(STATUS_FAULT)/,$(STATUS_C0_RTL)),1.176); \
	  $(call status_fault,fault/c0_1176)
