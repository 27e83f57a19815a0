# FUNCTIONAL ECOS
ECO_PARTS   := kvq_lane kvq_ctrl
ECO_LEVELS  := kvq_lane_eco kvq_ctrl_eco kvq_top_eco
ECO_RTL_DIR ?= $(BUILD)/eco/rtl
ECO_PATCHES := eco/lane.patch eco/ctrl.patch
ECO_THREADS ?= 4
ECO_MAX_ADDED ?= 150
ECO_MAX_MOVED ?= 500

.PHONY: $(addprefix eco-,$(ECO_PARTS) kvq_top) $(addprefix equiv-eco-,$(ECO_PARTS)) \
  $(addprefix equiv-eco-chain-,$(ECO_PARTS)) $(addprefix eco-count-,$(ECO_PARTS)) eco-count-test

# PATCHED RTL
# The patches apply to a copy of rtl/ with the same layout. A rule of eco/eco.mk, where it exists,
# writes that copy instead of this one.
eco_rtl = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(1))
ECO_RTL_kvq_lane = $(call eco_rtl,$(RTL_kvq_lane))
ECO_RTL_kvq_ctrl = $(call eco_rtl,$(RTL_kvq_ctrl))
ECO_RTL_STAMP    := $(ECO_RTL_DIR)/.patched

ifeq ($(wildcard eco/eco.mk),)
$(ECO_RTL_STAMP): $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
	@echo "patched RTL in $(ECO_RTL_DIR)"
	@rm -rf $(ECO_RTL_DIR) && mkdir -p $(dir $(ECO_RTL_DIR))
	@cp -r rtl $(ECO_RTL_DIR)
	@for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(dir $(ECO_RTL_DIR)) < $$patch || exit 1; done
	@touch $@
$(sort $(ECO_RTL_kvq_lane) $(ECO_RTL_kvq_ctrl)): $(ECO_RTL_STAMP) ;
endif

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence proof, synthesized as the base levels are. The Makefile sets the
# source lists, clocks and threshold flavours after it includes this file, so the rules read them late.
define eco_synth_rule
$(BUILD)/$(1)_eco/synth/inputs.sha256: $$$$(ECO_RTL_$(1)) FORCE
	$$(call stamp,$$@,$$(ECO_RTL_$(1)) constraints/$(1).func.sdc $(SYNTH_FILES),$(SYNTH_SETTINGS) vts=$$(call vts_of,$(1)))

$(BUILD)/$(1)_eco/synth/netlist.v: $(BUILD)/$(1)_eco/synth/inputs.sha256
	@echo "synthesis of the patched $(1)"
	@printf '%s\n' $$(ECO_RTL_$(1)) > $(BUILD)/$(1)_eco/synth/files.f
	@$$(call synthesize,$(1),$(BUILD)/$(1)_eco/synth,$(BUILD)/$(1)_eco/synth/files.f,constraints/$(1).func.sdc,,$$(call vts_of,$(1)),)
	@cat $(BUILD)/$(1)_eco/synth/summary.txt
endef
$(foreach part,$(ECO_PARTS),$(eval $(call eco_synth_rule,$(part))))

# BASE LAYOUTS
# The routed base is read through a content stamp and is never a prerequisite, so that no ECO rule
# can start a layout stage of the base.
ECO_SCRIPTS := flow/eco.tcl flow/corners.tcl
ECO_EDITS_kvq_lane := flow/eco_lane.tcl
ECO_EDITS_kvq_ctrl := flow/eco_ctrl.tcl

$(BUILD)/%_eco/base.sha256: FORCE
	$(call stamp,$@,$(BUILD)/$*/final.odb $(BUILD)/$*/final.v $(BUILD)/$*/final.def,base)

# $(call level_session,FOLDER,LEVEL,SCRIPT,LOG,VARIABLES,THREADS)
# One layout tool session with FOLDER for its results and LEVEL's settings; its wall time and peak memory
# go to FOLDER/logs/LOG.time.
define level_session
@mkdir -p $(1)/logs $(1)/reports
@DESIGN_NAME=$(2) RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(6) \
  SDC_FILE=constraints/$(2).func.sdc $(5) \
  /usr/bin/time -f "wall_s %e peak_kb %M" -o $(1)/logs/$(4).time \
  $(PNR) -exit -no_splash $(3) > $(1)/logs/$(4).log 2>&1 \
  || { tail -30 $(1)/logs/$(4).log; exit 1; }
endef

# $(call eco_step,LEVEL,SCRIPT,LOG,EXTRA_VARIABLES)
# As layout_step, with the ECO level's folder for results and the base level's settings.
define eco_step
@echo "$(3) of $(1)_eco"
$(call level_session,$(BUILD)/$(1)_eco,$(1),$(2),$(3),$(4),$(ECO_THREADS))
@cat $(BUILD)/$(1)_eco/logs/$(3).time
endef

eco_inputs = $(BUILD)/$(1)_eco/nets.tcl $(BUILD)/$(1)_eco/base.sha256 $(ECO_SCRIPTS) $(ECO_EDITS_$(1)) \
  $(call layout_settings,$(1)) constraints/$(1).func.sdc

