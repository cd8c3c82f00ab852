# CQ rewrite placement unit: build, test and sign-off

SHELL := /bin/bash
BUILD := build
LEVELS := cqp_part cqp_top

# Sources of the tree, and the folders of a metal-only ECO on its release (flow/eco.mk)
TREE_SOURCES := $(shell git ls-files rtl tb 2>/dev/null)
ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PART_VIEWS ?= $(BUILD)/cqp_part/views

.PHONY: all
all: signoff

include tb/bench.mk
include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include model/model.mk
include scripts/checks.mk
include scripts/bench_checks.mk
include flow/handoff.mk
include scripts/census.mk
include scripts/sram_reads.mk
include tests/clear/clear.mk
include tests/owed/owed.mk
include tools/clear.mk

# Landing checks (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh

# A release from the RTL: both levels laid out at the 160 MHz grade, the sign-off command at
# both grades on the same layouts (each grade's partition before its top, the two grades side
# by side), the project's own checks at both grades, the stricter antenna deck, the bench
# runs outside the sign-off's draw with core_clk at 6.25 ns, the stop-restart seeds at both
# periods, the clear register's case on the RTL and on the routed netlist, the answers-owed
# bench on the RTL and on its mutants, the equivalence
# proof of the partition's routed netlist and its bad input, the mutant proofs, the hand-off
# views and the start reference of the next ECO. Every step runs, and the target fails if any did.
SIGNOFF_THREADS ?= 7
GRADE_140_CHECKS := $(CHECKS_DIR)/grade-140

.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) gds-cqp_part views-cqp_part || failed="$$failed layout-cqp_part"; \
	$(MAKE) gds-cqp_top || failed="$$failed layout-cqp_top"; \
	rm -f $(BUILD)/signoff-failed; \
	{ signoff run signoff/cqp_part_g160.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff-cqp_part-g160.log 2>&1 \
		|| echo part-g160 >> $(BUILD)/signoff-failed; \
	  signoff run signoff/cqp_top_g160.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff-cqp_top-g160.log 2>&1 \
		|| echo top-g160 >> $(BUILD)/signoff-failed; } & \
	{ signoff run signoff/cqp_part.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff-cqp_part.log 2>&1 \
		|| echo part-140 >> $(BUILD)/signoff-failed; \
	  signoff run signoff/cqp_top.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff-cqp_top.log 2>&1 \
		|| echo top-140 >> $(BUILD)/signoff-failed; } & \
	wait; \
	for run in cqp_part-g160 cqp_top-g160 cqp_part cqp_top; do tail -n 3 $(BUILD)/signoff-$$run.log; done; \
	[ -f $(BUILD)/signoff-failed ] && failed="$$failed $$(sed 's/^/signoff-/' $(BUILD)/signoff-failed | tr '\n' ' ')"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) -k flat-timing clock-report GRADE=140 CHECKS_DIR=$(GRADE_140_CHECKS) || failed="$$failed grade-140-checks"; \
	$(MAKE) census || failed="$$failed census"; \
	$(MAKE) antenna-strict-cqp_top || failed="$$failed antenna-strict"; \
	$(MAKE) test-antenna-strict || failed="$$failed test-antenna-strict"; \
	$(MAKE) bench-grade || failed="$$failed bench-grade"; \
	$(MAKE) stop-restart || failed="$$failed stop-restart"; \
	$(MAKE) stop-restart-grade || failed="$$failed stop-restart-grade"; \
	$(MAKE) wrap-grade || failed="$$failed wrap-grade"; \
	$(MAKE) wrap-probes-grade || failed="$$failed wrap-probes-grade"; \
	$(MAKE) depths-grade || failed="$$failed depths-grade"; \
	$(MAKE) clear-rtl || failed="$$failed clear-rtl"; \
	$(MAKE) clear-mutants || failed="$$failed clear-mutants"; \
	$(MAKE) owed-rtl || failed="$$failed owed-rtl"; \
	$(MAKE) owed-mutants || failed="$$failed owed-mutants"; \
	$(MAKE) clear-netlist || failed="$$failed clear-netlist"; \
	$(MAKE) equiv-cqp_part EQUIV_NETLIST=$(BUILD)/cqp_part/layout/final.v || failed="$$failed equiv-cqp_part"; \
	$(MAKE) test-equiv-cqp_part || failed="$$failed test-equiv-cqp_part"; \
	$(MAKE) equiv-mutants || failed="$$failed equiv-mutants"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) release-reference || failed="$$failed release-reference"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
