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
# The SLVT share, pins, macros, bands and chains of each routed layout. Utilization is a target of
# the starting floorplan only, so it is judged at placement.
ROUTED_CHECKS := slvt,pins,macros,bands,chains
.PHONY: $(addprefix check-routed-,$(LAYOUT_LEVELS))
$(addprefix check-routed-,$(LAYOUT_LEVELS)): check-routed-%: $(BUILD)/%/final.def
	python3 scripts/check_floorplan.py --level $* --def $< --settings flow/settings/$*.tcl \
	  --lef $(PLATFORM_DIR)/lef --checks $(ROUTED_CHECKS)

# CELL MAP
# A wide picture of a placed level, cells coloured by kind, to read where repeaters gather.
.PHONY: $(addprefix cell-map-,$(LAYOUT_LEVELS))
$(addprefix cell-map-,$(LAYOUT_LEVELS)): cell-map-%: $(BUILD)/%/place.odb
	@CELL_DUMP_DB=$< CELL_DUMP_FILE=$(BUILD)/$*/cells.txt $(PNR) -exit -no_splash flow/cell_dump.tcl > /dev/null
	python3 scripts/unit_map.py $(BUILD)/$*/cells.txt $(BUILD)/$*/cell_map.ppm 1400
	convert $(BUILD)/$*/cell_map.ppm $(BUILD)/$*/cell_map.png
