# Release 1.1 benches: the patched testbench on the patched RTL and on release 1.0's RTL

ECO_RUNS := workload rewrite errors aging bitmap config reset_core reset_write reset_read \
	tape_stop late stop_restart read_return
ECO_BIN := $(ECO_DIR)/bench/obj/cqp_tb
ECO_BIN_1_0 := $(ECO_DIR)/bench-1.0-run/obj/cqp_tb

.PHONY: eco-bench eco-bench-build eco-bench-1.0 eco-bench-1.0-catches eco-stop-restart

# Sources of a patched tree, package first
ECO_SOURCES = $$(ls $(1)/rtl/cqp_pkg.sv) $$(ls $(1)/rtl/*.sv | grep -v '/cqp_pkg\.sv$$') \
	$(patsubst tb/%,$(1)/tb/%,$(BENCH_MODELS) $(BENCH_FILES))

# Build of the bench from a tree ($(1)) into a folder ($(2))
define ECO_BUILD
	mkdir -p $(2)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(BENCH_THREADS) --top-module cqp_tb -Mdir $(2)/obj -o cqp_tb \
		$(call ECO_SOURCES,$(1)) > $(2)/build.log 2>&1 \
		|| { tail -n 30 $(2)/build.log; exit 1; }
endef

$(ECO_BIN): $(ECO_TREE)/.applied
	$(call ECO_BUILD,$(ECO_TREE),$(ECO_DIR)/bench)

$(ECO_BIN_1_0): $(ECO_BENCH_TREE)/.applied
	$(call ECO_BUILD,$(ECO_BENCH_TREE),$(ECO_DIR)/bench-1.0-run)

eco-bench-build: $(ECO_BIN) $(ECO_BIN_1_0)

# One run of $$run with the bench $(1), its log in $(2); extra plusargs in $$args
ECO_RUN = \
	start=$$(date +%s%N); \
	$(1) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) $$args > $(2)/$$run.log 2>&1; \
	last=$$(grep -v '^- ' $(2)/$$run.log | tail -n 1); \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$run.log; then \
		echo "pass  $$run  ($$ms ms)"; \
	else \
		echo "FAIL  $$run  ($$ms ms): $$(grep -m 1 -E 'BENCH FAIL|%Error' $(2)/$$run.log)"; failed=$$((failed + 1)); \
	fi

# Every run with the bench $(1), logs in $(2)
ECO_ALL = \
	failed=0; args=""; for run in $(ECO_RUNS); do $(call ECO_RUN,$(1),$(2)); done; \
	echo "$$(( $(words $(ECO_RUNS)) - failed )) passed, $$failed failed"

eco-bench: $(ECO_BIN)
	@$(call ECO_ALL,$(ECO_BIN),$(ECO_DIR)/bench); [ $$failed -eq 0 ]

eco-bench-1.0: $(ECO_BIN_1_0)
	@$(call ECO_ALL,$(ECO_BIN_1_0),$(ECO_DIR)/bench-1.0-run); [ $$failed -eq 0 ]

# On release 1.0 the return checks must fail in read_return, and nothing else may fail in any
# run. Each run counts its errors and those of the return checks, so every error is accounted
# for, also past the 40 that a log prints.
eco-bench-1.0-catches: $(ECO_BIN_1_0)
	@rm -f $(ECO_DIR)/bench-1.0-run/*.log; $(call ECO_ALL,$(ECO_BIN_1_0),$(ECO_DIR)/bench-1.0-run)
	@bad=0; caught=0; dir=$(ECO_DIR)/bench-1.0-run; \
	for run in $(ECO_RUNS); do \
		line=$$(grep -E '^bench: [0-9]+ errors, [0-9]+ of them' $$dir/$$run.log | tail -n 1); \
		if [ -z "$$line" ] || grep -q '%Error' $$dir/$$run.log; then \
			echo "FAIL  $$run: no error count in the log, or a simulator error"; bad=$$((bad + 1)); continue; \
		fi; \
		all=$$(echo "$$line" | sed -E 's/^bench: ([0-9]+) errors, ([0-9]+) of them.*/\1/'); \
		ret=$$(echo "$$line" | sed -E 's/^bench: ([0-9]+) errors, ([0-9]+) of them.*/\2/'); \
		if [ "$$run" = read_return ] && [ "$$ret" -gt 0 ]; then seen_return=1; fi; \
		if [ "$$all" != "$$ret" ]; then \
			echo "FAIL  $$run: $$all errors, only $$ret in the return checks"; bad=$$((bad + 1)); \
		elif [ "$$ret" -gt 0 ]; then \
			echo "caught  $$run: $$ret errors, all in the return checks"; caught=$$((caught + 1)); \
		else \
			echo "pass  $$run"; \
		fi; \
	done; \
	if [ -z "$$seen_return" ]; then echo "FAIL  read_return shows no return error on release 1.0"; bad=$$((bad + 1)); fi; \
	echo "$$caught runs caught release 1.0, $$bad unexpected"; [ $$bad -eq 0 ]

eco-stop-restart: $(ECO_BIN)
	python3 $(ECO_TREE)/tb/stop_restart.py --bench $(ECO_BIN) --out $(ECO_DIR)/stop_restart

# Set numbers past the wrap at 1024: the run set_wrap writes 1,600 sets and more (about 40 s).
# On release 1.0's RTL only the return checks may fail there.
ECO_WRAP_ARGS := +limit_ns=9000000
ECO_NOMOD_DIR := $(ECO_DIR)/nomod
ECO_NOMOD_PATCHES := $(wildcard tests/cases/set_wrap/*.patch)

.PHONY: eco-wrap eco-wrap-nomod

eco-wrap: $(ECO_BIN) $(ECO_BIN_1_0)
	@failed=0; run=set_wrap; args="$(ECO_WRAP_ARGS)"; \
	$(call ECO_RUN,$(ECO_BIN),$(ECO_DIR)/bench); \
	grep '^wrap:' $(ECO_DIR)/bench/set_wrap.log; patched=$$failed; \
	$(call ECO_RUN,$(ECO_BIN_1_0),$(ECO_DIR)/bench-1.0-run) >/dev/null; failed=$$patched; \
	line=$$(grep -E '^bench: [0-9]+ errors, [0-9]+ of them' $(ECO_DIR)/bench-1.0-run/set_wrap.log | tail -n 1); \
	counts=$$(echo "$$line" | sed -nE 's/^bench: ([0-9]+) errors, ([0-9]+) of them.*/\1 \2/p'); \
	if [ -n "$$counts" ] && [ $${counts% *} = $${counts#* } ]; then \
		echo "pass  set_wrap on release 1.0's RTL apart from $${counts#* } errors of the return checks"; \
	else \
		echo "FAIL  set_wrap on release 1.0's RTL: $${line:-no error count in the log}"; \
		grep -m 3 -E 'BENCH FAIL [0-9]|%Error' $(ECO_DIR)/bench-1.0-run/set_wrap.log | grep -v ': return: '; \
		failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ]

# A scratch copy of the patched tree in a folder ($(1)) with more patches ($(2)), and its
# bench in $(1)/run
define eco_scratch_copy
$(1)/.applied: $(ECO_TREE)/.applied $(2)
	rm -rf $(1); mkdir -p $(1)
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(1)/
	for p in $(2); do patch -s -p1 -d $(1) < $$$$p || exit 1; done
	touch $$@

$(1)/run/obj/cqp_tb: $(1)/.applied
	$$(call ECO_BUILD,$(1),$(1)/run)
endef

# A copy of the patched RTL with a set compare made without the modulus; set_wrap must find it
$(eval $(call eco_scratch_copy,$(ECO_NOMOD_DIR),$(ECO_NOMOD_PATCHES)))

eco-wrap-nomod: $(ECO_NOMOD_DIR)/run/obj/cqp_tb
	@failed=0; run=set_wrap; args="$(ECO_WRAP_ARGS)"; \
	$(call ECO_RUN,$<,$(ECO_NOMOD_DIR)/run); \
	line=$$(grep -E '^bench: [0-9]+ errors, [0-9]+ of them' $(ECO_NOMOD_DIR)/run/set_wrap.log | tail -n 1); \
	counts=$$(echo "$$line" | sed -nE 's/^bench: ([0-9]+) errors, ([0-9]+) of them.*/\1 \2/p'); \
	if [ -n "$$counts" ] && [ $${counts% *} -gt $${counts#* } ]; then \
		echo "pass  set_wrap caught the compare without the modulus:"; \
		grep -m 1 -E 'BENCH FAIL [0-9]' $(ECO_NOMOD_DIR)/run/set_wrap.log; \
	else \
		echo "FAIL  set_wrap did not catch the compare without the modulus ($${line:-no error count in the log})"; exit 1; \
	fi

# Probes of set_wrap: each patch in tests/cases/set_wrap_probes is a mutant of the sign-off
# draw that its twelve runs leave, and set_wrap must catch it with a fail of its own
# checks (a return check does not count). ECO_PROBE_PATCHES can name others.
ECO_PROBE_DIR := $(ECO_DIR)/probes
ECO_PROBE_PATCHES ?= $(wildcard tests/cases/set_wrap_probes/*.patch)
eco_probe_dir = $(ECO_PROBE_DIR)/$(basename $(notdir $(1)))

$(foreach patch,$(ECO_PROBE_PATCHES),$(eval $(call eco_scratch_copy,$(call eco_probe_dir,$(patch)),$(patch))))

.PHONY: eco-wrap-probes
eco-wrap-probes: $(foreach patch,$(ECO_PROBE_PATCHES),$(call eco_probe_dir,$(patch))/run/obj/cqp_tb)
	@missed=0; run=set_wrap; args="$(ECO_WRAP_ARGS)"; \
	for dir in $(foreach patch,$(ECO_PROBE_PATCHES),$(call eco_probe_dir,$(patch))); do \
		$(call ECO_RUN,$$dir/run/obj/cqp_tb,$$dir/run) > /dev/null; \
		first=$$(grep -m 1 -E 'BENCH FAIL [0-9]' $$dir/run/set_wrap.log | grep -v ': return: '); \
		if [ -n "$$first" ]; then echo "caught  $$(basename $$dir): $$first"; \
		else echo "FAIL  $$(basename $$dir): set_wrap did not catch it"; missed=$$((missed + 1)); fi; \
	done; [ $$missed -eq 0 ]

# The bench at every LOG_DEPTH that the specification accepts. Each depth gets a copy of
# DEPTH_RTL_TREE's rtl/ with only the package's LOG_DEPTH changed and a copy of
# DEPTH_BENCH_TREE's tb/, its own bench build, and the runs below; a depth fails on any
# failed run, or where aging or set_wrap ages no entry. Both trees can point anywhere that
# holds rtl/ or tb/; the defaults are the release's patched trees.
DEPTHS ?= 12 16 24
DEPTH_RTL_TREE ?= $(ECO_TREE)
DEPTH_BENCH_TREE ?= $(ECO_BENCH_TREE)
DEPTH_DIR ?= $(ECO_DIR)/depths
DEPTH_RUNS ?= $(ECO_RUNS)
DEPTH_WRAP_SEEDS ?= 1 2 3 4
DEPTH_STOP_SEEDS ?= $(shell sed 's/#.*//' tests/cases/stop_restart_seeds.txt)

# Depths side by side, and simulations at once within a depth: 3 x 4 single-threaded runs,
# or 3 x 4 threads of the bench builds
DEPTH_PARALLEL ?= 3
DEPTH_JOBS ?= 4

# make builds the default trees; other trees are taken as they are
DEPTH_TREES_NEEDED = $(filter $(ECO_TREE)/.applied $(ECO_BENCH_TREE)/.applied,\
	$(DEPTH_RTL_TREE)/.applied $(DEPTH_BENCH_TREE)/.applied)

.PHONY: eco-depths eco-depths-short eco-depths-fixed

# The sed writes every line it substitutes to sed.lines, so a package with no LOG_DEPTH
# line, or with two, stops the depth before its build
eco-depth-%: $(DEPTH_TREES_NEEDED)
	rm -rf $(DEPTH_DIR)/$* && mkdir -p $(DEPTH_DIR)/$*
	cp -r $(DEPTH_RTL_TREE)/rtl $(DEPTH_BENCH_TREE)/tb $(DEPTH_DIR)/$*/
	sed -i -E 's/^(\s*localparam\s+int\s+LOG_DEPTH\s*=\s*)[0-9]+\s*;/\1$*;/w $(DEPTH_DIR)/$*/sed.lines' \
		$(DEPTH_DIR)/$*/rtl/cqp_pkg.sv
	@lines=$$(wc -l < $(DEPTH_DIR)/$*/sed.lines); \
	if [ "$$lines" -ne 1 ]; then echo "FAIL  LOG_DEPTH $*: the sed changed $$lines lines of cqp_pkg.sv"; exit 1; fi; \
	if [ $$(diff $(DEPTH_RTL_TREE)/rtl/cqp_pkg.sv $(DEPTH_DIR)/$*/rtl/cqp_pkg.sv | grep -c '^[<>]') -gt 2 ]; then \
		echo "FAIL  LOG_DEPTH $*: cqp_pkg.sv differs in more than its LOG_DEPTH line"; exit 1; fi; \
	echo "LOG_DEPTH $*: $$(cat $(DEPTH_DIR)/$*/sed.lines | sed 's/^ *//')"
	$(call ECO_BUILD,$(DEPTH_DIR)/$*,$(DEPTH_DIR)/$*/run)
	python3 scripts/log_depths.py run --depth $* --bench $(DEPTH_DIR)/$*/run/obj/cqp_tb \
		--out $(DEPTH_DIR)/$*/run --runs $(DEPTH_RUNS) --seed $(BENCH_SEED) --period-ns $(BENCH_PERIOD_NS) \
		--wrap-seeds $(DEPTH_WRAP_SEEDS) --wrap-args $(ECO_WRAP_ARGS) \
		--stop-restart $(DEPTH_DIR)/$*/tb/stop_restart.py --stop-seeds $(DEPTH_STOP_SEEDS) --jobs $(DEPTH_JOBS)

# Every depth runs before the summary is written, so one table shows all misses
eco-depths:
	@rm -rf $(DEPTH_DIR)/summary.rst $(addprefix $(DEPTH_DIR)/,$(DEPTHS)); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(DEPTH_PARALLEL) $(addprefix eco-depth-,$(DEPTHS)); \
	python3 scripts/log_depths.py summary --out $(DEPTH_DIR) --depths $(DEPTHS) \
		--bench-tree $(DEPTH_BENCH_TREE) --rtl-tree $(DEPTH_RTL_TREE) --seconds $$(( $$(date +%s) - start ))

# CI's form: the deepest log alone, where a fixed distance would age nothing, with one seed
# of set_wrap and of the stop-restart run
DEPTHS_SHORT ?= 24

eco-depths-short:
	$(MAKE) --no-print-directory eco-depths DEPTHS="$(DEPTHS_SHORT)" DEPTH_WRAP_SEEDS=1 DEPTH_STOP_SEEDS=1 \
		DEPTH_DIR=$(ECO_DIR)/depths-short

# The bench with its read-back distance fixed at 18 (tests/cases/log_depths) must fail at
# LOG_DEPTH 24 for want of aged entries, in aging and in set_wrap
DEPTH_FIXED_DIR := $(ECO_DIR)/depths-fixed
DEPTH_FIXED_PATCH := tests/cases/log_depths/fixed_read_distance.patch

eco-depths-fixed: $(filter $(ECO_BENCH_TREE)/.applied,$(DEPTH_BENCH_TREE)/.applied)
	rm -rf $(DEPTH_FIXED_DIR) && mkdir -p $(DEPTH_FIXED_DIR)/bench
	cp -r $(DEPTH_BENCH_TREE)/tb $(DEPTH_FIXED_DIR)/bench/
	patch -p1 -s --no-backup-if-mismatch -d $(DEPTH_FIXED_DIR)/bench < $(DEPTH_FIXED_PATCH)
	@if $(MAKE) --no-print-directory eco-depths DEPTHS=24 DEPTH_BENCH_TREE=$(DEPTH_FIXED_DIR)/bench \
		DEPTH_DIR=$(DEPTH_FIXED_DIR) DEPTH_RUNS=aging DEPTH_WRAP_SEEDS=1 DEPTH_STOP_SEEDS= > $(DEPTH_FIXED_DIR)/depths.log 2>&1; then \
		echo "FAIL  the bench with a fixed distance passed at LOG_DEPTH 24"; exit 1; fi; \
	grep -E '^(pass|FAIL)  LOG_DEPTH' $(DEPTH_FIXED_DIR)/depths.log; \
	if grep -q '^FAIL  LOG_DEPTH 24  aging: no aged entry' $(DEPTH_FIXED_DIR)/depths.log \
		&& grep -q '^FAIL  LOG_DEPTH 24  set_wrap_1: no aged entry' $(DEPTH_FIXED_DIR)/depths.log \
		&& ! grep -q '^FAIL  LOG_DEPTH 24  [a-z_0-9]*  (' $(DEPTH_FIXED_DIR)/depths.log; then \
		echo "pass  the fixed distance fails at LOG_DEPTH 24 for want of aged entries alone"; \
	else echo "FAIL  the fixed distance did not fail on the aged-entry check alone"; exit 1; fi
