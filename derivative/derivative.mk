# 16-CHANNEL DERIVATIVE
# The derivative is the base revision's RTL with LANE_CHANNELS = 16 (derivative/kvq16.patch) and its bench
# with the checks that hold a figure of the channel count made exact for 16 (derivative/tb16.patch). Both
# copies are written into build/kvq16, where VARIANT=kvq16 lays out its levels. The ECO copies take the
# two ECO patches on top, for the ECO bench at 16 channels.
KVQ16_DIR             := $(if $(filter kvq16,$(VARIANT)),$(BUILD),$(BUILD)/kvq16)
KVQ16_ECO_DIR         := $(KVQ16_DIR)_eco
KVQ16_RTL_PATCHES     := derivative/kvq16.patch
KVQ16_BENCH_PATCHES   := derivative/tb16.patch
KVQ16_LEVELS          := kvq16_lane kvq16_ctrl kvq16_top

.PHONY: kvq16-sources kvq16-eco-sources $(addprefix bench-,$(KVQ16_LEVELS)) kvq16-eco-bench kvq16-bench-short

kvq16-sources: $(KVQ16_DIR)/rtl/.patched $(KVQ16_DIR)/tb/.patched
$(patsubst rtl/%,$(KVQ16_DIR)/rtl/%,$(call eco_tree,rtl)): $(KVQ16_DIR)/rtl/.patched ;

$(KVQ16_DIR)/rtl.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,rtl) $(KVQ16_RTL_PATCHES),)

$(KVQ16_DIR)/tb.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,tb) $(KVQ16_BENCH_PATCHES),)

$(KVQ16_DIR)/rtl/.patched: $(KVQ16_DIR)/rtl.sha256
	$(call rev_copy,$(KVQ16_DIR),rtl,$(KVQ16_RTL_PATCHES))

$(KVQ16_DIR)/tb/.patched: $(KVQ16_DIR)/tb.sha256
	$(call rev_copy,$(KVQ16_DIR),tb,$(KVQ16_BENCH_PATCHES))

# ECO PATCHES ON THE DERIVATIVE
kvq16-eco-sources: $(KVQ16_ECO_DIR)/rtl/.patched $(KVQ16_ECO_DIR)/tb/.patched

$(KVQ16_ECO_DIR)/rtl.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,rtl) $(KVQ16_RTL_PATCHES) $(ECO_RTL_PATCHES),)

$(KVQ16_ECO_DIR)/tb.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,tb) $(ECO_BENCH_PATCHES) $(KVQ16_BENCH_PATCHES),)

$(KVQ16_ECO_DIR)/rtl/.patched: $(KVQ16_ECO_DIR)/rtl.sha256
	$(call rev_copy,$(KVQ16_ECO_DIR),rtl,$(KVQ16_RTL_PATCHES) $(ECO_RTL_PATCHES))

$(KVQ16_ECO_DIR)/tb/.patched: $(KVQ16_ECO_DIR)/tb.sha256
	$(call rev_copy,$(KVQ16_ECO_DIR),tb,$(ECO_BENCH_PATCHES) $(KVQ16_BENCH_PATCHES))

# LAYOUTS OF THE DERIVATIVE
# The partitions to GDS and routed views first, then the top in a make of its own: the top's synthesis
# reads the partitions' routed views that exist when its make starts, so a top started in the same make
# as a partition's new layout would be synthesized against the partition's old views. The partitions' list
# and the order are those of make signoff-base.
.PHONY: kvq16-layouts
kvq16-layouts: kvq16-sources
	$(MAKE) --no-print-directory VARIANT=kvq16 -j2 $(SIGNOFF_PART_LAYOUTS)
	$(MAKE) --no-print-directory VARIANT=kvq16 gds-kvq_top

# BENCH OF EACH DERIVATIVE LEVEL
$(addprefix bench-,$(KVQ16_LEVELS)): bench-%: kvq16-sources
	$(SIGNOFF) run signoff/$*.toml $(signoff_cores) --only lock,design,bench,mutants,coverage

