# ECO REVISIONS
BUILD   ?= build
SIGNOFF ?= signoff
RUMUR   ?= rumur

ECO_DIR           := $(BUILD)/eco
ECO_RTL_PATCHES   := eco/lane.patch eco/ctrl.patch
ECO_BENCH_PATCHES := eco/tb.patch
ECO_BENCH_LEVELS  := kvq_lane kvq_ctrl kvq_top

eco_tree = $(sort $(shell find $(1) -type f ! -name '*.pyc'))

.PHONY: eco-sources eco-model $(addprefix eco-bench-,$(ECO_BENCH_LEVELS))

# PATCHED COPIES
# A tree is copied and patched in a scratch folder and moved into place only once every hunk has applied,
# so a rejected patch never leaves a half-patched copy behind for the sign-off runs.
define eco_copy
$(call rev_copy,$(ECO_DIR),$(1),$(2))
endef

# $(call rev_copy,FOLDER,TREE,PATCHES): TREE copied into FOLDER/TREE with PATCHES applied in order.
define rev_copy
@rm -rf $(1)/scratch && mkdir -p $(1)/scratch
@cp -r $(2) $(1)/scratch/$(2)
@for patch in $(3); do \
  echo "$$patch into $(1)/$(2)"; \
  patch -p1 -s --no-backup-if-mismatch -d $(1)/scratch < $$patch || exit 1; \
done
@rm -rf $(1)/$(2) && mv $(1)/scratch/$(2) $(1)/$(2) && rmdir $(1)/scratch
@touch $(1)/$(2)/.patched
endef

# The layout flow's ECO rules take the patched RTL file by file, through the stamp inside the copy.
eco-sources: $(ECO_DIR)/rtl/.patched $(ECO_DIR)/tb/.patched
$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(call eco_tree,rtl)): $(ECO_DIR)/rtl/.patched ;

$(ECO_DIR)/rtl.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,rtl) $(ECO_RTL_PATCHES),)

$(ECO_DIR)/tb.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,tb) $(ECO_BENCH_PATCHES),)

$(ECO_DIR)/rtl/.patched: $(ECO_DIR)/rtl.sha256
	$(call eco_copy,rtl,$(ECO_RTL_PATCHES))

$(ECO_DIR)/tb/.patched: $(ECO_DIR)/tb.sha256
	$(call eco_copy,tb,$(ECO_BENCH_PATCHES))

# THIRD REVISION
# The ECO revision with one more patch on control's core registers (IRQ_ENABLE[1]), and its bench with
# the tests of that change added. Its lanes are the ECO revision's.
METAL_DIR           := $(BUILD)/metal
METAL_RTL_PATCHES   := $(ECO_RTL_PATCHES) eco/ctrl_metal.patch
METAL_BENCH_PATCHES := $(ECO_BENCH_PATCHES) eco/tb_metal.patch

.PHONY: metal-sources eco-bench-kvq_ctrl_metal eco-bench-kvq_top_metal
metal-sources: $(METAL_DIR)/rtl/.patched $(METAL_DIR)/tb/.patched
$(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(call eco_tree,rtl)): $(METAL_DIR)/rtl/.patched ;

$(METAL_DIR)/rtl.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,rtl) $(METAL_RTL_PATCHES),)

$(METAL_DIR)/tb.sha256: FORCE
	$(call stamp,$@,$(call eco_tree,tb) $(METAL_BENCH_PATCHES),)

$(METAL_DIR)/rtl/.patched: $(METAL_DIR)/rtl.sha256
	$(call rev_copy,$(METAL_DIR),rtl,$(METAL_RTL_PATCHES))

$(METAL_DIR)/tb/.patched: $(METAL_DIR)/tb.sha256
	$(call rev_copy,$(METAL_DIR),tb,$(METAL_BENCH_PATCHES))

eco-bench-kvq_ctrl_metal eco-bench-kvq_top_metal: eco-bench-%: metal-sources
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

# BENCH OF EACH ECO LEVEL
$(addprefix eco-bench-,$(ECO_BENCH_LEVELS)): eco-bench-%: eco-sources
	$(SIGNOFF) run signoff/$*_eco.toml --only lock,design,bench

# MODELS WITH ONE ECO RULE TAKEN OUT
# Each variant is the ECO revision of a model with one edit, and passes only when it stops on the invariant
# named for it. Its trace is the sequence that a case of the eco_tracker run drives at the ports.
ECO_MODEL_DIR  := $(ECO_DIR)/model
ECO_VARIANTS   := pipeline_no_hold pipeline_counts_issued pipeline_no_fail_hold messages_no_client

model_of = kvq_$(word 1,$(subst _, ,$(1)))

edit_pipeline_no_hold       := s/^    issue := !lookup\[commit\];/    issue := true;/
edit_pipeline_counts_issued := s/(REVISION = PLAN | !t.entry\[f\].issued)/true/
edit_pipeline_no_fail_hold  := s/^    retire := !lookup\[fail\];/    retire := true;/
edit_messages_no_client     := s/ & table_readers\[SOURCE\] = 0$$//

