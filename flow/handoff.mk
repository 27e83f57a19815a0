# HAND-OFF TO CHIP INTEGRATION
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_LAYOUTS   ?= $(BUILD)
HANDOFF_THREADS   ?= $(TOOL_THREADS)
HANDOFF_REVISIONS := base eco metal
HANDOFF_PARTS     := kvq_lane kvq_ctrl
HANDOFF_LEVELS    := $(HANDOFF_PARTS) kvq_top
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift
HANDOFF_COMMA     := ,

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(call handoff_layout,REVISION,LEVEL): the routed layout folder of a level. Every revision keeps the
# base's top layout, around its own partitions. The third revision, metal, changes control alone in
# metal on the ECO revision's layout, and takes the ECO revision's lane.
HANDOFF_LAYOUT_eco   := kvq_lane=kvq_lane_eco kvq_ctrl=kvq_ctrl_eco
HANDOFF_LAYOUT_metal := kvq_lane=kvq_lane_eco kvq_ctrl=kvq_ctrl_metal
handoff_layout = $(HANDOFF_LAYOUTS)/$(or $(patsubst $(2)=%,%,$(filter $(2)=%,$(HANDOFF_LAYOUT_$(1)))),$(2))

# $(call handoff_files,LEVEL): what a revision delivers of a level
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc)) \
  $(if $(filter kvq_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).latency))

# LAYOUT INPUTS
# Layouts are read through stamps and never made prerequisites, so that a hand-off cannot start a
# layout stage. A stamp holds the name, size and time of every file that is read, and is rewritten
# only when one of them changes. A missing file fails the stamp, and so does a partition view that
# is older than its own layout or newer than the top that was routed on it. A failed stamp removes
# the revision's checksums list, which marks the revision as incomplete.
# A view older than its layout still serves where the stage that wrote it recorded the layout's
# present content (stamps/views_CORNER.done, the LEF with SS): a stage that runs again and writes
# the same layout byte for byte gives it a new time but keeps its views.
handoff_views_of = $(if $(filter kvq_top,$(1)),,$(addprefix abstract_routed/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))
handoff_inputs = $(addprefix $(call handoff_layout,$(1),$(2))/,final.odb final.def final.v $(call handoff_views_of,$(2)))
handoff_part_views = $(if $(filter kvq_top,$(2)),$(foreach part,$(HANDOFF_PARTS),$(call handoff_layout,base,$(part))/abstract_routed/$(part).lef))

# The pins and routing obstructions of a LEF are compared by scripts/lef_routing.py: every pin and
# obstruction block without the shapes on layers other than metals and vias (such as the threshold
# implants, which an ECO's new cells can add), the blocks sorted, since the third revision's views, written
# from a database read from DEF, list the supply pins first.

# $(call handoff_stamp,STAMP,REVISION,LEVEL)
define handoff_stamp
@mkdir -p $(dir $(1))
@for file in $(call handoff_inputs,$(2),$(3)); do \
  if [ ! -s $$file ]; then \
    echo "handoff-$(2): $$file is missing; the $(2) layout of $(3) must be routed and its views written first"; \
    rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
  fi; \
