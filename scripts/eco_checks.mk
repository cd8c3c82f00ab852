# Checks and runs of the ECO release on its routed top

ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_CHECKS_DIR := $(ECO_DIR)/bench_checks
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_LAYOUT_DONE := $(ECO_METAL_DIR)/7_metal.done
ECO_PART_VIEW_FILES := $(foreach view,cqp_part.lef $(foreach corner,slow typ fast,cqp_part_$(corner).lib),$(ECO_PART_VIEWS)/$(view))

.PHONY: eco-own-checks $(addprefix eco-floorplan-,$(LEVELS)) eco-fourstate \
	eco-stop-restart eco-wrap eco-wrap-probes eco-depths eco-handoff check-handoff-partition test-check-handoff-partition

# Patched RTL, package first. The shell lists the files, since make writes the tree during the run.
ECO_RTL_FILES = $$(ls $(ECO_TREE)/rtl/cqp_pkg.sv) $$(ls $(ECO_TREE)/rtl/*.sv | grep -v '/cqp_pkg\.sv$$' | tr '\n' ' ')

# Own checks
# The release's checks run on the ECO's routed top and the partition of the release, which
# must still match the start reference (eco-check-start). The chain lists come from the
# placed netlists, which a metal-only ECO does not change. Every check runs (-k) before the
# target fails.
ECO_CHECKS = $(MAKE) --no-print-directory CHECK_NEEDS= CHECKS_DIR=$(ECO_CHECKS_DIR) ROUTED_cqp_top=$(ECO_METAL_DIR)
ECO_OWN_CHECKS := eco-check-start flat-timing removal-5ns test-removal-5ns clock-report \
	scan-shift-cqp_part scan-shift-cqp_top test-scan-shift test-scan-spare $(addprefix eco-floorplan-,$(LEVELS)) eco-fourstate

eco-own-checks: $(ECO_LAYOUT_DONE) $(ECO_TREE)/.applied
	@$(ECO_CHECKS) -k $(ECO_OWN_CHECKS) || { echo "eco-own-checks failed: see the lines marked *** above"; exit 1; }

# The partition is judged on its placed DEF, as in the release. The top is judged on the
# ECO's routed DEF, which must keep the floorplan, the placement and the scan chains.
ECO_FLOORPLAN_DEF_cqp_part := $(BUILD)/cqp_part/layout/2_place.def
ECO_FLOORPLAN_DEF_cqp_top := $(ECO_METAL_DIR)/final.def

define eco_floorplan
eco-floorplan-$(1):
	mkdir -p $(ECO_CHECKS_DIR)
	@CHECK_LEVEL=$(1) CHECK_DEF=$(ECO_FLOORPLAN_DEF_$(1)) CHECK_LEFS="$(call layout_lefs,$(1))" \
		$(VIEWER) scripts/check_floorplan.tcl > $(ECO_CHECKS_DIR)/floorplan_$(1).log 2>&1; status=$$$$?; \
	grep -E '^FAIL|^check_floorplan' $(ECO_CHECKS_DIR)/floorplan_$(1).log \
		|| { echo "check_floorplan $(1): no result ($(ECO_CHECKS_DIR)/floorplan_$(1).log)"; tail -n 5 $(ECO_CHECKS_DIR)/floorplan_$(1).log; exit 1; }; \
	[ $$$$status -eq 0 ]
endef
$(foreach level,$(LEVELS),$(eval $(call eco_floorplan,$(level))))

eco-fourstate: $(ECO_TREE)/.applied
	$(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(ECO_CHECKS_DIR)/fourstate BENCH_RTL="$(ECO_RTL_FILES)"

# Bench runs
# The release's runs on the patched RTL with the locked bench, built and logged under the
# ECO's folder
ECO_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(ECO_BENCH_DIR) BENCH_CHECKS_DIR=$(ECO_BENCH_CHECKS_DIR) \
	BENCH_RTL="$(ECO_RTL_FILES)" DEPTH_RTL_TREE=$(ECO_TREE) SCRATCH_RTL_TREE=$(ECO_TREE) SCRATCH_TREE_NEEDS=$(ECO_TREE)/.applied

eco-stop-restart: $(ECO_TREE)/.applied
	$(ECO_BENCH) stop-restart

eco-wrap: $(ECO_TREE)/.applied
	$(ECO_BENCH) wrap

eco-wrap-probes: $(ECO_TREE)/.applied
	$(ECO_BENCH) wrap-probes

eco-depths: $(ECO_TREE)/.applied
	$(ECO_BENCH) depths

# Hand-off
# The release's hand-off rules on the ECO's top, the partition of the release and the ECO's
# stop-restart report. The partition's files and the ECO's layout are not remade here (-o),
# and the partition's copies must match the start reference instead.
ECO_HANDOFF_KEPT := $(BUILD)/cqp_part/layout/final.gds $(ECO_PART_VIEW_FILES) $(ECO_LAYOUT_DONE)
ECO_HANDOFF_NOTE := The partition is that of release 2.0. Its netlist, LEF and Liberty files equal the \
	start reference of release 2.0 byte for byte and its GDS equals it by content, with the dates of the merge \
	cleared. Its DEF, which is not handed off, matches too. Its SPEF has no entry in the reference.

eco-handoff: $(ECO_METAL_DIR)/final.gds $(ECO_TREE)/.applied eco-check-start
	$(ECO_BENCH) handoff HANDOFF=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_NEEDS= \
		HANDOFF_LAYOUT_cqp_top=$(ECO_METAL_DIR) HANDOFF_PART_VIEWS=$(ECO_PART_VIEWS) \
		HANDOFF_NEEDS="check-handoff-partition test-check-handoff-partition" \
		HANDOFF_TARGET_PREFIX=eco- HANDOFF_TARGET_PREFIX_cqp_part= \
		HANDOFF_EXTRA_NOTES='--note "$(ECO_HANDOFF_NOTE)"' $(addprefix -o ,$(ECO_HANDOFF_KEPT))

# Partition files of a hand-off folder against the start reference, under their hand-off
# names. The reference holds no SPEF, and the hand-off no DEF.
HANDOFF_PART_FILES := $(filter-out %.spef,$(filter cqp_part/%,$(foreach copy,$(HANDOFF_COPIES),$(call copy_field,$(copy),1))))
HANDOFF_PART_REFERENCE = $(HANDOFF_LOGS)/partition.sha256

handoff_part_reference = grep ' cqp_part/' $(RELEASE_REFERENCE) | grep -v ' cqp_part/layout/final\.def$$' \
	| sed -e 's| cqp_part/layout/final\.| cqp_part/cqp_part.|' -e 's| cqp_part/views/| cqp_part/|' > $(1); \
	for name in $(HANDOFF_PART_FILES); do \
		grep -q " $$name$$" $(1) || { echo "FAIL  $$name: no entry in $(RELEASE_REFERENCE)"; exit 1; }; \
	done

check-handoff-partition: $(addprefix $(HANDOFF)/,$(HANDOFF_PART_FILES))
	mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_part_reference,$(HANDOFF_PART_REFERENCE))
	python3 scripts/release_reference.py check --reference $(HANDOFF_PART_REFERENCE) --build $(HANDOFF)

# The check must fail a copy of those files with one byte of the slow Liberty file changed
HANDOFF_PART_BAD := $(HANDOFF_LOGS)/partition_changed

test-check-handoff-partition: $(addprefix $(HANDOFF)/,$(HANDOFF_PART_FILES))
	rm -rf $(HANDOFF_PART_BAD) && mkdir -p $(HANDOFF_PART_BAD)/cqp_part
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_PART_FILES)) $(HANDOFF_PART_BAD)/cqp_part/
	sed -i '0,/cqp_part/s/cqp_part/cqp_pARt/' $(HANDOFF_PART_BAD)/cqp_part/cqp_part_slow.lib
	@$(call handoff_part_reference,$(HANDOFF_PART_BAD)/partition.sha256)
	@if python3 scripts/release_reference.py check --reference $(HANDOFF_PART_BAD)/partition.sha256 \
			--build $(HANDOFF_PART_BAD) > $(HANDOFF_PART_BAD)/check.log 2>&1; then \
		echo "the partition check passed a changed Liberty file"; exit 1; \
	fi; \
	grep '^FAIL' $(HANDOFF_PART_BAD)/check.log; \
	if [ $$(grep -c '^FAIL' $(HANDOFF_PART_BAD)/check.log) -eq 1 ] \
			&& grep -q '^FAIL  cqp_part/cqp_part_slow.lib: ' $(HANDOFF_PART_BAD)/check.log; then \
		echo "the partition check failed the changed Liberty file alone, as it must"; \
	else \
		echo "the partition check did not fail the changed Liberty file alone"; exit 1; \
	fi

# Setup and hold of every path through a new net, at both corners, flat with the partitions.
# The layout's extraction by default; ECO_PATHS_SIGNOFF=FOLDER takes the sign-off's of both
# levels from a sign-off output folder (build/signoff, holding cqp_part and cqp_top-eco21).
ECO_PATHS_SIGNOFF ?=
eco_paths_spef = $(if $(ECO_PATHS_SIGNOFF),SPEF_cqp_top=$(ECO_PATHS_SIGNOFF)/cqp_top-eco21/parasitics/$$lib.spef \
	SPEF_cqp_part=$(ECO_PATHS_SIGNOFF)/cqp_part/parasitics/$$lib.spef,SPEF_cqp_top=$(ECO_METAL_DIR)/final.spef)

.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT_DONE)
	mkdir -p $(ECO_CHECKS_DIR)
	@for corner in slow fast; do \
		case $$corner in slow) lib=slow_1p08V_125C;; fast) lib=fast_1p32V_m40C;; esac; \
		FLAT_LEVEL=cqp_top FLAT_MODE=func FLAT_CORNER=$$corner BUILD=$(BUILD) ECO_NETS=$(ECO_METAL_DIR)/7_metal.nets.txt \
			NETLIST_cqp_top=$(ECO_METAL_DIR)/final.v $(eco_paths_spef) \
			$(TIMER) scripts/eco_paths.tcl > $(ECO_CHECKS_DIR)/paths_$$corner.log 2>&1 \
			|| { tail -n 5 $(ECO_CHECKS_DIR)/paths_$$corner.log; exit 1; }; \
		grep -v '^Warning' $(ECO_CHECKS_DIR)/paths_$$corner.log | sed -n '/^net /,$$p'; \
	done
