# CLOCK TREE, ROUTING AND VIEWS
ROUTE_THREADS  ?= 8
PYTHON_EXE     ?= /opt/eda/bin/python
ROUTED_LEVELS  := kvq_lane kvq_ctrl kvq_top
VIEW_LEVELS    := kvq_lane kvq_ctrl
VIEW_CORNERS   := SS TT FF

.PHONY: $(foreach stage,cts route gds signoff picture-routed,$(addprefix $(stage)-,$(ROUTED_LEVELS))) \
  $(addprefix views-,$(VIEW_LEVELS))

$(addprefix cts-,$(ROUTED_LEVELS)): cts-%: $(BUILD)/%/cts.odb
$(addprefix route-,$(ROUTED_LEVELS)): route-%: $(BUILD)/%/final.odb
$(addprefix gds-,$(ROUTED_LEVELS)): gds-%: $(BUILD)/%/final.gds
$(addprefix views-,$(VIEW_LEVELS)): views-%: $$(BUILD)/$$*/abstract_routed/$$*.lef \
  $$(foreach corner,ss tt ff,$$(BUILD)/$$*/abstract_routed/$$*_$$(corner).lib)

# CLOCK TREE
$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/cts.tcl flow/corners.tcl $$(call layout_settings,$$*) constraints/%.func.sdc
	$(call layout_step,$*,flow/cts.tcl,cts)

# ROUTING
# Global and detailed routing share one session. It takes ROUTE_THREADS cores, so route one level
# at a time.
$(BUILD)/%/route.odb: $(BUILD)/%/cts.odb flow/route.tcl flow/corners.tcl
	$(call layout_step,$*,flow/route.tcl,route,NUM_CORES=$(ROUTE_THREADS))

# REPAIR ON THE ROUTED LAYOUT
$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/route.odb flow/repair.tcl
	$(call layout_step,$*,flow/repair.tcl,repair,NUM_CORES=$(ROUTE_THREADS))

# GDS
# A partition's SRAMs keep their LEF views. The top takes each partition's own GDS.
MACRO_LEFS_kvq_lane := $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef)
MACRO_LEFS_kvq_ctrl := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram_256x64.lef)
MACRO_LEFS_kvq_top  := $(foreach part,$(VIEW_LEVELS),$(BUILD)/$(part)/abstract_routed/$(part).lef)
MACRO_GDS_kvq_top   := $(foreach part,$(VIEW_LEVELS),$(BUILD)/$(part)/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(MACRO_GDS_$$*)
	@echo "GDS of $*"
	@$(PYTHON_EXE) flow/gds.py --def $< --gds $@ --platform $(PLATFORM_DIR) \
	  $(addprefix --lef ,$(MACRO_LEFS_$*)) $(addprefix --macro-gds ,$(MACRO_GDS_$*)) \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@test -s $@ && echo $@

# VIEWS OF THE ROUTED PARTITION
# One session a corner, from extracted wires. They go beside the placement's views, which the top
# reads until it is switched over.
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
define routed_view_rule
$(BUILD)/$(1)/abstract_routed/$(1)_$(call lower,$(2)).lib: $(BUILD)/$(1)/final.odb flow/abstract.tcl
	$$(call layout_step,$(1),flow/abstract.tcl,views_$(call lower,$(2)),CORNER=$(2) KVQ_VIEWS=1 VIEW_STAGE=route)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call routed_view_rule,$(level),$(corner)))))
$(foreach level,$(VIEW_LEVELS),$(eval $(BUILD)/$(level)/abstract_routed/$(level).lef: \
  $(BUILD)/$(level)/abstract_routed/$(level)_ss.lib ;))

# SIGN-OFF
$(addprefix signoff-,$(ROUTED_LEVELS)): signoff-%: gds-% FORCE
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS)
$(addprefix signoff-,$(VIEW_LEVELS)): signoff-%: views-%

# PICTURE OF THE ROUTED PARTITION
$(addprefix picture-routed-,$(ROUTED_LEVELS)): picture-routed-%: $(BUILD)/%/final.png
$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl
	@echo "picture of routed $*"
	@DESIGN_NAME=$* RESULTS_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture_routed.log; exit 1; }
	@test -s $@ && echo $@
