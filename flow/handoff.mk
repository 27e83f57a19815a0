# HAND-OFF TO CHIP INTEGRATION
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_LAYOUTS   ?= $(BUILD)
HANDOFF_THREADS   ?= 4
HANDOFF_REVISIONS := base eco
HANDOFF_PARTS     := kvq_lane kvq_ctrl
HANDOFF_LEVELS    := $(HANDOFF_PARTS) kvq_top
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(call handoff_layout,REVISION,LEVEL): the routed layout folder of a level. The ECO revision keeps
# the base's top layout, around its own partitions.
handoff_layout = $(HANDOFF_LAYOUTS)/$(2)$(if $(and $(filter eco,$(1)),$(filter-out kvq_top,$(2))),_eco)

# $(call handoff_files,LEVEL): what a revision delivers of a level
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) \
  $(if $(filter kvq_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).latency))

# LAYOUT INPUTS
# Layouts are read through stamps and never made prerequisites, so that a hand-off cannot start a
# layout stage. A stamp holds the name, size and time of every file that is read, and is rewritten
# only when one of them changes. A missing file fails the stamp, and so does a partition view that
# is older than its own layout or newer than the top that was routed on it. A failed stamp removes
# the revision's checksums list, which marks the revision as incomplete.
handoff_views_of = $(if $(filter kvq_top,$(1)),,$(addprefix abstract_routed/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))
handoff_inputs = $(addprefix $(call handoff_layout,$(1),$(2))/,final.odb final.def final.v $(call handoff_views_of,$(2)))
handoff_part_views = $(if $(filter kvq_top,$(2)),$(foreach part,$(HANDOFF_PARTS),$(call handoff_layout,base,$(part))/abstract_routed/$(part).lef))

# The pins, outline and routing obstructions of a LEF: every line but the shapes on layers other than
# metals and vias (such as the threshold implants, which an ECO's new cells can add)
LEF_ROUTING_AWK := /^ *LAYER / { keep = ($$2 ~ /^(M[0-9]|V[0-9])/) } !/^ *(LAYER|RECT) / || keep

# $(call handoff_stamp,STAMP,REVISION,LEVEL)
define handoff_stamp
@mkdir -p $(dir $(1))
@for file in $(call handoff_inputs,$(2),$(3)); do \
  if [ ! -s $$file ]; then \
    echo "handoff-$(2): $$file is missing; the $(2) layout of $(3) must be routed and its views written first"; \
    rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
  fi; \
done
@for file in $(addprefix $(call handoff_layout,$(2),$(3))/,$(call handoff_views_of,$(3))); do \
  if [ $(call handoff_layout,$(2),$(3))/final.odb -nt $$file ]; then \
    echo "handoff-$(2): $$file is older than the layout in $(call handoff_layout,$(2),$(3)); write the views again"; \
    rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
  fi; \
done
@for file in $(call handoff_part_views,$(2),$(3)); do \
  if [ $$file -nt $(call handoff_layout,$(2),$(3))/final.odb ]; then \
    echo "handoff-$(2): $$file is newer than the layout in $(call handoff_layout,$(2),$(3)); route $(3) again on it"; \
    rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
  fi; \
done
$(if $(and $(filter eco,$(2)),$(filter kvq_top,$(3))),@for part in $(HANDOFF_PARTS); do \
  if ! cmp -s <(awk '$(LEF_ROUTING_AWK)' $(HANDOFF_LAYOUTS)/$$part/abstract_routed/$$part.lef) \
      <(awk '$(LEF_ROUTING_AWK)' $(HANDOFF_LAYOUTS)/$${part}_eco/abstract_routed/$$part.lef); then \
    echo "handoff-$(2): the ECO changed the pins or routing obstructions of $$part (the top was routed on the base views)"; \
    rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
  fi; \
done)
@stat -c '%n %s %Y' $(call handoff_inputs,$(2),$(3)) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call handoff_session,REVISION,LEVEL,SCRIPT,LOG,VARIABLES): one layout tool session, logged in the revision.
# The top's sessions read its layout through the links described under TOP.
handoff_results = $(if $(filter kvq_top,$(2)),$(HANDOFF_DIR)/$(1)/layout/kvq_top,$(call handoff_layout,$(1),$(2)))
define handoff_session
@mkdir -p $(HANDOFF_DIR)/$(1)/logs
@echo "handoff-$(1): $(4) of $(2)"
@DESIGN_NAME=$(2) RESULTS_DIR=$(call handoff_results,$(1),$(2)) PLATFORM_DIR=$(PLATFORM_DIR) \
  NUM_CORES=$(HANDOFF_THREADS) $(5) \
  /usr/bin/time -f "wall_s %e peak_kb %M" -o $(HANDOFF_DIR)/$(1)/logs/$(4)_$(2).time \
  $(PNR) -exit -no_splash $(3) > $(HANDOFF_DIR)/$(1)/logs/$(4)_$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(4)_$(2).log; exit 1; }
endef

# $(call handoff_gds,REVISION,LEVEL,LEFS,MACRO_GDS)
define handoff_gds
@mkdir -p $(HANDOFF_DIR)/$(1)/logs
@echo "handoff-$(1): GDS of $(2)"
@$(PYTHON_EXE) flow/gds.py --def $(call handoff_layout,$(1),$(2))/final.def --gds $(HANDOFF_DIR)/$(1)/$(2).gds \
  --platform $(PLATFORM_DIR) $(addprefix --lef ,$(3)) $(addprefix --macro-gds ,$(4)) \
  > $(HANDOFF_DIR)/$(1)/logs/gds_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/logs/gds_$(2).log; exit 1; }
endef

