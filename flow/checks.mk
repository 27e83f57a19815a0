# SUPPLY CHECK TEST
# The placement and repair stages stop on a supply fault. This test shows the check failing on the
# placed top with one channel's straps taken out, and passes only when it does.
.PHONY: check-supplies-test
check-supplies-test: $(BUILD)/kvq_top/place.odb
	@mkdir -p $(BUILD)/supplies_test
	@SUPPLY_TEST_DB=$< SUPPLY_TEST_DIR=$(BUILD)/supplies_test $(PNR) -exit -no_splash \
	  tests/cases/supplies/cut_channel.tcl > $(BUILD)/supplies_test/test.log 2>&1 \
	  || { grep -v '^\[' $(BUILD)/supplies_test/test.log | tail -5; exit 1; }
	@grep -h "^intact\|^removed\|^cut\|^SUPPLY" $(BUILD)/supplies_test/test.log

# ROUTED LAYOUT CHECKS
# The SLVT share, pins, macros, bands and chains of each routed layout, of another revision's with
# REVISION=eco or metal. Utilization is a target of the starting floorplan only, so it is judged at placement.
ROUTED_CHECKS := slvt,pins,macros,bands,chains
.PHONY: $(addprefix check-routed-,$(LAYOUT_LEVELS))
$(addprefix check-routed-,$(LAYOUT_LEVELS)): check-routed-%: $$(call revision_folder,$$*)/final.def
	python3 scripts/check_floorplan.py --level $* --def $< --settings flow/settings/$*.tcl \
	  --lef $(PLATFORM_DIR)/lef --checks $(ROUTED_CHECKS)

# SPARE ISLANDS
# Islands, spare cells and their share of the level's cells, kinds, the farthest logic cell from an
# island cell of any kind and of each, and the spares' ties: of the placed level with
# check-spares-LEVEL, of the routed one with check-routed-spares-LEVEL (another revision's with
# REVISION=eco or metal). Each also draws spares_STAGE.png in the level's folder. check-spares-test
# shows the check failing on its cases in tests/cases/spares.
spare_check = python3 scripts/check_spares.py --level $(1) --def $(2) --settings flow/settings/$(1).tcl \
  --lef $(PLATFORM_DIR)/lef --map $(3)
.PHONY: $(addprefix check-spares-,$(LAYOUT_LEVELS)) $(addprefix check-routed-spares-,$(LAYOUT_LEVELS)) check-spares-test
$(addprefix check-spares-,$(LAYOUT_LEVELS)): check-spares-%: $(BUILD)/%/place.def
	$(call spare_check,$*,$<,$(BUILD)/$*/spares_place.png)
$(addprefix check-routed-spares-,$(LAYOUT_LEVELS)): check-routed-spares-%: $$(call revision_folder,$$*)/final.def
	$(call spare_check,$*,$<,$(call revision_folder,$*)/spares_final.png)
check-spares-test:
	scripts/test_spares.sh

# CELL MAP
# A wide picture of a placed level, cells coloured by kind, to read where repeaters gather.
.PHONY: $(addprefix cell-map-,$(LAYOUT_LEVELS))
$(addprefix cell-map-,$(LAYOUT_LEVELS)): cell-map-%: $(BUILD)/%/place.odb
	@CELL_DUMP_DB=$< CELL_DUMP_FILE=$(BUILD)/$*/cells.txt $(PNR) -exit -no_splash flow/cell_dump.tcl > /dev/null
	python3 scripts/unit_map.py $(BUILD)/$*/cells.txt $(BUILD)/$*/cell_map.ppm 1400
	convert $(BUILD)/$*/cell_map.ppm $(BUILD)/$*/cell_map.png

# CONGESTION MAP
# The global route's fullest layer in each gcell: white under half, yellow to red up to full, magenta over.
# It reads what the routing stage saved after global routing, also where that stage stopped there.
.PHONY: $(addprefix congestion-map-,$(LAYOUT_LEVELS))
$(addprefix congestion-map-,$(LAYOUT_LEVELS)): congestion-map-%:
	@CONGESTION_DB=$(BUILD)/$*/global_route.odb CONGESTION_FILE=$(BUILD)/$*/congestion.txt $(PNR) -exit -no_splash flow/congestion_dump.tcl > /dev/null
	@CELL_DUMP_DB=$(BUILD)/$*/place.odb CELL_DUMP_FILE=$(BUILD)/$*/cells.txt $(PNR) -exit -no_splash flow/cell_dump.tcl > /dev/null
	python3 scripts/congestion_map.py $(BUILD)/$*/congestion.txt $(BUILD)/$*/congestion_map.ppm 1400 $(BUILD)/$*/cells.txt
	convert $(BUILD)/$*/congestion_map.ppm $(BUILD)/$*/congestion_map.png

