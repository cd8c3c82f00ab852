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

# One run of $$run with the bench $(1), its log in $(2); extra plusargs in $$args
tree_bench_run = \
	start=$$(date +%s%N); \
	$(1) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) $$args > $(2)/$$run.log 2>&1; \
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

wrap-nomod: $(WRAP_NOMOD_DIR)/run/obj/cqp_tb
	@failed=0; run=set_wrap; args="$(WRAP_ARGS)"; \
	$(call tree_bench_run,$<,$(WRAP_NOMOD_DIR)/run) > /dev/null; \
	first=$$(grep -E 'BENCH FAIL [0-9]' $(WRAP_NOMOD_DIR)/run/set_wrap.log | grep -v ': return: ' | head -n 1); \
	if [ -n "$$first" ]; then echo "pass  set_wrap caught the compare without the modulus:"; echo "$$first"; \
	else echo "FAIL  set_wrap did not catch the compare without the modulus"; exit 1; fi

# Each patch in tests/cases/set_wrap_probes is a mutant of the sign-off draw that its twelve
# runs leave, and set_wrap must catch it with a fail of its own checks (a return check does
# not count). WRAP_PROBE_PATCHES can name others.
WRAP_PROBE_DIR := $(BENCH_CHECKS_DIR)/probes
WRAP_PROBE_PATCHES ?= $(wildcard tests/cases/set_wrap_probes/*.patch)
wrap_probe_dir = $(WRAP_PROBE_DIR)/$(basename $(notdir $(1)))

$(foreach patch,$(WRAP_PROBE_PATCHES),$(eval $(call scratch_tree,$(call wrap_probe_dir,$(patch)),$(patch))))

wrap-probes: wrap-nomod $(foreach patch,$(WRAP_PROBE_PATCHES),$(call wrap_probe_dir,$(patch))/run/obj/cqp_tb)
	@missed=0; run=set_wrap; args="$(WRAP_ARGS)"; \
	for dir in $(foreach patch,$(WRAP_PROBE_PATCHES),$(call wrap_probe_dir,$(patch))); do \
		$(call tree_bench_run,$$dir/run/obj/cqp_tb,$$dir/run) > /dev/null; \
		first=$$(grep -E 'BENCH FAIL [0-9]' $$dir/run/set_wrap.log | grep -v ': return: ' | head -n 1); \
		if [ -n "$$first" ]; then echo "caught  $$(basename $$dir): $$first"; \
		else echo "FAIL  $$(basename $$dir): set_wrap did not catch it"; missed=$$((missed + 1)); fi; \
	done; [ $$missed -eq 0 ]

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
		--stop-restart $(DEPTH_DIR)/$*/tb/stop_restart.py --stop-seeds $(DEPTH_STOP_SEEDS) --jobs $(DEPTH_JOBS)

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
