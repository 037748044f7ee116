# TESTBENCH TRACE AGAINST RELEASE 1.2.1
# Every run but sweep must drive the same values in the same cycles, and expect the same
# decisions, as the testbench of release 1.2.1 (commit TRACE_BASE, read from the repository's
# history). bench_trace wraps the testbench and prints every value that it drives into the design
# and reads back in each core cycle, the ring ports in each ring cycle, the expected decisions
# whenever their list changes and the error count. Both testbenches run every test of A0's and
# C0's sign-off runs, C0's with the B0 patch applied to both, and each pair of traces must be
# equal line for line. B0's runs take the same patched testbench as C0's, on B0's RTL at 850 MHz,
# and are listed as c0/b0. The sweep run adds a check after its fourth pass, so its released
# trace, without the closing BENCH PASS, must be the first part of the new one, and the lines
# that follow are counted.
TRACE := $(BUILD)/trace
TRACE_BASE ?= 7a746f4
TRACE_HARNESS := tests/trace/bench_trace.sv
TRACE_COUNTS := tests/trace/trace_counts.py
TRACE_MODELS := rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/fakeregfile_128x64.sv
TRACE_FAULT := $(TRACE)/fault

trace_list = $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("$(1)")); print(*$(2))')
TRACE_A0_RTL := $(call trace_list,design.json,d["files"])
TRACE_C0_RTL := $(call trace_list,designs/freeland_lb_c0.json,d["files"])
TRACE_A0_TESTS := $(call trace_list,design.json,[a.replace(" ", ":") for a in d["bench"]["plusargs"]])
TRACE_C0_TESTS := $(call trace_list,designs/freeland_lb_c0.json,[a.replace(" ", ":") for a in d["bench"]["plusargs"]])
$(if $(and $(TRACE_A0_RTL),$(TRACE_C0_RTL),$(TRACE_A0_TESTS),$(TRACE_C0_TESTS)),,$(error no RTL or runs listed for the testbench trace))

# $(call trace_benches,FOLDER,TB) puts into FOLDER/a0 the testbench TB with A0's model, and into
# FOLDER/c0 both patched as B0, C0 and D0 run them.
trace_benches = rm -rf $(1) && mkdir -p $(1)/a0/tb $(1)/c0/tb && cp $(2) $(1)/a0/tb/freeland_lb_tb.sv && \
  cp tb/lb_ref_model.sv $(1)/a0/tb/ && cp -r $(1)/a0/tb $(1)/c0/ && $(call b0_patch,$(B0_TB_PATCH),$(1)/c0) > $(1)/c0/patch.log

# $(call trace_run,FOLDER,RTL,BENCH,PERIOD,RUN) writes the trace of RUN (plusargs joined by ':') of
# the testbench folder BENCH on RTL into FOLDER. The simulator's own lines are left out.
trace_run = mkdir -p $(1) && \
  printf '%s\n' $(TRACE_MODELS) $(2) $(3)/tb/lb_ref_model.sv $(3)/tb/freeland_lb_tb.sv $(TRACE_HARNESS) \
    $(subst :, ,$(5)) +period_ns=$(4) > $(1)/$(subst :,_,$(subst +,,$(subst =,_,$(5)))).f && \
  $(call simulate,$(1)/$(subst :,_,$(subst +,,$(subst =,_,$(5)))).f,bench_trace) 2>&1 \
    | grep -E '^(C|E|R|F) |^BENCH |^ERROR|^test ' > $(1)/$(subst :,_,$(subst +,,$(subst =,_,$(5)))).trace

# $(call trace_pair,NAME,RTL,PERIOD,RUN) runs RUN on both testbenches, compares the traces and
# prints the summary's lines.
trace_pair = $(call trace_run,$(TRACE)/$(1)/before,$(2),$(TRACE)/before/$(word 1,$(subst /, ,$(1))),$(3),$(4)) && \
  $(call trace_run,$(TRACE)/$(1)/after,$(2),$(TRACE)/after/$(word 1,$(subst /, ,$(1))),$(3),$(4)) && \
  $(call $(if $(filter +test=sweep,$(4)),trace_extends,trace_compare),$(TRACE)/$(1),$(subst :,_,$(subst +,,$(subst =,_,$(4)))),$(1) $(4))

