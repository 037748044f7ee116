# TESTBENCH TRACE AGAINST RELEASE 1.2.2
# Every run whose cases do not plan sweep visits must drive the same values in the same cycles,
# and expect the same decisions, as the testbench of release 1.2.2 (commit TRACE_BASE, read from
# the repository's history). bench_trace wraps the testbench and prints every value that it
# drives into the design and reads back in each core cycle, the ring ports in each ring cycle,
# the expected decisions whenever their list changes and the error count. Both testbenches run
# every test of A0's and C0's sign-off runs on the current RTL and reference model, C0's with the
# B0 patch applied to both, and each pair of traces must be equal line for line. B0's runs take
# the same patched testbench as C0's, on B0's RTL at 850 MHz, and are listed as c0/b0.
# The runs of TRACE_CHANGED plan their cycles around the sweeper's visits. The visit windows and
# the first pass after a reset have moved since the release, so the released testbench fails
# visibility, sweep and collide, and core_reset now ends with a case on the first pass after a
# core reset, which the released testbench does not have. They run on the current testbench
# alone, must pass, and have their lines counted.
TRACE := $(BUILD)/trace
TRACE_BASE ?= 47ad079
TRACE_CHANGED := +test=visibility +test=sweep +test=collide +test=core_reset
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

# $(call trace_pair,NAME,RTL,PERIOD,RUN) runs RUN on both testbenches, or on the current one alone
# for a run of TRACE_CHANGED, and prints the summary's line.
trace_pair = $(if $(filter $(4),$(TRACE_CHANGED)),$(call trace_alone,$(1),$(2),$(3),$(4)), \
  $(call trace_run,$(TRACE)/$(1)/before,$(2),$(TRACE)/before/$(word 1,$(subst /, ,$(1))),$(3),$(4)) && \
  $(call trace_run,$(TRACE)/$(1)/after,$(2),$(TRACE)/after/$(word 1,$(subst /, ,$(1))),$(3),$(4)) && \
  $(call trace_compare,$(TRACE)/$(1),$(subst :,_,$(subst +,,$(subst =,_,$(4)))),$(1) $(4)))

# A pair passes only if both runs reached BENCH PASS and their traces are equal; the summary gives
# the core cycles, the distinct expected decisions, the ring cycles and the start of the
# trace's digest.
trace_compare = grep -qx 'BENCH PASS' $(1)/before/$(2).trace && grep -qx 'BENCH PASS' $(1)/after/$(2).trace && \
  cmp -s $(1)/before/$(2).trace $(1)/after/$(2).trace && \
  printf '%-32s equal: %7d core cycles, %5d expected decisions, %6d ring cycles, sha256 %s\n' '$(3)' \
    $$(grep -c '^C ' $(1)/after/$(2).trace) $$(grep '^E   ' $(1)/after/$(2).trace | sort -u | wc -l) \
    $$(grep -c '^R ' $(1)/after/$(2).trace) $$(sha256sum < $(1)/after/$(2).trace | cut -c1-16) | tee -a $(TRACE)/summary.txt

# $(call trace_alone,NAME,RTL,PERIOD,RUN) runs RUN on the current testbench, which must pass, and
# counts its trace.
trace_alone = $(call trace_run,$(TRACE)/$(1)/after,$(2),$(TRACE)/after/$(word 1,$(subst /, ,$(1))),$(3),$(4)) && \
  grep -qx 'BENCH PASS' $(TRACE)/$(1)/after/$(subst :,_,$(subst +,,$(subst =,_,$(4)))).trace && \
  $(PYTHON_EXE) $(TRACE_COUNTS) counts $(TRACE)/$(1)/after/$(subst :,_,$(subst +,,$(subst =,_,$(4)))).trace \
    | sed 's|^$(TRACE)/$(1)/after/[^ ]* |$(1) $(4) changed, not compared: |' | tee -a $(TRACE)/summary.txt

.PHONY: bench-trace bench-trace-fault
bench-trace: $(TRACE_HARNESS) $(TRACE_COUNTS) $(B0_SOURCES) $(TRACE_A0_RTL) $(TRACE_C0_RTL)
	rm -rf $(TRACE) && mkdir -p $(TRACE)
	git show $(TRACE_BASE):tb/freeland_lb_tb.sv > $(TRACE)/released_tb.sv
	$(call trace_benches,$(TRACE)/before,$(TRACE)/released_tb.sv)
	$(call trace_benches,$(TRACE)/after,tb/freeland_lb_tb.sv)
	$(foreach r,$(TRACE_A0_TESTS),$(call trace_pair,a0/a0,$(TRACE_A0_RTL),1.176,$(r)) &&) true
	$(foreach r,$(TRACE_C0_TESTS),$(call trace_pair,c0/c0,$(TRACE_C0_RTL),1.0,$(r)) &&) true
	$(foreach r,$(TRACE_C0_TESTS),$(call trace_pair,c0/b0,$(B0_TOP_RTL),1.176,$(r)) &&) true
	test $$(grep -c ' equal: ' $(TRACE)/summary.txt) -eq 24
	test $$(grep -c ' changed, not compared: ' $(TRACE)/summary.txt) -eq 12

# FAULT CASE
# A copy of the testbench whose load run presets its leaf to another metric drives other values
# there, so the comparison of that run's pair must fail. Run after bench-trace.
bench-trace-fault: $(TRACE_HARNESS) $(TRACE_A0_RTL)
	rm -rf $(TRACE_FAULT) && mkdir -p $(TRACE_FAULT)
	git show $(TRACE_BASE):tb/freeland_lb_tb.sv > $(TRACE_FAULT)/released_tb.sv
	sed 's/^    preset_leaf(leaf, 4, 9, 0);$$/    preset_leaf(leaf, 5, 9, 0);/' tb/freeland_lb_tb.sv > $(TRACE_FAULT)/fault_tb.sv
	! cmp -s tb/freeland_lb_tb.sv $(TRACE_FAULT)/fault_tb.sv
	$(call trace_benches,$(TRACE_FAULT)/before,$(TRACE_FAULT)/released_tb.sv)
	$(call trace_benches,$(TRACE_FAULT)/after,$(TRACE_FAULT)/fault_tb.sv)
	$(call trace_run,$(TRACE_FAULT)/a0/before,$(TRACE_A0_RTL),$(TRACE_FAULT)/before/a0,1.176,+test=load)
	$(call trace_run,$(TRACE_FAULT)/a0/after,$(TRACE_A0_RTL),$(TRACE_FAULT)/after/a0,1.176,+test=load)
	grep -qx 'BENCH PASS' $(TRACE_FAULT)/a0/before/test_load.trace
	grep -qx 'BENCH PASS' $(TRACE_FAULT)/a0/after/test_load.trace
	! ( $(call trace_compare,$(TRACE_FAULT)/a0,test_load,fault a0 +test=load) )
	cmp $(TRACE_FAULT)/a0/before/test_load.trace $(TRACE_FAULT)/a0/after/test_load.trace | tee $(TRACE_FAULT)/differs.txt; \
	  grep -q ' differ: ' $(TRACE_FAULT)/differs.txt
