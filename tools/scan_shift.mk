# SCAN SHIFT SIMULATION
BUILD        ?= build
TOOL_THREADS ?= 4
SIM          ?= poppy
FLOW_HOME    ?= /opt/orfs/flow

SCAN_LEVELS        := kvq_lane kvq_ctrl kvq_top
SCAN_PARTS_kvq_top := kvq_lane kvq_ctrl
SCAN_CELL_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS   = $(sort $(wildcard rtl/models/fakeram*.sv))
SCAN_SEED          ?= 1

# The routed netlist where there is one, else the placed and stitched one. The other revisions are read
# from their routed netlists alone, in revision_folder. Their chain reports are the base's, since the ECO
# stage adds no register and keeps every scan connection, but for the levels in SCAN_REVISION_REPORTS_rev,
# whose own layout stage writes the report: the third revision splices a spare flop into control's clk
# chain in metal. SCAN_NETLIST_LEVEL and SCAN_REPORT_LEVEL, where set, replace a level's netlist and report.
SCAN_REVISION_REPORTS_metal := kvq_ctrl
scan_netlist  = $(or $(SCAN_NETLIST_$(1)),$(if $(filter base,$(REVISION)),$(scan_base_netlist),$(call revision_folder,$(1))/final.v))
scan_base_netlist = $(or $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/place.v)
scan_report   = $(or $(SCAN_REPORT_$(1)),$(scan_report_folder)/reports/scan_chains.rpt)
scan_report_folder = $(if $(filter $(1),$(SCAN_REVISION_REPORTS_$(REVISION))),$(call revision_folder,$(1)),$(BUILD)/$(1))
scan_netlists = $(foreach level,$(1) $(SCAN_PARTS_$(1)),$(call scan_netlist,$(level)))
scan_reports  = $(foreach level,$(1) $(SCAN_PARTS_$(1)),$(level)=$(call scan_report,$(level)))
scan_clocks   = $(or $(CLOCKS_$(1)),clk hclk)

# $(call scan_shift,LEVEL,OUT_DIR,FAULTS)
# The chains are traced in the netlist, then shifted in poppy. The recipe that calls this goes on in the same
# shell, which still holds trace_status and sim_status for its verdict.
# The tracer reads a missing report as no report and leaves a chain that spans instances unchecked,
# without a problem. The trace fails here on either, so that every chain is held to its report.
define scan_shift
@rm -rf $(2) && mkdir -p $(2)
@start=$$(date +%s%N); \
python3 tb/scan/scan_chains.py --top $(1) --netlist $(call scan_netlists,$(1)) --report $(call scan_reports,$(1)) \
  --clocks $(call scan_clocks,$(1)) --kit $(SCAN_CELL_MODELS) --models $(SCAN_MACRO_MODELS) $(3) --out $(2) \
  > $(2)/trace.log 2>&1 && trace_status=0 || trace_status=$$?; \
for report in $(foreach entry,$(call scan_reports,$(1)),$(lastword $(subst =, ,$(entry)))); do \
  [ -s $$report ] || { echo "problem: no chain report $$report"; trace_status=1; }; \
done >> $(2)/trace.log; \
[ -s $(2)/chains.txt ] || { echo "problem: the tracer wrote no chain table" >> $(2)/trace.log; trace_status=1; }; \
awk 'NR > 1 && $$1 ~ /^[0-9]+$$/ && $$0 !~ / report chain [0-9]+$$/ { \
  print "problem: chain " $$1 " is matched to no chain report" }' $(2)/chains.txt > $(2)/unmatched.txt 2> /dev/null || true; \
if [ -s $(2)/unmatched.txt ]; then cat $(2)/unmatched.txt >> $(2)/trace.log; trace_status=1; fi; \
traced=$$(date +%s%N); \
$(SIM) sim -f $(2)/files.f --top scan_shift_tb -nospecify --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
  +seed=$(SCAN_SEED) +summary=$(2)/chains_checked.txt > $(2)/sim.log 2>&1 && sim_status=0 || sim_status=$$?; \
