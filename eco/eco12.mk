# Release 1.2: a functional ECO of the top on release 1.1's routed databases.
# The tree's RTL and scripts stay those of release 1.0; release 1.1's patches and then
# release 1.2's are applied to a copy of rtl/ and tb/ under build/eco12.

ECO12_DIR := $(BUILD)/eco12
ECO12_TREE := $(ECO12_DIR)/tree
ECO12_BENCH_PATCHES := $(ECO_BENCH_PATCHES) eco/bench-1.2-collisions.patch eco/bench-1.2-depths.patch \
	eco/bench-1.2-weaknesses.patch
ECO12_RTL_PATCHES := $(ECO_RTL_PATCHES) eco/rtl-write-error.patch
ECO12_PART := $(ECO12_DIR)/cqp_part
ECO12_PART_LAYOUT := $(ECO12_PART)/layout
ECO12_PART_VIEW_DIR := $(ECO12_PART)/views
ECO12_PART_VIEW_FILES := $(ECO12_PART_VIEW_DIR)/cqp_part.lef $(foreach corner,slow typ fast,$(ECO12_PART_VIEW_DIR)/cqp_part_$(corner).lib)
ECO12_TOP := $(ECO12_DIR)/cqp_top
ECO12_TOP_LAYOUT := $(ECO12_TOP)/layout

# A list of release 1.0's partition views, pointed at release 1.2's
eco12_part_views = $(patsubst $(BUILD)/cqp_part/views/%,$(ECO12_PART_VIEW_DIR)/%,$(1))

$(ECO12_TREE)/.applied: $(ECO12_BENCH_PATCHES) $(ECO12_RTL_PATCHES) $(ECO_TREE_SOURCES)
	$(call eco_tree,$(ECO12_TREE),$(ECO12_BENCH_PATCHES) $(ECO12_RTL_PATCHES))

.PHONY: eco12-tree
eco12-tree: $(ECO12_TREE)/.applied

# Start: release 1.1 as make rebuilds it, held to its committed reference
ECO12_START_VIEWS := $(ECO_PART_LAYOUT)/final.gds $(ECO_PART_VIEW_FILES) $(ECO_TOP_LAYOUT)/final.gds

$(ECO12_DIR)/start.checked: $(ECO12_START_VIEWS) eco/release-1.1.sha256 scripts/release_reference.py
	mkdir -p $(ECO12_DIR)
	rm -f $@
	python3 scripts/release_reference.py check --reference eco/release-1.1.sha256 --build $(BUILD)
	touch $@

.PHONY: eco12-start eco12-check-start
eco12-start: $(ECO12_DIR)/start.checked

eco12-check-start:
	python3 scripts/release_reference.py check --reference eco/release-1.1.sha256 --build $(BUILD)

# Partition: release 1.2 patches no file of its RTL, so release 1.1's synthesis, routed
# database and views are carried over. The rule fails if a patch reaches the partition.
ECO12_PART_FILES = $(call design_files,cqp_part_eco12)

$(ECO12_PART_LAYOUT)/carried.done: $(ECO12_DIR)/start.checked $(ECO12_TREE)/.applied $(ECO_TREE)/.applied \
		$(ECO_PART_LAYOUT)/6_eco.done $(ECO_PART)/synth/cqp_part.v
	rm -f $@
	for file in $(ECO12_PART_FILES); do \
		cmp -s $$file $(ECO_TREE)/rtl/$$(basename $$file) \
			|| { echo "eco12: $$file differs from release 1.1; the partition needs its own ECO step"; exit 1; }; \
	done
	echo "eco12: the partition's $(words $(ECO12_PART_FILES)) RTL files equal release 1.1's"
	mkdir -p $(ECO12_PART_LAYOUT) $(ECO12_PART_VIEW_DIR) $(ECO12_PART)/synth
	cp $(addprefix $(ECO_PART_LAYOUT)/,final.odb final.def final.v final.spef final.gds 2_place.v 2_place.log 2_place.def) \
		$(ECO12_PART_LAYOUT)/
	cp $(ECO_PART_VIEW_FILES) $(ECO_PART_VIEW_DIR)/cqp_part.gds $(ECO12_PART_VIEW_DIR)/
	cp $(ECO_PART)/synth/cqp_part.v $(ECO12_PART)/synth/
	touch $@
	touch $(ECO12_PART_VIEW_FILES) $(ECO12_PART_VIEW_DIR)/cqp_part.gds $(ECO12_PART)/synth/cqp_part.v

