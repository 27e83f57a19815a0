# FOUR-STATE SIMULATION
FOURSTATE_LEVELS  := kvq_lane kvq_ctrl kvq_top
FOURSTATE_DIR      = $(BUILD)/fourstate$(rev_suffix)
FOURSTATE_THREADS ?= 4
FOURSTATE_TIMEOUT ?= 1800
SIM               ?= poppy
FLOW_HOME         ?= /opt/orfs/flow

fourstate_default := $(.DEFAULT_GOAL)

fourstate_bench = $(patsubst kvq_%,%,$(1))

FOURSTATE_MODELS := $(sort $(wildcard rtl/models/*.sv))
FOURSTATE_MACROS := $(sort $(wildcard rtl/models/fakeram*.sv))
FOURSTATE_CELLS  := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# The lane's RTL run carries the module that forces an X on +poison_cycle=N.
FOURSTATE_EXTRA_kvq_lane := tb/fourstate/fourstate_poison.sv --top fourstate_poison

# Netlists of each level, the routed one where it exists, else the placed one. The other revisions
# have only routed netlists, in revision_folder.
FOURSTATE_PARTS_kvq_lane := kvq_lane
FOURSTATE_PARTS_kvq_ctrl := kvq_ctrl
FOURSTATE_PARTS_kvq_top  := kvq_top kvq_lane kvq_ctrl
fourstate_netlist = $(firstword $(wildcard $(call revision_folder,$(1))/final.v $(if $(filter base,$(REVISION)),$(BUILD)/$(1)/place.v)))
fourstate_copies  = $(foreach part,$(FOURSTATE_PARTS_$(1)),$(FOURSTATE_DIR)/netlist-$(1)/$(part).v)

# $(call fourstate_sim,RUN,LEVEL,SOURCES,OPTIONS)
# Leaves the exit code in RUN/status and the FOURSTATE lines of the log on the screen.
define fourstate_sim
@mkdir -p $(FOURSTATE_DIR)/$(1)
@printf '%s\n' $(3) > $(FOURSTATE_DIR)/$(1)/files.f
@start=$$(date +%s.%N); status=0; \
timeout $(FOURSTATE_TIMEOUT) $(SIM) sim --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) \
  --timescale 1ns/1ps --seed 1 -f $(FOURSTATE_DIR)/$(1)/files.f -F tb/fourstate/$(call fourstate_bench,$(2)).f \
  --top fourstate_$(call fourstate_bench,$(2)) $(4) > $(FOURSTATE_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
end=$$(date +%s.%N); \
echo $$status > $(FOURSTATE_DIR)/$(1)/status; \
grep -h 'FOURSTATE' $(FOURSTATE_DIR)/$(1)/sim.log || tail -5 $(FOURSTATE_DIR)/$(1)/sim.log; \
awk -v run=$(1) -v status=$$status -v start=$$start -v end=$$end \
  'BEGIN { printf "%s: exit %d after %.1f s\n", run, status, end - start }' | tee $(FOURSTATE_DIR)/$(1)/time.txt
endef

fourstate_status = exit $$(cat $(FOURSTATE_DIR)/$(1)/status)

.PHONY: fourstate fourstate-test $(addprefix fourstate-,$(FOURSTATE_LEVELS)) \
  $(addprefix fourstate-netlist-,$(FOURSTATE_LEVELS))

fourstate: $(addprefix fourstate-,$(FOURSTATE_LEVELS)) fourstate-test

# RTL
$(addprefix fourstate-,$(FOURSTATE_LEVELS)): fourstate-%:
	$(call fourstate_sim,$*,$*,$(RTL_$*) $(FOURSTATE_MODELS),$(FOURSTATE_EXTRA_$*))
	@$(call fourstate_status,$*)

# NETLISTS
# The kit's cell models are RVT only. The flavours of a cell share its function, so the copy of each netlist
# names the RVT cell for every flavour. scan_en and scan_in are tied to 0 by the bench.
$(addprefix fourstate-netlist-,$(FOURSTATE_LEVELS)): fourstate-netlist-%:
	@$(foreach part,$(FOURSTATE_PARTS_$*),test -n "$(call fourstate_netlist,$(part))" || \
	  { echo "fourstate-netlist-$*: no netlist of $(part) in $(call revision_folder,$(part))"; exit 1; };)
	@mkdir -p $(FOURSTATE_DIR)/netlist-$*
	@$(foreach part,$(FOURSTATE_PARTS_$*),echo "netlist of $(part): $(call fourstate_netlist,$(part))"; \
	  sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' $(call fourstate_netlist,$(part)) \
	    > $(FOURSTATE_DIR)/netlist-$*/$(part).v;)
	$(call fourstate_sim,netlist-$*,$*,rtl/kvq_pkg.sv $(call fourstate_copies,$*) $(FOURSTATE_MACROS) \
	  $(FOURSTATE_CELLS),-nospecify)
	@$(call fourstate_status,netlist-$*)

# FAILING CASE
# The lane's landing count is forced to X 100 cycles after reset. This passes only if the bench then fails
# on rb_credit, so a bench that cannot fail, or fails to run, is caught.
fourstate-test:
	$(call fourstate_sim,test,kvq_lane,$(RTL_kvq_lane) $(FOURSTATE_MODELS),\
	  $(FOURSTATE_EXTRA_kvq_lane) +poison_cycle=100)
	@if [ "$$(cat $(FOURSTATE_DIR)/test/status)" = 0 ]; then \
	  echo "fourstate-test: the bench passed with an X forced into the lane"; exit 1; fi
	@grep -q 'FOURSTATE kvq_lane: rb_credit unknown' $(FOURSTATE_DIR)/test/sim.log && \
	  grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/test/sim.log || \
	  { echo "fourstate-test: the bench stopped without flagging rb_credit"; exit 1; }
	@echo "fourstate-test: the bench failed on the forced X, as it must"

.DEFAULT_GOAL := $(fourstate_default)
