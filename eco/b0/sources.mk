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
# $(call b0_patch,PATCH,FOLDER) applies PATCH to the copies in FOLDER.
b0_patch = grep -q '^@@ ' $(1) || { echo "$(1): no hunk to apply"; exit 1; }; \
  patch -d $(2) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(1)) < /dev/null

$(B0)/sources.stamp: STAMP_INPUTS = $(sort $(shell find rtl tb -type f)) $(B0_RTL_PATCH) $(B0_TB_PATCH)
$(B0_SOURCES): $(B0)/sources.stamp
	rm -rf $@ $(B0_RTL_DIR) $(B0_TB_DIR)
	cp -r rtl $(B0_RTL_DIR)
	cp -r tb $(B0_TB_DIR)
	$(call b0_patch,$(B0_RTL_PATCH),$(B0))
	$(call b0_patch,$(B0_TB_PATCH),$(B0))
	touch $@

$(sort $(B0_SLICE_RTL) $(B0_TOP_RTL)): $(B0_SOURCES) ;

# A copy of the RTL whose pointer update no longer reads as the patch expects must stop
# the patching, with the lane's hunk failed.
.PHONY: b0-sources-fault
b0-sources-fault:
	rm -rf $(B0)/fault
	mkdir -p $(B0)/fault
	cp -r rtl $(B0)/fault/rtl
	sed -i 's/pointer <= pointer + /pointer <= pointer - /' $(B0)/fault/rtl/lb_lane.sv
	! cmp -s rtl/lb_lane.sv $(B0)/fault/rtl/lb_lane.sv
	$(call b0_patch,$(B0_RTL_PATCH),$(B0)/fault) > $(B0)/fault/patch.log 2>&1; \
	  status=$$?; cat $(B0)/fault/patch.log; \
	  test $$status -ne 0 && grep -q '^1 out of 2 hunks FAILED -- saving rejects to file rtl/lb_lane.sv.rej$$' $(B0)/fault/patch.log