fails_pipeline_no_hold       := no commit with a counted reader
fails_pipeline_counts_issued := no commit with a counted reader
fails_pipeline_no_fail_hold  := no page leaves the tracker with a counted reader
fails_messages_no_client     := no reuse under a reader

eco-model: $(foreach variant,$(ECO_VARIANTS),$(ECO_MODEL_DIR)/$(variant).log)
	@grep -h '^VERDICT' $^

.SECONDEXPANSION:
$(ECO_MODEL_DIR)/%.m: model/$$(call model_of,$$*).m eco/eco.mk
	@mkdir -p $(@D)
	@sed 's/^\(  REVISION *:\).*/\1 ECO;/' $< > $@.eco
	@sed -e '$(edit_$*)' $@.eco > $@
	@if cmp -s $@.eco $@; then echo "the edit of $* matches nothing in $<"; rm -f $@ $@.eco; exit 1; fi
	@rm -f $@.eco

$(ECO_MODEL_DIR)/%.c: $(ECO_MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads 4 --pack-state off --colour off --output $@ $<

$(ECO_MODEL_DIR)/%.run: $(ECO_MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(ECO_MODEL_DIR)/%.log: $(ECO_MODEL_DIR)/%.run
	@rc=0; timeout 300 $< > $@.tmp 2>&1 || rc=$$?; \
	if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q 'invariant "$(fails_$*)" failed' $@.tmp; then \
	  echo "VERDICT $* PASS stops on \"$(fails_$*)\"" >> $@.tmp; mv $@.tmp $@; \
	else \
	  echo "VERDICT $* FAIL (exit $$rc) without \"$(fails_$*)\""; exit 1; \
	fi

# THIRD REVISION'S BENCH ON THE ECO REVISION
# Each metal_ run of tests/cases/metal_bench/failures.txt must pass on the third revision's RTL and stop on
# the ECO revision's, where IRQ_ENABLE has no bit 1, with the message given there. A run that stops on
# anything else, or a simulator that cannot run, fails the test.
METAL_TEST_DIR   := $(BUILD)/metal_bench_test
METAL_TEST_CASES := tests/cases/metal_bench/failures.txt
METAL_TEST_BENCH := kvq_ref_pkg kvq_tb_pkg kvq_tb_ahb kvq_tb_axi_mem kvq_tb_lookup kvq_tb_pagetable kvq_tb_tracker \
  kvq_tb

.PHONY: metal-bench-test
metal-bench-test: eco-sources metal-sources
	@rm -rf $(METAL_TEST_DIR) && mkdir -p $(METAL_TEST_DIR)
	@for revision in eco metal; do \
	  { ls rtl/models/*.sv; echo $(BUILD)/$$revision/rtl/kvq_pkg.sv; \
	    for part in common lane ctrl top; do ls $(BUILD)/$$revision/rtl/$$part/*.sv; done; \
	    printf '$(METAL_DIR)/tb/%s.sv\n' $(METAL_TEST_BENCH); } > $(METAL_TEST_DIR)/$$revision.f; \
	done
	@failed=0; count=0; \
	while read -r run message; do \
	  count=$$((count + 1)); \
	  for revision in eco metal; do \
	    log=$(METAL_TEST_DIR)/$$run.$$revision.log; status=0; \
	    $(call simulate_bench,$$log,$(METAL_TEST_DIR)/$$revision.f,$(METAL_DIR)/tb,+test=$$run +eco +metal +period_ns=0.888) \
	      || status=$$?; \
	    echo "exit $$status" >> $$log; \
	  done; \
	  if [ "$$(grep -c '^BENCH PASS' $(METAL_TEST_DIR)/$$run.metal.log)" != 1 ] || \
	     ! grep -q '^exit 0$$' $(METAL_TEST_DIR)/$$run.metal.log; then \
	    echo "metal-bench-test: $$run does not pass on the third revision's RTL ($(METAL_TEST_DIR)/$$run.metal.log)"; \
	    failed=1; \
	  elif grep -q '^exit 0$$' $(METAL_TEST_DIR)/$$run.eco.log || \
	       ! grep -qF "BENCH FAIL: $$message" $(METAL_TEST_DIR)/$$run.eco.log; then \
	    echo "metal-bench-test: $$run does not stop on the ECO revision's RTL with \"$$message\"" \
	      "($(METAL_TEST_DIR)/$$run.eco.log)"; \
	    failed=1; \
	  else \
	    echo "metal-bench-test: $$run passes on the third revision and stops on the ECO revision:" \
	      "$$(grep -h '^BENCH FAIL' $(METAL_TEST_DIR)/$$run.eco.log)"; \
	  fi; \
	done < <(grep -v '^#' $(METAL_TEST_CASES)); \
	if [ $$count -eq 0 ]; then echo "metal-bench-test: no case in $(METAL_TEST_CASES)"; exit 1; fi; \
	exit $$failed
