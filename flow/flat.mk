# SPEF AND FLAT TIMING
FLAT_DIR            ?= $(BUILD)/flat_timing$(rev_suffix)
FLAT_THREADS        ?= 4
FLAT_ALLOW_ESTIMATE ?= 0
FLAT_MODES          := func shift
FLAT_CORNERS        := SS FF
FLAT_RUNS           := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_LEVELS         := kvq_lane kvq_ctrl kvq_top
FLAT_INSTANCES      := u_lane0=kvq_lane u_lane1=kvq_lane u_lane2=kvq_lane u_lane3=kvq_lane u_ctrl=kvq_ctrl

.PHONY: $(addprefix spef-,$(LAYOUT_LEVELS)) flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) flat-timing-test

FLAT_STAMPS := $(FLAT_DIR)/stamps

# SPEF OF A ROUTED LEVEL
# One extraction serves every corner, since ASAP7 has a single rule set.
$(addprefix spef-,$(LAYOUT_LEVELS)): spef-%: $(BUILD)/%/final.spef
spef_inputs = $(BUILD)/$(1)/final.odb flow/spef.tcl flow/platform.tcl $(call layout_settings,$(1)) $(call part_views,$(1))
spef_variables = NUM_CORES=$(LAYOUT_THREADS)

$(BUILD)/%/stamps/spef.sha256: $$(call spef_inputs,$$*) FORCE
	$(call layout_stamp,$*,spef,$(call spef_inputs,$*),$(spef_variables))
$(BUILD)/%/final.spef: $(BUILD)/%/stamps/spef.sha256
	$(call layout_step,$*,flow/spef.tcl,spef,$(spef_variables),SPEF_FILE=$@)

# INPUTS
# A level is read from its routed netlist and SPEF. With FLAT_ALLOW_ESTIMATE=1 a level that is not
# routed yet is read from its placement, with a placement estimate of its wires in FLAT_DIR, which
# is for development only. The script knows an estimate by its mark and names it in the summary.
FLAT_ESTIMATED := $(if $(filter 1,$(FLAT_ALLOW_ESTIMATE)),$(if $(filter base,$(REVISION)),$(foreach level,$(FLAT_LEVELS),\
  $(if $(wildcard $(BUILD)/$(level)/final.v),,$(level)))))
# The other revisions are read from their levels' folders (revision_folder), routed only.
flat_netlist = $(if $(filter $(1),$(FLAT_ESTIMATED)),$(BUILD)/$(1)/place.v,$(call revision_folder,$(1))/final.v)
flat_spef    = $(if $(filter $(1),$(FLAT_ESTIMATED)),$(FLAT_DIR)/estimate/$(1).spef,$(call revision_folder,$(1))/final.spef)
FLAT_NETLISTS := $(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))
FLAT_SPEFS    := kvq_top=$(call flat_spef,kvq_top) \
  $(foreach instance,$(FLAT_INSTANCES),$(word 1,$(subst =, ,$(instance)))=$(call flat_spef,$(word 2,$(subst =, ,$(instance)))))
FLAT_FILES    := scripts/flat_timing.tcl flow/platform.tcl flow/settings/kvq_lane.tcl flow/settings/kvq_ctrl.tcl \
  flow/settings/partition.tcl flow/settings/common.tcl constraints/kvq_top.flat.sdc
FLAT_SPEF_FILES := $(foreach level,$(FLAT_LEVELS),$(call flat_spef,$(level)))
flat_inputs   = $(FLAT_NETLISTS) $(FLAT_SPEF_FILES) constraints/kvq_top.$(1).sdc $(FLAT_FILES)

# $(call flat_env,MODE,CORNER,OUT_DIR)
flat_env = FLAT_MODE=$(1) CORNER=$(2) FLAT_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLAT_THREADS) \
  FLAT_NETLISTS='$(FLAT_NETLISTS)' FLAT_SPEFS='$(FLAT_SPEFS)' \
  FLAT_SDC_FILES='constraints/kvq_top.$(1).sdc constraints/kvq_top.flat.sdc' FLAT_ALLOW_ESTIMATE=$(FLAT_ALLOW_ESTIMATE)

$(FLAT_STAMPS)/estimate_%.sha256: $(BUILD)/%/place.odb FORCE
	$(call stamp,$@,$(BUILD)/$*/place.odb flow/spef.tcl flow/platform.tcl $(call layout_settings,$*) $(call part_views,$*),place)
