# Release 1.1: a functional ECO on the routed databases of release 1.0.
# The tree's RTL and scripts stay those of release 1.0, so that make rebuilds its
# databases; the patches in eco/ are applied to copies of rtl/ and tb/ under build/.

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_BENCH_TREE := $(ECO_DIR)/bench-1.0
ECO_BENCH_PATCHES := $(wildcard eco/bench-return.patch eco/bench-set-wrap.patch)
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

$(ECO_TREE)/.applied: $(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES) $(ECO_TREE_SOURCES) eco/eco.mk
	$(call eco_tree,$(ECO_TREE),$(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES))

$(ECO_BENCH_TREE)/.applied: $(ECO_BENCH_PATCHES) $(ECO_TREE_SOURCES) eco/eco.mk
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