# CELL ACCOUNT
# A routed level's cells by kind and by the stage whose database first holds them, reconciled with the
# repair stage's own count and with the sign-off report's placed_cells where a sign-off has run. An ECO
# level adds its ECO stage to the base's stages, and is reconciled with its sign-off report and the ECO
# summary. The databases are read where they stand and are no prerequisites, so the account never
# starts a layout stage; each stage's record must list the database before it as it is now.
# The third revision of control adds the metal-only stage to the ECO revision's stages. It must hold
# the ECO revision's cells alone, with the same masters, and the spares that it connected are named as
# used; its count is reconciled with the ECO revision's own account, which must be of the ECO database
# as it is now (make cell-account-kvq_ctrl_eco first), and with its sign-off report where one has run.
ACCOUNT_LEVELS := $(LAYOUT_LEVELS) kvq_lane_eco kvq_ctrl_eco kvq_ctrl_metal
ACCOUNT_CACHE  := $(BUILD)/cell_account
ACCOUNT_STAGES := floorplan:floorplan scan:scan place:place cts:cts global_route:global_route route:route repair:final
ACCOUNT_LINKS  := floorplan:synth/netlist.v scan_swap:floorplan.odb place:scan.odb cts:place.odb route:cts.odb \
  repair:route.odb
account_base = $(patsubst %_metal,%,$(patsubst %_eco,%,$(1)))
pair_first   = $(word 1,$(subst :, ,$(1)))
pair_second  = $(word 2,$(subst :, ,$(1)))

# $(call account_arguments,LEVEL,BASE)
account_arguments = --level $(1) --module $(2) --netlist $(BUILD)/$(2)/synth/netlist.v \
  $(foreach pair,$(ACCOUNT_STAGES),--stage $(call pair_first,$(pair))=$(BUILD)/$(2)/$(call pair_second,$(pair)).odb) \
  $(foreach pair,$(ACCOUNT_LINKS),--record $(BUILD)/$(2)/stamps/$(call pair_first,$(pair)).done=$(BUILD)/$(2)/$(call pair_second,$(pair))) \
  $(if $(filter $(1),$(2)),$(account_base_arguments),$(if $(filter %_metal,$(1)),$(account_metal_arguments),$(account_eco_arguments)))
account_base_arguments = --tool-count $(BUILD)/$(2)/reports/repair_vt.rpt \
  --fill-log $(BUILD)/$(2)/logs/route.log --fill-log $(BUILD)/$(2)/logs/repair.log \
  $(addprefix --signoff-report ,$(wildcard $(SIGNOFF_OUT)/$(call signoff_name,$(1))/report.json))
account_eco_arguments = --stage eco=$(BUILD)/$(1)/final.odb \
  --record $(BUILD)/$(1)/stamps/eco.done=$(BUILD)/$(1)/base.sha256 --record $(BUILD)/$(1)/base.sha256=$(BUILD)/$(2)/final.odb \
  --fill-log $(BUILD)/$(1)/logs/eco.log --eco-summary $(BUILD)/$(1)/reports/eco_summary.rpt \
  --signoff-report $(BUILD)/signoff/$(1)/report.json
account_metal_arguments = --stage eco=$(BUILD)/$(2)_eco/final.odb \
  --record $(BUILD)/$(2)_eco/stamps/eco.done=$(BUILD)/$(2)_eco/base.sha256 --record $(BUILD)/$(2)_eco/base.sha256=$(BUILD)/$(2)/final.odb \
  --eco-summary $(BUILD)/$(2)_eco/reports/eco_summary.rpt \
  --stage metal=$(BUILD)/$(1)/final.odb --record $(BUILD)/$(1)/stamps/metal.done=$(BUILD)/$(1)/base.sha256 \
  --record $(BUILD)/$(1)/base.sha256=$(BUILD)/$(2)_eco/final.odb \
  --same-cells-as eco --reference-account $(BUILD)/$(2)_eco/reports/cell_account.txt \
  --spares eco=$(BUILD)/$(2)_eco/final.odb --spares metal=$(BUILD)/$(1)/final.odb \
  $(addprefix --signoff-report ,$(wildcard $(BUILD)/signoff/$(1)/report.json))

.PHONY: $(addprefix cell-account-,$(ACCOUNT_LEVELS)) cell-account-test
$(addprefix cell-account-,$(ACCOUNT_LEVELS)): cell-account-%: FORCE
	@python3 scripts/cell_account.py $(call account_arguments,$*,$(call account_base,$*)) \
	  --pnr "$(PNR)" --tool-version "$(PNR_SETTINGS)" --cache $(ACCOUNT_CACHE) --report $(BUILD)/$*/reports/cell_account.txt

# TEST OF THE CELL ACCOUNT
# Stage dumps written by hand. Passes only if the account fails the case with a cell of no kind, naming
# that cell, and the case whose count differs from the tool's, and passes the one that reconciles with
# its four spare cells (two of them spare islands', one a tie cell) counted as spares. The metal-only
# cases follow the reconciled one with a stage that must hold its cells: the account must fail a cell
# added there and a spare that drives a load with every input still tied, naming each, and pass the
# case that connects two spares, naming both as used.
ACCOUNT_CASES := tests/cases/cell_account
account_case = python3 scripts/cell_account.py --level $(1) --module tiny --netlist $(ACCOUNT_CASES)/netlist.v \
  $(foreach stage,floorplan place cts,--stage $(stage)=$(ACCOUNT_CASES)/$(stage).tsv) --stage repair=$(ACCOUNT_CASES)/$(1).tsv \
  --tool-count $(ACCOUNT_CASES)/repair_vt.rpt --fill-log $(ACCOUNT_CASES)/route.log
