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
include scripts/eco_checks.mk
include tests/clear/clear.mk
include tools/clear.mk

# Landing checks (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Release 2.1 from the RTL: release 2.0's two levels rebuilt and held to the start reference,
# the partition's sign-off, the metal-only ECO of the top and its sign-off, the project's own
# checks on the ECO's top, the stricter antenna deck on its GDS, the bench runs outside the
# sign-off's draw on the patched tree, the clear register's case on the patched RTL, on
# release 2.0's RTL (where it must fail) and on the final netlist, the equivalence proof of
# the partition's routed netlist and its bad input, the mutant proofs and the hand-off views
# of release 2.1. Every step runs, and the target fails if any did.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) gds-cqp_part views-cqp_part || failed="$$failed layout-cqp_part"; \
	signoff run signoff/cqp_part.toml -j 8 || failed="$$failed signoff-cqp_part"; \
	$(MAKE) gds-cqp_top || failed="$$failed layout-cqp_top"; \
	$(MAKE) eco-start || failed="$$failed eco-start"; \
	$(MAKE) eco-synth-cqp_top eco-metal-cqp_top eco-gds-cqp_top eco-frozen-start-cqp_top eco-picture-cqp_top \
		|| failed="$$failed eco-layout-cqp_top"; \
	signoff run signoff/cqp_top_eco21.toml -j 8 || failed="$$failed signoff-cqp_top-eco21"; \
	$(MAKE) eco-own-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) antenna-strict-cqp_top ANTENNA_GDS_cqp_top=$(ECO_METAL_DIR)/final.gds CHECKS_DIR=$(ECO_DIR)/checks || failed="$$failed antenna-strict"; \
	$(MAKE) test-antenna-strict-cqp_top ANTENNA_GDS_cqp_top=$(ECO_METAL_DIR)/final.gds CHECKS_DIR=$(ECO_DIR)/checks || failed="$$failed test-antenna-strict"; \
	$(MAKE) eco-stop-restart || failed="$$failed eco-stop-restart"; \
	$(MAKE) eco-wrap || failed="$$failed eco-wrap"; \
	$(MAKE) eco-wrap-probes || failed="$$failed eco-wrap-probes"; \
	$(MAKE) eco-depths || failed="$$failed eco-depths"; \
	$(MAKE) clear-rtl || failed="$$failed clear-rtl"; \
	$(MAKE) clear-rtl-2.0 || failed="$$failed clear-rtl-2.0"; \
	$(MAKE) clear-netlist || failed="$$failed clear-netlist"; \
	$(MAKE) clear-netlist-2.0 || failed="$$failed clear-netlist-2.0"; \
	$(MAKE) equiv-cqp_part EQUIV_NETLIST=$(BUILD)/cqp_part/layout/final.v || failed="$$failed equiv-cqp_part"; \
	$(MAKE) test-equiv-cqp_part || failed="$$failed test-equiv-cqp_part"; \
	$(MAKE) equiv-mutants || failed="$$failed equiv-mutants"; \
	$(MAKE) eco-handoff || failed="$$failed eco-handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
