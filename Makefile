SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.DEFAULT_GOAL := all

BUILD ?= build

# REVISION
# The project's own checks of a revision (scan shift, four-state, flat timing, routed layout) read the base
# revision's RTL in rtl/ and its layouts in build/LEVEL. REVISION=eco reads the patched copy of the RTL in
# build/eco/rtl and the ECO layouts in build/LEVEL_eco. REVISION=metal, the third revision, reads its own
# patched copy in build/metal/rtl, the ECO revision's lane and the metal-only layouts of control and the
# top in build/LEVEL_metal. Each revision writes its results into folders of its own, named with its
# suffix. Nothing else may run with a revision other than base, since the base's synthesis and layout
# rules would then read the patched RTL into the base's folders.
REVISION  ?= base
REVISIONS := base eco metal
rev_suffix = $(if $(filter-out base,$(REVISION)),_$(REVISION))
REVISION_GOALS := scan-shift% fourstate% flat-timing% check-routed-%

# Layout folders of each revision
# $(call revision_folder,LEVEL): the folder that holds the layout of LEVEL in the revision being checked
revision_level_base  = $(1)
revision_level_eco   = $(1)_eco
revision_level_metal = $(if $(filter kvq_lane,$(1)),kvq_lane_eco,$(1)_metal)
revision_folder      = $(BUILD)/$(call revision_level_$(REVISION),$(1))

ifeq ($(filter $(REVISIONS),$(REVISION)),)
$(error REVISION is one of $(REVISIONS), not $(REVISION))
else ifeq ($(REVISION),base)
RTL_DIR := rtl
else
ifneq ($(filter-out $(REVISION_GOALS),$(or $(MAKECMDGOALS),all)),)
$(error REVISION=$(REVISION) serves only $(REVISION_GOALS), not $(filter-out $(REVISION_GOALS),$(or $(MAKECMDGOALS),all)))
endif
RTL_DIR := $(BUILD)/$(REVISION)/rtl
ifeq ($(wildcard $(RTL_DIR)/.patched),)
$(error REVISION=$(REVISION) reads the patched RTL in $(RTL_DIR), which make $(REVISION)-sources writes first)
endif
endif

