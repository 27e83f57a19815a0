# LAYOUT
BUILD          ?= build
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 4
OPENROAD       ?= openroad
PICTURE_WIDTH  ?= 400
LAYOUT_LEVELS  := kvq_lane kvq_ctrl kvq_top
LAYOUT_PARTS   := kvq_lane kvq_ctrl
SDC_HELPER     := /opt/signoff/sdc.tcl

# Read by the equivalence and early sign-off rules of the Makefile
$(foreach level,$(LAYOUT_LEVELS),$(eval PLACED_DEF_$(level) := $(BUILD)/$(level)/place.def))
PLACED_NETLIST_kvq_lane := $(BUILD)/kvq_lane/place.v

# STAGE INPUTS
# Every stage of a level reads its settings, and most read its constraints. Wherever the top reads
# the cell libraries it also reads the routed partitions' views. Only the top's settings name
# CROSSTALK_REPAIR, which its placement guides pass to the layout program's hooks, and the database
# keeps for the later stages.
is_top          = $(filter kvq_top,$(1))
layout_settings = flow/settings/$(1).tcl $(if $(call is_top,$(1)),$(PNR_HOOKS),flow/settings/partition.tcl) \
  flow/settings/common.tcl $(wildcard flow/settings/bands.tcl flow/settings/islands.tcl) \
  $(if $(FLOW_VARIANT),flow/settings/$(FLOW_VARIANT)/$(1).tcl)
supplies_script = $(wildcard flow/supplies.tcl)
layout_sdc      = constraints/$(1).func.sdc $(SDC_HELPER)
routed_views    = $(addprefix $(BUILD)/$(1)/abstract_routed/$(1),.lef _ss.lib _tt.lib _ff.lib)
part_views      = $(if $(call is_top,$(1)),$(foreach part,$(LAYOUT_PARTS),$(call routed_views,$(part))))
part_lefs       = $(if $(call is_top,$(1)),$(foreach part,$(LAYOUT_PARTS),$(BUILD)/$(part)/abstract_routed/$(part).lef))
pdn_script      = flow/$(if $(call is_top,$(1)),pdn_top.tcl,pdn_partition.tcl)

# STAGE STAMPS
# $(BUILD)/LEVEL/stamps/STAGE.sha256 holds the stage's inputs and settings, and STAGE.done the
# same once the stage has finished. Paths stay out of the settings, so that another BUILD that
# names the same folder does not rerun a stage.
stage_stamp  = $(BUILD)/$(1)/stamps/$(2).sha256
stage_record = $(BUILD)/$(1)/stamps/$(2).done
stage_start  = @rm -f $(call stage_record,$(1),$(2))
stage_end    = @cp -p $(call stage_stamp,$(1),$(2)) $(call stage_record,$(1),$(2))
pnr_settings = $(PNR_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) $(1)

# $(call layout_stamp,LEVEL,STAGE,INPUTS,VARIABLES)
layout_stamp = $(call stamp,$(call stage_stamp,$(1),$(2)),$(3),$(call pnr_settings,$(4)),$(call stage_record,$(1),$(2)))

# $(call layout_step,LEVEL,SCRIPT,STAGE,VARIABLES,PATHS)
# Each step is one session; its wall time and peak memory go to logs/STAGE.time.
define layout_step
$(call stage_start,$(1),$(3))
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "$(3) of $(1)"
@DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
  SYNTH_NETLIST=$(BUILD)/$(1)/synth/netlist.v SDC_FILE=constraints/$(1).func.sdc $(4) $(5) \
  /usr/bin/time -f "wall_s %e peak_kb %M" -o $(BUILD)/$(1)/logs/$(3).time \
  $(PNR) -exit -no_splash $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
@cat $(BUILD)/$(1)/logs/$(3).time
$(call stage_end,$(1),$(3))
endef

# PICTURES
OPENROAD_SETTINGS = $(shell $(OPENROAD) -version)
picture_settings  = $(OPENROAD_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_WIDTH=$(PICTURE_WIDTH)
picture_inputs    = $(1) flow/picture.tcl $(call layout_settings,$(2)) $(call part_lefs,$(2))

# $(call picture_step,LEVEL,DEF,PNG,STAGE)
define picture_step
$(call stage_start,$(1),$(4))
@mkdir -p $(BUILD)/$(1)/logs
@echo "picture of $(1) from $(notdir $(2))"
@DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(2) PICTURE_PNG=$(3) \
  PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl \
  > $(BUILD)/$(1)/logs/$(4).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(4).log; exit 1; }
@test -s $(3) && echo $(3)
$(call stage_end,$(1),$(4))
endef

.SECONDEXPANSION:
.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix scan-,$(LAYOUT_LEVELS)) \
  $(addprefix place-,$(LAYOUT_LEVELS)) $(addprefix picture-,$(LAYOUT_LEVELS)) \
  $(addprefix abstract-,$(LAYOUT_PARTS)) check-floorplan $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb
$(addprefix scan-,$(LAYOUT_LEVELS)): scan-%: $(BUILD)/%/scan.odb
$(addprefix place-,$(LAYOUT_LEVELS)): place-%: $(BUILD)/%/place.odb
$(addprefix picture-,$(LAYOUT_LEVELS)): picture-%: $(BUILD)/%/place.png
$(addprefix abstract-,$(LAYOUT_PARTS)): abstract-%: $$(BUILD)/$$*/abstract/$$*.lef \
  $$(BUILD)/$$*/abstract/$$*_ss.lib $$(BUILD)/$$*/abstract/$$*_tt.lib $$(BUILD)/$$*/abstract/$$*_ff.lib

