# Bench runs outside the sign-off's twelve: set_wrap and its probes, and the bench across
# the log depths that the specification accepts

BENCH_CHECKS_DIR := $(BUILD)/bench_checks

# Sources of a tree that holds rtl/ and tb/, package first
tree_sources = $$(ls $(1)/rtl/cqp_pkg.sv) $$(ls $(1)/rtl/*.sv | grep -v '/cqp_pkg\.sv$$') \
	$(patsubst tb/%,$(1)/tb/%,$(BENCH_MODELS) $(BENCH_FILES))

# Build of the bench from a tree ($(1)) into a folder ($(2))
define tree_bench_build
	mkdir -p $(2)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module cqp_tb -Mdir $(2)/obj -o cqp_tb \
		$(call tree_sources,$(1)) > $(2)/build.log 2>&1 \
		|| { tail -n 30 $(2)/build.log; exit 1; }
endef

# One run of $$run with the bench $(1), its log in $(2); extra plusargs in $$args. The core
# period is $(3), or BENCH_PERIOD_NS without it.
tree_bench_run = \
	start=$$(date +%s%N); \
	$(1) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(or $(3),$(BENCH_PERIOD_NS)) $$args > $(2)/$$run.log 2>&1; \
	last=$$(grep -v '^- ' $(2)/$$run.log | tail -n 1); \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$run.log; then \
		echo "pass  $$run  ($$ms ms)"; \
	else \
		echo "FAIL  $$run  ($$ms ms): $$(grep -m 1 -E 'BENCH FAIL|%Error' $(2)/$$run.log)"; failed=$$((failed + 1)); \
	fi

# A scratch copy of the tree in a folder ($(1)) with patches ($(2)), and its bench in $(1)/run.
# The RTL is taken from SCRATCH_RTL_TREE, which an ECO points at its patched tree.
SCRATCH_RTL_TREE ?= .
SCRATCH_TREE_NEEDS ?= $(TREE_SOURCES)

define scratch_tree
$(1)/.applied: $(SCRATCH_TREE_NEEDS) $(2)
	rm -rf $(1); mkdir -p $(1)
	cp -r $(SCRATCH_RTL_TREE)/rtl tb $(1)/
	for p in $(2); do patch -s -p1 -d $(1) < $$$$p || exit 1; done
	touch $$@

$(1)/run/obj/cqp_tb: $(1)/.applied
	$$(call tree_bench_build,$(1),$(1)/run)
endef

# set_wrap: set numbers past the wrap at 1024, 1,600 sets and more (about 40 s)
WRAP_ARGS := +limit_ns=9000000

.PHONY: wrap wrap-nomod wrap-probes

wrap: $(BENCH_BIN)
	@failed=0; run=set_wrap; args="$(WRAP_ARGS)"; \
	$(call tree_bench_run,$(BENCH_BIN),$(BENCH_DIR)); \
	grep '^wrap:' $(BENCH_DIR)/set_wrap.log; [ $$failed -eq 0 ]

# A copy of the RTL with a set compare made without the modulus; set_wrap must find it
WRAP_NOMOD_DIR := $(BENCH_CHECKS_DIR)/nomod
WRAP_NOMOD_PATCHES := $(wildcard tests/cases/set_wrap/*.patch)
$(eval $(call scratch_tree,$(WRAP_NOMOD_DIR),$(WRAP_NOMOD_PATCHES)))

# set_wrap on that copy, its log in $(1)/run, at the core period $(2)
wrap_nomod_run = \
	mkdir -p $(1)/run; failed=0; run=set_wrap; args="$(WRAP_ARGS)"; \
	$(call tree_bench_run,$(WRAP_NOMOD_DIR)/run/obj/cqp_tb,$(1)/run,$(2)) > /dev/null; \
	first=$$(grep -E 'BENCH FAIL [0-9]' $(1)/run/set_wrap.log | grep -v ': return: ' | head -n 1); \
	if [ -n "$$first" ]; then echo "pass  set_wrap caught the compare without the modulus:"; echo "$$first"; \
	else echo "FAIL  set_wrap did not catch the compare without the modulus"; exit 1; fi

wrap-nomod: $(WRAP_NOMOD_DIR)/run/obj/cqp_tb
	@$(call wrap_nomod_run,$(WRAP_NOMOD_DIR))

# Each patch in tests/cases/set_wrap_probes is a mutant of the sign-off draw that its twelve
# runs leave, and set_wrap must catch it with a fail of its own checks (a return check does
# not count). WRAP_PROBE_PATCHES can name others.
WRAP_PROBE_DIR := $(BENCH_CHECKS_DIR)/probes
WRAP_PROBE_PATCHES ?= $(wildcard tests/cases/set_wrap_probes/*.patch)
WRAP_PROBE_NAMES = $(foreach patch,$(WRAP_PROBE_PATCHES),$(basename $(notdir $(patch))))
wrap_probe_dir = $(WRAP_PROBE_DIR)/$(basename $(notdir $(1)))

$(foreach patch,$(WRAP_PROBE_PATCHES),$(eval $(call scratch_tree,$(call wrap_probe_dir,$(patch)),$(patch))))

# set_wrap on every probe's bench, the logs in $(1)/NAME/run, at the core period $(2)
wrap_probes_run = \
	missed=0; run=set_wrap; args="$(WRAP_ARGS)"; \
	for name in $(WRAP_PROBE_NAMES); do \
		mkdir -p $(1)/$$name/run; \
		$(call tree_bench_run,$(WRAP_PROBE_DIR)/$$name/run/obj/cqp_tb,$(1)/$$name/run,$(2)) > /dev/null; \
		first=$$(grep -E 'BENCH FAIL [0-9]' $(1)/$$name/run/set_wrap.log | grep -v ': return: ' | head -n 1); \
		if [ -n "$$first" ]; then echo "caught  $$name: $$first"; \
		else echo "FAIL  $$name: set_wrap did not catch it"; missed=$$((missed + 1)); fi; \
	done; [ $$missed -eq 0 ]

wrap-probes: wrap-nomod $(foreach patch,$(WRAP_PROBE_PATCHES),$(call wrap_probe_dir,$(patch))/run/obj/cqp_tb)
	@$(call wrap_probes_run,$(WRAP_PROBE_DIR))

# The bench at every LOG_DEPTH that the specification accepts. Each depth gets a copy of
# DEPTH_RTL_TREE's rtl/ with only the package's LOG_DEPTH changed and a copy of
# DEPTH_BENCH_TREE's tb/, its own bench build, and the runs below; a depth fails on any
# failed run, or where aging or set_wrap ages no entry. Both trees default to this one.
DEPTHS ?= 12 16 24
DEPTH_RTL_TREE ?= .
DEPTH_BENCH_TREE ?= .
DEPTH_DIR ?= $(BENCH_CHECKS_DIR)/depths
DEPTH_RUNS ?= $(BENCH_RUNS)
DEPTH_WRAP_SEEDS ?= 1 2 3 4
DEPTH_STOP_SEEDS ?= $(shell sed 's/#.*//' tests/cases/stop_restart_seeds.txt)

# The bench's own stop_restart.py runs at 7.14 ns alone. At another period the seeds need a
# script that takes DEPTH_STOP_PERIOD_NS, or log_depths.py stops the depth.
DEPTH_STOP_SCRIPT ?= $(DEPTH_DIR)/$*/tb/stop_restart.py
DEPTH_STOP_PERIOD_NS ?=

# Depths side by side, and simulations at once within a depth: 3 x 4 single-threaded runs,
# or 3 x 4 threads of the bench builds
DEPTH_PARALLEL ?= 3
DEPTH_JOBS ?= 4

.PHONY: depths depths-short depths-fixed

# The sed writes every line it substitutes to sed.lines, so a package with no LOG_DEPTH
# line, or with two, stops the depth before its build
depth-%:
	rm -rf $(DEPTH_DIR)/$* && mkdir -p $(DEPTH_DIR)/$*
	cp -r $(DEPTH_RTL_TREE)/rtl $(DEPTH_BENCH_TREE)/tb $(DEPTH_DIR)/$*/
	sed -i -E 's/^(\s*localparam\s+int\s+LOG_DEPTH\s*=\s*)[0-9]+\s*;/\1$*;/w $(DEPTH_DIR)/$*/sed.lines' \
		$(DEPTH_DIR)/$*/rtl/cqp_pkg.sv
	@lines=$$(wc -l < $(DEPTH_DIR)/$*/sed.lines); \
	if [ "$$lines" -ne 1 ]; then echo "FAIL  LOG_DEPTH $*: the sed changed $$lines lines of cqp_pkg.sv"; exit 1; fi; \
	if [ $$(diff $(DEPTH_RTL_TREE)/rtl/cqp_pkg.sv $(DEPTH_DIR)/$*/rtl/cqp_pkg.sv | grep -c '^[<>]') -gt 2 ]; then \
		echo "FAIL  LOG_DEPTH $*: cqp_pkg.sv differs in more than its LOG_DEPTH line"; exit 1; fi; \
	echo "LOG_DEPTH $*: $$(cat $(DEPTH_DIR)/$*/sed.lines | sed 's/^ *//')"
	$(call tree_bench_build,$(DEPTH_DIR)/$*,$(DEPTH_DIR)/$*/run)
	python3 scripts/log_depths.py run --depth $* --bench $(DEPTH_DIR)/$*/run/obj/cqp_tb \
		--out $(DEPTH_DIR)/$*/run --runs $(DEPTH_RUNS) --seed $(BENCH_SEED) --period-ns $(BENCH_PERIOD_NS) \
		--wrap-seeds $(DEPTH_WRAP_SEEDS) --wrap-args $(WRAP_ARGS) \
		--stop-restart $(DEPTH_STOP_SCRIPT) $(if $(DEPTH_STOP_PERIOD_NS),--stop-period-ns $(DEPTH_STOP_PERIOD_NS)) \
		--stop-seeds $(DEPTH_STOP_SEEDS) --jobs $(DEPTH_JOBS)

# Every depth runs before the summary is written, so one table shows all misses
depths:
	@rm -rf $(DEPTH_DIR)/summary.rst $(addprefix $(DEPTH_DIR)/,$(DEPTHS)); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(DEPTH_PARALLEL) $(addprefix depth-,$(DEPTHS)); \
	python3 scripts/log_depths.py summary --out $(DEPTH_DIR) --depths $(DEPTHS) \
		--bench-tree $(DEPTH_BENCH_TREE) --rtl-tree $(DEPTH_RTL_TREE) --seconds $$(( $$(date +%s) - start ))

# CI's form: the shallowest and the deepest log, with one seed of set_wrap and of the
# stop-restart run
DEPTHS_SHORT ?= 12 24

depths-short:
	$(MAKE) --no-print-directory depths DEPTHS="$(DEPTHS_SHORT)" DEPTH_WRAP_SEEDS=1 DEPTH_STOP_SEEDS=1 \
		DEPTH_DIR=$(BENCH_CHECKS_DIR)/depths-short

# The bench with its read-back distance fixed at 18 (tests/cases/log_depths) must fail at
# LOG_DEPTH 24 for want of aged entries, in aging and in set_wrap
DEPTH_FIXED_DIR := $(BENCH_CHECKS_DIR)/depths-fixed
DEPTH_FIXED_PATCH := tests/cases/log_depths/fixed_read_distance.patch

depths-fixed:
	rm -rf $(DEPTH_FIXED_DIR) && mkdir -p $(DEPTH_FIXED_DIR)/bench
	cp -r $(DEPTH_BENCH_TREE)/tb $(DEPTH_FIXED_DIR)/bench/
	patch -p1 -s --no-backup-if-mismatch -d $(DEPTH_FIXED_DIR)/bench < $(DEPTH_FIXED_PATCH)
	@if $(MAKE) --no-print-directory depths DEPTHS=24 DEPTH_BENCH_TREE=$(DEPTH_FIXED_DIR)/bench \
		DEPTH_DIR=$(DEPTH_FIXED_DIR) DEPTH_RUNS=aging DEPTH_WRAP_SEEDS=1 DEPTH_STOP_SEEDS= > $(DEPTH_FIXED_DIR)/depths.log 2>&1; then \
		echo "FAIL  the bench with a fixed distance passed at LOG_DEPTH 24"; exit 1; fi; \
	grep -E '^(pass|FAIL)  LOG_DEPTH' $(DEPTH_FIXED_DIR)/depths.log; \
	if grep -q '^FAIL  LOG_DEPTH 24  aging: no aged entry' $(DEPTH_FIXED_DIR)/depths.log \
		&& grep -q '^FAIL  LOG_DEPTH 24  set_wrap_1: no aged entry' $(DEPTH_FIXED_DIR)/depths.log \
		&& ! grep -q '^FAIL  LOG_DEPTH 24  [a-z_0-9]*  (' $(DEPTH_FIXED_DIR)/depths.log; then \
		echo "pass  the fixed distance fails at LOG_DEPTH 24 for want of aged entries alone"; \
	else echo "FAIL  the fixed distance did not fail on the aged-entry check alone"; exit 1; fi

# The 160 MHz grade: core_clk at GRADE_PERIOD_NS, while the bench keeps wclk at 22.72 ns. The
# runs reuse the builds above and log under folders of the period, apart from the 7.14 ns runs.
GRADE_PERIOD_NS ?= 6.25
GRADE_BENCH_DIR = $(BENCH_DIR)/period_$(GRADE_PERIOD_NS)
GRADE_CHECKS_DIR = $(BENCH_CHECKS_DIR)/period_$(GRADE_PERIOD_NS)
GRADE_CLOCKS = core_clk $(GRADE_PERIOD_NS) ns, wclk 22.72 ns

.PHONY: bench-grade stop-restart-grade wrap-grade wrap-nomod-grade wrap-probes-grade depths-grade

bench-grade: $(BENCH_BIN)
	@mkdir -p $(GRADE_BENCH_DIR); failed=0; args=; \
	for run in $(BENCH_RUNS); do $(call tree_bench_run,$(BENCH_BIN),$(GRADE_BENCH_DIR),$(GRADE_PERIOD_NS)); done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed ($(GRADE_CLOCKS))"; [ $$failed -eq 0 ]

stop-restart-grade: $(BENCH_BIN)
	python3 scripts/stop_restart_period.py --bench $(BENCH_BIN) --period-ns $(GRADE_PERIOD_NS) \
		--out $(GRADE_BENCH_DIR)/stop_restart

wrap-grade: $(BENCH_BIN)
	@mkdir -p $(GRADE_BENCH_DIR); echo "set_wrap at $(GRADE_CLOCKS)"; \
	failed=0; run=set_wrap; args="$(WRAP_ARGS)"; \
	$(call tree_bench_run,$(BENCH_BIN),$(GRADE_BENCH_DIR),$(GRADE_PERIOD_NS)); \
	grep '^wrap:' $(GRADE_BENCH_DIR)/set_wrap.log; [ $$failed -eq 0 ]

wrap-nomod-grade: $(WRAP_NOMOD_DIR)/run/obj/cqp_tb
	@echo "set_wrap without the modulus at $(GRADE_CLOCKS)"; \
	$(call wrap_nomod_run,$(GRADE_CHECKS_DIR)/nomod,$(GRADE_PERIOD_NS))

wrap-probes-grade: wrap-nomod-grade $(foreach patch,$(WRAP_PROBE_PATCHES),$(call wrap_probe_dir,$(patch))/run/obj/cqp_tb)
	@echo "set_wrap on the probes at $(GRADE_CLOCKS)"; \
	$(call wrap_probes_run,$(GRADE_CHECKS_DIR)/probes,$(GRADE_PERIOD_NS))

depths-grade:
	$(MAKE) --no-print-directory depths BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) DEPTH_DIR=$(GRADE_CHECKS_DIR)/depths \
		DEPTH_STOP_SCRIPT=scripts/stop_restart_period.py DEPTH_STOP_PERIOD_NS=$(GRADE_PERIOD_NS)
