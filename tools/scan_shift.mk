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

# The routed netlist where there is one, else the placed and stitched one. The ECO revision
# (rev_suffix _eco) is read from its routed netlists alone, against the base's chain reports, since
# the ECO stage adds no register and keeps every scan connection.
scan_netlist  = $(if $(rev_suffix),$(BUILD)/$(1)$(rev_suffix)/final.v,$(or $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/place.v))
scan_netlists = $(foreach level,$(1) $(SCAN_PARTS_$(1)),$(call scan_netlist,$(level)))
scan_reports  = $(foreach level,$(1) $(SCAN_PARTS_$(1)),$(level)=$(BUILD)/$(level)/reports/scan_chains.rpt)
scan_clocks   = $(or $(CLOCKS_$(1)),clk hclk)

# $(call scan_shift,LEVEL,OUT_DIR,FAULTS)
# The chains are traced in the netlist, then shifted in poppy. The recipe that calls this goes on in the same
# shell, which still holds trace_status and sim_status for its verdict.
define scan_shift
@rm -rf $(2) && mkdir -p $(2)
@start=$$(date +%s%N); \
python3 tb/scan/scan_chains.py --top $(1) --netlist $(call scan_netlists,$(1)) --report $(call scan_reports,$(1)) \
  --clocks $(call scan_clocks,$(1)) --kit $(SCAN_CELL_MODELS) --models $(SCAN_MACRO_MODELS) $(3) --out $(2) \
  > $(2)/trace.log 2>&1 && trace_status=0 || trace_status=$$?; \
traced=$$(date +%s%N); \
$(SIM) sim -f $(2)/files.f --top scan_shift_tb -nospecify --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
  +seed=$(SCAN_SEED) +summary=$(2)/chains_checked.txt > $(2)/sim.log 2>&1 && sim_status=0 || sim_status=$$?; \
finished=$$(date +%s%N); \
{ echo "scan shift of $(1)"; \
  echo "netlists: $(call scan_netlists,$(1))"; \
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