# FLOORPLAN
# The top places the routed partitions by their views and sizes the AXI strip for its units.
floorplan_inputs = $(BUILD)/$(1)/synth/netlist.v flow/floorplan.tcl flow/platform.tcl flow/geometry.tcl \
  $(call pdn_script,$(1)) $(if $(call is_top,$(1)),flow/units.tcl) $(call layout_settings,$(1)) $(call part_views,$(1))
floorplan_variables = NUM_CORES=$(LAYOUT_THREADS)

$(BUILD)/%/stamps/floorplan.sha256: $$(call floorplan_inputs,$$*) FORCE
	$(call layout_stamp,$*,floorplan,$(call floorplan_inputs,$*),$(floorplan_variables))

# SCAN SWAP
scan_swap_inputs = $(BUILD)/$(1)/floorplan.odb flow/scan_swap.tcl flow/platform.tcl flow/geometry.tcl \
  $(call layout_settings,$(1)) $(call part_views,$(1))
scan_swap_variables = NUM_CORES=$(LAYOUT_THREADS)

$(BUILD)/%/stamps/scan_swap.sha256: $$(call scan_swap_inputs,$$*) FORCE
	$(call layout_stamp,$*,scan_swap,$(call scan_swap_inputs,$*),$(scan_swap_variables))

# PLACEMENT
# The partitions place their spare gates, every level its spare islands, and the top holds its units
# to their strips and channels by placement guides.
place_inputs = $(BUILD)/$(1)/scan.odb flow/place.tcl flow/platform.tcl flow/geometry.tcl flow/scan_stitch.tcl \
  $(if $(call is_top,$(1)),flow/guides_top.tcl flow/units.tcl,flow/spares.tcl) flow/islands.tcl $(supplies_script) \
  $(call layout_settings,$(1)) $(call layout_sdc,$(1)) $(call part_views,$(1))
place_variables = NUM_CORES=$(LAYOUT_THREADS)

$(BUILD)/%/stamps/place.sha256: $$(call place_inputs,$$*) FORCE
	$(call layout_stamp,$*,place,$(call place_inputs,$*),$(place_variables))

# STAGES THAT WRITE SEVERAL FILES
# Explicit grouped rules: a pattern rule with several targets, reached through two of them in one
# make, runs its session again.
# $(call grouped_stage,LEVEL,STAGE,FILES,SCRIPT)
define grouped_stage
$(addprefix $(BUILD)/$(1)/,$(3)) &: $(call stage_stamp,$(1),$(2))
	$$(call layout_step,$(1),$(4),$(2),$$($(2)_variables))
endef
$(foreach level,$(LAYOUT_LEVELS),\
  $(eval $(call grouped_stage,$(level),floorplan,floorplan.odb floorplan.def,flow/floorplan.tcl))\
  $(eval $(call grouped_stage,$(level),scan_swap,scan.odb scan.def,flow/scan_swap.tcl))\
  $(eval $(call grouped_stage,$(level),place,place.odb place.def place.v,flow/place.tcl)))

# PICTURE
$(BUILD)/%/stamps/picture.sha256: $$(call picture_inputs,$$(BUILD)/$$*/place.def,$$*) FORCE
	$(call stamp,$@,$(call picture_inputs,$(BUILD)/$*/place.def,$*),$(picture_settings),$(call stage_record,$*,picture))
$(BUILD)/%/place.png: $(BUILD)/%/stamps/picture.sha256
	$(call picture_step,$*,$(BUILD)/$*/place.def,$@,picture)

# ABSTRACTS
# One session a corner, so that no view takes another corner's delays. The views' constraints
# leave out the partition's input drivers, which the top's own repeaters replace.
abstract_inputs = $(BUILD)/$(1)/place.odb flow/abstract.tcl flow/platform.tcl $(call layout_settings,$(1)) $(call layout_sdc,$(1))
abstract_variables = NUM_CORES=$(LAYOUT_THREADS) CORNER=$(1) KVQ_VIEWS=1

# $(call abstract_rules,PART,CORNER,OUTPUTS)
define abstract_rules
$(call stage_stamp,$(1),abstract_$(call lower,$(2))): $(call abstract_inputs,$(1)) FORCE
	$$(call layout_stamp,$(1),abstract_$(call lower,$(2)),$(call abstract_inputs,$(1)),$(call abstract_variables,$(2)))
$(3) &: $(call stage_stamp,$(1),abstract_$(call lower,$(2)))
	$$(call layout_step,$(1),flow/abstract.tcl,abstract_$(call lower,$(2)),$(call abstract_variables,$(2)))
endef
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
$(foreach part,$(LAYOUT_PARTS),\
  $(eval $(call abstract_rules,$(part),SS,$(addprefix $(BUILD)/$(part)/abstract/$(part),.lef _ss.lib)))\
  $(eval $(call abstract_rules,$(part),TT,$(BUILD)/$(part)/abstract/$(part)_tt.lib))\
  $(eval $(call abstract_rules,$(part),FF,$(BUILD)/$(part)/abstract/$(part)_ff.lib)))

# FLOORPLAN AND SCAN CHECKS
# CI places the lane only; the other levels have targets of their own.
check-floorplan: check-floorplan-kvq_lane
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: $(BUILD)/%/place.def
	python3 scripts/check_floorplan.py --level $* --def $< --settings flow/settings/$*.tcl \
	  --lef $(PLATFORM_DIR)/lef

.PHONY: check-floorplan-tests
check-floorplan-tests:
	scripts/test_checks.sh
