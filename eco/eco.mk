# Release 1.1: a functional ECO on the routed databases of release 1.0.
# The tree's RTL and scripts stay those of release 1.0, so that make rebuilds its
# databases; the patches in eco/ are applied to copies of rtl/ and tb/ under build/.

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_BENCH_TREE := $(ECO_DIR)/bench-1.0
ECO_PART := $(ECO_DIR)/cqp_part
ECO_PART_LAYOUT := $(ECO_PART)/layout
ECO_PART_VIEW_DIR := $(ECO_PART)/views
ECO_PART_VIEW_FILES := $(ECO_PART_VIEW_DIR)/cqp_part.lef $(foreach corner,slow typ fast,$(ECO_PART_VIEW_DIR)/cqp_part_$(corner).lib)
ECO_TOP_LAYOUT := $(ECO_DIR)/cqp_top/layout
ECO_BENCH_PATCHES := $(wildcard eco/bench-return.patch eco/bench-set-wrap.patch eco/bench-runs.patch eco/bench-log-depth.patch)
ECO_RTL_PATCHES := eco/rtl-rclk-up.patch
ECO_TREE_SOURCES := $(shell git ls-files rtl tb 2>/dev/null)

# Copy of rtl/ and tb/ with the given patches, in order
define eco_tree
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do \
		echo "apply $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	touch $(1)/.applied
endef

$(ECO_TREE)/.applied: $(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES) $(ECO_TREE_SOURCES)
	$(call eco_tree,$(ECO_TREE),$(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES))

$(ECO_BENCH_TREE)/.applied: $(ECO_BENCH_PATCHES) $(ECO_TREE_SOURCES)
	$(call eco_tree,$(ECO_BENCH_TREE),$(ECO_BENCH_PATCHES))

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/.applied $(ECO_BENCH_TREE)/.applied

# Start of the ECO: release 1.0 as make rebuilds it, in the order that make signoff
# uses, held to its committed reference before any ECO step reads it
ECO_START_VIEWS := $(BUILD)/cqp_part/layout/final.gds $(PART_VIEWS) $(BUILD)/cqp_top/layout/final.gds

$(ECO_DIR)/start.checked: $(ECO_START_VIEWS) eco/release-1.0.sha256 scripts/release_reference.py
	mkdir -p $(ECO_DIR)
	rm -f $@
	python3 scripts/release_reference.py check --reference eco/release-1.0.sha256 --build $(BUILD)
	touch $@

.PHONY: eco-start eco-check-start
eco-start: $(ECO_DIR)/start.checked

# The check alone, on whatever is built
eco-check-start:
	python3 scripts/release_reference.py check --reference eco/release-1.0.sha256 --build $(BUILD)

# The top's ECO: its routed database of release 1.0 read with the patched partition's
# views, timed, extracted and merged again. It never resynthesizes or places the top,
# so the frozen top's dependency on the partition's views does not reach it.
# The top's LEF and GDS lists of flow/flow.mk, with the partition's views of the ECO
eco_part_views = $(patsubst $(BUILD)/cqp_part/views/%,$(ECO_PART_VIEW_DIR)/%,$(1))

eco_top_step = LEVEL=cqp_top LAYOUT_DIR=$(ECO_TOP_LAYOUT) THREADS=8 PART_VIEWS=$(ECO_PART_VIEW_DIR) \
	START_DEF=$(BUILD)/cqp_top/layout/final.def DATABASE=$(2) SDC=constraints/cqp_top.func.sdc \
	$(PNR) eco/$(1).tcl > $(ECO_TOP_LAYOUT)/$(1).log 2>&1 || { tail -n 25 $(ECO_TOP_LAYOUT)/$(1).log; exit 1; }

$(ECO_TOP_LAYOUT)/start.odb: $(ECO_DIR)/start.checked $(ECO_PART_VIEW_DIR)/cqp_part.lef eco/cqp_top_start.tcl
	mkdir -p $(ECO_TOP_LAYOUT)
	$(call eco_top_step,cqp_top_start,)
	grep "^eco:" $(ECO_TOP_LAYOUT)/cqp_top_start.log
	cp $(BUILD)/cqp_top/layout/2_place.v $(BUILD)/cqp_top/layout/2_place.log $(ECO_TOP_LAYOUT)/

$(ECO_TOP_LAYOUT)/eco.done: $(ECO_TOP_LAYOUT)/start.odb $(ECO_PART_VIEW_FILES) eco/cqp_top.tcl \
		flow/cqp_top/setup.tcl $(FLOW_LIBRARY) constraints/cqp_top.func.sdc constraints/cqp_top.sdc
	rm -f $@
	$(call eco_top_step,cqp_top,$(ECO_TOP_LAYOUT)/start.odb)
	grep "^eco:" $(ECO_TOP_LAYOUT)/cqp_top.log
	cat $(ECO_TOP_LAYOUT)/6_eco.rpt
	touch $@

