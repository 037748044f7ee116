include tools/mutants.mk

# MUTANT PROOFS
# Each surviving mutant of the top is applied to its own copy of the RTL, and the mutated lane
# is proved equal to the lane as written at its ports, with the table macros' model inside the
# proof. The faults are mutants that the testbench catches, and their check must fail. The B0
# sources hold the same three survivors on the same lines: after make b0-sources, pass
# MUTANT_SOURCE=build/b0/rtl with a folder of their own in MUTANTS.
MUTANTS ?= $(BUILD)/mutants
MUTANT_SOURCE ?= rtl
MUTANT_PROOFS := 4 7 106
MUTANT_RTL := $(addprefix $(MUTANT_SOURCE)/,lb_pkg.sv sim/fakeregfile_128x64.sv lb_table_ram.sv lb_lane.sv)
MUTANT_FORMAL := tests/mutants/lane_miter.sv tests/mutants/lane.sby

.PHONY: mutant-proofs mutant-proofs-fault mutant-equivalence
.PRECIOUS: $(MUTANTS)/%/mutant/lb_lane_mutant.sv

mutant-proofs: $(foreach number,$(MUTANT_PROOFS),$(MUTANTS)/$(number)/proof.pass)

# Mutated copy
# The patch must land on its own lines, without fuzz. The mutated lane is renamed, so that both
# lanes can stand side by side in one design.
# $(call mutant_copy,SOURCE,PATCH,STRIP,FOLDER) copies SOURCE twice into FOLDER and patches the
# second copy, whose file names in PATCH lose STRIP leading parts.
define mutant_copy
rm -rf $(4)/reference $(4)/mutant
mkdir -p $(4)
cp -r $(1) $(4)/reference
cp -r $(1) $(4)/mutant
grep -q '^@@ ' $(2)
patch -s -p$(3) -d $(4)/mutant --batch --forward --fuzz=0 --no-backup-if-mismatch \
  -i $(abspath $(2)) < /dev/null
sed 's/^module lb_lane$$/module lb_lane_mutant/' $(4)/mutant/lb_lane.sv > $(4)/mutant/lb_lane_mutant.sv.next
grep -q '^module lb_lane_mutant$$' $(4)/mutant/lb_lane_mutant.sv.next
mv $(4)/mutant/lb_lane_mutant.sv.next $(4)/mutant/lb_lane_mutant.sv
endef

$(MUTANTS)/%/mutant/lb_lane_mutant.sv: tests/mutants/%.patch $(MUTANT_RTL)
	$(call mutant_copy,$(MUTANT_SOURCE),tests/mutants/$*.patch,2,$(MUTANTS)/$*)

# $(call mutant_formal,FOLDER,TASKS) runs the formal tasks on a mutated copy and keeps their log.
mutant_formal = rm -rf $(1)/lane_* && cp $(MUTANT_FORMAL) $(1)/ && \
  (cd $(1) && sby -j $(THREADS) -f lane.sby $(2) > formal.log 2>&1); \
  status=$$?; grep -E 'DONE|summary:  ' $(1)/formal.log; test $$status -eq 0

# Proof
# The table stage proves both lanes' tables equal but for one loose age bit, the lane stage
# proves the ports and the pipeline with the tables taken as proved, and the reach stage shows
# that a decision can leave both lanes.
$(MUTANTS)/%/proof.pass: $(MUTANTS)/%/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_formal,$(MUTANTS)/$*,table lane reach)
	test $$(grep -c 'DONE (PASS, rc=0)' $(MUTANTS)/$*/formal.log) -eq 3
	grep 'DONE' $(MUTANTS)/$*/formal.log > $@

# Faults
# Mutant 25 inverts a bit of a constant in the minimum stage, so a counterexample must reach
# the ports within twelve cycles. Mutant 7 with the sweep arm's bit inverted, as its message
# reads, must break the write pins' relation in the table stage.
mutant-proofs-fault: $(MUTANTS)/25/mutant/lb_lane_mutant.sv $(MUTANTS)/7_sweep/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_formal,$(MUTANTS)/25,lane catch); \
	  status=$$?; test $$status -ne 0 \
	    && grep -q 'lane_catch\] DONE (FAIL' $(MUTANTS)/25/formal.log \
	    && grep -q 'lane_catch\] summary: counterexample trace' $(MUTANTS)/25/formal.log \
	    && ! grep -q 'lane_lane\] DONE (PASS' $(MUTANTS)/25/formal.log
	$(call mutant_formal,$(MUTANTS)/7_sweep,table); \
	  status=$$?; test $$status -ne 0 && grep -q 'lane_table\] DONE (FAIL' $(MUTANTS)/7_sweep/formal.log