metal_case = python3 scripts/cell_account.py --level $(1) --module tiny --netlist $(ACCOUNT_CASES)/netlist.v \
  $(foreach stage,floorplan place cts,--stage $(stage)=$(ACCOUNT_CASES)/$(stage).tsv) --stage repair=$(ACCOUNT_CASES)/reconciled.tsv \
  --stage metal=$(ACCOUNT_CASES)/$(1).tsv --tool-count $(ACCOUNT_CASES)/repair_vt.rpt --fill-log $(ACCOUNT_CASES)/route.log \
  --same-cells-as repair --spares repair=$(ACCOUNT_CASES)/spares_repair.tsv --spares metal=$(ACCOUNT_CASES)/spares_$(2).tsv
cell-account-test:
	@mkdir -p $(BUILD)/cell_account_test
	@if $(call account_case,unknown_kind) > $(BUILD)/cell_account_test/unknown_kind.log 2>&1; then \
	  echo "cell-account-test: unknown_kind passed the account"; exit 1; fi
	@grep -q "mystery_cell_7 (BUFx2_ASAP7_75t_R, added at place" $(BUILD)/cell_account_test/unknown_kind.log \
	  || { cat $(BUILD)/cell_account_test/unknown_kind.log; echo "cell-account-test: unknown_kind failed without naming its cell"; exit 1; }
	@echo "cell-account-test: unknown_kind failed the account and named mystery_cell_7, as it should"
	@if $(call account_case,count_differs) > $(BUILD)/cell_account_test/count_differs.log 2>&1; then \
	  echo "cell-account-test: count_differs passed the account"; exit 1; fi
	@grep -q "DIFFERS" $(BUILD)/cell_account_test/count_differs.log \
	  || { cat $(BUILD)/cell_account_test/count_differs.log; echo "cell-account-test: count_differs failed for another reason"; exit 1; }
	@echo "cell-account-test: count_differs failed the reconciliation, as it should"
	@$(call account_case,reconciled) > $(BUILD)/cell_account_test/reconciled.log 2>&1 \
	  || { cat $(BUILD)/cell_account_test/reconciled.log; echo "cell-account-test: reconciled failed the account"; exit 1; }
	@grep -qE "^spare cells +0 +0 +4 +0 +0 +4$$" $(BUILD)/cell_account_test/reconciled.log \
	  || { cat $(BUILD)/cell_account_test/reconciled.log; echo "cell-account-test: reconciled counts other than 4 spare cells"; exit 1; }
	@if $(call metal_case,metal_added,used) > $(BUILD)/cell_account_test/metal_added.log 2>&1; then \
	  echo "cell-account-test: metal_added passed the account"; exit 1; fi
	@grep -q "^    added: eco_cell_9 (INVx1_ASAP7_75t_R)$$" $(BUILD)/cell_account_test/metal_added.log \
	  || { cat $(BUILD)/cell_account_test/metal_added.log; echo "cell-account-test: metal_added failed without naming its cell"; exit 1; }
	@echo "cell-account-test: metal_added failed the account and named eco_cell_9, as it should"
	@if $(call metal_case,metal_used,tied_used) > $(BUILD)/cell_account_test/metal_tied_used.log 2>&1; then \
	  echo "cell-account-test: metal_tied_used passed the account"; exit 1; fi
	@grep -q "fault: spare_island_0_0_nand2_0 at metal drives 1 load on eco_n2 with every input still on a tie net" \
	  $(BUILD)/cell_account_test/metal_tied_used.log \
	  || { cat $(BUILD)/cell_account_test/metal_tied_used.log; echo "cell-account-test: metal_tied_used failed for another reason"; exit 1; }
	@echo "cell-account-test: metal_tied_used failed on its tied spare, as it should"
	@$(call metal_case,metal_used,used) > $(BUILD)/cell_account_test/metal_used.log 2>&1 \
	  || { cat $(BUILD)/cell_account_test/metal_used.log; echo "cell-account-test: metal_used failed the account"; exit 1; }
	@grep -q "^  metal .* 4 spare cells: 2 ties, 0 unused, 2 used, 2 of them not used at repair$$" $(BUILD)/cell_account_test/metal_used.log \
	  && grep -q "^    spare_island_0_0_nand2_0 (NAND2xp5_ASAP7_75t_R, new since repair): A on eco_n1;" $(BUILD)/cell_account_test/metal_used.log \
	  && grep -q "^    spare_0 (NAND2xp5_ASAP7_75t_R, new since repair): A on n2;" $(BUILD)/cell_account_test/metal_used.log \
	  || { cat $(BUILD)/cell_account_test/metal_used.log; echo "cell-account-test: metal_used did not name its two used spares"; exit 1; }
	@echo "cell-account-test: metal_used reconciled with its two spares named as used"
	@echo "cell-account-test: passed"