define eco_part_rules
# NETS OF THE RTL SIGNALS
# Rewritten only when the nets change, so that a new base with the same nets is not edited again.
$(BUILD)/$(1)_eco/nets.tcl: $(BUILD)/$(1)_eco/base.sha256 scripts/eco_nets.py
	@echo "nets of the ECO signals in $(1)"
	@mkdir -p $(BUILD)/$(1)_eco/logs
	@python3 scripts/eco_nets.py --level $(1) --netlist $(BUILD)/$(1)/final.v --platform $(PLATFORM_DIR) \
	  --out $$@.part > $(BUILD)/$(1)_eco/logs/nets.log 2>&1 || { tail -20 $(BUILD)/$(1)_eco/logs/nets.log; exit 1; }
	@if cmp -s $$@.part $$@; then rm $$@.part; else mv $$@.part $$@; fi

# ECO STAGE
# Reruns when the content of its inputs changes, through a stamp as the layout stages have: the nets,
# the base (by its stamp), the scripts, the settings and the constraints.
$(call stage_stamp,$(1)_eco,eco): $(BUILD)/$(1)_eco/nets.tcl $(BUILD)/$(1)_eco/base.sha256 FORCE
	$$(call layout_stamp,$(1)_eco,eco,$$(call eco_inputs,$(1)),NUM_CORES=$$(ECO_THREADS))
$(BUILD)/$(1)_eco/final.odb $(BUILD)/$(1)_eco/final.def $(BUILD)/$(1)_eco/final.v &: $(call stage_stamp,$(1)_eco,eco)
	$$(call stage_start,$(1)_eco,eco)
	$$(call eco_step,$(1),flow/eco.tcl,eco,BASE_DB=$(BUILD)/$(1)/final.odb ECO_NETS=$(BUILD)/$(1)_eco/nets.tcl ECO_EDITS=$(ECO_EDITS_$(1)))
	@cat $(BUILD)/$(1)_eco/reports/eco_summary.rpt
	$$(call stage_end,$(1)_eco,eco)

# GDS, SPEF AND SLACK
$(BUILD)/$(1)_eco/final.gds: $(BUILD)/$(1)_eco/final.def flow/gds.py
	@echo "GDS of $(1)_eco"
	@$(PYTHON_EXE) flow/gds.py --def $$< --gds $$@ --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MACRO_LEFS_$(1))) \
	  > $(BUILD)/$(1)_eco/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)_eco/logs/gds.log; exit 1; }
	@test -s $$@ && echo $$@

$(BUILD)/$(1)_eco/final.spef: $(BUILD)/$(1)_eco/final.odb flow/spef.tcl
	$$(call eco_step,$(1),flow/spef.tcl,spef,SPEF_FILE=$$@)

$(BUILD)/$(1)_eco/reports/slack.rpt: $(BUILD)/$(1)_eco/final.spef flow/eco_slack.tcl
	$$(call eco_step,$(1),flow/eco_slack.tcl,slack,SPEF_FILE=$$< SLACK_REPORT=$$@)
	@cat $$@

# ROUTED VIEWS
# One session a corner, so that no view takes another corner's delays.
$(BUILD)/$(1)_eco/abstract_routed/$(1).lef $(BUILD)/$(1)_eco/abstract_routed/$(1)_ss.lib &: \
  $(BUILD)/$(1)_eco/final.odb flow/abstract.tcl
	$$(call eco_step,$(1),flow/abstract.tcl,views_ss,CORNER=SS KVQ_VIEWS=1 VIEW_STAGE=route)
$(BUILD)/$(1)_eco/abstract_routed/$(1)_tt.lib: $(BUILD)/$(1)_eco/final.odb flow/abstract.tcl
	$$(call eco_step,$(1),flow/abstract.tcl,views_tt,CORNER=TT KVQ_VIEWS=1 VIEW_STAGE=route)
$(BUILD)/$(1)_eco/abstract_routed/$(1)_ff.lib: $(BUILD)/$(1)_eco/final.odb flow/abstract.tcl
	$$(call eco_step,$(1),flow/abstract.tcl,views_ff,CORNER=FF KVQ_VIEWS=1 VIEW_STAGE=route)

ECO_OUTPUTS_$(1) := $(addprefix $(BUILD)/$(1)_eco/,final.odb final.def final.v final.gds final.spef \
  reports/slack.rpt abstract_routed/$(1).lef $(foreach corner,ss tt ff,abstract_routed/$(1)_$(corner).lib) synth/netlist.v)
eco-$(1): $$(ECO_OUTPUTS_$(1))

# EQUIVALENCE WITH THE PATCHED RTL
$(BUILD)/$(1)_eco/equiv/proof_inputs.sha256: $(BUILD)/$(1)_eco/final.v $(BUILD)/$(1)_eco/synth/netlist.v FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco/final.v $$(ECO_RTL_$(1)) $(EQUIV_FILES),$(EQUIV_SETTINGS))
$(BUILD)/$(1)_eco/equiv/verdict.txt: $(BUILD)/$(1)_eco/equiv/proof_inputs.sha256
	@echo "equivalence of $(BUILD)/$(1)_eco/final.v with the patched RTL"
	$$(call prove_equal,$(1),$(BUILD)/$(1)_eco/final.v,$(BUILD)/$(1)_eco/synth/files.f,$(BUILD)/$(1)_eco/equiv/run,$$(CLOCKS_$(1)),$$(BOXES_$(1)),$(BUILD)/$(1)_eco/synth/stages,$$@)