done
@layout=$(call handoff_layout,$(2),$(3)); content=; \
for file in $(addprefix $(call handoff_layout,$(2),$(3))/,$(call handoff_views_of,$(3))); do \
  [ $$layout/final.odb -nt $$file ] || continue; \
  case $$file in *.lef) corner=ss ;; *) corner=$${file##*_}; corner=$${corner%.lib} ;; esac; \
  [ -n "$$content" ] || content=$$(sha256sum < $$layout/final.odb | cut -d' ' -f1); \
  if ! grep -q "^$$content  .*/final\.odb$$" $$layout/stamps/views_$$corner.done 2> /dev/null; then \
    echo "handoff-$(2): $$file is older than the layout in $$layout, and no record of its stage names that layout; write the views again"; \
    rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
  fi; \
done
@for file in $(call handoff_part_views,$(2),$(3)); do \
  if [ $$file -nt $(call handoff_layout,$(2),$(3))/final.odb ]; then \
    echo "handoff-$(2): $$file is newer than the layout in $(call handoff_layout,$(2),$(3)); route $(3) again on it"; \
    rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
  fi; \
done
$(if $(and $(filter-out base,$(2)),$(filter kvq_top,$(3))),$(foreach part,$(HANDOFF_PARTS),\
@if ! cmp -s <(python3 scripts/lef_routing.py $(call handoff_layout,base,$(part))/abstract_routed/$(part).lef) \
    <(python3 scripts/lef_routing.py $(call handoff_layout,$(2),$(part))/abstract_routed/$(part).lef); then \
  echo "handoff-$(2): $(call handoff_layout,$(2),$(part)) changed the pins or routing obstructions of $(part) (the top was routed on the base views)"; \
  rm -f $(HANDOFF_DIR)/$(2)/SHA256SUMS; exit 1; \
fi
))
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
# The log starts with the partitions' views that the stream is given, each with its file and content.
define handoff_gds
@mkdir -p $(HANDOFF_DIR)/$(1)/logs
@echo "handoff-$(1): GDS of $(2)"
@{ $(foreach view,$(3),echo "partition view: lef $(basename $(notdir $(view))) $$(realpath $(view)) sha256 $$(sha256sum < $(view) | cut -d' ' -f1)";) \
  $(foreach view,$(4),echo "partition view: gds $(basename $(notdir $(view))) $$(realpath $(view)) sha256 $$(sha256sum < $(view) | cut -d' ' -f1)";) \
  $(PYTHON_EXE) flow/gds.py --def $(call handoff_layout,$(1),$(2))/final.def --gds $(HANDOFF_DIR)/$(1)/$(2).gds \
  --platform $(PLATFORM_DIR) $(addprefix --lef ,$(3)) $(addprefix --macro-gds ,$(4)); } \
  > $(HANDOFF_DIR)/$(1)/logs/gds_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/logs/gds_$(2).log; exit 1; }
endef

# STAND-ALONE CONSTRAINTS
# Chip integration reads the constraints without the sign-off tool's SDC procedures and the flow's environment. An
# OpenSTA session reads the project's constraints on the hand-off's netlist and SPEF as sign-off
# does, one corner at a time, and writes them out with write_sdc: plain commands, each port with its
# own delays and the reference pin that those procedures picked. The pick follows each corner's clock
# arrival, so a level and mode get one file a corner.
STA ?= sta
HANDOFF_SDC_SCRIPT := flow/handoff_sdc.tcl
HANDOFF_LIB_DIR    ?= $(BUILD)/handoff_libs

# $(call handoff_libs,REVISION,LEVEL,CORNER): the kit's cells of the corner with the level's SRAMs, or,
# for the top, the revision's partition views
handoff_libs = $(patsubst $(ASAP7_LIBS)/asap7sc7p5t_SEQ_%,$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%,\
  $(subst _SS_nldm,_$(call handoff_upper,$(3))_nldm,$(CELL_LIBS))) \
  $(if $(filter kvq_top,$(2)),$(call HANDOFF_PART_LIBS,$(1),$(3)),\
  $(patsubst %.lef,$(ASAP7_LIBS)/%.lib,$(notdir $(MACRO_LEFS_$(2)))))

# CLOCK GATES IN SCAN SHIFT
# The sessions read the kit's sequential cells from copies whose clock gates pass the clock with
# scan_en held at 1 (scripts/clock_gate_arcs.awk). With the kit's own files the registers behind
# the gates went untimed in shift mode: 14,136 of the lane's 23,441 endpoints in release 1.0's
# hand-off.
$(HANDOFF_LIB_DIR)/%.lib: $(ASAP7_LIBS)/%.lib scripts/clock_gate_arcs.awk
	@mkdir -p $(dir $@)
	@awk -f scripts/clock_gate_arcs.awk $< > $@.part && mv $@.part $@

# $(call handoff_sta,REVISION,LEVEL,MODE,CORNER,SDC,KIND,LOG,VARIABLES): one session of flow/handoff_sdc.tcl
define handoff_sta
@mkdir -p $(dir $(7))
@DESIGN_NAME=$(2) MODE=$(3) CORNER=$(4) SDC_FILE=$(5) SDC_KIND=$(6) NETLIST=$(HANDOFF_DIR)/$(1)/$(2).v \
  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(2).spef LIBERTY_FILES='$(call handoff_libs,$(1),$(2),$(4))' \
  $(if $(filter kvq_top,$(2)),PARTITIONS='$(HANDOFF_PARTS)') TYPICAL_ONLY='$(HANDOFF_TYPICAL_ONLY)' $(8) \
  /usr/bin/time -f "wall_s %e peak_kb %M" -o $(7:.log=.time) \
  $(STA) -no_splash -exit $(HANDOFF_SDC_SCRIPT) > $(7) 2>&1 \
  || { grep -v '^Warning 1212' $(7) | tail -20; exit 1; }
