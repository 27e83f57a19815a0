# CLOCK TREE, ROUTING AND VIEWS
ROUTE_THREADS  ?= 8
PYTHON_EXE     ?= /opt/eda/bin/python
ROUTED_LEVELS  := kvq_lane kvq_ctrl kvq_top
VIEW_LEVELS    := $(LAYOUT_PARTS)
VIEW_CORNERS   := SS TT FF

.PHONY: $(foreach stage,cts route gds signoff picture-routed,$(addprefix $(stage)-,$(ROUTED_LEVELS))) \
  $(addprefix views-,$(VIEW_LEVELS))

$(addprefix cts-,$(ROUTED_LEVELS)): cts-%: $(BUILD)/%/cts.odb
$(addprefix route-,$(ROUTED_LEVELS)): route-%: $(BUILD)/%/final.odb
$(addprefix gds-,$(ROUTED_LEVELS)): gds-%: $(BUILD)/%/final.gds
$(addprefix views-,$(VIEW_LEVELS)): views-%: $$(call routed_views,$$*)

# CLOCK TREE
# The top hangs each partition's clock pin ahead of its registers by the latency that the
# partition's routed views recorded.
part_latencies = $(if $(call is_top,$(1)),$(foreach part,$(LAYOUT_PARTS),\
  $(addprefix $(BUILD)/$(part)/abstract_routed/$(part),_ss.latency _tt.latency _ff.latency)))
cts_inputs = $(BUILD)/$(1)/place.odb flow/cts.tcl flow/scan_reorder.tcl flow/corners.tcl $(call layout_settings,$(1)) $(call layout_sdc,$(1)) \
  $(call part_views,$(1)) $(call part_latencies,$(1))
cts_variables = NUM_CORES=$(LAYOUT_THREADS)

$(BUILD)/%/stamps/cts.sha256: $$(call cts_inputs,$$*) FORCE
	$(call layout_stamp,$*,cts,$(call cts_inputs,$*),$(cts_variables))
$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts.sha256
	$(call layout_step,$*,flow/cts.tcl,cts,$(cts_variables))

# ROUTING
# Global and detailed routing share one session. It takes ROUTE_THREADS cores, so route one level
# at a time.
route_inputs = $(BUILD)/$(1)/cts.odb flow/route.tcl flow/corners.tcl $(call layout_settings,$(1)) $(call layout_sdc,$(1)) \
  $(call part_views,$(1))
route_variables = NUM_CORES=$(ROUTE_THREADS)

$(BUILD)/%/stamps/route.sha256: $$(call route_inputs,$$*) FORCE
	$(call layout_stamp,$*,route,$(call route_inputs,$*),$(route_variables))
$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route.sha256
	$(call layout_step,$*,flow/route.tcl,route,$(route_variables))

# REPAIR ON THE ROUTED LAYOUT
repair_inputs = $(BUILD)/$(1)/route.odb flow/repair.tcl flow/corners.tcl $(supplies_script) $(call layout_settings,$(1)) \
  $(call layout_sdc,$(1)) $(wildcard constraints/$(1).routed.sdc) $(call part_views,$(1))
repair_variables = NUM_CORES=$(ROUTE_THREADS)

$(BUILD)/%/stamps/repair.sha256: $$(call repair_inputs,$$*) FORCE
	$(call layout_stamp,$*,repair,$(call repair_inputs,$*),$(repair_variables))
$(foreach level,$(ROUTED_LEVELS),\
  $(eval $(call grouped_stage,$(level),repair,final.odb final.def final.v,flow/repair.tcl)))

# GDS
# A partition's SRAMs keep their LEF views. The top takes each partition's own GDS, and its routed
# views are inputs as well, so that the top's GDS always holds the partitions that its views describe.
MACRO_LEFS_kvq_lane := $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef)
MACRO_LEFS_kvq_ctrl := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram_256x64.lef)
MACRO_LEFS_kvq_top  := $(foreach part,$(VIEW_LEVELS),$(BUILD)/$(part)/abstract_routed/$(part).lef)
MACRO_GDS_kvq_top   := $(foreach part,$(VIEW_LEVELS),$(BUILD)/$(part)/final.gds)

GDS_SETTINGS  = $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)')
gds_inputs    = $(BUILD)/$(1)/final.def flow/gds.py $(sort $(MACRO_LEFS_$(1)) $(MACRO_GDS_$(1)) $(call part_views,$(1)))
gds_settings  = $(GDS_SETTINGS) PYTHON_EXE=$(PYTHON_EXE) PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD)/%/stamps/gds.sha256: $$(call gds_inputs,$$*) FORCE
	$(call stamp,$@,$(call gds_inputs,$*),$(gds_settings),$(call stage_record,$*,gds))
$(BUILD)/%/final.gds: $(BUILD)/%/stamps/gds.sha256
	$(call stage_start,$*,gds)
	@echo "GDS of $*"
	@mkdir -p $(BUILD)/$*/logs
	@$(PYTHON_EXE) flow/gds.py --def $(BUILD)/$*/final.def --gds $@ --platform $(PLATFORM_DIR) \
	  $(addprefix --lef ,$(MACRO_LEFS_$*)) $(addprefix --macro-gds ,$(MACRO_GDS_$*)) \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@test -s $@ && echo $@
	$(call stage_end,$*,gds)

# VIEWS OF THE ROUTED PARTITION
# One session a corner, from extracted wires. They go beside the placement's views. The SS
# session also writes the LEF.
views_inputs = $(BUILD)/$(1)/final.odb flow/abstract.tcl flow/platform.tcl $(call layout_settings,$(1)) $(call layout_sdc,$(1))
views_variables = NUM_CORES=$(LAYOUT_THREADS) CORNER=$(1) KVQ_VIEWS=1 VIEW_STAGE=route

# $(call views_rules,PART,CORNER)
define views_rules
$(call stage_stamp,$(1),views_$(call lower,$(2))): $(call views_inputs,$(1)) FORCE
	$$(call layout_stamp,$(1),views_$(call lower,$(2)),$(call views_inputs,$(1)),$(call views_variables,$(2)))
$(if $(filter SS,$(2)),$(BUILD)/$(1)/abstract_routed/$(1).lef) \
  $(addprefix $(BUILD)/$(1)/abstract_routed/$(1)_$(call lower,$(2)),.lib .latency) &: \
  $(call stage_stamp,$(1),views_$(call lower,$(2)))
	$$(call layout_step,$(1),flow/abstract.tcl,views_$(call lower,$(2)),$(call views_variables,$(2)))
endef
$(foreach part,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_rules,$(part),$(corner)))))

# SIGN-OFF
$(addprefix signoff-,$(ROUTED_LEVELS)): signoff-%: gds-% FORCE
	$(SIGNOFF) run $(call level_config,$*) $(SIGNOFF_ARGS)
$(addprefix signoff-,$(VIEW_LEVELS)): signoff-%: views-%

# PICTURE OF THE ROUTED LEVEL
$(addprefix picture-routed-,$(ROUTED_LEVELS)): picture-routed-%: $(BUILD)/%/final.png
$(BUILD)/%/stamps/picture_routed.sha256: $$(call picture_inputs,$$(BUILD)/$$*/final.def,$$*) FORCE
	$(call stamp,$@,$(call picture_inputs,$(BUILD)/$*/final.def,$*),$(picture_settings),$(call stage_record,$*,picture_routed))
$(BUILD)/%/final.png: $(BUILD)/%/stamps/picture_routed.sha256
	$(call picture_step,$*,$(BUILD)/$*/final.def,$@,picture_routed)
