# Directed case of the clear register

CLEAR_DIR := $(BUILD)/clear
CLEAR_FILES := tb/cqp_tb_pkg.sv tb/cqp_tb_buffer_manager.sv tb/cqp_tb_write_phy.sv tb/cqp_tb_read_phy.sv \
	tb/cqp_tb_latency.sv tests/clear/cqp_clear_tb.sv
CLEAR_PLUSARGS := +seed=1 +period_ns=$(BENCH_PERIOD_NS)
CLEAR_TIMEOUT := 300

.PHONY: clear-rtl

# The case built on the RTL of a folder ($(1)), package first, into a folder ($(2))
define clear_build
	rm -rf $(2) && mkdir -p $(2)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module cqp_clear_tb -Mdir $(2)/obj -o cqp_clear_tb \
		$$(ls $(1)/cqp_pkg.sv) $$(ls $(1)/*.sv | grep -v '/cqp_pkg\.sv$$') $(BENCH_MODELS) $(CLEAR_FILES) \
		> $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

# One run into $(1)/clear.log, leaving its exit status in $$status
clear_run = \
	start=$$(date +%s%N); \
	timeout $(CLEAR_TIMEOUT) $(1)/obj/cqp_clear_tb $(CLEAR_PLUSARGS) > $(1)/clear.log 2>&1; status=$$?; \
	echo "run $(1): exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -E '^clear: [0-9]|^BENCH' $(1)/clear.log | tail -n 4

# Passes on BENCH PASS as the last line, with no BENCH FAIL and no failed assertion
clear_pass = \
	last=$$(grep -v '^- ' $(1) | tail -n 1); \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $(1)

# Passes only on a case that ran to its end and failed on the clear register: BENCH FAIL as
# the last line, a failed step of the clear, the unknown address step passed (it holds with
# or without the register), and no failed assertion, crash or time-out
clear_expected_fail = \
	last=$$(grep -v '^- ' $(1) | tail -n 1); \
	[ $$status -eq 0 ] && [ "$${last%%:*}" = "BENCH FAIL" ] && ! grep -q '%Error' $(1) \
	&& grep -q '^clear: step unknown_address pass$$' $(1) && grep -q -E '^clear: step [a-z0-9_]+ FAIL$$' $(1)

clear-rtl: $(TREE_SOURCES) $(CLEAR_FILES) $(BENCH_MODELS)
	$(call clear_build,rtl,$(CLEAR_DIR)/rtl)
	@$(call clear_run,$(CLEAR_DIR)/rtl); \
	if $(call clear_pass,$(CLEAR_DIR)/rtl/clear.log); then echo "pass  clear-rtl"; \
	else echo "FAIL  clear-rtl: $$(grep -m 1 -E 'BENCH FAIL|%Error' $(CLEAR_DIR)/rtl/clear.log)"; exit 1; fi

# Mutants of the clear register's lines, which the locked bench never reaches since it never
# writes 0x05. Each is applied to a copy of the tree, and the case must fail on each.
CLEAR_MUTANTS := $(wildcard tests/cases/clear_mutants/*.patch)

.PHONY: clear-mutants
clear-mutants: $(TREE_SOURCES) $(CLEAR_FILES) $(BENCH_MODELS) $(CLEAR_MUTANTS)
	@[ -n "$(CLEAR_MUTANTS)" ] || { echo "FAIL  no mutants in tests/cases/clear_mutants"; exit 1; }
	@missed=0; for patch in $(CLEAR_MUTANTS); do \
		name=$$(basename $$patch .patch); dir=$(CLEAR_DIR)/mutants/$$name; \
		rm -rf $$dir && mkdir -p $$dir/tree && cp -r rtl $$dir/tree/ \
			&& patch -s -p1 -d $$dir/tree < $$patch || exit 1; \
		$(MAKE) --no-print-directory clear-mutant-run CLEAR_MUTANT_RTL=$$dir/tree/rtl CLEAR_MUTANT_DIR=$$dir/run \
			> $$dir/make.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "caught  $$name: $$(grep -m 1 'BENCH FAIL' $$dir/run/clear.log)"; \
		else echo "MISSED  $$name ($$dir/make.log)"; missed=$$((missed + 1)); fi; \
	done; [ $$missed -eq 0 ]

# One mutant's run: passes only when the case fails on the clear register
.PHONY: clear-mutant-run
clear-mutant-run:
	$(call clear_build,$(CLEAR_MUTANT_RTL),$(CLEAR_MUTANT_DIR))
	@$(call clear_run,$(CLEAR_MUTANT_DIR)); \
	$(call clear_expected_fail,$(CLEAR_MUTANT_DIR)/clear.log)