equiv-eco-$(1): $(BUILD)/$(1)_eco/equiv/verdict.txt
	@cat $$<

# EQUIVALENCE IN TWO STEPS
# The patched RTL is proved against its own synthesized netlist, and that netlist against the ECO
# netlist, whose registers keep the same names. The chain passes only if both proofs pass.
$(BUILD)/$(1)_eco/equiv_synth/proof_inputs.sha256: $(BUILD)/$(1)_eco/synth/netlist.v FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco/synth/netlist.v $$(ECO_RTL_$(1)) $(EQUIV_FILES),$(EQUIV_SETTINGS))
$(BUILD)/$(1)_eco/equiv_synth/verdict.txt: $(BUILD)/$(1)_eco/equiv_synth/proof_inputs.sha256
	@echo "equivalence of the patched RTL with its synthesized netlist"
	$$(call prove_equal,$(1),$(BUILD)/$(1)_eco/synth/netlist.v,$(BUILD)/$(1)_eco/synth/files.f,$(BUILD)/$(1)_eco/equiv_synth/run,$$(CLOCKS_$(1)),$$(BOXES_$(1)),$(BUILD)/$(1)_eco/synth/stages,$$@)

$(BUILD)/$(1)_eco/equiv_netlists/proof_inputs.sha256: $(BUILD)/$(1)_eco/final.v $(BUILD)/$(1)_eco/synth/netlist.v FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco/final.v $(BUILD)/$(1)_eco/synth/netlist.v $(EQUIV_FILES),$(EQUIV_SETTINGS))
$(BUILD)/$(1)_eco/equiv_netlists/verdict.txt: $(BUILD)/$(1)_eco/equiv_netlists/proof_inputs.sha256
	@echo "equivalence of $(BUILD)/$(1)_eco/final.v with the synthesized netlist of the patched RTL"
	$$(call prove_netlists,$(1),$(BUILD)/$(1)_eco/synth/netlist.v,$(BUILD)/$(1)_eco/final.v,$(BUILD)/$(1)_eco/equiv_netlists/run,$$(CLOCKS_$(1)),$$@)

equiv-eco-chain-$(1): $(BUILD)/$(1)_eco/equiv_synth/verdict.txt $(BUILD)/$(1)_eco/equiv_netlists/verdict.txt
	@cat $$^

# CELL COUNT AGAINST THE BASE
eco-count-$(1): $(BUILD)/$(1)_eco/final.def $(BUILD)/$(1)_eco/base.sha256 scripts/eco_count.py
	python3 scripts/eco_count.py --base $(BUILD)/$(1)/final.def --eco $(BUILD)/$(1)_eco/final.def \
	  --max-added $(ECO_MAX_ADDED) --max-moved $(ECO_MAX_MOVED) --report $(BUILD)/$(1)_eco/reports/eco_count.rpt
endef
$(foreach part,$(ECO_PARTS),$(eval $(call eco_part_rules,$(part))))

# TOP
# The top's logic and layout are unchanged. Its own routed layout is merged with the partitions'
# ECO layouts, and its netlist, SPEF and synthesis netlist are copied beside them for sign-off.
ECO_TOP_COPIES := final.def final.v final.spef synth/netlist.v
$(BUILD)/kvq_top_eco/base.sha256: FORCE
	$(call stamp,$@,$(addprefix $(BUILD)/kvq_top/,$(ECO_TOP_COPIES)),base)
$(addprefix $(BUILD)/kvq_top_eco/,$(ECO_TOP_COPIES)) &: $(BUILD)/kvq_top_eco/base.sha256
	@mkdir -p $(BUILD)/kvq_top_eco/synth $(BUILD)/kvq_top_eco/logs
	@for file in $(ECO_TOP_COPIES); do cp $(BUILD)/kvq_top/$$file $(BUILD)/kvq_top_eco/$$file; done

ECO_TOP_LEFS := $(foreach part,$(ECO_PARTS),$(BUILD)/$(part)_eco/abstract_routed/$(part).lef)
ECO_TOP_GDS  := $(foreach part,$(ECO_PARTS),$(BUILD)/$(part)_eco/final.gds)
$(BUILD)/kvq_top_eco/final.gds: $(BUILD)/kvq_top_eco/final.def flow/gds.py $(ECO_TOP_LEFS) $(ECO_TOP_GDS)
	@echo "GDS of kvq_top_eco"
	@$(PYTHON_EXE) flow/gds.py --def $< --gds $@ --platform $(PLATFORM_DIR) $(addprefix --lef ,$(ECO_TOP_LEFS)) \
	  $(addprefix --macro-gds ,$(ECO_TOP_GDS)) > $(BUILD)/kvq_top_eco/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/kvq_top_eco/logs/gds.log; exit 1; }
	@test -s $@ && echo $@