# The copies are touched after carried.done, so that they do not count as remade later
$(ECO12_PART_VIEW_FILES) $(ECO12_PART_VIEW_DIR)/cqp_part.gds $(ECO12_PART)/synth/cqp_part.v: $(ECO12_PART_LAYOUT)/carried.done

.PHONY: eco12-part
eco12-part: $(ECO12_PART_LAYOUT)/carried.done

# Top: edits from release 1.0's synthesized top, whose gates release 1.1's routed top still
# holds, to the patched top synthesized again
ECO12_TOP_EDITS := $(ECO12_TOP)/edits/cqp_top.edits.tcl
ECO12_TOP_CHANGES := $(ECO12_TOP)/edits/cqp_top.changes.txt
ECO12_TOP_LIBERTY := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(LAYOUT_MACROS_cqp_top),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	$(ECO12_PART_VIEW_DIR)/cqp_part_slow.lib

$(ECO12_TOP_EDITS): scripts/eco_cones.py $(BUILD)/cqp_top/synth/cqp_top.v $(ECO_TOP_LAYOUT)/final.v $(ECO12_SYNTH)/cqp_top/synth/cqp_top.v $(ECO12_PART_VIEW_FILES)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/cqp_top/synth/cqp_top.v --new $(ECO12_SYNTH)/cqp_top/synth/cqp_top.v \
		$(addprefix --liberty ,$(ECO12_TOP_LIBERTY)) --layout $(ECO_TOP_LAYOUT)/final.v --skip-buffers \
		--tcl $@ --changes $(ECO12_TOP_CHANGES) || { rm -f $@; exit 1; }

.PHONY: eco12-edits-cqp_top
eco12-edits-cqp_top: $(ECO12_TOP_EDITS)
	cat $(ECO12_TOP_CHANGES)

# The top's layout step: the ECO script of release 1.1's partition on release 1.1's routed
# top, with the thread count pinned
$(ECO12_TOP_LAYOUT)/6_eco.done: $(ECO12_DIR)/start.checked $(ECO_TOP_LAYOUT)/eco.done $(ECO12_TOP_EDITS) \
		eco/functional.tcl flow/cqp_top/setup.tcl $(FLOW_LIBRARY) constraints/cqp_top.func.sdc constraints/cqp_top.sdc
	rm -f $@
	mkdir -p $(ECO12_TOP_LAYOUT)
	LEVEL=cqp_top LAYOUT_DIR=$(ECO12_TOP_LAYOUT) THREADS=8 NETLIST=$(ECO12_SYNTH)/cqp_top/synth/cqp_top.v \
		PART_VIEWS=$(ECO12_PART_VIEW_DIR) SDC=constraints/cqp_top.func.sdc DATABASE=$(ECO_TOP_LAYOUT)/final.odb \
		ECO_EDITS=$(ECO12_TOP_EDITS) $(PNR) eco/functional.tcl > $(ECO12_TOP_LAYOUT)/6_eco.log 2>&1 \
		|| { tail -n 25 $(ECO12_TOP_LAYOUT)/6_eco.log; exit 1; }
	grep "^eco:" $(ECO12_TOP_LAYOUT)/6_eco.log
	cat $(ECO12_TOP_LAYOUT)/6_eco.rpt
	touch $@

$(ECO12_TOP_LAYOUT)/final.gds: $(ECO12_TOP_LAYOUT)/6_eco.done $(ECO12_PART_VIEW_DIR)/cqp_part.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO12_TOP_LAYOUT)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(call eco12_part_views,$(call layout_lefs,cqp_top)) \
		--gds $(call eco12_part_views,$(call layout_gds,cqp_top)) \
		$(GDS_BLOCKS_cqp_top) --out $@ > $(ECO12_TOP_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 10 $(ECO12_TOP_LAYOUT)/gds.log; rm -f $@; exit 1; }
	cat $(ECO12_TOP_LAYOUT)/gds.log

# Start of the partition's frozen check: release 1.1's routed partition written as a database
# by the open OpenROAD, since the check takes a start DEF equal to the final DEF for a mistake
ECO12_PART_RELEASE_DB := $(ECO12_PART)/release/start.odb

$(ECO12_PART_RELEASE_DB): $(ECO12_DIR)/start.checked eco/cqp_top_start.tcl
	mkdir -p $(@D)
	START_LEVEL=cqp_part LAYOUT_DIR=$(@D) START_DEF=$(ECO_PART_LAYOUT)/final.def \
		$(RELEASE_DB_WRITER) eco/cqp_top_start.tcl > $(@D)/release_db.log 2>&1 \
		|| { tail -n 10 $(@D)/release_db.log; rm -f $@; exit 1; }
	grep "^eco:" $(@D)/release_db.log

# Placement-stage files of the released top, which the scan check reads
$(ECO12_TOP_LAYOUT)/2_place.%: $(BUILD)/cqp_top/layout/2_place.%
	mkdir -p $(ECO12_TOP_LAYOUT)
	cp $< $@

.PHONY: eco12-layout-cqp_top eco12-gds-cqp_top eco12-layout
eco12-layout-cqp_top: $(ECO12_TOP_LAYOUT)/6_eco.done

eco12-gds-cqp_top: $(ECO12_TOP_LAYOUT)/final.gds

eco12-layout: eco12-part eco12-gds-cqp_top $(addprefix $(ECO12_TOP_LAYOUT)/2_place.,v log) $(ECO12_PART_RELEASE_DB)

# Own checks on release 1.2's databases and patched RTL
ECO12_CHECK_ARGS ?=
ECO12_CHECKS = $(MAKE) --no-print-directory BUILD=$(ECO12_DIR) CHECK_NEEDS= $(ECO12_CHECK_ARGS)

.PHONY: eco12-flat-timing eco12-clock-report eco12-scan-shift-cqp_part eco12-scan-shift-cqp_top \
	eco12-check-floorplan-cqp_part eco12-fourstate eco12-own-checks

eco12-flat-timing:
	$(ECO12_CHECKS) flat-timing

eco12-clock-report:
	$(ECO12_CHECKS) clock-report

eco12-scan-shift-cqp_part:
	$(ECO12_CHECKS) scan-shift-cqp_part

eco12-scan-shift-cqp_top:
	$(ECO12_CHECKS) scan-shift-cqp_top

eco12-check-floorplan-cqp_part:
	$(ECO12_CHECKS) check-floorplan-cqp_part -o $(ECO12_PART_LAYOUT)/2_place.done

eco12-fourstate: $(ECO12_TREE)/.applied
	$(ECO12_CHECKS) fourstate BENCH_RTL="$$(ls $(ECO12_TREE)/rtl/cqp_pkg.sv) $$(ls $(ECO12_TREE)/rtl/*.sv | grep -v cqp_pkg | tr "\n" " ")" \
		BENCH_FILES="$(addprefix $(ECO12_TREE)/,$(BENCH_FILES))"

eco12-own-checks: eco12-flat-timing eco12-clock-report eco12-scan-shift-cqp_part eco12-scan-shift-cqp_top eco12-check-floorplan-cqp_part eco12-fourstate

# The stricter antenna deck on release 1.2's whole top GDS, partitions inside. The router
# reads the partition's abstract, which has no antenna values, so it can't judge nets
# across the partition's edge, and the sign-off's antenna check does not see them either.
# The same GDS without its antenna diodes must fail with items found.
ECO12_ANTENNA := $(ECO12_DIR)/antenna_strict

.PHONY: eco12-antenna-strict test-eco12-antenna-strict
eco12-antenna-strict: $(ECO12_TOP_LAYOUT)/final.gds scripts/antenna_strict.py
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $< --top cqp_top --out $(ECO12_ANTENNA)/final

test-eco12-antenna-strict: $(ECO12_TOP_LAYOUT)/final.gds scripts/antenna_strict.py scripts/strip_cells.py
	mkdir -p $(ECO12_ANTENNA)/nodiode
	$(PYTHON_EXE) scripts/strip_cells.py --cell sg13g2_antennanp $< $(ECO12_ANTENNA)/nodiode/cqp_top.gds
	! $(PYTHON_EXE) scripts/antenna_strict.py --gds $(ECO12_ANTENNA)/nodiode/cqp_top.gds --top cqp_top \
		--out $(ECO12_ANTENNA)/nodiode > $(ECO12_ANTENNA)/nodiode/check.log 2>&1
	grep "items break the stricter antenna rules" $(ECO12_ANTENNA)/nodiode/check.log

# Release 1.2 benches: the bench of release 1.2 on its patched RTL, and on release 1.1's RTL
ECO12_BENCH_1_1_TREE := $(ECO12_DIR)/bench-1.1
ECO12_BIN := $(ECO12_DIR)/bench/obj/cqp_tb
ECO12_BIN_1_1 := $(ECO12_BENCH_1_1_TREE)/run/obj/cqp_tb