endef

# $(call handoff_sdc_inputs,REVISION,LEVEL,CORNER)
handoff_sdc_inputs = $(addprefix $(HANDOFF_DIR)/$(1)/$(2),.v .spef) $(HANDOFF_SDC_SCRIPT) $(call handoff_libs,$(1),$(2),$(3))

# $(call handoff_sdc_rule,REVISION,LEVEL,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(2).$(3).$(4).sdc: $(call handoff_sdc_inputs,$(1),$(2),$(4)) constraints/$(2).$(3).sdc $(SDC_HELPER)
	@echo "handoff-$(1): stand-alone SDC of $(2), $(3) at $(call handoff_upper,$(4))"
	$$(call handoff_sta,$(1),$(2),$(3),$(4),constraints/$(2).$(3).sdc,constraints,$(HANDOFF_DIR)/$(1)/logs/sdc_$(2).$(3).$(4).log,SDC_OUT=$$@)
endef

# EVERY LEVEL
# Netlists are copied, the SPEF is extracted again from the routed layout, and the GDS is streamed
# from the routed DEF, so that a revision's top takes its own revision's partitions.
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/stamps/$(2).layout: FORCE
	$$(call handoff_stamp,$$@,$(1),$(2))

$(HANDOFF_DIR)/$(1)/$(2).v: $(HANDOFF_DIR)/$(1)/stamps/$(2).layout
	@cp $(call handoff_layout,$(1),$(2))/final.v $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(1),$(2),$(mode),$(corner)))))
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
# revision's own partition views beside it. The layout holds the partitions' masters that the top
# was routed on, the base's, so flow/handoff_views.tcl puts every partition instance on the
# revision's LEF before it extracts or writes a view. The macro's views are written one corner a
# session, each with the partitions' views of that corner, and the SS session also writes the LEF.
HANDOFF_PART_LEFS = $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_DIR)/$(1)/$(part).lef)
HANDOFF_PART_LIBS = $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_DIR)/$(1)/$(part)_$(2).lib)
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_links = $(HANDOFF_DIR)/$(1)/layout/linked
handoff_view_env = HANDOFF_STEP=views CORNER=$(call handoff_upper,$(2)) \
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

$(HANDOFF_DIR)/$(1)/kvq_top.spef: $(call handoff_links,$(1)) flow/handoff_views.tcl
	$$(call handoff_session,$(1),kvq_top,flow/handoff_views.tcl,spef,HANDOFF_STEP=spef VIEWS_DIR=$(HANDOFF_DIR)/$(1) SPEF_FILE=$$@)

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

# STAND-ALONE CONSTRAINTS CHECK
# For every level, mode and corner of a revision, one session reads the project's constraints and
# one the delivered stand-alone SDC, each with only the hand-off's netlist, SPEF and Liberty (the
# kit's cells and SRAMs, the partitions' views at the top). Their worst setup and hold slack, their
# failing, timed and unconstrained endpoint counts and the worst slack at every port must agree:
# counts exactly and slacks within 0.001 ps, the last digit that the sessions print. The files
# carry six decimals of a ps and the budgets are whole ps, so anything larger is a changed
# constraint.
HANDOFF_CHECK_DIR       ?= $(BUILD)/handoff_check
HANDOFF_SDC_TOLERANCE   := 0.001

# VARIATION
# Each session also records the clocks, uncertainties and derates that it holds, and each file of a
# pair must hold those of the specification: every clock's uncertainties at least the least that
# signoff/LEVEL.limits.toml gives, and the 5% OCV derates, early and late, on cell and net delays,
# with twice that on the cells that have a typical view only, the SRAMs (doc/plan.rst, "Levels";
# the sign-off command's sdc check asks the same).
HANDOFF_TYPICAL_ONLY    := fakeram*
HANDOFF_DERATE          := 0.05
HANDOFF_TYPICAL_DERATE  := 0.10
HANDOFF_COMPARE = python3 scripts/compare_timing_figures.py --tolerance $(HANDOFF_SDC_TOLERANCE) \
  --limits signoff --derate $(HANDOFF_DERATE) --typical-derate $(HANDOFF_TYPICAL_DERATE)
