# HAND-OFF VIEWS
# Each stepping's views of both levels are packed from the finished databases into
# $(HANDOFF)/STEPPING/LEVEL. The databases are named by their absolute paths, which no rule of
# the flow makes, so packing never starts a flow stage and never redoes a signed-off layout.
# Build them first (final-slice and final-top for A0 and, with STEPPING=c0 or d0, for C0 and
# D0, and the B0 stepping's own targets for B0).
HANDOFF := $(BUILD)/handoff
HANDOFF_STEPPINGS := a0 b0 c0 d0
HANDOFF_LEVELS := lb_slice freeland_lb
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_FILES := final.odb final.sdc final.def final.v final.gds

# STEPPINGS
# A stepping's build folders and sign-off configurations carry its suffix, and its committed
# constraints are constraints/LEVEL<name>_MODE.sdc, unless handoff_sdc_STEPPING_LEVEL_MODE
# names another file. B0 is signed off with A0's constraints, and C0 and D0 with their own in
# the functional mode and A0's in the shift mode, which does not depend on the core period.
handoff_build_suffix_a0 :=
handoff_build_suffix_b0 := _b0
handoff_build_suffix_c0 := _c0
handoff_build_suffix_d0 := _d0
handoff_sdc_name_a0 :=
handoff_sdc_name_b0 :=
handoff_sdc_name_c0 := _c0
handoff_sdc_name_d0 := _d0
handoff_sdc_c0_lb_slice_shift := constraints/lb_slice_shift.sdc
handoff_sdc_c0_freeland_lb_shift := constraints/freeland_lb_shift.sdc
handoff_sdc_d0_lb_slice_shift := constraints/lb_slice_shift.sdc
handoff_sdc_d0_freeland_lb_shift := constraints/freeland_lb_shift.sdc

handoff_suffix_slow := ss
handoff_suffix_typical := tt
handoff_suffix_fast := ff
handoff_kit_corner_slow := SS
handoff_kit_corner_typical := TT
handoff_kit_corner_fast := FF
handoff_mode_func := functional
handoff_mode_shift := shift

handoff_config_lb_slice := flow/lb_slice/config.mk
handoff_config_freeland_lb := flow/freeland_lb/config.mk
handoff_report_lb_slice := flow/scripts/stage_report.tcl
handoff_report_freeland_lb := flow/scripts/top_stage_report.tcl
handoff_layout_lb_slice := layout of the slice, the table macros as empty cells
handoff_layout_freeland_lb := layout of the block with the eight slices merged, the table macros as empty cells

# $(call handoff_source,STEPPING,LEVEL) is the folder that holds the level's finished database.
handoff_source = $(abspath $(BUILD))/$(2)$(handoff_build_suffix_$(1))

# $(call handoff_signoff,STEPPING,LEVEL) is the sign-off configuration that names the database.
handoff_signoff = signoff/$(2)$(handoff_build_suffix_$(1)).toml

# $(call handoff_committed,STEPPING,LEVEL,MODE) is the committed SDC of one mode.
handoff_committed = $(or $(handoff_sdc_$(1)_$(2)_$(3)),constraints/$(2)$(handoff_sdc_name_$(1))_$(3).sdc)

# $(call handoff_folder,STEPPING,LEVEL)
handoff_folder = $(HANDOFF)/$(1)/$(2)

# $(call handoff_sdc_files,LEVEL) names the SDC of every mode and corner.
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(1)_$(mode)_$(handoff_suffix_$(corner)).sdc))

