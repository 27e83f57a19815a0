# PROGRAMS
SYNTH := gatesyn
SIM   := poppy
EQUIV := eqcheck
PNR   := laypnr

TOOL_THREADS   ?= 4
EQUIV_BUDGET_S ?= 1800

# Files and words that name the settings of a step, for the content stamps
SYNTH_FILES := tools/synth.tcl
EQUIV_FILES := tools/eqcheck.yaml tools/remove_port.tcl
SYNTH_SETTINGS = $(shell $(SYNTH) --version)
EQUIV_SETTINGS = $(shell $(EQUIV) --version) budget=$(EQUIV_BUDGET_S)
PNR_SETTINGS   = $(shell $(PNR) -version)

# Commands of the layout program's own, sourced by the top's placement
PNR_HOOKS := tools/pnr_hooks.tcl

# LIBRARIES
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(addprefix $(ASAP7_LIBS)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)
CELL_LIBS  := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Cells without logic that a placed netlist holds
LAYOUT_ONLY_CELLS := TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL

# SYNTHESIS
# $(call synthesize,LEVEL,OUT_DIR,FILE_LIST,SDC,BLACKBOXES,VTS,PARTITION_VIEWS)
synthesize = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_VTS='$(6)' SYNTH_PARTITION_LIBS='$(7)' \
  $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# EQUIVALENCE
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# $(call equiv_job,WORK_DIR,LEVEL,CLOCKS[,SED_ARGS])
# Writes the job file from tools/eqcheck.yaml. With two clocks the control rule is off, which leaves
# glitches and crossings to the sign-off crossing check.
define equiv_job
@sed -e "s|@TOP@|$(2)|" \
    -e "s|@LIBS@|$(call quoted_list,$(CELL_LIBS) $(MACRO_LIBS))|" \
    -e "s|@CLOCKS@|$(call quoted_list,$(3))|" \
    -e "s|@IGNORED@|$(call quoted_list,$(LAYOUT_ONLY_CELLS))|" \
    -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(4) \
    tools/eqcheck.yaml > $(1)/job.yaml
$(if $(word 2,$(3)),@echo "control_rule: off" >> $(1)/job.yaml)
endef

# $(call equiv_run,WORK_DIR,VERDICT)
# Runs the job in the real folder and writes the verdict line. Only exit code 0 is a pass.
define equiv_run
@cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; } && \
{ grep -h "Verdict:" eqcheck.out | tail -1 || true; } && \
if [ $$status -ne 0 ]; then tail -5 eqcheck.out; echo "equivalence: exit $$status"; exit 1; fi
@grep -h "Verdict:" $(1)/eqcheck.out | tail -1 > $(2)
endef

# $(call prove_equal,LEVEL,NETLIST,FILE_LIST,WORK_DIR,CLOCKS,BLACKBOXES,STAGES,VERDICT)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. Scan outputs are compared nowhere and scan_en is held at 0, so the same
# job serves the synthesized netlist and the stitched one.
define prove_equal
@rm -rf $(4) && mkdir -p $(4)
@work=$$(realpath $(4)) && mkdir -p $$work/in && \
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(6)) \
  --remove-port scan_out -o $$work/in/reference.v --findings $$work/reference.findings -f $(3) \
  > $$work/reference.log 2>&1 || { tail -20 $$work/reference.log; exit 1; }
@work=$$(realpath $(4)) && tclsh tools/remove_port.tcl $(1) scan_out $(2) $$work/in/netlist.v && \
cp -r $(7) $$work/in/stages
$(call equiv_job,$(4),$(1),$(5))
$(call equiv_run,$(4),$(8))
endef

# $(call prove_netlists,LEVEL,GOLDEN,NETLIST,WORK_DIR,CLOCKS,VERDICT)
# The golden is a netlist of the same library, read as cells, so coarse_cells and the stage hints go
# and an empty box list stands in for the one that gatesyn ref writes. Registers pair by name, which
# needs both netlists from the same synthesis rules.
define prove_netlists
@rm -rf $(4) && mkdir -p $(4)
@work=$$(realpath $(4)) && mkdir -p $$work/in && \
tclsh tools/remove_port.tcl $(1) scan_out $(2) $$work/in/reference.v && : > $$work/in/reference.v.boxes && \
tclsh tools/remove_port.tcl $(1) scan_out $(3) $$work/in/netlist.v
$(call equiv_job,$(4),$(1),$(5),-e "/^coarse_cells:/d" -e "/^hints:/d")
$(call equiv_run,$(4),$(6))
endef

# SIMULATION OF THE TESTBENCH
# $(call simulate_bench,LOG,FILE_LIST,INCLUDE_DIR,PLUSARGS)
# Compiles and runs kvq_tb in four states; the exit code is the simulator's, 1 after a failed check.
BENCH_TIMEOUT ?= 600
simulate_bench = timeout $(BENCH_TIMEOUT) $(SIM) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
  --timescale 1ns/1ps -I$(3) -f $(2) --top kvq_tb --seed 1 $(4) > $(1) 2>&1
