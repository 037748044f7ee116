# EQUIVALENCE WITH HARDENED BLOCKS
# $(call equivalence_with_blocks,TOP,SOURCES,DATABASE,STAGES,FOLDER,MODULES) proves as
# equivalence does, with MODULES black boxes in the reference. Their timing models must be
# in MACRO_LIB, so that the checker reads them in the netlist and in the stages alike.
equivalence_with_blocks = $(call equivalence,$(1),$(addprefix --blackbox ,$(6)) $(2),$(3),$(4),$(5))

# HINTS FOR A SPARE REGISTER
# eqcheck's ladder pairs registers with the cells that gatesyn's stages name, and a register
# that an ECO built from a spare flop has another name in the layout.
# $(call spare_hints,STAGES,FOLDER,NETLIST,SPARE) copies the stages into FOLDER and names
# SPARE as the cell of the one register whose cell NETLIST lacks.
spare_hints = rm -rf $(2) && cp -r $(1) $(2) && $(PYTHON_EXE) tools/spare_ladder.py $(2)/ladder.txt $(3) $(4)

# $(call equivalence_differs,FOLDER) passes only where the check in FOLDER found a difference,
# not where it gave no answer.
equivalence_differs = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/run.log