# $(call handoff_views,STEPPING,LEVEL) lists the files of one folder, the notes and sums aside.
handoff_views = $(addprefix $(call handoff_folder,$(1),$(2))/, \
  $(2).odb $(2).def $(2).gds $(2).lef $(2).v $(call handoff_sdc_files,$(2)) \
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

# $(call handoff_check_libs,STEPPING,LEVEL,CORNER) is the Liberty that the check times a level
# with: the kit's cells, and the table macro's run-time copy in the slice or the slice's own
# model in the top.
handoff_check_libs = $(subst _SS_nldm_,_$(handoff_kit_corner_$(3))_nldm_,$(KIT_LIBS)) \
  $(if $(filter freeland_lb,$(2)),$(call handoff_folder,$(1),lb_slice)/lb_slice_$(handoff_suffix_$(3)).lib,$(MACRO_LIB))

# $(call handoff_check,STEPPING,LEVEL,FOLDER) checks one folder against the level's sign-off
# configuration, timing it in sessions of its own.
handoff_check = $(PYTHON_EXE) scripts/check_handoff.py $(3) $(2) $(call handoff_signoff,$(1),$(2)) \
  --session '$(call timing,$(abspath flow/scripts/handoff_timing.tcl))' \
  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) '$(call handoff_check_libs,$(1),$(2),$(corner))')

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_STEPPINGS)) check-handoff check-handoff-fault
handoff: $(addprefix handoff-,$(HANDOFF_STEPPINGS))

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
	  REPORT_SDC=$(abspath $(call handoff_committed,$(1),$(2),func)) REPORT_PARASITICS=extraction)
	grep -q '^figure hold_wns_ps' $(3)/work/final.$(4).log
	mv $(3)/work/final.$(4).spef $(3)/$(2)_$(5).spef
	cp $(3)/work/final.$(4).log $(3)/work/final.$(4).rpt

$(3)/$(2)_$(5).lib $(if $(filter slow,$(4)),$(3)/$(2).lef) &: $(3)/work/$(2).sdc $(3)/$(2)_$(5).spef \
  flow/scripts/views.tcl flow/scripts/clip_abstract.py $(call handoff_block_inputs,$(1),$(2),$(4))
	$$(call handoff_session,$(1),$(2),$(4),flow/scripts/views.tcl,$(3)/work/views_$(4).log, \
	  VIEW_CORNER=$(4) VIEW_DB=$(abspath $(3)/work/final.odb) VIEW_SDC=$(abspath $(3)/work/$(2).sdc) \
	  VIEW_SPEF=$(abspath $(3)/$(2)_$(5).spef) VIEW_LIB=$(abspath $(3)/$(2)_$(5).lib) \
	  VIEW_LEF=$(if $(filter slow,$(4)),$(abspath $(3)/$(2).lef)) VIEW_BEYOND=$(abspath $(3)/work/$(2).beyond))
	test -s $(3)/$(2)_$(5).lib
	$(if $(filter slow,$(4)),$(PYTHON_EXE) flow/scripts/clip_abstract.py $(3)/$(2).lef $(3)/work/$(2).beyond)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(2),$(3),$(4),$(5),$(mode))))
endef

# ONE MODE AT ONE CORNER
# The committed constraints source the sign-off helper, whose at_mean_arrival picks each port
# budget's reference register on the layout, at the corner of the session. The SDC is written
# back from the database behind the tree, so that it names that register and reads no other
# file. The functional mode's session must time the database as the stage report did.
define handoff_sdc
$(3)/$(2)_$(6)_$(5).sdc $(3)/work/sdc_$(6)_$(4).log &: $(3)/work/final.odb $(3)/$(2)_$(5).spef \
  $(call handoff_committed,$(1),$(2),$(6)) constraints/lb_common.sdc flow/scripts/handoff_sdc.tcl \
  $(if $(filter func,$(6)),$(3)/work/final.$(4).rpt) $(call handoff_block_inputs,$(1),$(2),$(4))
	$$(call handoff_session,$(1),$(2),$(4),flow/scripts/handoff_sdc.tcl,$(3)/work/sdc_$(6)_$(4).log, \
	  HANDOFF_CORNER=$(4) HANDOFF_DB=$(abspath $(3)/work/final.odb) HANDOFF_SPEF=$(abspath $(3)/$(2)_$(5).spef) \
	  HANDOFF_COMMITTED_SDC=$(abspath $(call handoff_committed,$(1),$(2),$(6))) \
	  HANDOFF_SDC=$(abspath $(3)/$(2)_$(6)_$(5).sdc))
	grep -q '^figure hold_wns_ps' $(3)/work/sdc_$(6)_$(4).log
	$(if $(filter func,$(6)),test "$$$$($$(call handoff_slack,$(3)/work/sdc_$(6)_$(4).log))" \
	  = "$$$$($$(call handoff_slack,$(3)/work/final.$(4).rpt))")