HANDOFF_SDC_RUNS        := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

.PHONY: handoff-sdc-check $(addprefix handoff-sdc-check-,$(HANDOFF_REVISIONS)) handoff-sdc-check-test
handoff-sdc-check: $(addprefix handoff-sdc-check-,$(HANDOFF_REVISIONS))

# $(call handoff_figures_rules,REVISION,LEVEL,MODE,CORNER)
define handoff_figures_rules
$(HANDOFF_CHECK_DIR)/$(1)/$(2).$(3).$(4).constraints.figures: $(call handoff_sdc_inputs,$(1),$(2),$(4)) \
  constraints/$(2).$(3).sdc $(SDC_HELPER)
	$$(call handoff_sta,$(1),$(2),$(3),$(4),constraints/$(2).$(3).sdc,constraints,$$(@:.figures=.log),FIGURES_FILE=$$@)

$(HANDOFF_CHECK_DIR)/$(1)/$(2).$(3).$(4).standalone.figures: $(call handoff_sdc_inputs,$(1),$(2),$(4)) \
  $(HANDOFF_DIR)/$(1)/$(2).$(3).$(4).sdc
	$$(call handoff_sta,$(1),$(2),$(3),$(4),$(HANDOFF_DIR)/$(1)/$(2).$(3).$(4).sdc,standalone,$$(@:.figures=.log),FIGURES_FILE=$$@)
endef

# $(call handoff_figures_pairs,REVISION): the comparison's arguments
handoff_figures_pairs = $(foreach run,$(HANDOFF_SDC_RUNS),\
  $(addprefix $(HANDOFF_CHECK_DIR)/$(1)/$(run).,constraints.figures standalone.figures))

define handoff_check_rules
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_figures_rules,$(1),$(level),$(mode),$(corner))))))

handoff-sdc-check-$(1): $(call handoff_figures_pairs,$(1)) scripts/compare_timing_figures.py scripts/handoff_views_check.py
	@status=0; $(HANDOFF_COMPARE) --summary $(HANDOFF_CHECK_DIR)/$(1)/summary.txt $$(filter %.figures,$$^) || status=1; \
	$$(call handoff_views_check,$(1),$$(call handoff_check_top_sessions,$(1)),$(HANDOFF_CHECK_DIR)/$(1)/views_sdc.txt) \
	  || status=1; exit $$$$status
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_check_rules,$(revision))))

# CHECK TEST
# Each case edits one line, a port budget, a derate or an uncertainty, in a copy of a stand-alone SDC
# of the base revision by a sed script in tests/cases/handoff_sdc/. The test passes only if the edit
# changes or removes exactly one line and the comparison with the constraints then fails on the
# expected figure.
HANDOFF_SDC_TEST_DIR := $(HANDOFF_CHECK_DIR)/test
define HANDOFF_SDC_TEST_CASES
lane_read_bus_setup|kvq_lane.func.ss|setup_slack is
ctrl_ahb_hold|kvq_ctrl.func.ff|port_hold ahb_hwdata[3] is
lane_sram_derate|kvq_lane.func.ss|derate cell_delay late lib_cells:fakeram_256x64/fakeram_256x64 is missing from
lane_net_derate|kvq_lane.func.ss|derate net_delay early design is missing from
ctrl_hold_uncertainty|kvq_ctrl.func.ff|uncertainty hold hclk is missing from
endef
export HANDOFF_SDC_TEST_CASES
HANDOFF_SDC_TEST_RUNS := kvq_lane.func.ss kvq_ctrl.func.ff

