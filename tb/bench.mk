# Testbench: every run in the simulator, one run alone, and the stop-restart report

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_RUNS := workload rewrite errors aging bitmap config reset_core reset_write reset_read tape_stop late stop_restart read_return
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 7.14
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The design's top and units; the bench's own files last
BENCH_RTL ?= rtl/cqp_pkg.sv $(filter-out rtl/cqp_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := tb/models/sg13g2_slgcp_1.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FILES := tb/cqp_tb_pkg.sv tb/cqp_tb_buffer_manager.sv tb/cqp_tb_write_phy.sv \
	tb/cqp_tb_read_phy.sv tb/cqp_tb_latency.sv tb/cqp_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/cqp_tb

.PHONY: bench bench-build stop-restart $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module cqp_tb -Mdir $(BENCH_DIR)/obj -o cqp_tb \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# A run passes when its last line, ahead of the simulator's own report, is BENCH PASS.
# Assertions are compiled in, and a failed one stops the run with an %Error line.
BENCH_RUN = \
	start=$$(date +%s%N); \
	$(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
		echo "pass  $$run  ($$ms ms)"; \
	else \
		echo "FAIL  $$run  ($$ms ms): $$(grep -m 1 -E 'BENCH FAIL|%Error' $(BENCH_DIR)/$$run.log)"; failed=$$((failed + 1)); \
	fi

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@failed=0; run=$*; $(BENCH_RUN); [ $$failed -eq 0 ]

bench: $(BENCH_BIN)
	@failed=0; for run in $(BENCH_RUNS); do $(BENCH_RUN); done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

stop-restart: $(BENCH_BIN)
	python3 tb/stop_restart.py --bench $(BENCH_BIN) --out $(BENCH_DIR)/stop_restart

# Unit testbench of the residency pipeline with the slot control
UNIT_DIR := $(BUILD)/unit
UNIT_RTL ?= rtl
UNIT_RESIDENCY_FILES := $(UNIT_RTL)/cqp_pkg.sv $(UNIT_RTL)/cqp_sram_2p_256x16.sv $(UNIT_RTL)/cqp_residency.sv \
	$(UNIT_RTL)/cqp_slots.sv $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/cqp_unit_residency.sv

.PHONY: unit-residency
unit-residency:
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module cqp_unit_residency -Mdir $(UNIT_DIR)/residency -o unit \
		$(UNIT_RESIDENCY_FILES) > $(UNIT_DIR)/residency_build.log 2>&1 \
		|| { tail -n 30 $(UNIT_DIR)/residency_build.log; exit 1; }
	@$(UNIT_DIR)/residency/unit > $(UNIT_DIR)/residency.log 2>&1; \
	grep '^unit:\|BENCH' $(UNIT_DIR)/residency.log | head -n 60; \
	last=$$(grep -v '^- ' $(UNIT_DIR)/residency.log | tail -n 1); \
	[ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(UNIT_DIR)/residency.log
