# FABRIC RESET WITH A TORN EDGE
# The macro's bench with one more run, fabric_tear (tests/fabric_tear/tear.patch): pushes whose DESC_HI
# data phase hrst_n cuts, half of them with the descriptor FIFO's write pointer made to see the reset one
# hclk edge after its slot. fabric-tear-bench runs it on the RTL, where it must pass.
# fabric-tear-bench-test runs it on the RTL before the fabric reset's mend (the RTL with
# tests/cases/fabric_tear/unmended.patch), where it must stop on a read of a page that is not in flight;
# a run that passes there, or stops on anything else, fails the test.
TEAR_DIR         := $(BUILD)/fabric_tear
TEAR_BENCH_PATCH := tests/fabric_tear/tear.patch
TEAR_UNMENDED    := tests/cases/fabric_tear/unmended.patch
TEAR_RUN         := +test=fabric_tear +period_ns=0.888
TEAR_FAILURE     := ^BENCH FAIL: read at .* which is not in flight

.PHONY: fabric-tear-bench fabric-tear-bench-test

$(TEAR_DIR)/tb.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,tb) $(TEAR_BENCH_PATCH),)

$(TEAR_DIR)/tb/.patched: $(TEAR_DIR)/tb.sha256
	$(call rev_copy,$(TEAR_DIR),tb,$(TEAR_BENCH_PATCH))

$(TEAR_DIR)/unmended/rtl.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,rtl) $(TEAR_UNMENDED),)

$(TEAR_DIR)/unmended/rtl/.patched: $(TEAR_DIR)/unmended/rtl.sha256
	$(call rev_copy,$(TEAR_DIR)/unmended,rtl,$(TEAR_UNMENDED))

# $(call tear_run,FOLDER,RTL_FOLDER): the run's file list in FOLDER, then its log in FOLDER/run.log
define tear_run
@rm -rf $(1) && mkdir -p $(1)
@python3 scripts/bench_runs.py --design designs/kvq_top.json --map tb=$(TEAR_DIR)/tb --map rtl=$(2) \
  $$(printf -- '--extra %s ' $(2)/models/*.sv) --out $(1) > /dev/null
@status=0; $(call simulate_bench,$(1)/run.log,$(1)/kvq_top.f,$$(cat $(1)/kvq_top.inc),$(TEAR_RUN)) || status=$$?; \
echo $$status > $(1)/status
endef

fabric-tear-bench: $(TEAR_DIR)/tb/.patched
	$(call tear_run,$(TEAR_DIR)/mended,rtl)
	@log=$(TEAR_DIR)/mended/run.log; \
	if [ "$$(cat $(TEAR_DIR)/mended/status)" != 0 ] || [ "$$(grep -c '^BENCH PASS' $$log)" != 1 ] \
	    || ! grep -q '^fabric tear: ' $$log; then \
	  grep -m3 'FAIL\|rror' $$log; echo "fabric-tear-bench: the run did not pass ($$log)"; exit 1; \
	fi; \
	sed -n 's/^fabric tear: /fabric-tear-bench: /p' $$log

fabric-tear-bench-test: $(TEAR_DIR)/tb/.patched $(TEAR_DIR)/unmended/rtl/.patched
	$(call tear_run,$(TEAR_DIR)/unmended/run,$(TEAR_DIR)/unmended/rtl)
	@log=$(TEAR_DIR)/unmended/run/run.log; \
	if [ "$$(cat $(TEAR_DIR)/unmended/run/status)" != 1 ] || ! grep -q '$(TEAR_FAILURE)' $$log \
	    || grep -q '^BENCH PASS' $$log; then \
	  grep -m3 'FAIL\|rror\|PASS' $$log; \
	  echo "fabric-tear-bench-test: the RTL before the mend did not stop on a page read out of flight ($$log)"; exit 1; \
	fi; \
	echo "fabric-tear-bench-test: the RTL before the mend fails as expected:"; grep -m1 '$(TEAR_FAILURE)' $$log