# VARIANT
# VARIANT=kvq16 builds the 16-channel derivative: the base revision's RTL with LANE_CHANNELS = 16
# (build/kvq16/rtl, written by make kvq16-sources), laid out into build/kvq16 with the same stages and
# each level's settings from flow/settings/kvq16 on top of its own. Its levels are signed off as
# kvq16_lane, kvq16_ctrl and kvq16_top. The revision checks serve only the base variant.
VARIANT  ?= base
VARIANTS := base kvq16
ifeq ($(filter $(VARIANTS),$(VARIANT)),)
$(error VARIANT is one of $(VARIANTS), not $(VARIANT))
else ifneq ($(VARIANT),base)
ifneq ($(REVISION),base)
$(error VARIANT=$(VARIANT) builds the base revision only)
endif
override BUILD := $(BUILD)/$(VARIANT)
RTL_DIR := $(BUILD)/rtl
export FLOW_VARIANT := $(VARIANT)
ifeq ($(wildcard $(RTL_DIR)/.patched),)
ifneq ($(filter-out %-sources,$(or $(MAKECMDGOALS),all)),)
$(error VARIANT=$(VARIANT) reads the derivative's RTL in $(RTL_DIR), which make $(VARIANT)-sources writes first)
endif
endif
endif
# $(call signoff_name,LEVEL): the sign-off name of LEVEL in the variant being built, with its
# configuration (level_config) and its whole run's folder under SIGNOFF_OUT
signoff_name = $(if $(filter kvq16,$(VARIANT)),$(patsubst kvq_%,kvq16_%,$(1)),$(1))
level_config = signoff/$(call signoff_name,$(1)).toml
SIGNOFF_OUT  = $(if $(filter-out base,$(VARIANT)),$(patsubst %/$(VARIANT),%,$(BUILD)),$(BUILD))/signoff

include tools/tools.mk
include tools/fourstate.mk
include tools/scan_shift.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/flat.mk
-include flow/checks.mk
-include flow/handoff.mk
include eco/eco.mk
include derivative/derivative.mk
include tests/fabric_tear/fabric_tear.mk
-include flow/eco.mk
-include flow/masks.mk

LEVELS     := kvq_lane kvq_ctrl kvq_top
SIGNOFF    := signoff

# Cores of a sign-off run, all of the machine's when empty
SIGNOFF_THREADS ?=
signoff_cores    = $(if $(SIGNOFF_THREADS),-j $(SIGNOFF_THREADS))

# SOURCES
# kvq_pkg first, then the other packages, then every module file of the level's folders.
sources = $(RTL_DIR)/kvq_pkg.sv $(filter %_pkg.sv,$(filter-out $(RTL_DIR)/kvq_pkg.sv,$(sort $(1)))) \
  $(filter-out %_pkg.sv,$(sort $(1)))
COMMON_RTL := $(RTL_DIR)/kvq_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv))
LANE_RTL   ?= $(sort $(wildcard $(RTL_DIR)/lane/*.sv))
CTRL_RTL   ?= $(sort $(wildcard $(RTL_DIR)/ctrl/*.sv))
TOP_RTL    ?= $(sort $(wildcard $(RTL_DIR)/top/*.sv))

RTL_kvq_lane := $(call sources,$(COMMON_RTL) $(LANE_RTL))
RTL_kvq_ctrl := $(call sources,$(COMMON_RTL) $(CTRL_RTL))
RTL_kvq_top  := $(call sources,$(COMMON_RTL) $(LANE_RTL) $(CTRL_RTL) $(TOP_RTL))

CLOCKS_kvq_lane := clk
CLOCKS_kvq_ctrl := clk hclk
CLOCKS_kvq_top  := clk hclk

# The top builds only its own logic. A partition is read from the slow timing view of its routed layout once
# the layout flow has written one, and is a black box until then. The equivalence proof always compares the partitions at their pins.
PARTITION_VIEWS    := $(foreach part,kvq_lane kvq_ctrl,$(wildcard $(BUILD)/$(part)/abstract_routed/$(part)_ss.lib))
VIEWS_kvq_top      := $(PARTITION_VIEWS)
BLACKBOXES_kvq_top := $(filter-out $(patsubst %_ss.lib,%,$(notdir $(PARTITION_VIEWS))),kvq_lane kvq_ctrl)
BOXES_kvq_top      := kvq_lane kvq_ctrl

# Threshold flavours offered to synthesis. SLVT stays out: on control it won 6 ps on the one path that
# misses (pt_ready into the tracker's counts) and took 21% of the cells, against the bound of 28%.
VTS_kvq_lane := R L
VTS_kvq_ctrl := R L
VTS_kvq_top  := R L
vts_of = $(or $(SYNTH_VTS),$(VTS_$(1)))

.PHONY: all synth equiv early bench model signoff ci ci-steps ci-groups ci-thread-variables help FORCE
all: synth

help:
	@echo "synth-LEVEL equiv-LEVEL early-LEVEL bench-LEVEL for LEVEL in $(LEVELS)"
	@echo "synth equiv early bench model ci"

# CONTENT STAMPS
# A stamp holds the SHA-256 of every input of a stage and the stage's settings. It is rewritten only when
# that content changes, so a stage reruns on a changed input and not on a touched or freshly cloned one.
# $(call stamp,STAMP,FILES,SETTINGS[,RECORD])
# A layout stage removes its record when its session starts, and copies its stamp, with the stamp's
# time, to the record once the session has finished. Inputs that match the record bring back the
# stamp of that run. Any other content writes a new stamp, so a stage that failed or was killed, even
# after it had written some of its files, runs again.
# The lines also run under make -n, which then lists the stages whose own inputs changed. A dry run
# hashes the files as they are and leaves out those that are missing.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
define stamp
+@mkdir -p $(dir $(1))
+@{ sha256sum $(2)$(if $(dry_run), 2> /dev/null || true); echo "$(3)"; } > $(1).new
+@$(if $(4),if cmp -s $(1).new $(4); then cp -p $(4) $(1); rm $(1).new; else mv $(1).new $(1); fi,if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi)
endef

# SYNTHESIS
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth/netlist.v

$(BUILD)/%/synth/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_$*) $(VIEWS_$*) constraints/$*.func.sdc $(SYNTH_FILES),$(SYNTH_SETTINGS) vts=$(call vts_of,$*) $(BLACKBOXES_$*))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sha256
	@echo "synthesis of $*"
	@printf '%s\n' $(RTL_$*) > $(BUILD)/$*/synth/files.f
	@$(call synthesize,$*,$(BUILD)/$*/synth,$(BUILD)/$*/synth/files.f,constraints/$*.func.sdc,$(BLACKBOXES_$*),$(call vts_of,$*),$(VIEWS_$*))
	@cat $(BUILD)/$*/synth/summary.txt

# EQUIVALENCE
# equiv-LEVEL proves the synthesized netlist and equiv-placed-LEVEL the scan-stitched netlist that the layout
# flow writes after global placement. The stem of the two file rules is LEVEL/equiv or LEVEL/equiv_placed.
equiv: $(addprefix equiv-,$(LEVELS))
equiv-%: $(BUILD)/%/equiv/verdict.txt ;
equiv-placed-%: $(BUILD)/%/equiv_placed/verdict.txt ;

level_of = $(firstword $(subst /, ,$(1)))
equiv_netlist = $(if $(filter %/equiv_placed,$(1)),$(PLACED_NETLIST_$(call level_of,$(1))),$(BUILD)/$(call level_of,$(1))/synth/netlist.v)

.SECONDEXPANSION:
$(BUILD)/%/proof_inputs.sha256: $$(call equiv_netlist,$$*) $(BUILD)/$$(call level_of,$$*)/synth/netlist.v FORCE
	$(call stamp,$@,$(call equiv_netlist,$*) $(RTL_$(call level_of,$*)) $(EQUIV_FILES),$(EQUIV_SETTINGS))

$(BUILD)/%/verdict.txt: $(BUILD)/%/proof_inputs.sha256
	@echo "equivalence of $(call equiv_netlist,$*) with the RTL"
	$(call prove_equal,$(call level_of,$*),$(call equiv_netlist,$*),$(BUILD)/$(call level_of,$*)/synth/files.f,$(BUILD)/$*/run,$(CLOCKS_$(call level_of,$*)),$(BOXES_$(call level_of,$*)),$(BUILD)/$(call level_of,$*)/synth/stages,$@)

# SIGN-OFF CHECKS
# The early check reads the placed DEF where the layout flow has written one, else the synthesized netlist.
early: $(addprefix early-,$(LEVELS))
early_input = $(or $(wildcard $(PLACED_DEF_$(1))),$(BUILD)/$(1)/synth/netlist.v)
$(addprefix early-,$(LEVELS)): early-%: FORCE
	@$(if $(wildcard $(PLACED_DEF_$*)),true,$(MAKE) --no-print-directory synth-$*)
	$(SIGNOFF) run $(call level_config,$*) $(signoff_cores) --early $(call early_input,$*)

# The mutation check repeats the bench on each mutant, so it comes with the bench once the bench passes.
# Coverage joins them from the RTL freeze on.
bench: $(addprefix bench-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%: FORCE
	$(SIGNOFF) run $(call level_config,$*) $(signoff_cores) --only lock,design,bench,mutants,coverage

# SIGN-OFF OF EVERY LEVEL
# Every level is rebuilt to GDS and signed off, the partitions ahead of the top, and then the project's
# own checks run. The two partitions are laid out side by side (each at LAYOUT_THREADS, routing at
# ROUTE_THREADS); the top is laid out after them, since it reads their views. The whole sign-off runs
# follow one at a time, since each takes the machine's cores. Each step goes on after a failure, and
# any failure fails the whole.
# The ECO revision follows: both ECO stages on the routed base partitions, their proofs and cell
# counts, the whole runs of the three ECO levels, and the project's checks with REVISION=eco.
# The third revision comes last: its patched RTL, the metal-only stage on control's routed ECO layout
# and the top merged with it, control's proof and cell count, the whole runs of its two levels, and
# the project's checks with REVISION=metal, with the scan shift's cases of a wrong chain report and
# of a spare flop spliced into a chain.
SIGNOFF_PART_LAYOUTS := $(foreach part,kvq_lane kvq_ctrl,gds-$(part) views-$(part))
SIGNOFF_STEPS := gds-kvq_top signoff-kvq_lane signoff-kvq_ctrl signoff-kvq_top scan-shift fourstate \
  $(addprefix fourstate-netlist-,$(LEVELS)) flat-timing $(addprefix check-routed-,$(LEVELS)) check-supplies-test \
  $(addprefix check-routed-spares-,$(LEVELS))
SIGNOFF_ECO_STEPS := eco-sources eco-kvq_lane eco-kvq_ctrl eco-kvq_top \
  $(addprefix equiv-eco-,kvq_lane kvq_ctrl) $(addprefix eco-count-,kvq_lane kvq_ctrl) eco-count-test \
  signoff-kvq_lane_eco signoff-kvq_ctrl_eco signoff-kvq_top_eco
SIGNOFF_ECO_CHECKS := scan-shift fourstate $(addprefix fourstate-netlist-,$(LEVELS)) flat-timing \
  $(addprefix check-routed-,$(LEVELS)) $(addprefix check-routed-spares-,$(LEVELS))
SIGNOFF_METAL_STEPS := metal-sources metal-bench-test eco-kvq_ctrl_metal eco-kvq_top_metal \
  equiv-metal-kvq_ctrl equiv-metal-test metal-count-kvq_ctrl metal-count-test metal-report-kvq_ctrl mask-compare-kvq_ctrl_metal \
  mask-compare-test signoff-kvq_ctrl_metal signoff-kvq_top_metal cell-account-kvq_ctrl_eco cell-account-kvq_ctrl_metal
SIGNOFF_METAL_CHECKS := $(SIGNOFF_ECO_CHECKS) scan-shift-report-test scan-shift-splice-test
.PHONY: signoff-base signoff-eco signoff-metal
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; exit $$status
signoff-base:
	@status=0; $(MAKE) --no-print-directory -j2 $(SIGNOFF_PART_LAYOUTS) || status=1; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status
signoff-eco:
	@status=0; for step in $(SIGNOFF_ECO_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	for step in $(SIGNOFF_ECO_CHECKS); do $(MAKE) --no-print-directory REVISION=eco $$step || status=1; done; \
	exit $$status
signoff-metal:
	@status=0; for step in $(SIGNOFF_METAL_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	for step in $(SIGNOFF_METAL_CHECKS); do $(MAKE) --no-print-directory REVISION=metal $$step || status=1; done; \
	exit $$status

# MODELS
model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# .ci/run runs the groups side by side, each at its own thread count and its steps one after another,
# and counts the steps. A bench waits mostly on single simulations and proofs, so the three share the
# machine well. The lane's checks follow its placement, which they read. The thread counts add up to 15.
CI_STEPS := $(addprefix bench-,$(LEVELS)) place-kvq_lane equiv-placed-kvq_lane $(addprefix early-,$(LEVELS)) \
  check-floorplan check-floorplan-tests cell-account-test check-spares-kvq_lane check-spares-test mask-compare-test \
  metal-count-test eco-count-test metal-bench-test kvq16-bench-short kvq16-bench-test kvq16-eco-bench kvq16-eco-bench-test \
  fabric-tear-bench fabric-tear-bench-test
CI_GROUPS    := top lane ctrl layout
CI_top       := bench-kvq_top
CI_lane      := bench-kvq_lane early-kvq_top
CI_ctrl      := bench-kvq_ctrl cell-account-test mask-compare-test metal-count-test eco-count-test metal-bench-test \
  kvq16-bench-short kvq16-bench-test kvq16-eco-bench kvq16-eco-bench-test fabric-tear-bench fabric-tear-bench-test
CI_layout    := place-kvq_lane equiv-placed-kvq_lane check-floorplan check-spares-kvq_lane early-kvq_lane early-kvq_ctrl \
  check-floorplan-tests check-spares-test
CI_THREADS_top    := 5
CI_THREADS_lane   := 4
CI_THREADS_ctrl   := 3
CI_THREADS_layout := 3
CI_THREAD_VARIABLES := SIGNOFF_THREADS TOOL_THREADS LAYOUT_THREADS ROUTE_THREADS

ci-steps:
	@echo $(CI_STEPS)
ci-groups:
	@$(foreach group,$(CI_GROUPS),echo "$(CI_THREADS_$(group)) $(CI_$(group))";)
ci-thread-variables:
	@echo $(CI_THREAD_VARIABLES)
ci: $(CI_STEPS)

FORCE:
