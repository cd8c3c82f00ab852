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
