# LANE FOLD CHECK
# The locked testbench names lane 3 in some directed lookups of its visibility and collide runs,
# and at three lanes those lookups are never driven. This check runs both on D0's RTL with a
# copy of the B0 testbench in which every literal lane of a directed lookup is taken modulo
# LANES. It stands beside the locked runs, which stay as they are.
LANES_CHECK := $(BUILD)/lanes_d0
LANES_FOLD := tests/lanes/fold_lanes.py
LANES_MODELS := rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/fakeregfile_128x64.sv
LANES_FAULT := $(LANES_CHECK)/fault

lanes_list = $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("$(1)")); print(*$(2))')
LANES_RTL := $(call lanes_list,designs/freeland_lb_d0.json,d["files"])
LANES_BENCH := $(call lanes_list,designs/freeland_lb_d0.json,d["bench"]["files"])
LANES_TB := $(filter %/freeland_lb_tb.sv,$(LANES_BENCH))
LANES_MODEL := $(filter-out %/freeland_lb_tb.sv,$(LANES_BENCH))
$(if $(and $(LANES_RTL),$(LANES_TB),$(LANES_MODEL)),,$(error no RTL or testbench listed for the lane fold check))
$(if $(B0_SOURCES),,$(error the lane fold check needs the B0 sources rules))

# $(call lanes_fold,FOLDER,EXPRESSION) writes the folded testbench into FOLDER.
lanes_fold = rm -rf $(1) && mkdir -p $(1) && \
  $(PYTHON_EXE) $(LANES_FOLD) --fold '$(2)' $(LANES_TB) $(1)/freeland_lb_tb.sv > $(1)/fold.log

# $(call lanes_run,NAME,RTL,BENCH,TEST) runs one test of the testbench BENCH on RTL and keeps its
# file list and log in a folder of its own. The testbench reports with BENCH PASS or BENCH FAIL
# and the simulator exits 0 on both, so the log decides.
lanes_run = mkdir -p $(LANES_CHECK)/$(1) && \
  printf '%s\n' $(LANES_MODELS) $(2) $(LANES_MODEL) $(3) +test=$(4) > $(LANES_CHECK)/$(1)/files.f && \
  $(call simulate,$(LANES_CHECK)/$(1)/files.f,freeland_lb_tb) > $(LANES_CHECK)/$(1)/sim.log 2>&1; \
  status=$$?; grep -E '^(ERROR|BENCH)' $(LANES_CHECK)/$(1)/sim.log | head -6 | sed 's%^%$(1): %'

lanes_pass = test $$status -eq 0 && grep -qx 'BENCH PASS' $(LANES_CHECK)/$(1)/sim.log \
  && ! grep -q -e 'BENCH FAIL' -e 'ERROR' $(LANES_CHECK)/$(1)/sim.log

# A fault counts only if the run reached the testbench's verdict and failed for the named reason.
lanes_fault = grep -qx 'BENCH FAIL' $(LANES_CHECK)/$(1)/sim.log && grep -qF '$(2)' $(LANES_CHECK)/$(1)/sim.log

.PHONY: lane-fold-test lane-fold-test-fault
lane-fold-test: $(LANES_FOLD) $(B0_SOURCES) $(LANES_RTL)
	$(call lanes_fold,$(LANES_CHECK)/fold,{lane} % LANES)
	grep -q -- '-> 3 % LANES$$' $(LANES_CHECK)/fold/fold.log
	$(call lanes_run,visibility,$(LANES_RTL),$(LANES_CHECK)/fold/freeland_lb_tb.sv,visibility); \
	  $(call lanes_pass,visibility)
	$(call lanes_run,collide,$(LANES_RTL),$(LANES_CHECK)/fold/freeland_lb_tb.sv,collide); \
	  $(call lanes_pass,collide)

# FAULT CASES
# The update bypass of every lane is turned off in a copy of the RTL, so a lookup whose table read
# meets the update's write returns the old row, and the folded visibility run must fail there.
# Lanes 0 to 3 folded in pairs put two directed lookups of the collide run on one lane and cycle,
# and the unfolded copy drives lane 3, so the copy's own guard must stop both.
lane-fold-test-fault: $(LANES_FOLD) $(B0_SOURCES) $(LANES_RTL)
	rm -rf $(LANES_FAULT)
	mkdir -p $(LANES_FAULT)/c0 $(LANES_FAULT)/d0
	cp -r rtl $(LANES_FAULT)/rtl
	cp -r c0/rtl $(LANES_FAULT)/c0/rtl
	cp -r d0/rtl $(LANES_FAULT)/d0/rtl
	sed -i "s/bypass.valid = collision;/bypass.valid = 1'b0;/" $(LANES_FAULT)/c0/rtl/lb_lane.sv
	! cmp -s c0/rtl/lb_lane.sv $(LANES_FAULT)/c0/rtl/lb_lane.sv
	$(call lanes_fold,$(LANES_FAULT)/fold,{lane} % LANES)
	$(call lanes_run,fault/bypass,$(addprefix $(LANES_FAULT)/,$(LANES_RTL)),$(LANES_FAULT)/fold/freeland_lb_tb.sv,visibility); \
	  $(call lanes_fault,fault/bypass,lookup one cycle after the update: pipeline)
	$(call lanes_fold,$(LANES_FAULT)/pairs,{lane} / 2)
	$(call lanes_run,fault/pairs,$(LANES_RTL),$(LANES_FAULT)/pairs/freeland_lb_tb.sv,collide); \
	  $(call lanes_fault,fault/pairs,lane fold: two directed lookups on pipeline 2 lane 0 in cycle)
	$(call lanes_fold,$(LANES_FAULT)/unfolded,{lane})
	$(call lanes_run,fault/unfolded,$(LANES_RTL),$(LANES_FAULT)/unfolded/freeland_lb_tb.sv,visibility); \
	  $(call lanes_fault,fault/unfolded,lane fold: directed lookup on pipeline 0 lane 3 of 3)