eco-kvq_top: $(BUILD)/kvq_top_eco/final.gds $(addprefix $(BUILD)/kvq_top_eco/,$(ECO_TOP_COPIES)) \
  $(foreach part,$(ECO_PARTS),$(foreach corner,ss tt ff,$(BUILD)/$(part)_eco/abstract_routed/$(part)_$(corner).lib))

# TEST OF THE CELL COUNT
# Passes only if the count fails each case over a limit and passes the one at the limits.
ECO_COUNT_CASES := tests/cases/eco_count
eco-count-test:
	@for case in over_added over_moved; do \
	  if python3 scripts/eco_count.py --base $(ECO_COUNT_CASES)/base.def --eco $(ECO_COUNT_CASES)/$$case.def \
	    --max-added $(ECO_MAX_ADDED) --max-moved $(ECO_MAX_MOVED); then \
	    echo "eco-count-test: $$case passed the count"; exit 1; \
	  else echo "eco-count-test: $$case failed the count, as it should"; fi; \
	done
	@python3 scripts/eco_count.py --base $(ECO_COUNT_CASES)/base.def --eco $(ECO_COUNT_CASES)/at_limits.def \
	  --max-added $(ECO_MAX_ADDED) --max-moved $(ECO_MAX_MOVED)
	@echo "eco-count-test: passed"

# WHOLE SIGN-OFF OF THE ECO LEVELS
# Each level's ECO layout is built first, and the patched bench and RTL for its testbench.
.PHONY: $(addsuffix _eco,$(addprefix signoff-,$(ECO_PARTS) kvq_top))
$(addsuffix _eco,$(addprefix signoff-,$(ECO_PARTS) kvq_top)): signoff-%_eco: eco-sources eco-% FORCE
	$(SIGNOFF) run signoff/$*_eco.toml $(SIGNOFF_ARGS)

# THIRD REVISION: METAL-ONLY CHANGE ON CONTROL
# The ECO revision's routed control with IRQ_ENABLE[1] built from spare cells (flow/eco_metal.tcl), the
# changed nets routed on M2 to M4 with every other wire held (scripts/metal_def.py, flow/metal_route.tcl),
# and the database read back from the spliced DEF (flow/metal_final.tcl). The top is 1.1's around the ECO
# revision's lane and this control.
METAL_RTL_DIR      := $(BUILD)/metal/rtl
METAL_RTL_kvq_ctrl  = $(patsubst rtl/%,$(METAL_RTL_DIR)/%,$(RTL_kvq_ctrl))
METAL_HELD_LAYERS  := V4,M5,V5,M6
METAL_TOP_LAYER    := M4
METAL_THREADS      ?= 4
METAL_SCRIPTS      := flow/eco_metal.tcl flow/metal_route.tcl flow/metal_final.tcl scripts/metal_def.py
METAL_DIR_kvq_ctrl := $(BUILD)/kvq_ctrl_metal
METAL_TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco-kvq_ctrl_metal eco-kvq_top_metal equiv-metal-kvq_ctrl metal-count-kvq_ctrl metal-count-test \
  signoff-kvq_ctrl_metal signoff-kvq_top_metal

# $(call metal_step,SCRIPT,LOG,VARIABLES): one layout tool session in control's third revision folder
define metal_step
@echo "$(2) of kvq_ctrl_metal"
$(call level_session,$(METAL_DIR_kvq_ctrl),kvq_ctrl,$(1),$(2),$(3),$(METAL_THREADS))
endef

# SYNTHESIS OF THE THIRD REVISION'S RTL
# The reference of the equivalence proof and of the sign-off command's equivalence check.
$(METAL_DIR_kvq_ctrl)/synth/inputs.sha256: $$(METAL_RTL_kvq_ctrl) FORCE
	$(call stamp,$@,$(METAL_RTL_kvq_ctrl) constraints/kvq_ctrl.func.sdc $(SYNTH_FILES),$(SYNTH_SETTINGS) vts=$(call vts_of,kvq_ctrl))
$(METAL_DIR_kvq_ctrl)/synth/netlist.v: $(METAL_DIR_kvq_ctrl)/synth/inputs.sha256
	@echo "synthesis of the third revision's kvq_ctrl"
	@printf '%s\n' $(METAL_RTL_kvq_ctrl) > $(METAL_DIR_kvq_ctrl)/synth/files.f
	@$(call synthesize,kvq_ctrl,$(METAL_DIR_kvq_ctrl)/synth,$(METAL_DIR_kvq_ctrl)/synth/files.f,constraints/kvq_ctrl.func.sdc,,$(call vts_of,kvq_ctrl),)
	@cat $(METAL_DIR_kvq_ctrl)/synth/summary.txt

# METAL STAGE
# The ECO revision's routed control is read through a content stamp, as the ECO stages read the base.
$(METAL_DIR_kvq_ctrl)/base.sha256: FORCE
	$(call stamp,$@,$(addprefix $(BUILD)/kvq_ctrl_eco/,final.odb final.def final.v) $(BUILD)/kvq_ctrl/reports/scan_chains.rpt,base)