$(FLAT_DIR)/estimate/%.spef: $(FLAT_STAMPS)/estimate_%.sha256
	@mkdir -p $(FLAT_DIR)/logs
	@echo "placement estimate of $*"
	@DESIGN_NAME=$* RESULTS_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLAT_THREADS) \
	  SPEF_STAGE=place SPEF_FILE=$@ $(PNR) -exit -no_splash flow/spef.tcl > $(FLAT_DIR)/logs/estimate_$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/estimate_$*.log; exit 1; }

# FLAT TIMING
# One session a mode and corner: setup at SS, hold at FF. A run repeats only when the content of
# its inputs or the choice of estimates changes.
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(subst -,_,$(run)).summary)
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $$(FLAT_DIR)/$$(subst -,_,$$*).summary

flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

$(FLAT_STAMPS)/inputs_%.sha256: $(FLAT_NETLISTS) $(FLAT_SPEF_FILES) FORCE
	$(call stamp,$@,$(call flat_inputs,$(call flat_mode,$*)),estimated=$(strip $(FLAT_ESTIMATED)))

$(FLAT_DIR)/%.summary: $(FLAT_STAMPS)/inputs_%.sha256
	@mkdir -p $(FLAT_DIR)/logs
	@echo "flat timing of $(call flat_mode,$*) at $(call flat_corner,$*)$(if $(strip $(FLAT_ESTIMATED)), with estimates of $(strip $(FLAT_ESTIMATED)))"
	@$(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_DIR)) \
	  /usr/bin/time -f "wall_s %e peak_kb %M" -o $(FLAT_DIR)/logs/$*.time \
	  $(PNR) -exit -no_splash scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/$*.log; exit 1; }
	@cat $(FLAT_DIR)/logs/$*.time $@

# FAULT TESTS
# Each case spoils one input of the functional run at SS. The test passes only if every case
# stops the script with its own message.
FLAT_TEST_DIR := $(FLAT_DIR)/test
FLAT_LANE_SPEF = $(call flat_spef,kvq_lane)
FLAT_CTRL_SPEF = $(call flat_spef,kvq_ctrl)
define FLAT_TEST_CASES
missing_spef|FLAT_SPEFS='$(subst u_lane1=$(FLAT_LANE_SPEF),u_lane1=$(FLAT_TEST_DIR)/absent.spef,$(FLAT_SPEFS))'|missing or empty input $(FLAT_TEST_DIR)/absent.spef
wrong_path|FLAT_SPEFS='$(subst u_lane1=,u_lane9=,$(FLAT_SPEFS))'|a SPEF is given for u_lane9, which is no partition instance
wrong_module|FLAT_SPEFS='$(subst u_lane1=$(FLAT_LANE_SPEF),u_lane1=$(FLAT_CTRL_SPEF),$(FLAT_SPEFS))'|$(FLAT_CTRL_SPEF) describes kvq_ctrl, not kvq_lane at u_lane1
no_partition_spef|FLAT_SPEFS='$(filter-out u_ctrl=%,$(FLAT_SPEFS))'|no SPEF is given for u_ctrl
estimate_not_allowed|FLAT_ALLOW_ESTIMATE=0 FLAT_SPEFS='$(subst kvq_top=$(call flat_spef,kvq_top),kvq_top=$(FLAT_TEST_DIR)/estimate.spef,$(FLAT_SPEFS))'|$(FLAT_TEST_DIR)/estimate.spef is a placement estimate, which needs FLAT_ALLOW_ESTIMATE=1
endef
export FLAT_TEST_CASES

flat-timing-test: $(FLAT_STAMPS)/inputs_func_SS.sha256
	@rm -rf $(FLAT_TEST_DIR) && mkdir -p $(FLAT_TEST_DIR)
	@sed '1a // placement estimate' $(call flat_spef,kvq_top) > $(FLAT_TEST_DIR)/estimate.spef
	@passed=0; failed=0; \
	while IFS='|' read -r name override message; do \
	  [ -n "$$name" ] || continue; \
	  log=$(FLAT_TEST_DIR)/$$name.log; \
	  if eval "$(call flat_env,func,SS,$(FLAT_TEST_DIR)/$$name) $$override \
	      $(PNR) -exit -no_splash scripts/flat_timing.tcl" > $$log 2>&1; then \
	    verdict="FAIL (the script passed)"; \
	  elif grep -qF "Flat timing failed: $$message" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict="FAIL (another failure: $$(grep -m1 'failed\|rror' $$log || tail -1 $$log))"; \
	  fi; \
	  if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$name"; \
	done <<< "$$FLAT_TEST_CASES"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
