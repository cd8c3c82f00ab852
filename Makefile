# CQ rewrite placement unit: build, test and sign-off

SHELL := /bin/bash
BUILD := build
LEVELS := cqp_part cqp_top

# Sources of the tree, and the folders of an ECO on its release (flow/eco.mk)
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

# Landing checks (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Both levels from the RTL to GDS, the sign-off command on each, the project's own checks,
# the bench runs outside the sign-off's draw, the equivalence proof of the partition's routed
# netlist and its bad input, the mutant proofs and the hand-off views.
# Every step runs, and the target fails if any did.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) gds-cqp_part views-cqp_part || failed="$$failed layout-cqp_part"; \
	signoff run signoff/cqp_part.toml -j 8 || failed="$$failed signoff-cqp_part"; \
	$(MAKE) gds-cqp_top || failed="$$failed layout-cqp_top"; \
	signoff run signoff/cqp_top.toml -j 8 || failed="$$failed signoff-cqp_top"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) antenna-strict-cqp_top || failed="$$failed antenna-strict"; \
	$(MAKE) test-antenna-strict-cqp_top || failed="$$failed test-antenna-strict"; \
	$(MAKE) stop-restart || failed="$$failed stop-restart"; \
	$(MAKE) wrap || failed="$$failed wrap"; \
	$(MAKE) wrap-probes || failed="$$failed wrap-probes"; \
	$(MAKE) depths || failed="$$failed depths"; \
	$(MAKE) equiv-cqp_part EQUIV_NETLIST=$(BUILD)/cqp_part/layout/final.v || failed="$$failed equiv-cqp_part"; \
	$(MAKE) test-equiv-cqp_part || failed="$$failed test-equiv-cqp_part"; \
	$(MAKE) equiv-mutants || failed="$$failed equiv-mutants"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
