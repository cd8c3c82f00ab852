# Cell census of each level: its cells by the flow stage that added them and by class

CENSUS_BUILD ?= $(BUILD)
CENSUS_DIR ?= $(BUILD)/census

# The LEFs come from the build that is read, because the top's DEFs need the abstract of
# that build's own partition
census_lefs = $(patsubst $(BUILD)/%,$(CENSUS_BUILD)/%,$(call layout_lefs,$(1)))

define census_level
.PHONY: census-$(1)
census-$(1): $(CENSUS_BUILD)/$(1)/layout/6_eco.done
	mkdir -p $(CENSUS_DIR)
	CENSUS_LEVEL=$(1) CENSUS_LAYOUT=$(CENSUS_BUILD)/$(1)/layout CENSUS_NETLIST=$(CENSUS_BUILD)/$(1)/synth/$(1).v \
		CENSUS_LEFS="$(call census_lefs,$(1))" CENSUS_DIR=$(CENSUS_DIR) \
		$(VIEWER) scripts/cell_census.tcl > $(CENSUS_DIR)/$(1).log 2>&1 \
		|| { tail -n 10 $(CENSUS_DIR)/$(1).log; exit 1; }
	cat $(CENSUS_DIR)/$(1).txt
endef
$(foreach level,$(LEVELS),$(eval $(call census_level,$(level))))

.PHONY: census
census: $(addprefix census-,$(LEVELS))

# The census must give the expected counts on a small level, whose stages a script writes,
# and must stop with a message on each broken copy of it
CENSUS_CASE = tests/cases/cell_census
CENSUS_TEST_DIR = $(CENSUS_DIR)/test
CENSUS_FAULTS = unclassed missing report garbage

.PHONY: test-census
test-census:
	@failed=0; for fault in none $(CENSUS_FAULTS); do \
		work=$(CENSUS_TEST_DIR)/$$fault; rm -rf $$work; mkdir -p $$work; \
		CASE_DIR=$$work CASE_FAULT=$$fault $(VIEWER) $(CENSUS_CASE)/make_case.tcl > $$work/case.log 2>&1 \
			|| { echo "census case $$fault could not be written ($$work/case.log)"; exit 1; }; \
		CENSUS_LEVEL=census_case CENSUS_LAYOUT=$$work CENSUS_NETLIST=$(CENSUS_CASE)/census_case.v \
			CENSUS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
			CENSUS_DIR=$$work $(VIEWER) scripts/cell_census.tcl > $$work/census.log 2>&1; status=$$?; \
		if [ $$fault = none ]; then \
			if [ $$status -ne 0 ]; then echo "census failed on the good case"; tail -n 5 $$work/census.log; failed=1; \
			elif ! diff $(CENSUS_CASE)/expected.csv $$work/census_case.csv; then echo "census counts differ from $(CENSUS_CASE)/expected.csv"; failed=1; \
			else echo "census: good case counted as expected"; fi; \
		elif [ $$status -eq 0 ] || ! grep -q "^census: FAIL" $$work/census.log; then \
			echo "census passed the $$fault case, or stopped without its message"; failed=1; \
		else echo "census: $$fault case rejected, $$(grep '^census: FAIL' $$work/census.log | cut -c 1-100)"; fi; \
	done; [ $$failed -eq 0 ]
