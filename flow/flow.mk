# LAYOUT
BUILD          ?= build
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 4
OPENROAD       ?= openroad
PICTURE_WIDTH  ?= 400
LAYOUT_LEVELS  := kvq_lane kvq_ctrl kvq_top

LAYOUT_COMMON   := flow/platform.tcl flow/geometry.tcl flow/settings/common.tcl flow/settings/partition.tcl
layout_settings  = flow/settings/$(1).tcl $(LAYOUT_COMMON)

# Read by the equivalence and early sign-off rules of the Makefile
$(foreach level,$(LAYOUT_LEVELS),$(eval PLACED_DEF_$(level) := $(BUILD)/$(level)/place.def))
PLACED_NETLIST_kvq_lane := $(BUILD)/kvq_lane/place.v

# $(call layout_step,LEVEL,SCRIPT,LOG,EXTRA_VARIABLES)
# Each step is one session; its wall time and peak memory go to logs/LOG.time.
define layout_step
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "$(3) of $(1)"
@DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST=$(BUILD)/$(1)/synth/netlist.v SDC_FILE=constraints/$(1).func.sdc $(4) \
  /usr/bin/time -f "wall_s %e peak_kb %M" -o $(BUILD)/$(1)/logs/$(3).time \
  $(PNR) -exit -no_splash $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
@cat $(BUILD)/$(1)/logs/$(3).time
endef

.SECONDEXPANSION:
.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix scan-,$(LAYOUT_LEVELS)) \
  $(addprefix place-,$(LAYOUT_LEVELS)) $(addprefix picture-,$(LAYOUT_LEVELS)) \
  $(addprefix abstract-,kvq_lane kvq_ctrl) check-floorplan $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb
$(addprefix scan-,$(LAYOUT_LEVELS)): scan-%: $(BUILD)/%/scan.odb
$(addprefix place-,$(LAYOUT_LEVELS)): place-%: $(BUILD)/%/place.odb
$(addprefix picture-,$(LAYOUT_LEVELS)): picture-%: $(BUILD)/%/place.png
$(addprefix abstract-,kvq_lane kvq_ctrl): abstract-%: $$(BUILD)/$$*/abstract/$$*.lef \
  $$(BUILD)/$$*/abstract/$$*_ss.lib $$(BUILD)/$$*/abstract/$$*_tt.lib $$(BUILD)/$$*/abstract/$$*_ff.lib

# FLOORPLAN
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth/netlist.v flow/floorplan.tcl $$(call layout_settings,$$*)
	$(call layout_step,$*,flow/floorplan.tcl,floorplan)
$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.odb ;

# The top places the routed partitions by their views and sizes the AXI strip for its units.
$(BUILD)/kvq_top/floorplan.odb: $(foreach part,kvq_lane kvq_ctrl,$(BUILD)/$(part)/abstract_routed/$(part).lef \
  $(foreach corner,ss tt ff,$(BUILD)/$(part)/abstract_routed/$(part)_$(corner).lib)) flow/units.tcl

# SCAN SWAP
$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb flow/scan_swap.tcl
	$(call layout_step,$*,flow/scan_swap.tcl,scan_swap)
$(BUILD)/%/scan.def: $(BUILD)/%/scan.odb ;

# PLACEMENT
$(BUILD)/%/place.odb: $(BUILD)/%/scan.odb flow/place.tcl flow/scan_stitch.tcl constraints/%.func.sdc
	$(call layout_step,$*,flow/place.tcl,place)

# The top's units are held to their strips and channels by placement guides.
$(BUILD)/kvq_top/place.odb: flow/guides_top.tcl flow/units.tcl
$(BUILD)/%/place.def $(BUILD)/%/place.v: $(BUILD)/%/place.odb ;

# PICTURE
$(BUILD)/%/place.png: $(BUILD)/%/place.def flow/picture.tcl
	@echo "picture of $*"
	@DESIGN_NAME=$* RESULTS_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@test -s $@ && echo $@

# ABSTRACTS
# One session a corner, so that no view takes another corner's delays. The views' constraints
# leave out the partition's input drivers, which the top's own repeaters replace.
define abstract_rules
$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_ss.lib &: $(BUILD)/$(1)/place.odb flow/abstract.tcl
	$$(call layout_step,$(1),flow/abstract.tcl,abstract_ss,CORNER=SS KVQ_VIEWS=1)
$(BUILD)/$(1)/abstract/$(1)_tt.lib: $(BUILD)/$(1)/place.odb flow/abstract.tcl
	$$(call layout_step,$(1),flow/abstract.tcl,abstract_tt,CORNER=TT KVQ_VIEWS=1)
$(BUILD)/$(1)/abstract/$(1)_ff.lib: $(BUILD)/$(1)/place.odb flow/abstract.tcl
	$$(call layout_step,$(1),flow/abstract.tcl,abstract_ff,CORNER=FF KVQ_VIEWS=1)
endef
$(foreach part,kvq_lane kvq_ctrl,$(eval $(call abstract_rules,$(part))))

# FLOORPLAN AND SCAN CHECKS
# CI places the lane only; the other levels have targets of their own.
check-floorplan: check-floorplan-kvq_lane
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: $(BUILD)/%/place.def
	python3 scripts/check_floorplan.py --level $* --def $< --settings flow/settings/$*.tcl \
	  --lef $(PLATFORM_DIR)/lef

.PHONY: check-floorplan-tests
check-floorplan-tests:
	scripts/test_checks.sh
