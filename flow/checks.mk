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
# The SLVT share, pins, macros, bands and chains of each routed layout, of the ECO revision's with
# REVISION=eco. Utilization is a target of the starting floorplan only, so it is judged at placement.
ROUTED_CHECKS := slvt,pins,macros,bands,chains
.PHONY: $(addprefix check-routed-,$(LAYOUT_LEVELS))
$(addprefix check-routed-,$(LAYOUT_LEVELS)): check-routed-%: $(BUILD)/%$(rev_suffix)/final.def
	python3 scripts/check_floorplan.py --level $* --def $< --settings flow/settings/$*.tcl \
	  --lef $(PLATFORM_DIR)/lef --checks $(ROUTED_CHECKS)

# SPARE ISLANDS
# Islands, spare cells and their share of the level's cells, kinds, the farthest logic cell from an
# island cell of any kind and of each, and the spares' ties: of the placed level with
# check-spares-LEVEL, of the routed one with check-routed-spares-LEVEL (the ECO revision's with
# REVISION=eco). Each also draws build/LEVEL/spares_STAGE.png. check-spares-test shows the check
# failing on its cases in tests/cases/spares.
spare_check = python3 scripts/check_spares.py --level $(1) --def $(2) --settings flow/settings/$(1).tcl \
  --lef $(PLATFORM_DIR)/lef --map $(3)
.PHONY: $(addprefix check-spares-,$(LAYOUT_LEVELS)) $(addprefix check-routed-spares-,$(LAYOUT_LEVELS)) check-spares-test
$(addprefix check-spares-,$(LAYOUT_LEVELS)): check-spares-%: $(BUILD)/%/place.def
	$(call spare_check,$*,$<,$(BUILD)/$*/spares_place.png)
$(addprefix check-routed-spares-,$(LAYOUT_LEVELS)): check-routed-spares-%: $(BUILD)/%$(rev_suffix)/final.def
	$(call spare_check,$*,$<,$(BUILD)/$*$(rev_suffix)/spares_final.png)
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