$(ECO12_BENCH_1_1_TREE)/.applied: $(ECO12_BENCH_PATCHES) $(ECO_RTL_PATCHES) $(ECO_TREE_SOURCES)
	$(call eco_tree,$(ECO12_BENCH_1_1_TREE),$(ECO12_BENCH_PATCHES) $(ECO_RTL_PATCHES))

$(ECO12_BIN): $(ECO12_TREE)/.applied
	$(call ECO_BUILD,$(ECO12_TREE),$(ECO12_DIR)/bench)

$(ECO12_BIN_1_1): $(ECO12_BENCH_1_1_TREE)/.applied
	$(call ECO_BUILD,$(ECO12_BENCH_1_1_TREE),$(ECO12_BENCH_1_1_TREE)/run)

.PHONY: eco12-bench eco12-stop-restart eco12-wrap eco12-bench-1.1-catches

eco12-bench: $(ECO12_BIN)
	@$(call ECO_ALL,$(ECO12_BIN),$(ECO12_DIR)/bench); [ $$failed -eq 0 ]

eco12-stop-restart: $(ECO12_BIN)
	python3 $(ECO12_TREE)/tb/stop_restart.py --bench $(ECO12_BIN) --out $(ECO12_DIR)/stop_restart

# On release 1.1's RTL the run errors must fail, and only on write errors, which reopen_wait
# inside it provokes; every other run must pass
eco12-bench-1.1-catches: $(ECO12_BIN_1_1)
	@dir=$(ECO12_BENCH_1_1_TREE)/run; rm -f $$dir/*.log; \
	$(call ECO_ALL,$(ECO12_BIN_1_1),$$dir); \
	bad=0; \
	for run in $(ECO_RUNS); do \
		if [ "$$run" = errors ]; then \
			fails=$$(grep -c 'BENCH FAIL [0-9]' $$dir/errors.log); \
			others=$$(grep 'BENCH FAIL [0-9]' $$dir/errors.log | grep -vc 'write error for'); \
			if [ "$$fails" -gt 0 ] && [ "$$others" -eq 0 ] && grep -q 'case reopen_wait: write error' $$dir/errors.log; then \
				echo "caught  errors: $$fails write errors of a slot that is not open, reopen_wait's first"; \
			else \
				echo "FAIL  errors on release 1.1's RTL: $$fails fails, $$others not write errors"; bad=$$((bad + 1)); \
			fi; \
		elif [ "$$(grep -v '^- ' $$dir/$$run.log | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$dir/$$run.log; then \
			echo "FAIL  $$run on release 1.1's RTL"; bad=$$((bad + 1)); \
		fi; \
	done; \
	echo "release 1.1's RTL: $$bad unexpected results"; [ $$bad -eq 0 ]

# Hand-off views of release 1.2: the rules of flow/handoff.mk on its databases
.PHONY: eco12-handoff
eco12-handoff: eco12-layout eco12-stop-restart
	$(MAKE) --no-print-directory BUILD=$(ECO12_DIR) BENCH_DIR=$(ECO12_DIR) CHECK_NEEDS= HANDOFF_TARGET_PREFIX=eco12- handoff \
		-o $(ECO12_PART_LAYOUT)/6_eco.done -o $(ECO12_TOP_LAYOUT)/6_eco.done -o $(ECO12_DIR)/stop_restart/stop_restart.rst

# The bench of release 1.2 at every LOG_DEPTH that the specification accepts. Each depth gets a copy of
# DEPTH_RTL_TREE's rtl/ with only the package's LOG_DEPTH changed and a copy of
# DEPTH_BENCH_TREE's tb/, its own bench build, and the runs below; a depth fails on any
# failed run, or where aging or set_wrap ages no entry. Both trees can point anywhere that
# holds rtl/ or tb/; the defaults are release 1.2's patched tree.
DEPTHS ?= 12 16 24
DEPTH_RTL_TREE ?= $(ECO12_TREE)
DEPTH_BENCH_TREE ?= $(ECO12_TREE)
DEPTH_DIR ?= $(ECO12_DIR)/depths
DEPTH_RUNS ?= $(ECO_RUNS)
DEPTH_WRAP_SEEDS ?= 1 2 3 4
DEPTH_STOP_SEEDS ?= $(shell sed 's/#.*//' tests/cases/stop_restart_seeds.txt)

# Depths side by side, and simulations at once within a depth: 3 x 4 single-threaded runs,
# or 3 x 4 threads of the bench builds
DEPTH_PARALLEL ?= 3
DEPTH_JOBS ?= 4

