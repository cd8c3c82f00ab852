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

# Landing checks (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh
