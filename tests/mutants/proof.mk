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
$(MUTANTS)/%/mutant/lb_lane_mutant.sv: tests/mutants/%.patch $(MUTANT_RTL)
	rm -rf $(MUTANTS)/$*/reference $(MUTANTS)/$*/mutant
	mkdir -p $(MUTANTS)/$*
	cp -r $(MUTANT_SOURCE) $(MUTANTS)/$*/reference
	cp -r $(MUTANT_SOURCE) $(MUTANTS)/$*/mutant
	grep -q '^@@ ' tests/mutants/$*.patch
	patch -s -p2 -d $(MUTANTS)/$*/mutant --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath tests/mutants/$*.patch) < /dev/null
	sed 's/^module lb_lane$$/module lb_lane_mutant/' $(MUTANTS)/$*/mutant/lb_lane.sv > $@.next
	grep -q '^module lb_lane_mutant$$' $@.next
	mv $@.next $@

# $(call mutant_formal,NUMBER,TASKS) runs the formal tasks on a mutated copy and keeps their log.
mutant_formal = rm -rf $(MUTANTS)/$(1)/lane_* && cp $(MUTANT_FORMAL) $(MUTANTS)/$(1)/ && \
  (cd $(MUTANTS)/$(1) && sby -j $(THREADS) -f lane.sby $(2) > formal.log 2>&1); \
  status=$$?; grep -E 'DONE|summary:  ' $(MUTANTS)/$(1)/formal.log; test $$status -eq 0

# Proof
# The table stage proves both lanes' tables equal but for one loose age bit, the lane stage
# proves the ports and the pipeline with the tables taken as proved, and the reach stage shows
# that a decision can leave both lanes.
$(MUTANTS)/%/proof.pass: $(MUTANTS)/%/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_formal,$*,table lane reach)
	test $$(grep -c 'DONE (PASS, rc=0)' $(MUTANTS)/$*/formal.log) -eq 3
	grep 'DONE' $(MUTANTS)/$*/formal.log > $@

# Faults
# Mutant 25 inverts a bit of a constant in the minimum stage, so a counterexample must reach
# the ports within twelve cycles. Mutant 7 with the sweep arm's bit inverted, as its message
# reads, must break the write pins' relation in the table stage.
mutant-proofs-fault: $(MUTANTS)/25/mutant/lb_lane_mutant.sv $(MUTANTS)/7_sweep/mutant/lb_lane_mutant.sv $(MUTANT_FORMAL)
	$(call mutant_formal,25,lane catch); \
	  status=$$?; test $$status -ne 0 \
	    && grep -q 'lane_catch\] DONE (FAIL' $(MUTANTS)/25/formal.log \
	    && grep -q 'lane_catch\] summary: counterexample trace' $(MUTANTS)/25/formal.log \
	    && ! grep -q 'lane_lane\] DONE (PASS' $(MUTANTS)/25/formal.log
	$(call mutant_formal,7_sweep,table); \
	  status=$$?; test $$status -ne 0 && grep -q 'lane_table\] DONE (FAIL' $(MUTANTS)/7_sweep/formal.log

# Equivalence checker
# The same question put to the equivalence checker, which has so far ended without an answer.
$(MUTANTS)/%/equivalence.pass: $(MUTANTS)/%/mutant/lb_lane_mutant.sv
	$(call mutant_equivalence,lb_lane,$(MUTANT_RTL),$(addprefix $(MUTANTS)/$*/mutant/, \
	  lb_pkg.sv sim/fakeregfile_128x64.sv lb_table_ram.sv lb_lane.sv),$(MUTANTS)/$*/equivalence)

mutant-equivalence: $(foreach number,$(MUTANT_PROOFS),$(MUTANTS)/$(number)/equivalence.pass)