endef

# $(call handoff_slack,LOG) prints the setup and hold figures of a session.
handoff_slack = grep -E '^figure (setup|hold)_wns_ps' $(1) | awk '{print $$2, $$3}'

# ONE LEVEL OF ONE STEPPING
# The database and its DEF are copied, and the sessions read the copy. The timing models take
# the flow's final SDC without its port drivers, as the slice's views for the top do, so that
# the driver of the clock port is not counted into every arc.
define handoff_level
$(3)/$(2).odb: $(4)/final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/work/final.odb: $(3)/$(2).odb
	mkdir -p $$(@D)
	ln -sf ../$(2).odb $$@

$(3)/$(2).def: $(4)/final.def
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/work/$(2).sdc: $(4)/final.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(3)/$(2).gds: $(4)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(2).v: $(4)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(3),$(corner),$(handoff_suffix_$(corner)))))

# Notes and sums
# A file that an earlier packing left and that is no longer a view is removed, so that the
# folder holds the views alone.
$(3)/MANIFEST: $(call handoff_views,$(1),$(2)) $(4)/final.odb flow/handoff.mk
	for file in $(3)/*; do \
	  case " $(call handoff_views,$(1),$(2)) $(3)/VIEWS $(3)/MANIFEST " in \
	    *" $$$$file "*) ;; \
	    *) if test -f $$$$file; then echo "handoff: $$$$file is no view, removed"; rm $$$$file; fi ;; \
	  esac; \
	done
	$$(call handoff_notes,$(1),$(2),$(3),$(4)) > $(3)/VIEWS
	cd $(3) && sha256sum $$(notdir $$(call handoff_views,$(1),$(2))) VIEWS > MANIFEST

$(3)/work/check.log: $(3)/MANIFEST $(4)/final.def $(call handoff_signoff,$(1),$(2)) scripts/check_handoff.py \
  flow/scripts/handoff_timing.tcl $(MACRO_LIB)
	$$(call handoff_check,$(1),$(2),$(3)) > $$@.next 2>&1; \
	  status=$$$$?; cat $$@.next; test $$$$status -eq 0 || exit 1; mv $$@.next $$@
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level,$(stepping),$(level),$(call handoff_folder,$(stepping),$(level)),$(call handoff_source,$(stepping),$(level))))))

# NOTES
# $(call handoff_notes,STEPPING,LEVEL,FOLDER,SOURCE) prints the folder's notes: where the views
# come from, what each file holds and the timing of the database in each mode and corner.
handoff_corner_line = printf '%-24s timing model at the %s corner (%s V, %s C)\n' $(2)_$(handoff_suffix_$(3)).lib $(3) \
  "$$(sed -n 's/^ *nom_voltage : \(.*\);/\1/p' $(1)/$(2)_$(handoff_suffix_$(3)).lib)" \
  "$$(sed -n 's/^ *nom_temperature : \(.*\);/\1/p' $(1)/$(2)_$(handoff_suffix_$(3)).lib)"

handoff_sdc_line = printf '%-24s constraints of the %s mode at the %s corner, written from %s\n' \
  $(2)_$(3)_$(handoff_suffix_$(4)).sdc $(handoff_mode_$(3)) $(4) $(call handoff_committed,$(1),$(2),$(3))

handoff_timing_line = printf '%-6s %-8s %s\n' $(2) $(3) \
  "$$(grep -E '^figure (setup|hold)_wns_ps' $(1)/work/sdc_$(2)_$(3).log | awk '{printf "%s%s %s ps", sep, $$2, $$3; sep = ", "}')"

handoff_notes = { \
  printf '%s, stepping %s, from %s/final.odb\n' $(2) "$$(echo $(1) | tr a-z A-Z)" $(4); \
  printf 'final.odb sha256 %s, repository at %s\n' "$$(sha256sum < $(4)/final.odb | cut -d' ' -f1)" \
    "$$(git describe --always --dirty)"; \
  printf 'final.def sha256 %s\n\n' "$$(sha256sum < $(4)/final.def | cut -d' ' -f1)"; \
  printf '%-24s %s\n' $(2).odb "the finished database that sign-off ran on, a copy of final.odb"; \
  printf '%-24s %s\n' $(2).def "the routed DEF that sign-off ran on, a copy of final.def"; \
  printf '%-24s %s\n' $(2).gds "$(handoff_layout_$(2))"; \
  printf '%-24s %s\n' $(2).lef "abstract, every used layer closed over the outline apart from the pins"; \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_line,$(3),$(2),$(corner));) \
  printf '%-24s %s\n' $(2).v "netlist, with the scan chains and spare cells"; \
  $(foreach corner,$(HANDOFF_CORNERS),printf '%-24s %s\n' $(2)_$(handoff_suffix_$(corner)).spef \
    "parasitics, extracted in the session of the $(corner) corner";) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_line,$(1),$(2),$(mode),$(corner));)) \
  printf '\n%s\n%s\n%s\n%s\n%s\n%s\n%s\n%s\n%s\n%s\n%s\n\n' \
    "The kit's extraction rules hold one RC corner, so the three SPEF files carry the same" \
    "parasitics. The timing models were written from the flow's final SDC without its" \
    "set_driving_cell lines and with no source latency, so they hold the block's own clock" \
    "insertion. Each SDC holds the committed constraints of its mode as they stand on this" \
    "layout at its corner: the clocks as propagated, uncertainty, derates, case analysis, port" \
    "drivers and loads, clock crossings and port budgets. It reads no other file. Each port" \
    "budget counts from the clock pin of the register nearest the mean clock arrival at that" \
    "corner, which the sign-off helper's at_mean_arrival took and -reference_pin names. That" \
    "register differs between the corners, and timing a corner with another corner's SDC can" \
    "move its slack by several picoseconds, so time each corner with its own SDC and the SPEF" \
    "and timing models of the same corner."; \
  printf 'Timing of the database with the committed constraints, in a session of each mode and corner:\n'; \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing_line,$(3),$(mode),$(corner));)) \
  }

# STEPPINGS
$(addprefix handoff-,$(HANDOFF_STEPPINGS)): handoff-%: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/%/$(level)/work/check.log)

check-handoff: $(addprefix handoff-,$(HANDOFF_STEPPINGS))

# A copy of the A0 slice's folder with one pin left out of the abstract, one pin renamed in
# the fast model, a changed database, no DEF, the sign-off helper sourced by the slow
# functional SDC and the sums of the good folder must fail on exactly those counts.
check-handoff-fault: $(HANDOFF)/a0/lb_slice/work/check.log tests/cases/handoff_fault.py
	rm -rf $(HANDOFF)/fault
	$(PYTHON_EXE) tests/cases/handoff_fault.py $(HANDOFF)/a0/lb_slice $(HANDOFF)/fault lb_slice
	$(call handoff_check,a0,lb_slice,$(HANDOFF)/fault) > $(HANDOFF)/fault.log 2>&1; status=$$?; cat $(HANDOFF)/fault.log; \
	  test $$status -ne 0 && test $$(grep -c '^FAIL ' $(HANDOFF)/fault.log) -eq 7 \
	    && grep -q '^FAIL views present: lb_slice.def$$' $(HANDOFF)/fault.log \
	    && grep -q '^FAIL signed-off layout: lb_slice.odb differs from build/lb_slice/final.odb; lb_slice.def is missing$$' \
	      $(HANDOFF)/fault.log \
	    && grep -q '^FAIL lef pins: 1 missing from the LEF' $(HANDOFF)/fault.log \
	    && grep -q '^FAIL liberty pins lb_slice_ff.lib: 1 missing from the Liberty (.*); 1 only in the Liberty' \
	      $(HANDOFF)/fault.log \
	    && grep -q '^FAIL sdc commands: lb_slice_func_ss.sdc: 1 not of SDC (source)$$' $(HANDOFF)/fault.log \
	    && grep -q '^FAIL timing func slow: the SDC read /opt/signoff/sdc.tcl, outside the folder$$' $(HANDOFF)/fault.log \
	    && grep -q '^FAIL manifest: listed but absent: lb_slice.def; 4 sums differ (lb_slice.lef, lb_slice.odb, lb_slice_ff.lib, lb_slice_func_ss.sdc)$$' \
	      $(HANDOFF)/fault.log
