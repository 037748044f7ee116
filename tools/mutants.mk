# MUTANT EQUIVALENCE
# $(call mutant_equivalence,TOP,REFERENCE_SOURCES,MUTANT_SOURCES,FOLDER) compares a mutated copy of
# the RTL with the RTL as written, at the ports and from a reset of two cycles, and writes
# FOLDER.pass if the two are proved equal. The reference is written in word cells and the mutant
# is lowered to generic gates before any optimisation, a form that the dump's .gates.v name
# selects. No macro library is read, so the table model in the sources is part of both designs,
# with its 8,192 bits built from registers. Registers that no reset sets power up alike in both
# designs, since the tables are never reset and a lookup before the first write would otherwise
# differ.
mutant_equivalence_job = \
  'input_paths:' \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/mutant.gates.v']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  'mode: reset' \
  'reset: {rst_n: 0}' \
  'reset_cycles: 2' \
  'unset_registers: coupled' \
  'golden_x: free' \
  'coarse_cells: true' \
  'fine_cells: both' \
  'clock: [clk]' \
  'threads: $(THREADS)' \
  'budget_wall_s: $(MUTANT_BUDGET)' \
  'report_json: report.json' \
  'log_file: eqcheck.log'

MUTANT_BUDGET ?= 1800

mutant_equivalence = rm -rf $(4) && mkdir -p $(4)/in && \
  $(GATESYN) ref --top $(1) --findings $(4)/in/ref.found -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 && \
  $(GATESYN) --top $(1) $(addprefix --lib ,$(KIT_LIBS)) --threads $(THREADS) --mem-max-bits 8192 \
    --dump blast=$(4)/in/mutant.gates.v --stop-after blast $(3) > $(4)/mutant.log 2>&1 && \
  printf '%s\n' $(call mutant_equivalence_job,$(1)) > $(4)/job.yaml && \
  (cd -P $(4) && $(EQCHECK) --config job.yaml > run.log 2>&1); \
  status=$$?; tail -1 $(4)/run.log; test $$status -eq 0 && grep Verdict $(4)/run.log > $(4).pass