$(call stage_stamp,kvq_ctrl_metal,metal): $(METAL_DIR_kvq_ctrl)/base.sha256 FORCE
	$(call layout_stamp,kvq_ctrl_metal,metal,$(METAL_DIR_kvq_ctrl)/base.sha256 $(METAL_SCRIPTS) $(call layout_settings,kvq_ctrl),NUM_CORES=$(METAL_THREADS) held=$(METAL_HELD_LAYERS) top=$(METAL_TOP_LAYER))
$(addprefix $(METAL_DIR_kvq_ctrl)/,final.odb final.def final.v reports/scan_chains.rpt reports/metal_summary.rpt reports/metal_registers.txt) &: \
  $(call stage_stamp,kvq_ctrl_metal,metal)
	$(call stage_start,kvq_ctrl_metal,metal)
	$(call metal_step,flow/eco_metal.tcl,metal_edit,BASE_DB=$(BUILD)/kvq_ctrl_eco/final.odb BASE_CHAINS=$(BUILD)/kvq_ctrl/reports/scan_chains.rpt)
	@python3 scripts/metal_def.py hold --edited $(METAL_DIR_kvq_ctrl)/metal_edited.def --start $(BUILD)/kvq_ctrl_eco/final.def \
	  --changed $(METAL_DIR_kvq_ctrl)/metal_nets.txt --tech-lef $(METAL_TECH_LEF) --held $(METAL_HELD_LAYERS) \
	  --out $(METAL_DIR_kvq_ctrl)/metal_route_in.def
	$(call metal_step,flow/metal_route.tcl,metal_route,ROUTE_IN_DEF=$(METAL_DIR_kvq_ctrl)/metal_route_in.def ROUTE_OUT_DEF=$(METAL_DIR_kvq_ctrl)/metal_route_out.def METAL_TOP_LAYER=$(METAL_TOP_LAYER))
	@python3 scripts/metal_def.py splice --edited $(METAL_DIR_kvq_ctrl)/metal_edited.def --routed $(METAL_DIR_kvq_ctrl)/metal_route_out.def \
	  --changed $(METAL_DIR_kvq_ctrl)/metal_nets.txt --out $(METAL_DIR_kvq_ctrl)/final.def
	$(call metal_step,flow/metal_final.tcl,metal_final,)
	@rm -f $(METAL_DIR_kvq_ctrl)/metal_route_in.def
	@cat $(METAL_DIR_kvq_ctrl)/reports/metal_summary.rpt
	$(call stage_end,kvq_ctrl_metal,metal)

# GDS, SPEF, SLACK AND VIEWS
$(METAL_DIR_kvq_ctrl)/final.gds: $(METAL_DIR_kvq_ctrl)/final.def flow/gds.py
	@echo "GDS of kvq_ctrl_metal"
	@$(PYTHON_EXE) flow/gds.py --def $< --gds $@ --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MACRO_LEFS_kvq_ctrl)) \
	  > $(METAL_DIR_kvq_ctrl)/logs/gds.log 2>&1 || { tail -20 $(METAL_DIR_kvq_ctrl)/logs/gds.log; exit 1; }
	@test -s $@ && echo $@
$(METAL_DIR_kvq_ctrl)/final.spef: $(METAL_DIR_kvq_ctrl)/final.odb flow/spef.tcl
	$(call metal_step,flow/spef.tcl,spef,SPEF_FILE=$@)
$(METAL_DIR_kvq_ctrl)/reports/slack.rpt: $(METAL_DIR_kvq_ctrl)/final.spef flow/eco_slack.tcl
	$(call metal_step,flow/eco_slack.tcl,slack,SPEF_FILE=$< SLACK_REPORT=$@)
	@cat $@
# One session a corner, so that no view takes another corner's delays
$(METAL_DIR_kvq_ctrl)/abstract_routed/kvq_ctrl.lef $(METAL_DIR_kvq_ctrl)/abstract_routed/kvq_ctrl_ss.lib &: \
  $(METAL_DIR_kvq_ctrl)/final.odb flow/abstract.tcl
	$(call metal_step,flow/abstract.tcl,views_ss,CORNER=SS KVQ_VIEWS=1 VIEW_STAGE=route)
$(METAL_DIR_kvq_ctrl)/abstract_routed/kvq_ctrl_tt.lib: $(METAL_DIR_kvq_ctrl)/final.odb flow/abstract.tcl
	$(call metal_step,flow/abstract.tcl,views_tt,CORNER=TT KVQ_VIEWS=1 VIEW_STAGE=route)
$(METAL_DIR_kvq_ctrl)/abstract_routed/kvq_ctrl_ff.lib: $(METAL_DIR_kvq_ctrl)/final.odb flow/abstract.tcl
	$(call metal_step,flow/abstract.tcl,views_ff,CORNER=FF KVQ_VIEWS=1 VIEW_STAGE=route)

METAL_OUTPUTS := $(addprefix $(METAL_DIR_kvq_ctrl)/,final.odb final.def final.v final.gds final.spef reports/slack.rpt \
  abstract_routed/kvq_ctrl.lef $(foreach corner,ss tt ff,abstract_routed/kvq_ctrl_$(corner).lib) synth/netlist.v)