# Equivalence checker
# The same question put to the equivalence checker, which has so far ended without an answer.
$(MUTANTS)/%/equivalence.pass: $(MUTANTS)/%/mutant/lb_lane_mutant.sv
	$(call mutant_equivalence,lb_lane,$(MUTANT_RTL),$(addprefix $(MUTANTS)/$*/mutant/, \
	  lb_pkg.sv sim/fakeregfile_128x64.sv lb_table_ram.sv lb_lane.sv),$(MUTANTS)/$*/equivalence)

mutant-equivalence: $(foreach number,$(MUTANT_PROOFS),$(MUTANTS)/$(number)/equivalence.pass)

# C0
# C0's lane has three survivors of its own (7, 22 and 104 in C0's mutant check), which are proved
# with the same miter and tasks. Their patches are written against c0/rtl/lb_lane.sv and
# applied to a copy of rtl with C0's files laid over it.
MUTANTS_C0 ?= $(BUILD)/mutants_c0
MUTANT_C0_PROOFS := 7 22 104
MUTANT_C0_SOURCE := $(MUTANTS_C0)/rtl
MUTANT_C0_FILES := $(filter c0/rtl/%,$(shell $(PYTHON_EXE) -c \
  'import json; print(*json.load(open("designs/freeland_lb_c0.json"))["files"])'))
$(if $(MUTANT_C0_FILES),,$(error no C0 files listed in designs/freeland_lb_c0.json))

.PHONY: mutant-proofs-c0 mutant-proofs-c0-fault
.PRECIOUS: $(MUTANTS_C0)/%/mutant/lb_lane_mutant.sv

mutant-proofs-c0: $(foreach number,$(MUTANT_C0_PROOFS),$(MUTANTS_C0)/$(number)/proof.pass)

$(MUTANTS_C0)/rtl.done: $(shell find rtl -type f) $(MUTANT_C0_FILES)
	rm -rf $@ $(MUTANT_C0_SOURCE)
	mkdir -p $(MUTANTS_C0)
	cp -r rtl $(MUTANT_C0_SOURCE)
	cp $(MUTANT_C0_FILES) $(MUTANT_C0_SOURCE)/
	touch $@

$(MUTANTS_C0)/%/mutant/lb_lane_mutant.sv: tests/mutants/c0/%.patch $(MUTANTS_C0)/rtl.done
	$(call mutant_copy,$(MUTANT_C0_SOURCE),tests/mutants/c0/$*.patch,3,$(MUTANTS_C0)/$*)

$(MUTANTS_C0)/%/proof.pass: $(MUTANTS_C0)/%/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_formal,$(MUTANTS_C0)/$*,table lane reach)
	test $$(grep -c 'DONE (PASS, rc=0)' $(MUTANTS_C0)/$*/formal.log) -eq 3
	grep 'DONE' $(MUTANTS_C0)/$*/formal.log > $@

# C0 faults
# Mutant 26 is A0's mutant 25 on C0's lane, and mutant 105 inverts bit 1 of the next in_flight,
# in the credit count that C0 reworked. The testbench catches both, so neither lane stage may
# pass, and a bounded run on the ports alone must find the lanes apart. No caught mutant of C0
# touches the tables' write pins, so A0's sweep-arm fault, on C0's lane, must break the table
# stage.
# $(call mutant_caught,FOLDER) runs those two tasks on a mutated copy and passes only if both
# fail as they should.
mutant_caught = $(call mutant_formal,$(1),lane catch); \
  status=$$?; test $$status -ne 0 \
    && grep -q 'lane_catch\] DONE (FAIL' $(1)/formal.log \
    && grep -q 'lane_catch\] summary: counterexample trace' $(1)/formal.log \
    && ! grep -q 'lane_lane\] DONE (PASS' $(1)/formal.log