handoff-sdc-check-test: $(foreach run,$(HANDOFF_SDC_TEST_RUNS),\
  $(HANDOFF_CHECK_DIR)/base/$(run).constraints.figures $(HANDOFF_DIR)/base/$(run).sdc)
	@rm -rf $(HANDOFF_SDC_TEST_DIR) && mkdir -p $(HANDOFF_SDC_TEST_DIR)
	@passed=0; failed=0; \
	while IFS='|' read -r name run message; do \
	  [ -n "$$name" ] || continue; \
	  level=$${run%%.*}; mode=$${run#*.}; mode=$${mode%.*}; corner=$${run##*.}; \
	  sdc=$(HANDOFF_SDC_TEST_DIR)/$$name/$$run.sdc; log=$(HANDOFF_SDC_TEST_DIR)/$$name/compare.log; \
	  mkdir -p $(HANDOFF_SDC_TEST_DIR)/$$name; \
	  sed -f tests/cases/handoff_sdc/$$name.sed $(HANDOFF_DIR)/base/$$run.sdc > $$sdc; \
	  removed=$$(diff $(HANDOFF_DIR)/base/$$run.sdc $$sdc | grep -c '^<' || true); \
	  added=$$(diff $(HANDOFF_DIR)/base/$$run.sdc $$sdc | grep -c '^>' || true); \
	  if [ "$$removed" != 1 ] || [ "$$added" -gt 1 ]; then \
	    verdict="FAIL (the case took out $$removed lines and put in $$added, not one line changed or removed)"; \
	  elif ! $(MAKE) --no-print-directory -s handoff-sdc-test-session HANDOFF_TEST_LEVEL=$$level \
	      HANDOFF_TEST_MODE=$$mode HANDOFF_TEST_CORNER=$$corner HANDOFF_TEST_SDC=$$sdc \
	      HANDOFF_TEST_FIGURES=$(HANDOFF_SDC_TEST_DIR)/$$name/$$run.standalone.figures; then \
	    verdict="FAIL (the session did not finish)"; \
	  elif $(HANDOFF_COMPARE) $(HANDOFF_CHECK_DIR)/base/$$run.constraints.figures \
	      $(HANDOFF_SDC_TEST_DIR)/$$name/$$run.standalone.figures > $$log 2>&1; then \
	    verdict="FAIL (the check passed)"; \
	  elif grep -qF "  $$message" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict="FAIL (another failure: $$(grep -m1 '^FAIL' $$log || tail -1 $$log))"; \
	  fi; \
	  if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$name: $$(grep -m1 -F "  $$message" $$log 2>/dev/null | sed 's/^ *//')"; \
	done <<< "$$HANDOFF_SDC_TEST_CASES"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# One stand-alone session of the test, on the base revision's inputs
.PHONY: handoff-sdc-test-session
handoff-sdc-test-session:
	$(call handoff_sta,base,$(HANDOFF_TEST_LEVEL),$(HANDOFF_TEST_MODE),$(HANDOFF_TEST_CORNER),$(HANDOFF_TEST_SDC),standalone,$(HANDOFF_TEST_FIGURES:.figures=.log),FIGURES_FILE=$(HANDOFF_TEST_FIGURES))

# PARTITION VIEWS OF THE TOP
# Every session of the top names in its log the partition views that it read, with their files and
# content, and the master and timing view of each partition instance (flow/handoff_views.tcl,
# flow/handoff_sdc.tcl, and the GDS rule for its stream). make handoff-views-check-REVISION passes
# only if each of the hand-off's sessions of the top read every view that it needs from the
# revision's own folder, each the revision's own: the views of its partitions' layout folders
# (handoff_layout), and the GDS that the revision streamed. handoff-sdc-check-REVISION checks its
# own sessions of the top the same way.
.PHONY: handoff-views-check $(addprefix handoff-views-check-,$(HANDOFF_REVISIONS)) handoff-views-check-test
handoff-views-check: $(addprefix handoff-views-check-,$(HANDOFF_REVISIONS))

# $(call handoff_views_check,REVISION,LOG=KINDS ...,SUMMARY)
handoff_views_check = python3 scripts/handoff_views_check.py --revision $(1) --handoff $(HANDOFF_DIR) \
  $(foreach revision,$(HANDOFF_REVISIONS),$(foreach part,$(HANDOFF_PARTS),\
  --layout $(revision):$(part)=$(call handoff_layout,$(revision),$(part)))) \
  $(addprefix --session ,$(2)) $(if $(3),--summary $(3))

# The top's sessions of a revision's hand-off, and of its constraints check, with the views each reads
handoff_top_sessions = $(HANDOFF_DIR)/$(1)/logs/spef_kvq_top.log=lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/logs/views_$(corner)_kvq_top.log=lef$(HANDOFF_COMMA)liberty_$(corner)) \
  $(HANDOFF_DIR)/$(1)/logs/gds_kvq_top.log=lef$(HANDOFF_COMMA)gds \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(1)/logs/sdc_kvq_top.$(mode).$(corner).log=liberty_$(corner)))
