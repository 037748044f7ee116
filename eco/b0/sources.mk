# B0 SOURCES
B0 := $(BUILD)/b0
B0_RTL_DIR := $(B0)/rtl
B0_TB_DIR := $(B0)/tb
B0_RTL_PATCH := eco/b0/rtl.patch
B0_TB_PATCH := eco/b0/tb.patch
B0_SOURCES := $(B0)/sources.done

B0_SLICE_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(*json.load(open("designs/lb_slice_b0.json"))["files"])')
$(if $(B0_SLICE_RTL),,$(error no RTL files listed in designs/lb_slice_b0.json))
B0_TOP_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(*json.load(open("designs/freeland_lb_b0.json"))["files"])')
$(if $(B0_TOP_RTL),,$(error no RTL files listed in designs/freeland_lb_b0.json))

export B0_RTL_DIR B0_TB_DIR B0_SLICE_RTL B0_TOP_RTL

.PHONY: b0-sources
b0-sources: $(B0_SOURCES)

# The copies are made afresh and patched without fuzz, so a hunk that no longer matches
# the A0 sources stops the build instead of landing on the wrong lines. An empty patch
# would pass unnoticed, so a patch without a hunk fails too.
b0_patch = grep -q '^@@ ' $(1) || { echo "$(1): no hunk to apply"; exit 1; }; \
  patch -d $(B0) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(1)) < /dev/null

$(B0)/sources.stamp: STAMP_INPUTS = $(sort $(shell find rtl tb -type f)) $(B0_RTL_PATCH) $(B0_TB_PATCH)
$(B0_SOURCES): $(B0)/sources.stamp
	rm -rf $@ $(B0_RTL_DIR) $(B0_TB_DIR)
	cp -r rtl $(B0_RTL_DIR)
	cp -r tb $(B0_TB_DIR)
	$(call b0_patch,$(B0_RTL_PATCH))
	$(call b0_patch,$(B0_TB_PATCH))
	touch $@

$(sort $(B0_SLICE_RTL) $(B0_TOP_RTL)): $(B0_SOURCES) ;