mutant-proofs-c0-fault: $(MUTANTS_C0)/26/mutant/lb_lane_mutant.sv $(MUTANTS_C0)/105/mutant/lb_lane_mutant.sv \
  $(MUTANTS_C0)/7_sweep/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_caught,$(MUTANTS_C0)/26)
	$(call mutant_caught,$(MUTANTS_C0)/105)
	$(call mutant_formal,$(MUTANTS_C0)/7_sweep,table); \
	  status=$$?; test $$status -ne 0 && grep -q 'lane_table\] DONE (FAIL' $(MUTANTS_C0)/7_sweep/formal.log

# D0
# D0 takes C0's lane with its own package, which differs from A0's and C0's only in LANES, a
# size that the lane does not read. D0's mutant check left two survivors, 6 and 22, which are
# C0's 7 and 22 on the same lines and instances. They are proved with the same miter and tasks
# on a copy of rtl with D0's files of c0/rtl and d0/rtl laid over it.
MUTANTS_D0 ?= $(BUILD)/mutants_d0
MUTANT_D0_PROOFS := 6 22
MUTANT_D0_SOURCE := $(MUTANTS_D0)/rtl
MUTANT_D0_FILES := $(filter c0/rtl/% d0/rtl/%,$(shell $(PYTHON_EXE) -c \
  'import json; print(*json.load(open("designs/freeland_lb_d0.json"))["files"])'))
$(if $(filter d0/rtl/%,$(MUTANT_D0_FILES)),,$(error no D0 files listed in designs/freeland_lb_d0.json))

.PHONY: mutant-proofs-d0 mutant-proofs-d0-fault
.PRECIOUS: $(MUTANTS_D0)/%/mutant/lb_lane_mutant.sv

mutant-proofs-d0: $(foreach number,$(MUTANT_D0_PROOFS),$(MUTANTS_D0)/$(number)/proof.pass)

$(MUTANTS_D0)/rtl.done: $(shell find rtl -type f) $(MUTANT_D0_FILES)
	rm -rf $@ $(MUTANT_D0_SOURCE)
	mkdir -p $(MUTANTS_D0)
	cp -r rtl $(MUTANT_D0_SOURCE)
	cp $(MUTANT_D0_FILES) $(MUTANT_D0_SOURCE)/
	grep -q 'localparam int LANES = 3;' $(MUTANT_D0_SOURCE)/lb_pkg.sv
	touch $@

# D0's patches are written against c0/rtl/lb_lane.sv, the file that D0 reads.
$(MUTANTS_D0)/%/mutant/lb_lane_mutant.sv: tests/mutants/d0/%.patch $(MUTANTS_D0)/rtl.done
	$(call mutant_copy,$(MUTANT_D0_SOURCE),tests/mutants/d0/$*.patch,3,$(MUTANTS_D0)/$*)

$(MUTANTS_D0)/%/proof.pass: $(MUTANTS_D0)/%/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_formal,$(MUTANTS_D0)/$*,table lane reach)
	test $$(grep -c 'DONE (PASS, rc=0)' $(MUTANTS_D0)/$*/formal.log) -eq 3
	grep 'DONE' $(MUTANTS_D0)/$*/formal.log > $@

# D0 faults
# C0's two caught mutants and A0's sweep-arm fault, applied to D0's source folder, must fail
# as they do on C0.
$(MUTANTS_D0)/fault_%/mutant/lb_lane_mutant.sv: tests/mutants/c0/%.patch $(MUTANTS_D0)/rtl.done
	$(call mutant_copy,$(MUTANT_D0_SOURCE),tests/mutants/c0/$*.patch,3,$(MUTANTS_D0)/fault_$*)

mutant-proofs-d0-fault: $(MUTANTS_D0)/fault_26/mutant/lb_lane_mutant.sv $(MUTANTS_D0)/fault_105/mutant/lb_lane_mutant.sv \
  $(MUTANTS_D0)/fault_7_sweep/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_caught,$(MUTANTS_D0)/fault_26)
	$(call mutant_caught,$(MUTANTS_D0)/fault_105)
	$(call mutant_formal,$(MUTANTS_D0)/fault_7_sweep,table); \
	  status=$$?; test $$status -ne 0 && grep -q 'lane_table\] DONE (FAIL' $(MUTANTS_D0)/fault_7_sweep/formal.log

include tests/mutants/sweep_probe.mk