handoff_check_top_sessions = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach kind,constraints standalone,$(HANDOFF_CHECK_DIR)/$(1)/kvq_top.$(mode).$(corner).$(kind).log=liberty_$(corner))))

define handoff_views_rules
handoff-views-check-$(1): $(HANDOFF_DIR)/$(1)/SHA256SUMS scripts/handoff_views_check.py
	@$$(call handoff_views_check,$(1),$$(call handoff_top_sessions,$(1)),$(HANDOFF_CHECK_DIR)/$(1)/views.txt)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views_rules,$(revision))))

# CHECK TEST
# Each case in tests/cases/handoff_views/ runs the top's SS view session of a revision on a folder of
# links to that revision's hand-off, some of them turned to another revision's views ("view FILE
# REVISION" lines), and checks it: the check's output must hold every "expect" line of the case. A
# case that turns no view expects the check to pass, so that the others fail on their views alone.
HANDOFF_VIEWS_TEST_DIR   := $(HANDOFF_CHECK_DIR)/views_test
HANDOFF_VIEWS_TEST_CASES := $(sort $(wildcard tests/cases/handoff_views/*.case))

handoff-views-check-test: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/SHA256SUMS) \
  scripts/handoff_views_check.py flow/handoff_views.tcl
	@rm -rf $(HANDOFF_VIEWS_TEST_DIR) && mkdir -p $(HANDOFF_VIEWS_TEST_DIR)
	@passed=0; failed=0; \
	for case in $(HANDOFF_VIEWS_TEST_CASES); do \
	  name=$$(basename $$case .case); dir=$(HANDOFF_VIEWS_TEST_DIR)/$$name; \
	  revision=$$(awk '$$1 == "revision" { print $$2 }' $$case); \
	  if [ -z "$$revision" ] || ! grep -q '^expect ' $$case; then \
	    echo "FAIL $$name: the case names no revision or nothing to expect"; failed=$$((failed + 1)); continue; \
	  fi; \
	  mkdir -p $$dir/logs $$dir/layout/kvq_top && ln -s $(abspath $(call handoff_layout,base,kvq_top))/final.odb $$dir/layout/kvq_top/final.odb; \
	  for part in $(HANDOFF_PARTS); do \
	    mkdir -p $$dir/layout/$$part/abstract_routed; \
	    for view in $$part.lef $(foreach corner,$(HANDOFF_CORNERS),$${part}_$(corner).lib); do \
	      from=$$(awk -v view=$$view '$$1 == "view" && $$2 == view { print $$3 }' $$case); \
	      ln -s $(abspath $(HANDOFF_DIR))/$${from:-$$revision}/$$view $$dir/layout/$$part/abstract_routed/$$view; \
	    done; \
	  done; \
	  DESIGN_NAME=kvq_top RESULTS_DIR=$$dir/layout/kvq_top PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(HANDOFF_THREADS) \
	    HANDOFF_STEP=views CORNER=SS VIEWS_DIR=$$dir SPEF_FILE=$(HANDOFF_DIR)/$$revision/kvq_top.spef \
	    SDC_FILE=constraints/kvq_top.func.sdc $(PNR) -exit -no_splash flow/handoff_views.tcl \
	    > $$dir/logs/views_ss_kvq_top.log 2>&1 || true; \
	  $(call handoff_views_check,$$revision,$$dir/logs/views_ss_kvq_top.log=lef$(HANDOFF_COMMA)liberty_ss) \
	    > $$dir/check.log 2>&1 || true; \
	  verdict=PASS; \
	  while read -r word expected; do \
	    [ "$$word" = expect ] || continue; \
	    grep -qF -- "$$expected" $$dir/check.log || verdict="FAIL (no line '$$expected'; the check gave: $$(grep -m1 '^\(PASS\|FAIL\)' $$dir/check.log))"; \
	  done < $$case; \
	  if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$name: $$(grep -m1 '^\(PASS\|FAIL\)' $$dir/check.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# INTEGRATION NOTES
# doc/integration_tables.rst, which doc/integration.rst includes: the pins and supply straps of the
# hand-off's LEFs, the top's clock arrivals, the power and drop figures of a named sign-off run and
# the spare-cell islands of the final DEFs, and for the third revision the masks that its change
# remakes, the spares it took and left, and control's scan chains (from control's layout of the third
# revision, its reports masks.rpt, metal_summary.rpt and scan_chains.rpt, and the ECO revision's
# layout it was changed on). The run is named on the command line, for instance
#   make integration-notes RUN_NAME='release 1.1' RUN_COMMIT=0123abc RUN_COMMAND='make signoff SIGNOFF_ARGS=--release'
# The power tables take the levels of INTEGRATION_SIGNOFF_LEVELS from that run.
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff
INTEGRATION_TABLES  := doc/integration_tables.rst
INTEGRATION_LEVELS  := kvq_lane kvq_ctrl kvq_top
INTEGRATION_SIGNOFF_LEVELS ?= $(INTEGRATION_LEVELS) $(addsuffix _eco,$(INTEGRATION_LEVELS)) kvq_ctrl_metal kvq_top_metal
INTEGRATION_DEFS     = $(foreach revision,$(filter base eco,$(HANDOFF_REVISIONS)),$(foreach level,$(if $(filter base,$(revision)),\
  $(HANDOFF_LEVELS),$(HANDOFF_PARTS)),--def $(revision):$(level)=$(call handoff_layout,$(revision),$(level))/final.def))
INTEGRATION_METAL    = $(if $(filter metal,$(HANDOFF_REVISIONS)),--metal metal:kvq_ctrl=$(call handoff_layout,metal,kvq_ctrl):$(call \
  handoff_layout,eco,kvq_ctrl):$(call handoff_layout,base,kvq_ctrl)/reports/scan_chains.rpt)
INTEGRATION_CELL_LEFS := $(foreach vt,R L SL,--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call integration_tables,OUTPUT,LIMITS,DEFS[,METAL])
integration_tables = python3 scripts/integration_tables.py --handoff $(HANDOFF_DIR) \
  --revisions $(HANDOFF_REVISIONS) --levels $(HANDOFF_LEVELS) --signoff $(INTEGRATION_SIGNOFF) \
  --signoff-levels $(INTEGRATION_SIGNOFF_LEVELS) --limits $(2) $(3) $(4) \
  $(INTEGRATION_CELL_LEFS) --run-name '$(RUN_NAME)' --run-commit '$(RUN_COMMIT)' --run-command '$(RUN_COMMAND)' \
  --output $(1)

.PHONY: integration-notes integration-notes-test
integration-notes: handoff
	@[ -n "$(RUN_NAME)" ] && [ -n "$(RUN_COMMIT)" ] && [ -n "$(RUN_COMMAND)" ] \
	  || { echo "integration-notes: name the sign-off run with RUN_NAME, RUN_COMMIT and RUN_COMMAND"; exit 1; }
	@$(call integration_tables,$(INTEGRATION_TABLES),signoff,$(INTEGRATION_DEFS),$(INTEGRATION_METAL))

# TEST
# The islands of tests/cases/integration/islands.def must come out as islands.expected, and SRAM
# additions that are not the named run's (limits.sed on a copy of the limits) must stop the script.
# The third revision's tables of tests/cases/integration/metal (a control layout before and after a
# change that takes two spares, with its reports) must come out as metal.expected; without the
# masks report, or with a summary that leaves out a spare that the DEF uses, the script must stop.
INTEGRATION_TEST_DIR := $(BUILD)/integration_test
INTEGRATION_TEST_METAL := tests/cases/integration/metal
integration_test_metal = --metal test:kvq_ctrl=$(1):$(INTEGRATION_TEST_METAL)/before:$(INTEGRATION_TEST_METAL)/chains_before.rpt
integration-notes-test: RUN_NAME = test
integration-notes-test: RUN_COMMIT = none
integration-notes-test: RUN_COMMAND = integration-notes-test
integration-notes-test:
	@rm -rf $(INTEGRATION_TEST_DIR) && mkdir -p $(INTEGRATION_TEST_DIR)/limits
	@passed=0; failed=0; \
	if $(call integration_tables,$(INTEGRATION_TEST_DIR)/islands.rst,signoff,--def test:kvq_lane=tests/cases/integration/islands.def) \
	    > $(INTEGRATION_TEST_DIR)/islands.log 2>&1 \
	  && sed -n '/^\.\. islands begin/,/^\.\. islands end/p' $(INTEGRATION_TEST_DIR)/islands.rst \
	    | diff tests/cases/integration/islands.expected - > $(INTEGRATION_TEST_DIR)/islands.diff; then \
	  echo "PASS islands: three islands of the test DEF listed with their centres and cells"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL islands: $$(tail -1 $(INTEGRATION_TEST_DIR)/islands.log; head -5 $(INTEGRATION_TEST_DIR)/islands.diff 2>/dev/null)"; \
	  failed=$$((failed + 1)); \
	fi; \
	cp signoff/*.limits.toml $(INTEGRATION_TEST_DIR)/limits/; \
	sed -f tests/cases/integration/limits.sed signoff/kvq_lane.limits.toml > $(INTEGRATION_TEST_DIR)/limits/kvq_lane.limits.toml; \
	if cmp -s signoff/kvq_lane.limits.toml $(INTEGRATION_TEST_DIR)/limits/kvq_lane.limits.toml; then \
	  echo "FAIL limits: the case changed nothing"; failed=$$((failed + 1)); \
	elif $(call integration_tables,$(INTEGRATION_TEST_DIR)/limits.rst,$(INTEGRATION_TEST_DIR)/limits,) \
	    > $(INTEGRATION_TEST_DIR)/limits.log 2>&1; then \
	  echo "FAIL limits: the script passed"; failed=$$((failed + 1)); \
	elif grep -q "the limits are not the run's" $(INTEGRATION_TEST_DIR)/limits.log; then \
	  echo "PASS limits: $$(sed 's/^integration tables failed: //' $(INTEGRATION_TEST_DIR)/limits.log | cut -c1-150)"; \
	  passed=$$((passed + 1)); \
	else \
	  echo "FAIL limits: another failure: $$(tail -1 $(INTEGRATION_TEST_DIR)/limits.log)"; failed=$$((failed + 1)); \
	fi; \
	if $(call integration_tables,$(INTEGRATION_TEST_DIR)/metal.rst,signoff,,$(call integration_test_metal,$(INTEGRATION_TEST_METAL)/after)) \
	    > $(INTEGRATION_TEST_DIR)/metal.log 2>&1 \
	  && sed -n '/^\.\. test masks begin/,/^\.\. test chains end/p' $(INTEGRATION_TEST_DIR)/metal.rst \
	    | diff <(sed 1d tests/cases/integration/metal.expected) - > $(INTEGRATION_TEST_DIR)/metal.diff; then \
	  echo "PASS metal: masks, the two spares taken and the rest left, and the clk chain one flop longer"; \
	  passed=$$((passed + 1)); \
	else \
	  echo "FAIL metal: $$(tail -1 $(INTEGRATION_TEST_DIR)/metal.log; head -5 $(INTEGRATION_TEST_DIR)/metal.diff 2>/dev/null)"; \
	  failed=$$((failed + 1)); \
	fi; \
	for case in no_masks summary_short; do \
	  cp -r $(INTEGRATION_TEST_METAL)/after $(INTEGRATION_TEST_DIR)/$$case; \
	done; \
	rm $(INTEGRATION_TEST_DIR)/no_masks/reports/masks.rpt; \
	sed -i -e '/^spare spare_island_0_0_inv_0 /d' -e 's/^spares_used 2$$/spares_used 1/' \
	  $(INTEGRATION_TEST_DIR)/summary_short/reports/metal_summary.rpt; \
	for case in "no_masks|masks.rpt: No such file" "summary_short|leaves out ['spare_island_0_0_inv_0']"; do \
	  name=$${case%%|*}; message=$${case#*|}; \
	  if $(call integration_tables,$(INTEGRATION_TEST_DIR)/$$name.rst,signoff,,$(call integration_test_metal,$(INTEGRATION_TEST_DIR)/$$name)) \
	      > $(INTEGRATION_TEST_DIR)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the script passed"; failed=$$((failed + 1)); \
	  elif grep -qF "$$message" $(INTEGRATION_TEST_DIR)/$$name.log; then \
	    echo "PASS $$name: $$(sed 's/^integration tables failed: //' $(INTEGRATION_TEST_DIR)/$$name.log | cut -c1-150)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: another failure: $$(tail -1 $(INTEGRATION_TEST_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
