# Fetch answers owed across write stops

OWED_DIR := $(BUILD)/owed
OWED_FILES := tb/cqp_tb_pkg.sv tb/cqp_tb_write_phy.sv tb/cqp_tb_read_phy.sv tb/cqp_tb_latency.sv \
	tests/owed/cqp_owed_buffer_manager.sv tests/owed/cqp_owed_tb.sv
OWED_CASES := one_stop one_stop_slow stops_in_row late_answers
OWED_PLUSARGS := +seed=1 +period_ns=$(BENCH_PERIOD_NS)
OWED_TIMEOUT := 120

.PHONY: owed-rtl owed-mutants

# The bench built on the RTL of a folder ($(1)), package first, into a folder ($(2))
owed_build = \
	rm -rf $(2) && mkdir -p $(2) && \
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module cqp_owed_tb -Mdir $(2)/obj -o cqp_owed_tb \
		$$(ls $(1)/cqp_pkg.sv) $$(ls $(1)/*.sv | grep -v '/cqp_pkg\.sv$$') $(BENCH_MODELS) $(OWED_FILES) \
		> $(2)/build.log 2>&1

# Every case into $(1)/CASE.log, with more plusargs in $(2). A case passes on BENCH PASS as its
# last line, with no BENCH FAIL and no %Error line. $$passed counts the cases that passed, and
# $$caught those that ran to their end and failed with no %Error line but the design's own
# assertions, which $$caught_by names.
owed_runs = \
	passed=0; caught=0; caught_by=; for run in $(OWED_CASES); do \
		log=$(1)/$$run.log; start=$$(date +%s%N); \
		timeout $(OWED_TIMEOUT) $(1)/obj/cqp_owed_tb +case=$$run $(OWED_PLUSARGS) $(2) > $$log 2>&1; status=$$?; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
			echo "pass  $$run  ($$ms ms)"; passed=$$((passed + 1)); \
		else \
			echo "FAIL  $$run  ($$ms ms, exit $$status): $$(grep -m 1 -E 'BENCH FAIL|%Error' $$log)"; \
			if [ $$status -eq 0 ] && [ "$${last%%:*}" = "BENCH FAIL" ] \
				&& ! grep '%Error' $$log | grep -q -v 'Assertion failed'; then \
				caught=$$((caught + 1)); caught_by="$$caught_by $$run"; \
			fi; \
		fi; \
		grep -E '^owed: case' $$log; \
	done

owed-rtl: $(TREE_SOURCES) $(OWED_FILES) $(BENCH_MODELS)
	@$(call owed_build,rtl,$(OWED_DIR)/rtl) || { tail -n 30 $(OWED_DIR)/rtl/build.log; exit 1; }
	@$(call owed_runs,$(OWED_DIR)/rtl,); \
	echo "$$passed passed, $$(( $(words $(OWED_CASES)) - passed )) failed"; \
	[ $$passed -eq $(words $(OWED_CASES)) ]

# Mutants of the lines that keep the answers owed within the manager's 16. Each is applied to
# a copy of the RTL, and at least one case must run to its end and fail on it. The design's
# own assertion on the answers owed would stop a run one edge after the bench's check, so
# failed assertions do not stop these runs.
OWED_MUTANT_PLUSARGS := +verilator+error+limit+1000000
OWED_MUTANTS := $(wildcard tests/cases/owed_mutants/*.patch)

owed-mutants: $(TREE_SOURCES) $(OWED_FILES) $(BENCH_MODELS) $(OWED_MUTANTS)
	@[ -n "$(OWED_MUTANTS)" ] || { echo "FAIL  no mutants in tests/cases/owed_mutants"; exit 1; }
	@missed=0; for patch in $(OWED_MUTANTS); do \
		name=$$(basename $$patch .patch); dir=$(OWED_DIR)/mutants/$$name; \
		rm -rf $$dir && mkdir -p $$dir/tree && cp -r rtl $$dir/tree/ \
			&& patch -s -p1 -d $$dir/tree < $$patch || exit 1; \
		echo "mutant $$name"; \
		if ! { $(call owed_build,$$dir/tree/rtl,$$dir/run); }; then \
			echo "MISSED  $$name: no build ($$dir/run/build.log)"; missed=$$((missed + 1)); continue; \
		fi; \
		$(call owed_runs,$$dir/run,$(OWED_MUTANT_PLUSARGS)); \
		if [ $$caught -gt 0 ]; then \
			first=$$(echo $$caught_by | cut -d ' ' -f 1); \
			echo "caught  $$name by$$caught_by: $$(grep -m 1 'BENCH FAIL' $$dir/run/$$first.log)"; \
		else echo "MISSED  $$name"; missed=$$((missed + 1)); fi; \
	done; \
	echo "$$(( $(words $(OWED_MUTANTS)) - missed )) caught, $$missed missed"; [ $$missed -eq 0 ]
