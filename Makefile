# CQ rewrite placement unit: build, test and sign-off

SHELL := /bin/bash
BUILD := build
LEVELS := cqp_part cqp_top

.PHONY: all
all: signoff

include tb/bench.mk
include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/bench.mk
include eco/layout.mk
include eco/eco12.mk

# Landing checks (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Release 1.0 of both levels from the RTL to GDS, the sign-off command on each, the
# project's own checks and its hand-off views; then release 1.1, the ECO on those
# databases, and release 1.2, the ECO on release 1.1's, each checked against its start's
# reference first, with its sign-off configurations, own checks, benches and hand-off.
# Every step runs, and the target fails if any did.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) gds-cqp_part views-cqp_part || failed="$$failed layout-cqp_part"; \
	signoff run signoff/cqp_part.toml -j 8 || failed="$$failed signoff-cqp_part"; \
	$(MAKE) gds-cqp_top || failed="$$failed layout-cqp_top"; \
	signoff run signoff/cqp_top.toml -j 8 || failed="$$failed signoff-cqp_top"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) stop-restart || failed="$$failed stop-restart"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) eco-start || failed="$$failed eco-start"; \
	$(MAKE) eco-layout || failed="$$failed eco-layout"; \
	signoff run signoff/cqp_part_eco.toml -j 8 || failed="$$failed signoff-cqp_part-eco"; \
	signoff run signoff/cqp_top_eco.toml -j 8 || failed="$$failed signoff-cqp_top-eco"; \
	$(MAKE) eco-own-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) eco-bench-1.0-catches || failed="$$failed eco-bench-1.0"; \
	$(MAKE) eco-wrap || failed="$$failed eco-wrap"; \
	$(MAKE) eco-wrap-probes || failed="$$failed eco-wrap-probes"; \
	$(MAKE) eco-handoff || failed="$$failed eco-handoff"; \
	$(MAKE) eco12-start || failed="$$failed eco12-start"; \
	$(MAKE) eco12-layout || failed="$$failed eco12-layout"; \
	signoff run signoff/cqp_part_eco12.toml -j 8 || failed="$$failed signoff-cqp_part-eco12"; \
	signoff run signoff/cqp_top_eco12.toml -j 8 || failed="$$failed signoff-cqp_top-eco12"; \
	$(MAKE) eco12-own-checks || failed="$$failed eco12-own-checks"; \
	$(MAKE) eco12-antenna-strict || failed="$$failed eco12-antenna-strict"; \
	$(MAKE) test-eco12-antenna-strict || failed="$$failed test-eco12-antenna-strict"; \
	$(MAKE) eco12-bench-1.1-catches || failed="$$failed eco12-bench-1.1"; \
	$(MAKE) eco12-depths || failed="$$failed eco12-depths"; \
	$(MAKE) equiv-mutants || failed="$$failed equiv-mutants"; \
	$(MAKE) eco12-handoff || failed="$$failed eco12-handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
