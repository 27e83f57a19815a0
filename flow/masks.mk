# MASKS CHANGED BY A METAL-ONLY REVISION
# Every layer of a level's GDS against the GDS of the revision that it changes, both flattened from the
# top cell (scripts/gds_masks.py). The report lists the masks that the change remakes and fails on a
# change outside the allowed ones. Control's third revision may change M1 to M4 and V1 to V3 alone
# (signoff/kvq_ctrl_metal.toml, [frozen]). The GDS files are read where they stand and are no
# prerequisites, so the comparison never starts a layout stage; the report gives each file's SHA-256.
PYTHON_EXE   ?= /opt/eda/bin/python
MASK_THREADS ?= $(TOOL_THREADS)
MASK_LEVELS  := kvq_ctrl_metal
MASK_REFERENCE_kvq_ctrl_metal := kvq_ctrl_eco
MASK_ALLOW_kvq_ctrl_metal     := M1,M2,M3,M4,V1,V2,V3
MASK_KIT := --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: $(addprefix mask-compare-,$(MASK_LEVELS)) mask-compare-test
$(addprefix mask-compare-,$(MASK_LEVELS)): mask-compare-%:
	@mkdir -p $(BUILD)/$*/reports
	$(PYTHON_EXE) scripts/gds_masks.py --level $* --reference $(BUILD)/$(MASK_REFERENCE_$*)/final.gds \
	  --revised $(BUILD)/$*/final.gds --allow $(MASK_ALLOW_$*) $(MASK_KIT) --threads $(MASK_THREADS) \
	  --report $(BUILD)/$*/reports/masks.rpt

# TEST OF THE MASK COMPARISON
# Passes only if the comparison fails a missing file, a cut-short file, a layer that the kit's map does
# not name and a change on a held layer, each for its own reason, and passes a change on M2 and V1 alone.
mask-compare-test:
	@PYTHON_EXE=$(PYTHON_EXE) scripts/test_masks.sh $(BUILD)/masks_test