# A pair passes only if both runs reached BENCH PASS and their traces are equal; the summary gives
# the core cycles, the distinct expected decisions, the ring cycles and the start of the
# trace's digest.
trace_compare = grep -qx 'BENCH PASS' $(1)/before/$(2).trace && grep -qx 'BENCH PASS' $(1)/after/$(2).trace && \
  cmp -s $(1)/before/$(2).trace $(1)/after/$(2).trace && \
  printf '%-32s equal: %7d core cycles, %5d expected decisions, %6d ring cycles, sha256 %s\n' '$(3)' \
    $$(grep -c '^C ' $(1)/after/$(2).trace) $$(grep '^E   ' $(1)/after/$(2).trace | sort -u | wc -l) \
    $$(grep -c '^R ' $(1)/after/$(2).trace) $$(sha256sum < $(1)/after/$(2).trace | cut -c1-16) | tee -a $(TRACE)/summary.txt

trace_extends = $(PYTHON_EXE) $(TRACE_COUNTS) extends $(1)/before/$(2).trace $(1)/after/$(2).trace '$(3)' > $(1)/extends.txt; \
  status=$$?; cat $(1)/extends.txt | tee -a $(TRACE)/summary.txt; test $$status -eq 0

.PHONY: bench-trace bench-trace-fault
bench-trace: $(TRACE_HARNESS) $(TRACE_COUNTS) $(B0_SOURCES) $(TRACE_A0_RTL) $(TRACE_C0_RTL)
	rm -rf $(TRACE) && mkdir -p $(TRACE)
	git show $(TRACE_BASE):tb/freeland_lb_tb.sv > $(TRACE)/released_tb.sv
	$(call trace_benches,$(TRACE)/before,$(TRACE)/released_tb.sv)
	$(call trace_benches,$(TRACE)/after,tb/freeland_lb_tb.sv)
	$(foreach r,$(TRACE_A0_TESTS),$(call trace_pair,a0/a0,$(TRACE_A0_RTL),1.176,$(r)) &&) true
	$(foreach r,$(TRACE_C0_TESTS),$(call trace_pair,c0/c0,$(TRACE_C0_RTL),1.0,$(r)) &&) true
	$(foreach r,$(TRACE_C0_TESTS),$(call trace_pair,c0/b0,$(B0_TOP_RTL),1.176,$(r)) &&) true
	test $$(grep -c ' equal: ' $(TRACE)/summary.txt) -eq 33
	test $$(grep -c ' extends the released trace' $(TRACE)/summary.txt) -eq 3

# FAULT CASE
# A copy of the testbench whose sweep checks one lane fewer in its first three passes drives other
# lookups there, so its sweep trace must not extend release 1.2.1's.
bench-trace-fault: $(TRACE_HARNESS) $(TRACE_COUNTS) $(TRACE_A0_RTL)
	rm -rf $(TRACE_FAULT) && mkdir -p $(TRACE_FAULT)
	git show $(TRACE_BASE):tb/freeland_lb_tb.sv > $(TRACE_FAULT)/released_tb.sv
	sed 's/localparam int CHECK_LANES = LANES - 1;/localparam int CHECK_LANES = LANES - 2;/' tb/freeland_lb_tb.sv \
	  > $(TRACE_FAULT)/fault_tb.sv
	! cmp -s tb/freeland_lb_tb.sv $(TRACE_FAULT)/fault_tb.sv
	$(call trace_benches,$(TRACE_FAULT)/before,$(TRACE_FAULT)/released_tb.sv)
	$(call trace_benches,$(TRACE_FAULT)/after,$(TRACE_FAULT)/fault_tb.sv)
	$(call trace_run,$(TRACE_FAULT)/run/before,$(TRACE_A0_RTL),$(TRACE_FAULT)/before/a0,1.176,+test=sweep)
	$(call trace_run,$(TRACE_FAULT)/run/after,$(TRACE_A0_RTL),$(TRACE_FAULT)/after/a0,1.176,+test=sweep)
	grep -qx 'BENCH PASS' $(TRACE_FAULT)/run/before/test_sweep.trace
	grep -qx 'BENCH PASS' $(TRACE_FAULT)/run/after/test_sweep.trace
	$(PYTHON_EXE) $(TRACE_COUNTS) extends $(TRACE_FAULT)/run/before/test_sweep.trace \
	  $(TRACE_FAULT)/run/after/test_sweep.trace 'fault a0 +test=sweep' > $(TRACE_FAULT)/extends.txt; \
	  status=$$?; cat $(TRACE_FAULT)/extends.txt; \
	  test $$status -eq 1 && grep -q 'differs from the released trace at line' $(TRACE_FAULT)/extends.txt
