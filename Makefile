export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3
export TMPDIR := /tmp

BUILD := build
KIT := $(BUILD)/kit
MACRO_LIB := $(KIT)/fakeregfile_128x64.lib
MACRO_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# STEPPINGS
# A0 is built by default. STEPPING=c0 builds the 1 GHz stepping and STEPPING=d0 the three-lane
# stepping with the same rules and scripts, each from its own file lists, constraints and
# settings, into folders of its own. B0 is made from A0's databases by the rules in eco/b0.
STEPPING ?= a0
$(if $(filter a0 c0 d0,$(STEPPING)),,$(error STEPPING must be a0, c0 or d0, not $(STEPPING)))
STEP := $(if $(filter-out a0,$(STEPPING)),_$(STEPPING))

include tools/flow.mk
-include flow/lb_slice/backend.mk
-include flow/freeland_lb/rules.mk

.PHONY: all kit-views synth-slice place-slice equivalence-slice FORCE
.DEFAULT_GOAL := all
all: place-slice equivalence-slice final-slice place-top

# CONTENT STAMPS
# A stamp holds a digest of its stage's inputs and is rewritten only when the digest
# changes, so a stage is redone when an input changes its content, not merely its date.
# Each make writes its own temporary digest, since the continuous-integration target runs
# two makes side by side that both look at the kit's stamp.
%.stamp: FORCE
	@mkdir -p $(@D)
	@next=$@.next.$$$$; sha256sum $(STAMP_INPUTS) > $$next.list || { rm -f $$next.list; exit 1; }; \
	  sha256sum < $$next.list > $$next; rm -f $$next.list; \
	  if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; echo "$@: inputs changed"; fi

# KIT VIEWS
kit-views: $(MACRO_LIB)

$(KIT)/macro_lib.stamp: STAMP_INPUTS = scripts/macro_lib.py $(MACRO_KIT_LIB)
$(MACRO_LIB): $(KIT)/macro_lib.stamp
	$(PYTHON_EXE) scripts/macro_lib.py $(MACRO_KIT_LIB) $@

# SLICE
SLICE_FLOW := $(SLICE)/flow
SLICE_RESULTS := $(call layout_results,$(SLICE_FLOW),lb_slice)
SLICE_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(*json.load(open("designs/lb_slice$(STEP).json"))["files"])')
$(if $(SLICE_RTL),,$(error no RTL files listed in designs/lb_slice$(STEP).json))

synth-slice: $(SLICE)/synth.v
place-slice: $(SLICE)/place.odb $(SLICE)/place.rpt $(SLICE)/place.png

# Synthesis
$(SLICE)/synth.stamp: STAMP_INPUTS = $(SLICE_RTL) $(SLICE_CONSTRAINTS) $(MACRO_LIB) tools/synth.tcl tools/flow.mk
$(SLICE)/synth.stamp: $(MACRO_LIB)
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesize,lb_slice,$(SLICE_SDC),$(SLICE),$(SLICE_RTL))

# Floorplan, power grid and scan flops
# The flow reads the committed constraints where they lie, through a one-line file, so that
# files which they source are found beside them.
$(SLICE)/floorplan.stamp: STAMP_INPUTS = $(SLICE)/synth.v $(SLICE_CONSTRAINTS) $(SLICE_SETTINGS) \
  flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/pdn.tcl flow/scripts/scan.tcl tools/flow.mk
$(SLICE)/floorplan.stamp: $(SLICE)/synth.v
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	rm -rf $(SLICE_FLOW)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SLICE_SDC))" > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout,$(SLICE_CONFIG),$(SLICE_FLOW),do-1_synth do-floorplan)
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE)/floorplan.sdc
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

# Placement: spares, scan chains, global and detailed placement
$(SLICE)/place.stamp: STAMP_INPUTS = $(SLICE)/floorplan.odb $(SLICE)/floorplan.sdc $(SLICE_SETTINGS) \
  flow/scripts/spares.tcl flow/scripts/scan.tcl tools/flow.mk
