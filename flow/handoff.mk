# HAND-OFF VIEWS
# Each stepping's views of both levels are packed from the finished databases into
# $(HANDOFF)/STEPPING/LEVEL. The databases are named by their absolute paths, which no rule of
# the flow makes, so packing never starts a flow stage and never redoes a signed-off layout.
# Build them first (final-slice and final-top for A0, the B0 stepping's own targets for B0).
HANDOFF := $(BUILD)/handoff
HANDOFF_STEPPINGS := a0 b0
HANDOFF_LEVELS := lb_slice freeland_lb
HANDOFF_CORNERS := slow typical fast
HANDOFF_FILES := final.odb final.sdc final.def final.v final.gds

handoff_suffix_slow := ss
handoff_suffix_typical := tt
handoff_suffix_fast := ff

handoff_config_lb_slice := flow/lb_slice/config.mk
handoff_config_freeland_lb := flow/freeland_lb/config.mk
handoff_report_lb_slice := flow/scripts/stage_report.tcl
handoff_report_freeland_lb := flow/scripts/top_stage_report.tcl
handoff_layout_lb_slice := layout of the slice, the table macros as empty cells
handoff_layout_freeland_lb := layout of the block with the eight slices merged, the table macros as empty cells

# $(call handoff_source,STEPPING,LEVEL) is the folder that holds the level's finished database.
handoff_source = $(abspath $(BUILD))/$(2)$(if $(filter b0,$(1)),_b0)

# $(call handoff_folder,STEPPING,LEVEL)
handoff_folder = $(HANDOFF)/$(1)/$(2)

# $(call handoff_views,STEPPING,LEVEL) lists the files of one folder, the notes and sums aside.
handoff_views = $(addprefix $(call handoff_folder,$(1),$(2))/, \
  $(2).gds $(2).lef $(2).v $(2)_func.sdc $(2)_shift.sdc lb_common.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(handoff_suffix_$(corner)).lib $(2)_$(handoff_suffix_$(corner)).spef))

# The top reads each slice from the slice's views of the same stepping, written just before.
# $(call handoff_blocks,STEPPING,LEVEL,CORNER) gives the top's sessions the slice's model and
# final report of that corner.
handoff_blocks = $(if $(filter freeland_lb,$(2)),SLICE_VIEWS=$(abspath $(call handoff_folder,$(1),lb_slice)) \
  ADDITIONAL_LIBS=$(abspath $(call handoff_folder,$(1),lb_slice)/lb_slice_$(handoff_suffix_$(3)).lib) \
  REPORT_SLICE_REPORTS=$(abspath $(call handoff_folder,$(1),lb_slice)/work/final))
handoff_block_inputs = $(if $(filter freeland_lb,$(2)),$(addprefix $(call handoff_folder,$(1),lb_slice)/, \
  lb_slice.lef lb_slice_$(handoff_suffix_$(3)).lib work/final.$(3).rpt))

# $(call handoff_session,STEPPING,LEVEL,CORNER,SCRIPT,LOG,SETTINGS) runs one session of the
# layout tool on the level's flow settings, in the folder's own flow directory, into LOG.
handoff_session = mkdir -p $(dir $(5)) && $(call layout,$(handoff_config_$(2)),$(call handoff_folder,$(1),$(2))/work/flow,run \
  RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(notdir $(basename $(5))) $(call handoff_blocks,$(1),$(2),$(3)) \
  $(6)) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

.PHONY: handoff handoff-a0 handoff-b0 check-handoff check-handoff-fault
handoff: handoff-a0 handoff-b0

# A database that is missing stops the packing with its name, and is never built from here.
$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(call handoff_source,$(stepping),$(level))/,$(HANDOFF_FILES)))):
	@echo "handoff: $@ is missing; build the stepping's final databases first"; exit 1