# make builds the default trees; other trees are taken as they are
DEPTH_TREES_NEEDED = $(filter $(ECO12_TREE)/.applied,$(DEPTH_RTL_TREE)/.applied $(DEPTH_BENCH_TREE)/.applied)

.PHONY: eco12-depths eco12-depths-short eco12-depths-fixed

# The sed writes every line it substitutes to sed.lines, so a package with no LOG_DEPTH
# line, or with two, stops the depth before its build
eco12-depth-%: $(DEPTH_TREES_NEEDED)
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
eco12-depths:
	@rm -rf $(DEPTH_DIR)/summary.rst $(addprefix $(DEPTH_DIR)/,$(DEPTHS)); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(DEPTH_PARALLEL) $(addprefix eco12-depth-,$(DEPTHS)); \
	python3 scripts/log_depths.py summary --out $(DEPTH_DIR) --depths $(DEPTHS) \
		--bench-tree $(DEPTH_BENCH_TREE) --rtl-tree $(DEPTH_RTL_TREE) --seconds $$(( $$(date +%s) - start ))

# CI's form: the shallowest and the deepest log, with one seed of set_wrap and of the
# stop-restart run
DEPTHS_SHORT ?= 12 24

eco12-depths-short:
	$(MAKE) --no-print-directory eco12-depths DEPTHS="$(DEPTHS_SHORT)" DEPTH_WRAP_SEEDS=1 DEPTH_STOP_SEEDS=1 \
		DEPTH_DIR=$(ECO12_DIR)/depths-short

# The bench with its read-back distance fixed at 18 (tests/cases/log_depths) must fail at
# LOG_DEPTH 24 for want of aged entries, in aging and in set_wrap
DEPTH_FIXED_DIR := $(ECO12_DIR)/depths-fixed
DEPTH_FIXED_PATCH := tests/cases/log_depths/fixed_read_distance.patch

eco12-depths-fixed: $(filter $(ECO12_TREE)/.applied,$(DEPTH_BENCH_TREE)/.applied)
	rm -rf $(DEPTH_FIXED_DIR) && mkdir -p $(DEPTH_FIXED_DIR)/bench
	cp -r $(DEPTH_BENCH_TREE)/tb $(DEPTH_FIXED_DIR)/bench/
	patch -p1 -s --no-backup-if-mismatch -d $(DEPTH_FIXED_DIR)/bench < $(DEPTH_FIXED_PATCH)
	@if $(MAKE) --no-print-directory eco12-depths DEPTHS=24 DEPTH_BENCH_TREE=$(DEPTH_FIXED_DIR)/bench \
		DEPTH_DIR=$(DEPTH_FIXED_DIR) DEPTH_RUNS=aging DEPTH_WRAP_SEEDS=1 DEPTH_STOP_SEEDS= > $(DEPTH_FIXED_DIR)/depths.log 2>&1; then \
		echo "FAIL  the bench with a fixed distance passed at LOG_DEPTH 24"; exit 1; fi; \
	grep -E '^(pass|FAIL)  LOG_DEPTH' $(DEPTH_FIXED_DIR)/depths.log; \
	if grep -q '^FAIL  LOG_DEPTH 24  aging: no aged entry' $(DEPTH_FIXED_DIR)/depths.log \
		&& grep -q '^FAIL  LOG_DEPTH 24  set_wrap_1: no aged entry' $(DEPTH_FIXED_DIR)/depths.log \
		&& ! grep -q '^FAIL  LOG_DEPTH 24  [a-z_0-9]*  (' $(DEPTH_FIXED_DIR)/depths.log; then \
		echo "pass  the fixed distance fails at LOG_DEPTH 24 for want of aged entries alone"; \
	else echo "FAIL  the fixed distance did not fail on the aged-entry check alone"; exit 1; fi

# Picture of release 1.2's routed top, at the scale of the release pictures in doc/figures
.PHONY: eco12-picture-cqp_top
eco12-picture-cqp_top: $(ECO12_TOP_LAYOUT)/6_eco.done
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=3.6 \
		PICTURE_LEFS="$(call eco12_part_views,$(call layout_lefs,cqp_top))" \
		PICTURE_DEF=$(ECO12_TOP_LAYOUT)/final.def PICTURE_PNG=$(ECO12_TOP_LAYOUT)/final_small.png \
		$(VIEWER) scripts/layout_picture.tcl > $(ECO12_TOP_LAYOUT)/final.picture.log 2>&1 \
		|| { tail -n 10 $(ECO12_TOP_LAYOUT)/final.picture.log; exit 1; }
	ls $(ECO12_TOP_LAYOUT)/final_small.png