# ECO BENCH AT 16 CHANNELS
# Every run of the ECO levels' benches (the plusargs of designs/kvq_lane_eco.json, kvq_ctrl_eco.json and
# kvq_top_eco.json), each distinct run once, on the derivative's ECO copies. A level's files are its
# design's with build/eco read from $(KVQ16_ECO_DIR) and rtl/ from the derivative's base copy: the lane's
# runs thus meet base control, as +eco_lane expects, and control's runs the base lane.
KVQ16_ECO_BENCH_DIR     := $(KVQ16_ECO_DIR)/bench
KVQ16_ECO_BENCH_DESIGNS := $(addprefix designs/,kvq_lane_eco.json kvq_ctrl_eco.json kvq_top_eco.json)
KVQ16_ECO_BENCH_MAPS    := build/eco/rtl=$(KVQ16_ECO_DIR)/rtl build/eco/tb=$(KVQ16_ECO_DIR)/tb rtl=$(KVQ16_DIR)/rtl
KVQ16_ECO_BENCH_JOBS    ?= 3
KVQ16_CHANNELS          := 16

# $(call bench_runs,FOLDER,DESIGNS,MAPS,CHANNELS[,RUNS])
# Runs every bench run of DESIGNS, JOBS at a time, then judges them all. A run passes on exit 0 with one
# BENCH PASS line, and a workload run only if it also reads CHANNELS from CAPABILITY[7:0].
define bench_runs
@rm -rf $(1) && mkdir -p $(1)
@python3 scripts/bench_runs.py $(addprefix --design ,$(2)) $(addprefix --map ,$(3)) \
  $$(printf -- '--extra %s ' $(KVQ16_DIR)/rtl/models/*.sv) --out $(1) $(foreach run,$(5),--keep '$(subst _, ,$(run))')
@start=$$(date +%s); \
while IFS=$$'\t' read -r run level plusargs; do \
  while [ "$$(jobs -rp | wc -l)" -ge $(KVQ16_ECO_BENCH_JOBS) ]; do wait -n; done; \
  { began=$$(date +%s.%N); status=0; \
    $(call simulate_bench,$(1)/$$run.log,$(1)/$$level.f,$$(cat $(1)/$$level.inc),$$plusargs) || status=$$?; \
    awk -v status=$$status -v began=$$began -v ended=$$(date +%s.%N) \
      'BEGIN { printf "exit %d after %.1f s\n", status, ended - began }' > $(1)/$$run.status; } & \
done < $(1)/runs.tsv; wait; \
echo "$$(wc -l < $(1)/runs.tsv) runs in $$(( $$(date +%s) - start )) s, $(KVQ16_ECO_BENCH_JOBS) at a time" > $(1)/wall.txt
@while IFS=$$'\t' read -r run level plusargs; do \
  log=$(1)/$$run.log; verdict=PASS; reason=""; \
  channels=$$(sed -n 's/^FIGURE channels_per_cycle \([0-9]*\)$$/\1/p' $$log 2>/dev/null | head -1 || true); \
  if [ ! -s $(1)/$$run.status ]; then verdict=FAIL; reason="no exit status"; \
  elif ! grep -q '^exit 0 ' $(1)/$$run.status; then verdict=FAIL; reason=$$(grep -m1 '^BENCH FAIL' $$log || tail -1 $$log || echo "no log"); \
  elif [ "$$(grep -c '^BENCH PASS' $$log)" != 1 ]; then verdict=FAIL; reason="no BENCH PASS line"; \
  elif [[ " $$plusargs " == *" +test=workload "* && "$$channels" != $(4) ]]; then \
    verdict=FAIL; reason="CAPABILITY reads $${channels:-no} channels, not $(4)"; \
  fi; \
  [ -z "$$channels" ] || [ -n "$$reason" ] || reason="CAPABILITY $$channels channels"; \
  printf '%-4s %-16s %-24s %s%s\n' $$verdict "$$run" "$$(cat $(1)/$$run.status 2>/dev/null)" "$$plusargs" \
    "$${reason:+ ($$reason)}"; \
done < $(1)/runs.tsv > $(1)/summary.txt; \
cat $(1)/summary.txt $(1)/wall.txt; \
failed=$$(grep -c '^FAIL ' $(1)/summary.txt || true); count=$$(wc -l < $(1)/summary.txt); \
if [ $$count -eq 0 ]; then echo "bench runs: no run in $(1)/runs.tsv"; exit 1; fi; \
if [ $$failed -ne 0 ]; then echo "bench runs: $$failed of $$count runs failed ($(1))"; exit 1; fi; \
echo "bench runs: all $$count runs passed ($(1))"
endef

kvq16-eco-bench: kvq16-sources kvq16-eco-sources
	$(call bench_runs,$(KVQ16_ECO_BENCH_DIR),$(KVQ16_ECO_BENCH_DESIGNS),$(KVQ16_ECO_BENCH_MAPS),$(KVQ16_CHANNELS))

# TEST OF THE ECO BENCH
# Each case of tests/cases/kvq16_eco_bench must fail the judgement with the message given in failures.txt:
# a lane without the lane ECO, the repository's 8-channel package under the derivative's bench and under the
# released ECO bench, and a file that does not exist.
KVQ16_BENCH_TEST_DIR   := $(KVQ16_ECO_DIR)/bench_test
KVQ16_BENCH_TEST_CASES := tests/cases/kvq16_eco_bench
KVQ16_BENCH_TEST_MAPS  := $(KVQ16_ECO_BENCH_MAPS) rtl8=rtl tb8eco=$(ECO_DIR)/tb

.PHONY: kvq16-eco-bench-test kvq16-eco-bench-case
kvq16-eco-bench-test: kvq16-sources kvq16-eco-sources eco-sources
	@count=0; failed=0; \
	while IFS=$$'\t' read -r case message; do \
	  count=$$((count + 1)); mkdir -p $(KVQ16_BENCH_TEST_DIR); log=$(KVQ16_BENCH_TEST_DIR)/$$case.out; \
	  if $(MAKE) --no-print-directory -s kvq16-eco-bench-case BENCH_CASE=$$case > $$log 2>&1; then \
	    echo "kvq16-eco-bench-test: $$case passed the bench runs ($$log)"; failed=1; \
	  elif ! grep -qF -- "$$message" $$log; then \
	    echo "kvq16-eco-bench-test: $$case failed without \"$$message\" ($$log)"; tail -3 $$log; failed=1; \
	  else \
	    echo "kvq16-eco-bench-test: $$case failed, as it must: $$(grep -m1 -F -- "$$message" $$log | cut -c1-150)"; \
	  fi; \
	done < <(grep -v '^#' $(KVQ16_BENCH_TEST_CASES)/failures.txt); \
	if [ $$count -eq 0 ]; then echo "kvq16-eco-bench-test: no case in $(KVQ16_BENCH_TEST_CASES)/failures.txt"; exit 1; fi; \
	exit $$failed

kvq16-eco-bench-case:
	$(call bench_runs,$(KVQ16_BENCH_TEST_DIR)/$(BENCH_CASE),$(KVQ16_BENCH_TEST_CASES)/$(BENCH_CASE).json,$(KVQ16_BENCH_TEST_MAPS),$(KVQ16_CHANNELS))

# SHORT BENCH AT 16 CHANNELS
# The derivative bench's workload and mixed-format runs on its own RTL, for CI: the workload reads
# CAPABILITY 16 and prints the figure, the mixed run takes both formats under back-pressure.
KVQ16_SHORT_RUNS := +test=workload +test=mixed

kvq16-bench-short: kvq16-sources
	$(call bench_runs,$(KVQ16_DIR)/bench_short,designs/kvq16_top.json,build/kvq16=$(KVQ16_DIR) rtl=rtl,$(KVQ16_CHANNELS),$(KVQ16_SHORT_RUNS))

# TIMING FIGURES OF THE DERIVATIVE'S BENCH
# The workload at 16 channels from a copy of the derivative's bench with its timing limits raised far
# above any figure, so that the run passes whatever the RTL gives: the two held read latencies and the
# back-to-back page period it measures, beside the limits of derivative/tb16.patch. A run that fails or
# prints no figure fails the report.
KVQ16_REPORT_DIR := $(KVQ16_DIR)/latency_report
KVQ16_BENCH      := kvq_ref_pkg kvq_tb_pkg kvq_tb_ahb kvq_tb_axi_mem kvq_tb_lookup kvq_tb_pagetable kvq_tb_tracker kvq_tb
KVQ16_LIMITS     := INT4_LATENCY INT2_LATENCY PAGE_PERIOD
KVQ16_WORKLOAD   := +test=workload +period_ns=0.888

# $(call kvq16_files,RTL_FOLDER,BENCH_FOLDER): the simulator's file list of the macro and the bench
kvq16_files = { ls rtl/models/*.sv; echo $(1)/kvq_pkg.sv; for part in common lane ctrl top; do ls $(1)/$$part/*.sv; \
  done; printf "$(2)/%s.sv\n" $(KVQ16_BENCH); }

# $(call kvq16_limit,BENCH_FILE,NAME): the value of limit NAME, empty unless it is set exactly once
kvq16_limit = $$(count=$$(grep -c "localparam longint unsigned $(2) = [0-9]*;" $(1)); \
  if [ "$$count" = 1 ]; then sed -n "s/.*localparam longint unsigned $(2) = \([0-9]*\);.*/\1/p" $(1); fi)

.PHONY: kvq16-latency-report kvq16-bench-test
kvq16-latency-report: kvq16-sources
	@rm -rf $(KVQ16_REPORT_DIR) && mkdir -p $(KVQ16_REPORT_DIR) && cp -r $(KVQ16_DIR)/tb $(KVQ16_REPORT_DIR)/tb
	@for name in $(KVQ16_LIMITS); do \
	  limit=$(call kvq16_limit,$(KVQ16_REPORT_DIR)/tb/kvq_tb.sv,$$name); \
	  if [ -z "$$limit" ]; then echo "kvq16-latency-report: $$name is not set once in $(KVQ16_DIR)/tb/kvq_tb.sv"; exit 1; fi; \
	  sed -i "s/localparam longint unsigned $$name = $$limit;/localparam longint unsigned $$name = 1000000;/" \
	    $(KVQ16_REPORT_DIR)/tb/kvq_tb.sv; \
	done
	@$(call kvq16_files,$(KVQ16_DIR)/rtl,$(KVQ16_REPORT_DIR)/tb) > $(KVQ16_REPORT_DIR)/files.f
	@log=$(KVQ16_REPORT_DIR)/workload.log; status=0; \
	$(call simulate_bench,$$log,$(KVQ16_REPORT_DIR)/files.f,$(KVQ16_REPORT_DIR)/tb,$(KVQ16_WORKLOAD)) || status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^BENCH PASS' $$log)" != 1 ]; then \
	  echo "kvq16-latency-report: the workload did not pass with the limits raised (exit $$status, $$log)"; exit 1; \
	fi; \
	for format in INT4 INT2; do \
	  measured=$$(sed -n "s/^held latency: $$format \([0-9]*\) .*/\1/p" $$log); \
	  limit=$(call kvq16_limit,$(KVQ16_DIR)/tb/kvq_tb.sv,$${format}_LATENCY); \
	  if [ -z "$$measured" ] || [ -z "$$limit" ]; then echo "kvq16-latency-report: no $$format latency in $$log"; exit 1; fi; \
	  if [ "$$measured" = "$$limit" ]; then verdict="the limit of derivative/tb16.patch"; \
	  else verdict="derivative/tb16.patch holds $$limit: set $${format}_LATENCY to $$measured"; fi; \
	  echo "kvq16-latency-report: $$format page offered $$measured edges after R resumes, $$verdict"; \
	  grep -A1 "^held latency: $$format " $$log | sed -n 's/^held page: /kvq16-latency-report:   /p'; \
	done; \
	measured=$$(sed -n 's/^back to back: \([0-9]*\) edges .*/\1/p' $$log | sort -n | tail -1); \
	limit=$(call kvq16_limit,$(KVQ16_DIR)/tb/kvq_tb.sv,PAGE_PERIOD); \
	if [ -z "$$measured" ] || [ -z "$$limit" ]; then echo "kvq16-latency-report: no back-to-back period in $$log"; exit 1; fi; \
	if [ "$$measured" = "$$limit" ]; then verdict="the limit of derivative/tb16.patch"; \
	else verdict="derivative/tb16.patch holds $$limit: set PAGE_PERIOD to $$measured"; fi; \
	echo "kvq16-latency-report: a lane's fourth page's first data burst at most $$measured edges after its third's, $$verdict"; \
	sed -n 's/^FIGURE cycles_per_page /kvq16-latency-report: workload cycles_per_page /p; s/^steady window: /kvq16-latency-report: workload steady window: /p' $$log

# DERIVATIVE'S BENCH ON BAD INPUTS
# The workload from the derivative's bench must pass, and stop with the message of each case of
# tests/cases/kvq16_bench/failures.txt: a timing limit one edge lower, or the 8-channel RTL. A run
# that stops on anything else, or a simulator that cannot run, fails the test.
KVQ16_TEST_DIR   := $(KVQ16_DIR)/bench_test
KVQ16_TEST_CASES := tests/cases/kvq16_bench/failures.txt

kvq16-bench-test: kvq16-sources
	@rm -rf $(KVQ16_TEST_DIR) && mkdir -p $(KVQ16_TEST_DIR)
	@$(call kvq16_files,$(KVQ16_DIR)/rtl,$(KVQ16_DIR)/tb) > $(KVQ16_TEST_DIR)/bench.f
	@log=$(KVQ16_TEST_DIR)/bench.log; status=0; \
	$(call simulate_bench,$$log,$(KVQ16_TEST_DIR)/bench.f,$(KVQ16_DIR)/tb,$(KVQ16_WORKLOAD)) || status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^BENCH PASS' $$log)" != 1 ]; then \
	  echo "kvq16-bench-test: the workload does not pass on the derivative's bench (exit $$status, $$log)"; exit 1; \
	fi; \
	echo "kvq16-bench-test: the workload passes: $$(grep -h '^held latency\|^back to back' $$log | cut -d' ' -f1-7 | paste -sd ';' | sed 's/;/; /g')"
	@failed=0; count=0; \
	while read -r name limit_name rtl message; do \
	  count=$$((count + 1)); dir=$(KVQ16_TEST_DIR)/$$name; mkdir -p $$dir; cp -r $(KVQ16_DIR)/tb $$dir/tb; \
	  if [ "$$limit_name" != - ]; then \
	    limit=$(call kvq16_limit,$$dir/tb/kvq_tb.sv,$$limit_name); \
	    if [ -z "$$limit" ]; then echo "kvq16-bench-test: $$name: $$limit_name is not set once in the bench"; failed=1; continue; fi; \
	    less=$$((limit - 1)); \
	    sed -i "s/localparam longint unsigned $$limit_name = $$limit;/localparam longint unsigned $$limit_name = $$less;/" \
	      $$dir/tb/kvq_tb.sv; \
	    message=$$(echo "$$message" | sed -e "s/LIMIT/$$limit/g" -e "s/LESS/$$less/g"); \
	  fi; \
	  case $$rtl in kvq16) folder=$(KVQ16_DIR)/rtl ;; base) folder=rtl ;; *) folder=missing ;; esac; \
	  if [ ! -f $$folder/kvq_pkg.sv ]; then echo "kvq16-bench-test: $$name: no RTL named $$rtl"; failed=1; continue; fi; \
	  $(call kvq16_files,$$folder,$$dir/tb) > $$dir/bench.f; \
	  log=$$dir/bench.log; status=0; \
	  $(call simulate_bench,$$log,$$dir/bench.f,$$dir/tb,$(KVQ16_WORKLOAD)) || status=$$?; \
	  echo "exit $$status" >> $$log; \
	  if grep -q '^exit 0$$' $$log || ! grep '^BENCH FAIL: ' $$log | grep -F "$$message" > /dev/null; then \
	    echo "kvq16-bench-test: $$name does not stop with \"$$message\" ($$log)"; failed=1; \
	  else \
	    echo "kvq16-bench-test: $$name stops: $$(grep -h '^BENCH FAIL' $$log)"; \
	  fi; \
	done < <(grep -v '^#' $(KVQ16_TEST_CASES) | grep -v '^ *$$'); \
	if [ $$count -eq 0 ]; then echo "kvq16-bench-test: no case in $(KVQ16_TEST_CASES)"; exit 1; fi; \
	exit $$failed
