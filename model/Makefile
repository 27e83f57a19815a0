RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/model

MODELS    := kvq_messages kvq_pipeline
REVISIONS := plan base eco
RACE      := invariant "no commit with a counted reader" failed

RUNS := $(foreach m,$(MODELS),$(foreach r,$(REVISIONS),$(BUILD)/$(m)_$(r).log))

.PHONY: all clean
.SECONDARY:

all: $(RUNS)
	@grep -h '^VERDICT' $(RUNS)

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $@

# REVISION CONSTANT
$(BUILD)/%_plan.m: %.m | $(BUILD)
	sed 's/^\(  REVISION *:\).*/\1 PLAN;/' $< > $@

$(BUILD)/%_base.m: %.m | $(BUILD)
	sed 's/^\(  REVISION *:\).*/\1 BASE;/' $< > $@

$(BUILD)/%_eco.m: %.m | $(BUILD)
	sed 's/^\(  REVISION *:\).*/\1 ECO;/' $< > $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --colour off --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# The plan revision passes only when it stops on the commit race. A time-out fails every revision.
$(BUILD)/%_plan.log: $(BUILD)/%_plan.run
	@rc=0; timeout $(LIMIT) $< > $@.tmp 2>&1 || rc=$$?; \
	size=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $@.tmp); \
	if [ $$rc -eq 124 ]; then echo "VERDICT $*_plan FAIL time-out after $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] && grep -q '$(RACE)' $@.tmp; then \
	  echo "VERDICT $*_plan PASS counterexample as expected ($$size)" >> $@.tmp; mv $@.tmp $@; \
	else \
	  echo "VERDICT $*_plan FAIL no commit race found (exit $$rc, $$size)"; exit 1; \
	fi

$(BUILD)/%.log: $(BUILD)/%.run
	@rc=0; timeout $(LIMIT) $< > $@.tmp 2>&1 || rc=$$?; \
	size=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $@.tmp); \
	if [ $$rc -eq 124 ]; then echo "VERDICT $* FAIL time-out after $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $@.tmp; then \
	  echo "VERDICT $* PASS no error ($$size)" >> $@.tmp; mv $@.tmp $@; \
	else \
	  grep -m1 -A1 'error trace for' $@.tmp; \
	  echo "VERDICT $* FAIL (exit $$rc, $$size)"; exit 1; \
	fi