eco-kvq_ctrl_metal: $(METAL_OUTPUTS)

# EQUIVALENCE WITH THE THIRD REVISION'S RTL
# The proof reads a copy of the netlist in which the existing IRQ_ENABLE flop and the spare flop carry the
# names that synthesis gives the patched RTL's two bits (reports/metal_registers.txt, written by the
# metal stage), since the proof pairs registers by name. Nothing else differs from final.v.
$(METAL_DIR_kvq_ctrl)/equiv/netlist.v: $(METAL_DIR_kvq_ctrl)/final.v $(METAL_DIR_kvq_ctrl)/reports/metal_registers.txt scripts/metal_def.py
	@mkdir -p $(@D)
	@python3 scripts/metal_def.py rename --netlist $< --map $(METAL_DIR_kvq_ctrl)/reports/metal_registers.txt --out $@
$(METAL_DIR_kvq_ctrl)/equiv/proof_inputs.sha256: $(METAL_DIR_kvq_ctrl)/equiv/netlist.v $(METAL_DIR_kvq_ctrl)/synth/netlist.v FORCE
	$(call stamp,$@,$(METAL_DIR_kvq_ctrl)/equiv/netlist.v $(METAL_RTL_kvq_ctrl) $(EQUIV_FILES),$(EQUIV_SETTINGS))
$(METAL_DIR_kvq_ctrl)/equiv/verdict.txt: $(METAL_DIR_kvq_ctrl)/equiv/proof_inputs.sha256
	@echo "equivalence of $(METAL_DIR_kvq_ctrl)/final.v, registers named as in reports/metal_registers.txt, with the third revision's RTL"
	$(call prove_equal,kvq_ctrl,$(METAL_DIR_kvq_ctrl)/equiv/netlist.v,$(METAL_DIR_kvq_ctrl)/synth/files.f,$(METAL_DIR_kvq_ctrl)/equiv/run,$(CLOCKS_kvq_ctrl),$(BOXES_kvq_ctrl),$(METAL_DIR_kvq_ctrl)/synth/stages,$@)
equiv-metal-kvq_ctrl: $(METAL_DIR_kvq_ctrl)/equiv/verdict.txt
	@cat $<

# CELLS AGAINST THE ECO REVISION
# None added, removed, resized or moved, fill cells included.
METAL_COUNT_LIMITS := --max-added 0 --max-removed 0 --max-resized 0 --max-moved 0 --with-fill
metal-count-kvq_ctrl: $(METAL_DIR_kvq_ctrl)/final.def $(METAL_DIR_kvq_ctrl)/base.sha256 scripts/eco_count.py
	python3 scripts/eco_count.py --base $(BUILD)/kvq_ctrl_eco/final.def --eco $< $(METAL_COUNT_LIMITS) \
	  --report $(METAL_DIR_kvq_ctrl)/reports/metal_count.rpt
metal-count-test:
	@if python3 scripts/eco_count.py --base $(ECO_COUNT_CASES)/base.def --eco $(ECO_COUNT_CASES)/at_limits.def \
	  $(METAL_COUNT_LIMITS) > /dev/null; then echo "metal-count-test: at_limits passed the metal count"; exit 1; fi
	@echo "metal-count-test: at_limits failed the metal count, as it should"
	@python3 scripts/eco_count.py --base $(ECO_COUNT_CASES)/base.def --eco $(ECO_COUNT_CASES)/base.def $(METAL_COUNT_LIMITS)
	@echo "metal-count-test: passed"

# TIMING OF WHAT THE CHANGE TOUCHED, BEFORE AND AFTER
# Before is the ECO revision read from its DEF as the third revision is (flow/metal_final.tcl), so that both
# sides come from one kind of database and extraction. One session a corner and revision.
METAL_BEFORE := $(METAL_DIR_kvq_ctrl)/before
$(METAL_BEFORE)/final.odb: $(BUILD)/kvq_ctrl_eco/final.def flow/metal_final.tcl
	@mkdir -p $(METAL_BEFORE)/logs && cp $< $(METAL_BEFORE)/final.def
	$(call metal_step,flow/metal_final.tcl,before_final,RESULTS_DIR=$(METAL_BEFORE))
$(METAL_BEFORE)/final.spef: $(METAL_BEFORE)/final.odb flow/spef.tcl
	$(call metal_step,flow/spef.tcl,before_spef,RESULTS_DIR=$(METAL_BEFORE) SPEF_FILE=$@)

