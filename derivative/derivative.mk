# 16-CHANNEL DERIVATIVE
# The derivative is the base revision's RTL with LANE_CHANNELS = 16 (derivative/kvq16.patch) and its bench
# with the checks that hold a figure of the channel count made exact for 16 (derivative/tb16.patch). Both
# copies are written into build/kvq16, where VARIANT=kvq16 lays out its levels. The ECO copies take the
# two ECO patches on top, for the ECO bench at 16 channels.
KVQ16_DIR             := $(if $(filter kvq16,$(VARIANT)),$(BUILD),$(BUILD)/kvq16)
KVQ16_ECO_DIR         := $(KVQ16_DIR)_eco
KVQ16_RTL_PATCHES     := derivative/kvq16.patch
KVQ16_BENCH_PATCHES   := derivative/tb16.patch
KVQ16_LEVELS          := kvq16_lane kvq16_ctrl kvq16_top

.PHONY: kvq16-sources kvq16-eco-sources $(addprefix bench-,$(KVQ16_LEVELS)) kvq16-eco-bench kvq16-bench-short

kvq16-sources: $(KVQ16_DIR)/rtl/.patched $(KVQ16_DIR)/tb/.patched
$(patsubst rtl/%,$(KVQ16_DIR)/rtl/%,$(call eco_tree,rtl)): $(KVQ16_DIR)/rtl/.patched ;

$(KVQ16_DIR)/rtl.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,rtl) $(KVQ16_RTL_PATCHES),)

$(KVQ16_DIR)/tb.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,tb) $(KVQ16_BENCH_PATCHES),)

$(KVQ16_DIR)/rtl/.patched: $(KVQ16_DIR)/rtl.sha256
	$(call rev_copy,$(KVQ16_DIR),rtl,$(KVQ16_RTL_PATCHES))

$(KVQ16_DIR)/tb/.patched: $(KVQ16_DIR)/tb.sha256
	$(call rev_copy,$(KVQ16_DIR),tb,$(KVQ16_BENCH_PATCHES))

# ECO PATCHES ON THE DERIVATIVE
kvq16-eco-sources: $(KVQ16_ECO_DIR)/rtl/.patched $(KVQ16_ECO_DIR)/tb/.patched

$(KVQ16_ECO_DIR)/rtl.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,rtl) $(KVQ16_RTL_PATCHES) $(ECO_RTL_PATCHES),)

$(KVQ16_ECO_DIR)/tb.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,tb) $(ECO_BENCH_PATCHES) $(KVQ16_BENCH_PATCHES),)

$(KVQ16_ECO_DIR)/rtl/.patched: $(KVQ16_ECO_DIR)/rtl.sha256
	$(call rev_copy,$(KVQ16_ECO_DIR),rtl,$(KVQ16_RTL_PATCHES) $(ECO_RTL_PATCHES))

$(KVQ16_ECO_DIR)/tb/.patched: $(KVQ16_ECO_DIR)/tb.sha256
	$(call rev_copy,$(KVQ16_ECO_DIR),tb,$(ECO_BENCH_PATCHES) $(KVQ16_BENCH_PATCHES))

# BENCH OF EACH DERIVATIVE LEVEL
$(addprefix bench-,$(KVQ16_LEVELS)): bench-%: kvq16-sources
	$(SIGNOFF) run signoff/$*.toml $(signoff_cores) --only lock,design,bench,mutants,coverage