# ONE CORNER
# Extraction runs as in the flow's final stage, in the session of its corner, and the stage
# report of that session times the database with the committed constraints. The kit's
# extraction rules hold one RC corner, so the three SPEF files carry the same parasitics.
# The timing model then comes from a session of its own with that SPEF, because a session
# with several corners loaded gives the fast model the slow delays.
define handoff_corner
$(3)/work/final.$(4).rpt $(3)/$(2)_$(5).spef &: $(3)/work/final.odb $(handoff_report_$(2)) \
  flow/scripts/clock_arrival.tcl $(call handoff_block_inputs,$(1),$(2),$(4))
	$$(call handoff_session,$(1),$(2),$(4),$(handoff_report_$(2)),$(3)/work/final.$(4).log, \
	  REPORT_DB=$(abspath $(3)/work/final.odb) REPORT_CORNER=$(4) \
	  REPORT_SDC=$(abspath constraints/$(2)_func.sdc) REPORT_PARASITICS=extraction)
	grep -q '^figure hold_wns_ps' $(3)/work/final.$(4).log
	mv $(3)/work/final.$(4).spef $(3)/$(2)_$(5).spef
	cp $(3)/work/final.$(4).log $(3)/work/final.$(4).rpt

$(3)/$(2)_$(5).lib $(if $(filter slow,$(4)),$(3)/$(2).lef) &: $(3)/work/$(2).sdc $(3)/$(2)_$(5).spef \
  flow/scripts/views.tcl flow/scripts/clip_abstract.py $(call handoff_block_inputs,$(1),$(2),$(4))
	$$(call handoff_session,$(1),$(2),$(4),flow/scripts/views.tcl,$(3)/work/views_$(4).log, \
	  VIEW_CORNER=$(4) VIEW_DB=$(abspath $(3)/work/final.odb) VIEW_SDC=$(abspath $(3)/work/$(2).sdc) \
	  VIEW_SPEF=$(abspath $(3)/$(2)_$(5).spef) VIEW_LIB=$(abspath $(3)/$(2)_$(5).lib) \
	  VIEW_LEF=$(if $(filter slow,$(4)),$(abspath $(3)/$(2).lef)))
	test -s $(3)/$(2)_$(5).lib
	$(if $(filter slow,$(4)),$(PYTHON_EXE) flow/scripts/clip_abstract.py $(3)/$(2).lef)
endef

# ONE LEVEL OF ONE STEPPING
# The timing models take the flow's final SDC without its port drivers, as the slice's views
# for the top do, so that the driver of the clock port is not counted into every arc.
define handoff_level
$(3)/work/final.odb: $(4)/final.odb
	mkdir -p $$(@D)
	ln -sf $$< $$@

$(3)/work/$(2).sdc: $(4)/final.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(3)/$(2).gds: $(4)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(2).v: $(4)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/%.sdc: constraints/%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(3),$(corner),$(handoff_suffix_$(corner)))))

# Notes and sums
$(3)/MANIFEST: $(call handoff_views,$(1),$(2)) $(4)/final.odb flow/handoff.mk
	$$(call handoff_notes,$(1),$(2),$(3),$(4)) > $(3)/VIEWS
	cd $(3) && sha256sum $$(notdir $$(call handoff_views,$(1),$(2))) VIEWS > MANIFEST

$(3)/work/check.log: $(3)/MANIFEST $(4)/final.def scripts/check_handoff.py
	$(PYTHON_EXE) scripts/check_handoff.py $(3) $(2) $(4)/final.def > $$@.next 2>&1; \
	  status=$$$$?; cat $$@.next; test $$$$status -eq 0 || exit 1; mv $$@.next $$@
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level,$(stepping),$(level),$(call handoff_folder,$(stepping),$(level)),$(call handoff_source,$(stepping),$(level))))))