$(SLICE)/place.stamp: $(SLICE)/floorplan.odb
$(SLICE)/place.odb: $(SLICE)/place.stamp
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE)/floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(call layout,$(SLICE_CONFIG),$(SLICE_FLOW),do-place)
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE)/place.sdc
	cp $(SLICE_RESULTS)/3_place.odb $@

$(SLICE)/place.rpt $(SLICE)/place.def &: $(SLICE)/place.odb flow/scripts/report.tcl
	$(call layout,$(SLICE_CONFIG),$(SLICE_FLOW),run RUN_SCRIPT=$(abspath flow/scripts/report.tcl) \
	  RUN_LOG_NAME_STEM=report_place REPORT_STAGE=3_place REPORT_DEF=$(abspath $(SLICE)/place.def)) > $(SLICE)/place.rpt

$(SLICE)/place.png: $(SLICE)/place.def flow/scripts/picture.tcl
	PICTURE_DEF=$(SLICE)/place.def PICTURE_FILE=$@ $(call picture,flow/scripts/picture.tcl,$(SLICE)/picture.log)

# Equivalence of the placed netlist, with its scan chains, to the RTL
equivalence-slice: $(SLICE)/equivalence.pass

$(SLICE)/equivalence.pass: $(SLICE)/equivalence.stamp
	$(call equivalence,lb_slice,$(SLICE_RTL),$(SLICE)/place.odb,$(SLICE)/stages,$(SLICE)/equivalence)
	grep Verdict $(SLICE)/equivalence/run.log > $@

$(SLICE)/equivalence.stamp: STAMP_INPUTS = $(SLICE)/place.odb $(SLICE_RTL) flow/scripts/write_netlist.tcl tools/flow.mk
$(SLICE)/equivalence.stamp: $(SLICE)/place.odb

include flow/checks.mk
include flow/top_checks.mk
include flow/timing_checks.mk

# B0 STEPPING, MUTANT PROOFS AND THE TESTBENCH TRACE
# B0's rules and checks read A0's folders, so they stand only in a make of A0. C0 and D0 take
# the B0 testbench from the patched sources, and the testbench trace runs from any make.
-include eco/b0/sources.mk
-include tests/trace/trace.mk
ifeq ($(STEPPING),a0)
-include eco/b0/slice.mk
-include eco/b0/top.mk
-include tests/mutants/proof.mk
-include tests/status/status.mk
-include flow/handoff.mk
-include flow/b0_checks.mk
endif

# CONTINUOUS INTEGRATION
# Every landing runs the testbench, its coverage and mutants and the design rules at both
# levels of A0, the design rules and testbench of B0 and C0, and the directed check of the
# slice status register on three steppings. Side by side with these run the slice's flow
# through placement, its equivalence proof and the project's own checks, and then the early
# sign-off of both levels, for A0, C0 and D0, and last the design rules and testbench of D0.
# Sign-off runs write to their own folders. The testbench trace (make bench-trace) reads the
# repository's history and is not part of it.
SIGNOFF := signoff
CI := $(BUILD)/ci$(STEP)
CI_CORES ?= 5

.PHONY: ci ci-function ci-function-d0 ci-flow ci-early
ci: kit-views
	mkdir -p $(CI)
	$(MAKE) --no-print-directory ci-function > $(CI)/function.log 2>&1 & function=$$!; \
	  $(MAKE) --no-print-directory ci-flow ci-early; flow=$$?; \
	  $(MAKE) --no-print-directory STEPPING=c0 ci-flow ci-early; flow_c0=$$?; \
	  $(MAKE) --no-print-directory STEPPING=d0 ci-flow ci-early; flow_d0=$$?; \
	  $(MAKE) --no-print-directory ci-function-d0; function_d0=$$?; \
	  wait $$function; status=$$?; cat $(CI)/function.log; \
	  test $$flow -eq 0 && test $$flow_c0 -eq 0 && test $$flow_d0 -eq 0 && test $$function_d0 -eq 0 \
	    && test $$status -eq 0

