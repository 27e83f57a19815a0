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