finished=$$(date +%s%N); \
{ echo "scan shift of $(1)"; \
  echo "netlists: $(call scan_netlists,$(1))"; \
  echo "chain reports: $(call scan_reports,$(1))"; \
  echo; echo "chains traced in the netlist"; cat $(2)/trace.log; \
  echo; echo "chains shifted in simulation"; cat $(2)/chains_checked.txt 2> /dev/null || echo "no result"; \
  echo; awk -v start=$$start -v traced=$$traced -v finished=$$finished -v status=$$sim_status 'BEGIN { \
    printf "trace %.1f s, simulation %.1f s, simulator exit %d\n", (traced - start) / 1e9, (finished - traced) / 1e9, status }'; \
} > $(2)/summary.txt
endef

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-test
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# A level passes only with every chain traced, matched to its report and shifted without a fault.
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	$(call scan_shift,$*,$(BUILD)/scan_shift$(rev_suffix)/$*,) ; \
	summary=$(BUILD)/scan_shift$(rev_suffix)/$*/summary.txt; \
	if [ $$trace_status -eq 0 ] && [ $$sim_status -eq 0 ] \
	  && grep -q '^scan shift: all [0-9]* chains passed' $(BUILD)/scan_shift$(rev_suffix)/$*/sim.log; \
	then echo "result PASS" >> $$summary; cat $$summary; \
	else echo "result FAIL" >> $$summary; cat $$summary; tail -5 $(BUILD)/scan_shift$(rev_suffix)/$*/sim.log; exit 1; fi

# SELF-TEST
# Each case breaks one chain of the lane in a copy of its netlist, while the expected lengths still come from
# the intact one. A case passes when the simulation fails, the broken chain fails and the other chain passes.
SCAN_TEST_LEVEL  := kvq_lane
SCAN_TEST_CASES  := swap cut
SCAN_TEST_swap   := --swap 0 2000 2100
SCAN_TEST_cut    := --cut 1 3000
SCAN_BROKEN_swap := 0
SCAN_BROKEN_cut  := 1

scan-shift-test: $(addprefix scan-shift-test-,$(SCAN_TEST_CASES))
	@cat $(foreach case,$(SCAN_TEST_CASES),$(BUILD)/scan_shift/test/$(case)/verdict.txt) \
	  | tee $(BUILD)/scan_shift/test/summary.txt

scan-shift-test-%:
	$(call scan_shift,$(SCAN_TEST_LEVEL),$(BUILD)/scan_shift/test/$*,$(SCAN_TEST_$*)) ; \
	table=$(BUILD)/scan_shift/test/$*/chains_checked.txt; \
	broken=$$(awk '$$NF ~ /^(PASS|FAIL)$$/ && $$1 == "$(SCAN_BROKEN_$*)" { print $$NF }' $$table 2> /dev/null || true); \
	others=$$(awk '$$NF ~ /^(PASS|FAIL)$$/ && $$1 != "$(SCAN_BROKEN_$*)" { print $$NF }' $$table 2> /dev/null | sort -u || true); \
	if [ $$trace_status -eq 0 ] && [ $$sim_status -ne 0 ] && [ "$$broken" = FAIL ] && [ "$$others" = PASS ]; \
	then verdict="PASS $* ($(SCAN_TEST_$*)): chain $(SCAN_BROKEN_$*) fails and the others pass"; \
	else verdict="FAIL $* ($(SCAN_TEST_$*)): trace exit $$trace_status, simulator exit $$sim_status, chain $(SCAN_BROKEN_$*) $${broken:-missing}, others $${others:-missing}"; fi; \
	echo "$$verdict" > $(BUILD)/scan_shift/test/$*/verdict.txt; \
	echo "result $$verdict" >> $(BUILD)/scan_shift/test/$*/summary.txt; \
	cat $(BUILD)/scan_shift/test/$*/summary.txt; \
	[ "$${verdict%% *}" = PASS ]

# CHAIN REPORT CASES
# Control's chains of the revision checked, traced against a report that does not fit them: a copy of
# its report with the clk chain one flop short, and a report that does not exist. A case passes when the
# level fails on the problem named for it and no more chains than named still match their report.
SCAN_CASE_DIR               = $(BUILD)/scan_shift$(rev_suffix)/cases
SCAN_REPORT_CASES          := short missing
SCAN_CASE_REPORT_short     := tests/cases/scan_shift/kvq_ctrl_clk_short.rpt
SCAN_CASE_PROBLEM_short    := ^problem: chain 0 \(.*\) differs from the chain report of kvq_ctrl$$
SCAN_CASE_MATCHED_short    := 1
SCAN_CASE_REPORT_missing   := tests/cases/scan_shift/absent.rpt
SCAN_CASE_PROBLEM_missing  := ^problem: no chain report tests/cases/scan_shift/absent.rpt$$
SCAN_CASE_MATCHED_missing  := 0

# SPLICED SPARE FLOP
# A free spare flop spliced by scripts/scan_splice.py into control's clk chain in a copy of the revision's
# netlist, as the metal-only change does. Case spliced passes when the trace matches the spliced report
# and the shift finds the chain one flop longer with its polarity turned by the spare's inversion. Case
# stale hands the spliced netlist the revision's own report and passes when the level fails on the clk chain.
SCAN_SPLICE_DIR             = $(BUILD)/scan_shift$(rev_suffix)/splice
SCAN_CASE_NETLIST_spliced  := $(SCAN_SPLICE_DIR)/final.v
SCAN_CASE_REPORT_spliced   := $(SCAN_SPLICE_DIR)/scan_chains.rpt
SCAN_CASE_NETLIST_stale    := $(SCAN_SPLICE_DIR)/final.v
SCAN_CASE_PROBLEM_stale    := ^problem: chain 0 \(.*\) differs from the chain report of kvq_ctrl$$
SCAN_CASE_MATCHED_stale    := 1

