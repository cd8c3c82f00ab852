# The clear register's case (tests/clear/clear.mk) on routed netlists of the top, in poppy
# from X with the kit's cell models and no timing. Include it after tests/clear/clear.mk.

CLEAR_NETLIST ?= $(BUILD)/cqp_top/layout/final.v
CLEAR_PART_NETLIST ?= $(BUILD)/cqp_part/layout/final.v
CLEAR_CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CLEAR_SRAM_MODELS := $(filter-out tb/models/%,$(BENCH_MODELS))
CLEAR_POPPY_TIMEOUT := 1800

.PHONY: clear-netlist

# One run on a top netlist ($(1)) into a folder ($(2)), its exit status in $(2)/exit
define clear_netlist_run
	rm -rf $(2) && mkdir -p $(2)
	printf '%s\n' rtl/cqp_pkg.sv $(CLEAR_CELL_MODELS) $(CLEAR_SRAM_MODELS) $(CLEAR_PART_NETLIST) $(1) \
		$(CLEAR_FILES) > $(2)/files.f
	@start=$$(date +%s); \
	timeout $(CLEAR_POPPY_TIMEOUT) poppy sim -f $(2)/files.f --top cqp_clear_tb --seed 1 --threads 4 \
		--timescale 1ns/1ps -nospecify $(CLEAR_PLUSARGS) > $(2)/clear.log 2>&1; echo $$? > $(2)/exit; \
	echo "run $(2): poppy exit $$(cat $(2)/exit), $$(( $$(date +%s) - start )) s"; \
	grep -E '^clear: [0-9]|^BENCH' $(2)/clear.log | tail -n 4
endef

# Passes on BENCH PASS as the last bench line, with no BENCH FAIL, no ERROR line and exit 0
clear-netlist: $(CLEAR_NETLIST) $(CLEAR_PART_NETLIST) $(CLEAR_FILES)
	$(call clear_netlist_run,$(CLEAR_NETLIST),$(CLEAR_DIR)/netlist)
	@log=$(CLEAR_DIR)/netlist/clear.log; status=$$(cat $(CLEAR_DIR)/netlist/exit); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR' $$log; then \
		echo "pass  clear-netlist"; \
	else echo "FAIL  clear-netlist (exit $$status): $$(grep -m 1 -E 'BENCH FAIL|^ERROR' $$log)"; exit 1; fi