metal_watch = $(METAL_DIR_kvq_ctrl)/reports/metal_summary.rpt
$(METAL_DIR_kvq_ctrl)/reports/metal_timing.rpt: $(METAL_BEFORE)/final.spef $(METAL_DIR_kvq_ctrl)/final.spef \
  $(metal_watch) flow/metal_timing.tcl
	@rm -f $@.part
	@leaf=$$(awk '$$1 == "clock_leaf" {print $$2}' $(metal_watch)); \
	flop=$$(awk '$$1 == "spare" && /register/ {print $$2}' $(metal_watch)); \
	far=$$(awk '$$1 == "scan_link" {print $$6}' $(metal_watch)); \
	test -n "$$leaf" -a -n "$$flop" -a -n "$$far" || { echo "no leaf, flop or spliced flop in $(metal_watch)"; exit 1; }; \
	for side in before:$(METAL_BEFORE) after:$(METAL_DIR_kvq_ctrl); do for corner in SS FF; do \
	  DESIGN_NAME=kvq_ctrl PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(METAL_THREADS) CORNER=$$corner \
	  LEVEL_DIR=$${side#*:} REVISION_LABEL=$${side%%:*} SDC_FILE=constraints/kvq_ctrl.func.sdc TIMING_REPORT=$@.part \
	  LEAF_NET=$$leaf WATCH_PINS="$$flop/D $$flop/SI $$far/SI {u_core_regs.core_irq\$$*/D} {u_core_regs.cross_read_data[1]\$$*/D}" \
	  $(PNR) -exit -no_splash flow/metal_timing.tcl > $(METAL_DIR_kvq_ctrl)/logs/metal_timing_$${side%%:*}_$$corner.log 2>&1 \
	  || { tail -20 $(METAL_DIR_kvq_ctrl)/logs/metal_timing_$${side%%:*}_$$corner.log; exit 1; }; \
	done; done
	@mv $@.part $@ && cat $@

$(METAL_DIR_kvq_ctrl)/metal.png: $(METAL_DIR_kvq_ctrl)/final.def flow/metal_picture.tcl
	@DESIGN_NAME=kvq_ctrl PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< CHANGED_NETS=$(METAL_DIR_kvq_ctrl)/metal_nets.txt \
	  PICTURE_WIDTH=360 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/metal_picture.tcl \
	  > $(METAL_DIR_kvq_ctrl)/logs/metal_picture.log 2>&1 || { tail -20 $(METAL_DIR_kvq_ctrl)/logs/metal_picture.log; exit 1; }
	@convert $@ -colors 32 -strip PNG8:$@.small && mv $@.small $@
	@test -s $@ && echo $@

.PHONY: metal-report-kvq_ctrl
metal-report-kvq_ctrl: $(METAL_DIR_kvq_ctrl)/reports/metal_timing.rpt $(METAL_DIR_kvq_ctrl)/metal.png

# TOP
# 1.1's top, its netlist, SPEF and synthesis netlist copied beside the merged GDS, as for the ECO revision.
$(BUILD)/kvq_top_metal/base.sha256: FORCE
	$(call stamp,$@,$(addprefix $(BUILD)/kvq_top/,$(ECO_TOP_COPIES)),base)
$(addprefix $(BUILD)/kvq_top_metal/,$(ECO_TOP_COPIES)) &: $(BUILD)/kvq_top_metal/base.sha256
	@mkdir -p $(BUILD)/kvq_top_metal/synth $(BUILD)/kvq_top_metal/logs
	@for file in $(ECO_TOP_COPIES); do cp $(BUILD)/kvq_top/$$file $(BUILD)/kvq_top_metal/$$file; done

METAL_TOP_LEFS := $(BUILD)/kvq_lane_eco/abstract_routed/kvq_lane.lef $(METAL_DIR_kvq_ctrl)/abstract_routed/kvq_ctrl.lef
METAL_TOP_GDS  := $(BUILD)/kvq_lane_eco/final.gds $(METAL_DIR_kvq_ctrl)/final.gds
$(BUILD)/kvq_top_metal/final.gds: $(BUILD)/kvq_top_metal/final.def flow/gds.py $(METAL_TOP_LEFS) $(METAL_TOP_GDS)
	@echo "GDS of kvq_top_metal"
	@$(PYTHON_EXE) flow/gds.py --def $< --gds $@ --platform $(PLATFORM_DIR) $(addprefix --lef ,$(METAL_TOP_LEFS)) \
	  $(addprefix --macro-gds ,$(METAL_TOP_GDS)) > $(BUILD)/kvq_top_metal/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/kvq_top_metal/logs/gds.log; exit 1; }
	@test -s $@ && echo $@
eco-kvq_top_metal: $(BUILD)/kvq_top_metal/final.gds $(addprefix $(BUILD)/kvq_top_metal/,$(ECO_TOP_COPIES)) \
  $(foreach corner,ss tt ff,$(BUILD)/kvq_lane_eco/abstract_routed/kvq_lane_$(corner).lib $(METAL_DIR_kvq_ctrl)/abstract_routed/kvq_ctrl_$(corner).lib)

# WHOLE SIGN-OFF OF THE THIRD REVISION'S LEVELS
signoff-kvq_ctrl_metal signoff-kvq_top_metal: signoff-%_metal: metal-sources eco-%_metal FORCE
	$(SIGNOFF) run signoff/$*_metal.toml $(SIGNOFF_ARGS)