scan_case_verdicts = $(foreach case,$(1),$(SCAN_CASE_DIR)/$(case)/verdict.txt)

.PHONY: scan-shift-report-test scan-shift-splice-test scan-shift-splice \
  $(addprefix scan-shift-case-,$(SCAN_REPORT_CASES) spliced stale)

scan-shift-report-test: $(addprefix scan-shift-case-,$(SCAN_REPORT_CASES))
	@cat $(call scan_case_verdicts,$(SCAN_REPORT_CASES))
scan-shift-splice-test: scan-shift-case-spliced scan-shift-case-stale
	@cat $(call scan_case_verdicts,spliced stale)

scan-shift-splice:
	@rm -rf $(SCAN_SPLICE_DIR) && mkdir -p $(SCAN_SPLICE_DIR)
	python3 scripts/scan_splice.py --netlist $(call scan_netlist,kvq_ctrl) --module kvq_ctrl \
	  --report $(call scan_report,kvq_ctrl) --clock clk --kit $(SCAN_CELL_MODELS) --out $(SCAN_SPLICE_DIR)

# The level's own netlist and report stay in force where a case names none.
$(foreach case,$(SCAN_REPORT_CASES) spliced stale,\
  $(eval scan-shift-case-$(case): private SCAN_REPORT_kvq_ctrl = $(SCAN_CASE_REPORT_$(case)))\
  $(eval scan-shift-case-$(case): private SCAN_NETLIST_kvq_ctrl = $(SCAN_CASE_NETLIST_$(case))))
scan-shift-case-spliced scan-shift-case-stale: scan-shift-splice

$(addprefix scan-shift-case-,$(SCAN_REPORT_CASES) stale): scan-shift-case-%:
	$(call scan_shift,kvq_ctrl,$(SCAN_CASE_DIR)/$*,) ; \
	matched=$$(grep -c ' report chain [0-9]*$$' $(SCAN_CASE_DIR)/$*/chains.txt 2> /dev/null || true); \
	if [ $$trace_status -ne 0 ] && grep -Eq '$(SCAN_CASE_PROBLEM_$*)' $(SCAN_CASE_DIR)/$*/trace.log \
	  && [ "$$matched" = "$(SCAN_CASE_MATCHED_$*)" ]; \
	then verdict="PASS $*: the level fails on its problem; chains still matching their report: $$matched"; \
	else verdict="FAIL $*: trace exit $$trace_status, $${matched:-no} chains matched, $(SCAN_CASE_MATCHED_$*) asked, problem of the case not found or not alone"; fi; \
	echo "$$verdict" > $(SCAN_CASE_DIR)/$*/verdict.txt; \
	echo "result $$verdict" >> $(SCAN_CASE_DIR)/$*/summary.txt; \
	cat $(SCAN_CASE_DIR)/$*/summary.txt; \
	[ "$${verdict%% *}" = PASS ]

scan-shift-case-spliced:
	$(call scan_shift,kvq_ctrl,$(SCAN_CASE_DIR)/spliced,) ; \
	read -r _ chain _ length _ polarity < $(SCAN_SPLICE_DIR)/expected.txt; \
	found=$$(awk -v chain=$$chain '$$1 == chain && $$NF ~ /^(PASS|FAIL)$$/ { print $$3, $$4, $$5, $$6, $$NF }' \
	  $(SCAN_CASE_DIR)/spliced/chains_checked.txt 2> /dev/null || true); \
	if [ $$trace_status -eq 0 ] && [ $$sim_status -eq 0 ] \
	  && grep -q '^scan shift: all [0-9]* chains passed' $(SCAN_CASE_DIR)/spliced/sim.log \
	  && [ "$$found" = "$$length $$polarity $$length $$polarity PASS" ]; \
	then verdict="PASS spliced: chain $$chain shifts $$length flops $$polarity, as the splice makes it"; \
	else verdict="FAIL spliced: trace exit $$trace_status, simulator exit $$sim_status, chain $$chain expected $$length $$polarity, shifted $${found:-nothing}"; fi; \
	echo "$$verdict" > $(SCAN_CASE_DIR)/spliced/verdict.txt; \
	echo "result $$verdict" >> $(SCAN_CASE_DIR)/spliced/summary.txt; \
	cat $(SCAN_CASE_DIR)/spliced/summary.txt; \
	[ "$${verdict%% *}" = PASS ]