$(ECO_TOP_LAYOUT)/final.gds: $(ECO_TOP_LAYOUT)/eco.done $(ECO_PART_VIEW_DIR)/cqp_part.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_TOP_LAYOUT)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(call eco_part_views,$(call layout_lefs,cqp_top)) \
		--gds $(call eco_part_views,$(call layout_gds,cqp_top)) $(GDS_BLOCKS_cqp_top) --out $@ \
		> $(ECO_TOP_LAYOUT)/gds.log 2>&1 || { tail -n 10 $(ECO_TOP_LAYOUT)/gds.log; rm -f $@; exit 1; }
	cat $(ECO_TOP_LAYOUT)/gds.log

# Start of the top's frozen check: eco/cqp_top_start.tcl again, on release 1.0's routed top
# with release 1.0's partition abstract, run by the open OpenROAD, since the check reads no
# database of the router's newer schema and takes a start DEF equal to the final DEF for
# a mistake
RELEASE_DB_WRITER ?= openroad -no_init -no_splash -threads 1 -exit
ECO_TOP_RELEASE_DB := $(ECO_DIR)/cqp_top/release/start.odb

$(ECO_TOP_RELEASE_DB): $(ECO_DIR)/start.checked eco/cqp_top_start.tcl
	mkdir -p $(@D)
	LAYOUT_DIR=$(@D) PART_VIEWS=$(BUILD)/cqp_part/views START_DEF=$(BUILD)/cqp_top/layout/final.def \
		$(RELEASE_DB_WRITER) eco/cqp_top_start.tcl > $(@D)/release_db.log 2>&1 \
		|| { tail -n 10 $(@D)/release_db.log; rm -f $@; exit 1; }
	grep "^eco:" $(@D)/release_db.log

.PHONY: eco-layout-cqp_top eco-gds-cqp_top
eco-layout-cqp_top: $(ECO_TOP_LAYOUT)/eco.done

eco-gds-cqp_top: $(ECO_TOP_LAYOUT)/final.gds

# The project's own checks on the ECO's databases and patched RTL: the targets of
# scripts/checks.mk and the four-state run, pointed at build/eco
ECO_CHECK_ARGS ?=
ECO_CHECKS = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) CHECK_NEEDS= $(ECO_CHECK_ARGS)

.PHONY: eco-flat-timing eco-clock-report eco-scan-shift-cqp_top eco-fourstate eco-own-checks

eco-flat-timing:
	$(ECO_CHECKS) flat-timing

eco-clock-report:
	$(ECO_CHECKS) clock-report

eco-scan-shift-cqp_top:
	$(ECO_CHECKS) scan-shift-cqp_top

eco-fourstate: $(ECO_TREE)/.applied
	$(ECO_CHECKS) fourstate BENCH_RTL="$$(ls $(ECO_TREE)/rtl/cqp_pkg.sv) $$(ls $(ECO_TREE)/rtl/*.sv | grep -v cqp_pkg | tr "\n" " ")" \
		BENCH_FILES="$(addprefix $(ECO_TREE)/,$(BENCH_FILES))"

eco-own-checks: eco-flat-timing eco-clock-report eco-scan-shift-cqp_part eco-scan-shift-cqp_top \
		eco-check-floorplan-cqp_part eco-fourstate

# Hand-off views of release 1.1: the rules of flow/handoff.mk on the ECO's databases.
# -o keeps make from rebuilding a level's layout or the bench there, which the ECO made.
.PHONY: eco-handoff
eco-handoff: eco-gds-cqp_top eco-views-cqp_part eco-stop-restart
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) BENCH_DIR=$(ECO_DIR) CHECK_NEEDS= HANDOFF_TARGET_PREFIX=eco- handoff \
		-o $(ECO_DIR)/cqp_part/layout/6_eco.done -o $(ECO_DIR)/cqp_top/layout/6_eco.done \
		-o $(ECO_DIR)/stop_restart/stop_restart.rst

# Both levels of release 1.1, with the start's placement-stage files that the own checks read
# and the released top as the database that the top's frozen check starts from
.PHONY: eco-layout
eco-layout: eco-views-cqp_part eco-gds-cqp_top $(addprefix $(ECO_PART_LAYOUT)/2_place.,v log def) $(ECO_TOP_RELEASE_DB)