# LAYOUTS OF RELEASES 1.1 AND 1.2
# Since the fabric reset's mend in control, every revision's control and top are laid out anew, so these
# two checks pass only on a build of a commit before it: release 1.2's layouts build at d498a1a, where
# layouts-1.2-check passed in a clean clone, and release 1.1's at fc461f7, the release 1.2 run's commit.
# make signoff leaves them out; they stay for those builds.
# The base and ECO revisions' routed DEFs and netlists against release 1.1's
# (runs/layouts-1.1.sha256). The GDS is streamed from the DEF and left out, since 1.1's GDS files carried
# time stamps. The test hands the check one changed hash and expects it to fail.
LAYOUTS_1_1 := runs/layouts-1.1.sha256
.PHONY: layouts-1.1-check layouts-1.1-check-test
layouts-1.1-check:
	@grep -v '^#' $(LAYOUTS_1_1) | sed 's|  build/|  $(BUILD)/|' | sha256sum --strict -c - \
	  || { echo "layouts-1.1-check: a layout differs from release 1.1's"; exit 1; }
	@echo "layouts-1.1-check: $$(grep -vc '^#' $(LAYOUTS_1_1)) files equal release 1.1's"
layouts-1.1-check-test:
	@if grep -v '^#' tests/cases/layouts/changed.sha256 | sed 's|  build/|  $(BUILD)/|' | sha256sum --strict -c - > /dev/null 2>&1; then \
	  echo "layouts-1.1-check-test: the changed hash passed"; exit 1; fi
	@echo "layouts-1.1-check-test: the changed hash failed the check, as it should"

# The routed DEFs, netlists and GDS of the base, ECO and third revisions against
# release 1.2's (runs/layouts-1.2.sha256, from the release run's build). GDS files have been written
# without time stamps since 1.2, so they are compared too. The test hands the check one changed hash.
LAYOUTS_1_2 := runs/layouts-1.2.sha256
.PHONY: layouts-1.2-check layouts-1.2-check-test
layouts-1.2-check:
	@grep -v '^#' $(LAYOUTS_1_2) | sed 's|  build/|  $(BUILD)/|' | sha256sum --strict -c - \
	  || { echo "layouts-1.2-check: a layout differs from release 1.2's"; exit 1; }
	@echo "layouts-1.2-check: $$(grep -vc '^#' $(LAYOUTS_1_2)) files equal release 1.2's"
layouts-1.2-check-test:
	@if grep -v '^#' tests/cases/layouts/changed-1.2.sha256 | sed 's|  build/|  $(BUILD)/|' | sha256sum --strict -c - > /dev/null 2>&1; then \
	  echo "layouts-1.2-check-test: the changed hash passed"; exit 1; fi
	@echo "layouts-1.2-check-test: the changed hash failed the check, as it should"

# TEST OF THE PROOF
# The ECO revision's netlist, its IRQ_ENABLE flop named as bit 0, against the third revision's RTL: the
# proof must not pass, since nothing holds bit 1. The checker ends it unproved (exit 2, no partner for the
# RTL's bit 1) or unequal (exit 1); the test wants one of those verdicts, not a crash.
.PHONY: equiv-metal-test
$(METAL_DIR_kvq_ctrl)/equiv_test/netlist.v: $(BUILD)/kvq_ctrl_eco/final.v $(METAL_DIR_kvq_ctrl)/reports/metal_registers.txt scripts/metal_def.py
	@mkdir -p $(@D)
	@head -1 $(METAL_DIR_kvq_ctrl)/reports/metal_registers.txt > $(@D)/registers.txt
	@python3 scripts/metal_def.py rename --netlist $< --map $(@D)/registers.txt --out $@
equiv-metal-test: $(METAL_DIR_kvq_ctrl)/equiv_test/netlist.v $(METAL_DIR_kvq_ctrl)/synth/netlist.v
	@if $(MAKE) --no-print-directory -s equiv-metal-test-run > $(METAL_DIR_kvq_ctrl)/equiv_test/proof.log 2>&1; then \
	  echo "equiv-metal-test: the ECO revision's netlist passed as the third revision"; exit 1; fi
	@grep -qE "Verdict: (NOT EQUIVALENT \(exit 1\)|INCONCLUSIVE \(exit 2\))" $(METAL_DIR_kvq_ctrl)/equiv_test/run/eqcheck.out \
	  || { tail -5 $(METAL_DIR_kvq_ctrl)/equiv_test/proof.log; echo "equiv-metal-test: the proof failed without a difference"; exit 1; }
	@echo "equiv-metal-test: the ECO revision's netlist is not proved equal to the third revision's RTL, as it should not be:"
	@grep -h "Verdict:" $(METAL_DIR_kvq_ctrl)/equiv_test/run/eqcheck.out | tail -1 | cut -c1-160
.PHONY: equiv-metal-test-run
equiv-metal-test-run:
	$(call prove_equal,kvq_ctrl,$(METAL_DIR_kvq_ctrl)/equiv_test/netlist.v,$(METAL_DIR_kvq_ctrl)/synth/files.f,$(METAL_DIR_kvq_ctrl)/equiv_test/run,$(CLOCKS_kvq_ctrl),$(BOXES_kvq_ctrl),$(METAL_DIR_kvq_ctrl)/synth/stages,$(METAL_DIR_kvq_ctrl)/equiv_test/verdict.txt)