# EVERY LEVEL
# Netlists are copied, the SPEF is extracted again from the routed layout, and the GDS is streamed
# from the routed DEF, so that a revision's top takes its own revision's partitions.
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/stamps/$(2).layout: FORCE
	$$(call handoff_stamp,$$@,$(1),$(2))

$(HANDOFF_DIR)/$(1)/$(2).v: $(HANDOFF_DIR)/$(1)/stamps/$(2).layout
	@cp $(call handoff_layout,$(1),$(2))/final.v $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2).$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(2).%.sdc: constraints/$(2).%.sdc
	@mkdir -p $$(dir $$@)
	@cp $$< $$@
endef

# PARTITIONS
# The routed views that the layout flow wrote, one corner a session, are delivered as they are.
define handoff_part_rules
$(HANDOFF_DIR)/$(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib) &: \
  $(HANDOFF_DIR)/$(1)/stamps/$(2).layout
	@cp $(addprefix $(call handoff_layout,$(1),$(2))/,$(call handoff_views_of,$(2))) $(HANDOFF_DIR)/$(1)/

$(HANDOFF_DIR)/$(1)/$(2).gds: $(HANDOFF_DIR)/$(1)/stamps/$(2).layout flow/gds.py
	$$(call handoff_gds,$(1),$(2),$$(MACRO_LEFS_$(2)))

$(HANDOFF_DIR)/$(1)/$(2).spef: $(HANDOFF_DIR)/$(1)/stamps/$(2).layout flow/spef.tcl
	$$(call handoff_session,$(1),$(2),flow/spef.tcl,spef,SPEF_FILE=$$@)
endef

# TOP
# The top's sessions read its layout through a folder of links, where the top's settings find the
# revision's own partition views beside it. The macro's views are written one corner a session,
# each with the partitions' views of that corner, and the SS session also writes the LEF.
HANDOFF_PART_LEFS = $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_DIR)/$(1)/$(part).lef)
HANDOFF_PART_LIBS = $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_DIR)/$(1)/$(part)_$(2).lib)
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_links = $(HANDOFF_DIR)/$(1)/layout/linked
handoff_view_env = CORNER=$(call handoff_upper,$(2)) \
  VIEWS_DIR=$(HANDOFF_DIR)/$(1) SPEF_FILE=$(HANDOFF_DIR)/$(1)/kvq_top.spef SDC_FILE=constraints/kvq_top.func.sdc

define handoff_top_view_rule
$(if $(filter ss,$(2)),$(HANDOFF_DIR)/$(1)/kvq_top.lef) $(addprefix $(HANDOFF_DIR)/$(1)/kvq_top_$(2),.lib .latency) &: \
  $(call handoff_links,$(1)) $(HANDOFF_DIR)/$(1)/kvq_top.spef flow/handoff_views.tcl constraints/kvq_top.func.sdc
	$$(call handoff_session,$(1),kvq_top,flow/handoff_views.tcl,views_$(2),$(call handoff_view_env,$(1),$(2)))
endef

define handoff_top_rules
$(call handoff_links,$(1)): $(HANDOFF_DIR)/$(1)/stamps/kvq_top.layout $(call HANDOFF_PART_LEFS,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_PART_LIBS,$(1),$(corner)))
	@mkdir -p $(HANDOFF_DIR)/$(1)/layout/kvq_top
	@ln -sfn $(abspath $(call handoff_layout,$(1),kvq_top))/final.odb $(HANDOFF_DIR)/$(1)/layout/kvq_top/final.odb
	@for part in $(HANDOFF_PARTS); do \
	  mkdir -p $(HANDOFF_DIR)/$(1)/layout/$$$$part/abstract_routed; \
	  for view in $$$$part.lef $(foreach corner,$(HANDOFF_CORNERS),$$$${part}_$(corner).lib); do \
	    ln -sfn $(abspath $(HANDOFF_DIR)/$(1))/$$$$view $(HANDOFF_DIR)/$(1)/layout/$$$$part/abstract_routed/$$$$view; \
	  done; \
	done
	@touch $$@

$(HANDOFF_DIR)/$(1)/kvq_top.spef: $(call handoff_links,$(1)) flow/spef.tcl
	$$(call handoff_session,$(1),kvq_top,flow/spef.tcl,spef,SPEF_FILE=$$@)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view_rule,$(1),$(corner))))

$(HANDOFF_DIR)/$(1)/kvq_top.gds: $(HANDOFF_DIR)/$(1)/stamps/kvq_top.layout flow/gds.py \
  $(call HANDOFF_PART_LEFS,$(1)) $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_DIR)/$(1)/$(part).gds)
	$$(call handoff_gds,$(1),kvq_top,$(call HANDOFF_PART_LEFS,$(1)),$(foreach part,$(HANDOFF_PARTS),$(HANDOFF_DIR)/$(1)/$(part).gds))
endef

# REVISIONS
# A revision checks all its layouts before it builds anything, so that a missing layout fails at
# once. The checksums list closes the revision.
define handoff_revision_rules
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(1),$(level))))
$(foreach part,$(HANDOFF_PARTS),$(eval $(call handoff_part_rules,$(1),$(part))))
$(eval $(call handoff_top_rules,$(1)))

$(HANDOFF_DIR)/$(1)/SHA256SUMS: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_files,$(level))))
	@cd $(HANDOFF_DIR)/$(1) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) > SHA256SUMS
	@echo "handoff-$(1): $(words $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))) files in $(HANDOFF_DIR)/$(1)"

handoff-$(1): $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/stamps/$(level).layout) \
  $(HANDOFF_DIR)/$(1)/SHA256SUMS
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision_rules,$(revision))))