# $(call signoff_function,LEVEL) runs the checks that need only the sources.
signoff_function = $(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
  --out $(CI)/$(1) > $(CI)/$(1).log 2>&1

# The B0 configurations read the patched copies of the RTL and the bench, and C0 and D0 read the
# patched bench, so only their sources and bench are checked here.
signoff_function_b0 = $(SIGNOFF) run signoff/$(1).toml --only lock,design,bench -j $(CI_CORES) \
  --out $(CI)/$(1) > $(CI)/$(1).log 2>&1

ci-function: kit-views b0-sources
	mkdir -p $(CI)
	$(call signoff_function,lb_slice) & slice=$$!; \
	  $(call signoff_function,freeland_lb); top=$$?; \
	  wait $$slice; slice=$$?; cat $(CI)/lb_slice.log $(CI)/freeland_lb.log; \
	  $(call signoff_function_b0,lb_slice_b0) & slice_b0=$$!; \
	  $(call signoff_function_b0,freeland_lb_b0); top_b0=$$?; \
	  wait $$slice_b0; slice_b0=$$?; cat $(CI)/lb_slice_b0.log $(CI)/freeland_lb_b0.log; \
	  $(call signoff_function_b0,lb_slice_c0) & slice_c0=$$!; \
	  $(call signoff_function_b0,freeland_lb_c0); top_c0=$$?; \
	  wait $$slice_c0; slice_c0=$$?; cat $(CI)/lb_slice_c0.log $(CI)/freeland_lb_c0.log; \
	  $(MAKE) --no-print-directory status-test status-test-fault; status=$$?; \
	  test $$slice -eq 0 && test $$top -eq 0 && test $$slice_b0 -eq 0 && test $$top_b0 -eq 0 \
	    && test $$slice_c0 -eq 0 && test $$top_c0 -eq 0 && test $$status -eq 0

ci-function-d0: kit-views b0-sources
	mkdir -p $(CI)
	$(call signoff_function_b0,lb_slice_d0) & slice_d0=$$!; \
	  $(call signoff_function_b0,freeland_lb_d0); top_d0=$$?; \
	  wait $$slice_d0; slice_d0=$$?; cat $(CI)/lb_slice_d0.log $(CI)/freeland_lb_d0.log; \
	  test $$slice_d0 -eq 0 && test $$top_d0 -eq 0

ci-flow: place-slice
	$(MAKE) --no-print-directory equivalence-slice
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory scan-sim-slice
	$(MAKE) --no-print-directory scan-sim-slice-fault
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fault
	$(MAKE) --no-print-directory check-metal-gaps-fault

# The top's netlist is synthesized on views of the placed slice, so that CI stops the slice
# at placement.
ci-early: place-slice
	mkdir -p $(CI)
	$(MAKE) --no-print-directory views-slice synth-top SLICE_VIEW_STAGE=place
	$(SIGNOFF) run signoff/lb_slice$(STEP).toml --early $(SLICE)/place.def --out $(CI)/lb_slice_early
	$(SIGNOFF) run signoff/freeland_lb$(STEP).toml --early $(TOP)/synth.v --out $(CI)/freeland_lb_early

# SIGN-OFF
# Both levels of A0 are built to GDS from the committed files first, since C0's top is held to
# A0's routed top. Two streams then run side by side, each signing off one level at a time:
# A0, then B0 made from the routed A0 databases, then the project's own checks of both; and C0
# built to GDS and signed off, then D0 the same way, then the own checks of both. At most two
# sign-off runs share the machine: one run peaked at 7.5 GB in one process (D0's top), and D0's
# two runs side by side, with two builds and the integration's test beside them, at 28 GB of
# the machine's 48 GB. Each stream writes its own log, and every step runs even after a
# failure, so the target fails if any of them did. Pass SIGNOFF_FLAGS=--record to add the runs
# to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := check-floorplan check-floorplan-fault scan-sim-slice scan-sim-slice-fault xcheck xcheck-fault \
  check-rows check-rows-fault ir-sum ir-sum-fault check-top check-top-fault scan-sim-top scan-sim-top-fault \
  flat-timing flat-timing-fault clock-window clock-window-fault check-metal-gaps-fault

# $(call signoff_run,CONFIGURATION) runs one whole sign-off into its own folder.
signoff_run = $(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-a0-b0 signoff-c0-d0 own-checks
signoff: kit-views b0-sources
	$(MAKE) --no-print-directory final-slice views-slice final-top
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory signoff-a0-b0 > $(SIGNOFF_OUT)/a0_b0.log 2>&1 & first=$$!; \
	  $(MAKE) --no-print-directory signoff-c0-d0 > $(SIGNOFF_OUT)/c0_d0.log 2>&1; second=$$?; \
	  wait $$first; first=$$?; \
	  cat $(SIGNOFF_OUT)/a0_b0.log $(SIGNOFF_OUT)/c0_d0.log; \
	  test $$first -eq 0 && test $$second -eq 0

signoff-a0-b0:
	status=0; \
	  $(call signoff_run,lb_slice) || status=1; \
	  $(call signoff_run,freeland_lb) || status=1; \
	  $(MAKE) --no-print-directory b0-slice b0-top || status=1; \
	  $(call signoff_run,lb_slice_b0) || status=1; \
	  $(call signoff_run,freeland_lb_b0) || status=1; \
	  $(MAKE) --no-print-directory -k own-checks own-checks-b0 || status=1; \
	  exit $$status

signoff-c0-d0:
	status=0; \
	  $(MAKE) --no-print-directory STEPPING=c0 final-slice views-slice final-top || status=1; \
	  $(call signoff_run,lb_slice_c0) || status=1; \
	  $(call signoff_run,freeland_lb_c0) || status=1; \
	  $(MAKE) --no-print-directory STEPPING=d0 final-slice views-slice final-top || status=1; \
	  $(call signoff_run,lb_slice_d0) || status=1; \
	  $(call signoff_run,freeland_lb_d0) || status=1; \
	  $(MAKE) --no-print-directory -k STEPPING=c0 own-checks || status=1; \
	  $(MAKE) --no-print-directory -k STEPPING=d0 own-checks || status=1; \
	  exit $$status

own-checks: $(OWN_CHECKS)

# RECORD PICTURES
# Small pictures of the layouts for the run records and the README, drawn from the DEFs, for the
# stepping built (C0's names end in _c0 and D0's in _d0).
IMAGES := runs/images
.PHONY: pictures
pictures: $(SLICE)/route.def $(TOP)/place.def $(TOP)/route.def
	mkdir -p $(IMAGES)
	PICTURE_DEF=$(SLICE)/route.def PICTURE_FILE=$(IMAGES)/lb_slice$(STEP)_route.png PICTURE_RESOLUTION=0.2 \
	  $(call picture,flow/scripts/picture.tcl,$(SLICE)/picture_small.log)
	PICTURE_DEF=$(TOP)/place.def PICTURE_BLOCK_LEF=$(SLICE_LEF) PICTURE_FILE=$(IMAGES)/freeland_lb$(STEP)_place.png \
	  PICTURE_RESOLUTION=0.8 $(call picture,flow/scripts/top_picture.tcl,$(TOP)/picture_small.log)
	PICTURE_DEF=$(TOP)/route.def PICTURE_BLOCK_LEF=$(SLICE_LEF) PICTURE_FILE=$(IMAGES)/freeland_lb$(STEP)_route.png \
	  PICTURE_RESOLUTION=0.8 $(call picture,flow/scripts/top_picture.tcl,$(TOP)/picture_small.log)