# NOTES
# $(call handoff_notes,STEPPING,LEVEL,FOLDER,SOURCE) prints the folder's notes: where the views
# come from, what each file holds and the timing of the database in the extraction sessions.
handoff_corner_line = printf '%-22s timing model at the %s corner (%s V, %s C)\n' $(2)_$(handoff_suffix_$(3)).lib $(3) \
  "$$(sed -n 's/^ *nom_voltage : \(.*\);/\1/p' $(1)/$(2)_$(handoff_suffix_$(3)).lib)" \
  "$$(sed -n 's/^ *nom_temperature : \(.*\);/\1/p' $(1)/$(2)_$(handoff_suffix_$(3)).lib)"

handoff_notes = { \
  printf '%s, stepping %s, from %s/final.odb\n' $(2) $(call handoff_stepping_name,$(1)) $(4); \
  printf 'final.odb sha256 %s, repository at %s\n\n' "$$(sha256sum < $(4)/final.odb | cut -d' ' -f1)" \
    "$$(git describe --always --dirty)"; \
  printf '%-22s %s\n' $(2).gds "$(handoff_layout_$(2))"; \
  printf '%-22s %s\n' $(2).lef "abstract, every used layer closed over the outline apart from the pins"; \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_line,$(3),$(2),$(corner));) \
  printf '%-22s %s\n' $(2).v "netlist, with the scan chains and spare cells"; \
  $(foreach corner,$(HANDOFF_CORNERS),printf '%-22s %s\n' $(2)_$(handoff_suffix_$(corner)).spef \
    "parasitics, extracted in the session of the $(corner) corner";) \
  printf '%-22s %s\n' $(2)_func.sdc "constraints of the functional mode" $(2)_shift.sdc \
    "constraints of the shift mode" lb_common.sdc "uncertainty, derates, port drivers and loads, clock crossings"; \
  printf '\n%s\n%s\n%s\n%s\n%s\n%s\n\n' \
    "The kit's extraction rules hold one RC corner, so the three SPEF files carry the same" \
    "parasitics. The timing models were written from the flow's final SDC without its" \
    "set_driving_cell lines and with no source latency, so they hold the block's own clock" \
    "insertion. Both mode SDCs source lb_common.sdc beside them and the sign-off helper" \
    "/opt/signoff/sdc.tcl, whose at_mean_arrival gives each port budget its reference pin;" \
    "that helper belongs to the sign-off installation and is not in this folder."; \
  printf 'Timing of the database in the extraction sessions, with the functional constraints:\n'; \
  $(foreach corner,$(HANDOFF_CORNERS),printf '%-8s %s\n' $(corner) \
    "$$(grep -E '^figure (setup|hold)_wns_ps' $(3)/work/final.$(corner).rpt | awk '{printf "%s%s %s ps", sep, $$2, $$3; sep = ", "}')";) \
  }

handoff_stepping_name = $(subst a,A,$(subst b,B,$(1)))

# STEPPINGS
handoff-a0 handoff-b0: handoff-%: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/%/$(level)/work/check.log)

check-handoff: handoff-a0

# A copy of the A0 slice's folder with one pin left out of the abstract, one pin renamed in
# the fast model and the sums of the good folder must fail on exactly those three counts.
check-handoff-fault: $(HANDOFF)/a0/lb_slice/work/check.log tests/cases/handoff_fault.py
	rm -rf $(HANDOFF)/fault
	$(PYTHON_EXE) tests/cases/handoff_fault.py $(HANDOFF)/a0/lb_slice $(HANDOFF)/fault lb_slice
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF)/fault lb_slice $(call handoff_source,a0,lb_slice)/final.def \
	  > $(HANDOFF)/fault.log 2>&1; status=$$?; cat $(HANDOFF)/fault.log; \
	  test $$status -ne 0 && grep -q '^FAIL lef pins: 1 missing from the LEF' $(HANDOFF)/fault.log \
	    && grep -q '^FAIL liberty pins lb_slice_ff.lib: 1 missing from the Liberty (.*); 1 only in the Liberty' \
	      $(HANDOFF)/fault.log \
	    && grep -q '^FAIL manifest: 2 sums differ' $(HANDOFF)/fault.log \
	    && test $$(grep -c '^FAIL ' $(HANDOFF)/fault.log) -eq 3
