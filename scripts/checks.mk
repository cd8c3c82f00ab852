# Project checks that the sign-off command does not make: flat timing, clock trees,
# scan shift, the floorplan targets, the four-state run and removal against 5 ns of insertion

CHECKS_DIR = $(BUILD)/checks
TIMER ?= sta -no_init -exit
PYTHON ?= python3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMING_CORNERS ?= slow fast
CLOCK_CORNERS ?= slow typ fast
CHECK_MODES ?= func shift

# Routed databases that the checks read; CHECK_NEEDS= runs them on what is there
CHECK_NEEDS ?= $(BUILD)/cqp_part/layout/6_eco.done $(BUILD)/cqp_top/layout/6_eco.done

# Folder of each level's routed netlist and parasitics. An ECO points a level at its own
# layout, while the placed netlist and its log stay those of the release.
ROUTED_cqp_part ?= $(BUILD)/cqp_part/layout
ROUTED_cqp_top ?= $(BUILD)/cqp_top/layout
routed_inputs = $(foreach level,$(LEVELS),NETLIST_$(level)=$(ROUTED_$(level))/final.v SPEF_$(level)=$(ROUTED_$(level))/final.spef)

.PHONY: own-checks flat-timing clock-report test-scan-shift test-scan-spare $(addprefix scan-shift-,$(LEVELS)) \
	removal-5ns test-removal-5ns

own-checks: flat-timing removal-5ns test-removal-5ns clock-report sram-reads test-sram-reads \
		scan-shift-cqp_part scan-shift-cqp_top test-scan-shift test-scan-spare check-floorplan-cqp_part \
		check-floorplan-cqp_top test-check-floorplan test-check-floorplan-grid fourstate

# One session a corner and a mode, each with its own log; every session runs
# before the target fails, so one log shows all misses
define timer_sessions
	mkdir -p $(CHECKS_DIR)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(2); do \
		log=$(CHECKS_DIR)/$(1)_$${mode}_$${corner}.log; \
		FLAT_LEVEL=cqp_top FLAT_MODE=$$mode FLAT_CORNER=$$corner BUILD=$(BUILD) $(routed_inputs) \
			$(TIMER) scripts/$(1).tcl > $$log 2>&1; status=$$?; \
		grep -v '^Warning' $$log | sed -n '/^input build/p;/^clock /,$$p'; \
		if [ $$status -ne 0 ]; then failed=$$((failed + 1)); \
			grep -q '^$(1): FAIL' $$log || { echo "$(1): FAIL, the timer stopped ($$log)"; tail -n 5 $$log; }; fi; \
		echo; \
	done; done; [ $$failed -eq 0 ]
endef

flat-timing: $(CHECK_NEEDS)
	$(call timer_sessions,flat_timing,$(TIMING_CORNERS))

clock-report: $(CHECK_NEEDS)
	$(call timer_sessions,clock_report,$(CLOCK_CORNERS))

# Scan shift
# The chain list is read from the placed netlist, right after stitching, and the
# shift runs on the routed one, so a chain that a later step broke or reordered fails.
SCAN_NETLISTS_cqp_part = cqp_part
SCAN_NETLISTS_cqp_top = cqp_top cqp_part
SCAN_CLOCKS_cqp_part = core_clk wclk rclk
SCAN_CLOCKS_cqp_top = core_clk wclk rclk0 rclk1 rclk2 rclk3
SCAN_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SCAN_CELL_MODELS = tb/models/sg13g2_slgcp_1.v

placed_netlists = $(foreach level,$(SCAN_NETLISTS_$(1)),--netlist $(BUILD)/$(level)/layout/2_place.v)
routed_netlists = $(foreach level,$(SCAN_NETLISTS_$(1)),--netlist $(ROUTED_$(level))/final.v)

define scan_level
scan-shift-$(1): $(CHECK_NEEDS)
	mkdir -p $(CHECKS_DIR)/scan_$(1)
	$(PYTHON) scripts/liberty_cells.py --liberty $(SCAN_LIBERTY) \
		$(foreach macro,$(SCAN_MACROS),--macro-liberty $(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
		$(foreach model,$(SCAN_CELL_MODELS),--skip $(basename $(notdir $(model)))) \
		--out $(CHECKS_DIR)/scan_$(1)/cells.v $(foreach level,$(SCAN_NETLISTS_$(1)),$(ROUTED_$(level))/final.v)
	$(PYTHON) scripts/scan_shift.py chains --top $(1) $(call placed_netlists,$(1)) \
		--liberty $(SCAN_LIBERTY) --flow-log $(BUILD)/$(1)/layout/2_place.log --out $(CHECKS_DIR)/scan_$(1)/chains.txt
	$(PYTHON) scripts/scan_shift.py shift --top $(1) $(call routed_netlists,$(1)) \
		--liberty $(SCAN_LIBERTY) --chains $(CHECKS_DIR)/scan_$(1)/chains.txt \
		--models $(CHECKS_DIR)/scan_$(1)/cells.v $(addprefix --extra-model ,$(SCAN_CELL_MODELS)) \
		$(addprefix --clock ,$(SCAN_CLOCKS_$(1))) --work $(CHECKS_DIR)/scan_$(1)/shift
endef
$(foreach level,$(LEVELS),$(eval $(call scan_level,$(level))))

# The shift must reject a chain list with two flops swapped (chain and positions in the
# case file, which the faults of the sign-off configuration also plant into the netlist)
SCAN_SWAP_CASE = tests/cases/scan_shift/swap_cqp_part.txt

test-scan-shift: scan-shift-cqp_part
	@read chain first second <<< "$$(grep -v '^#' $(SCAN_SWAP_CASE))"; \
	awk -v chain=$$chain -v first=$$first -v second=$$second \
		'$$1 == chain && $$2 == first { $$2 = second; print; next } $$1 == chain && $$2 == second { $$2 = first; print; next } { print }' \
		$(CHECKS_DIR)/scan_cqp_part/chains.txt > $(CHECKS_DIR)/scan_cqp_part/chains_swapped.txt; \
	$(PYTHON) scripts/scan_shift.py shift --top cqp_part $(call routed_netlists,cqp_part) \
		--liberty $(SCAN_LIBERTY) --chains $(CHECKS_DIR)/scan_cqp_part/chains_swapped.txt \
		--models $(CHECKS_DIR)/scan_cqp_part/cells.v $(addprefix --extra-model ,$(SCAN_CELL_MODELS)) \
		$(addprefix --clock ,$(SCAN_CLOCKS_cqp_part)) --work $(CHECKS_DIR)/scan_cqp_part/swapped \
		> $(CHECKS_DIR)/scan_cqp_part/swapped.log 2>&1; status=$$?; \
	grep '^FAIL' $(CHECKS_DIR)/scan_cqp_part/swapped.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL chain $$chain position $$first " $(CHECKS_DIR)/scan_cqp_part/swapped.log \
			&& grep -q "^FAIL chain $$chain position $$second " $(CHECKS_DIR)/scan_cqp_part/swapped.log; then \
		echo "scan shift rejected the swapped chain list, as it must"; \
	else \
		echo "scan shift passed a chain list with positions $$first and $$second of chain $$chain swapped"; exit 1; \
	fi

# Reset release against 5 ns of partition clock insertion, at the fast corner in function.
# The sign-off times removal on the built trees only. The bad input clocks the core reset
# synchronizer from the core_clk port. The check must fail it with a removal miss, worse
# than the layout's own, since the layout may miss too.
REMOVAL_DIR = $(CHECKS_DIR)/removal_5ns
REMOVAL_CASE = tests/cases/removal_5ns/root_clocked_synchronizer.txt

removal-5ns: $(CHECK_NEEDS)
	mkdir -p $(REMOVAL_DIR)
	@log=$(REMOVAL_DIR)/layout.log; \
	BUILD=$(BUILD) $(routed_inputs) $(TIMER) scripts/removal_5ns.tcl > $$log 2>&1; status=$$?; \
	grep -v '^Warning' $$log | sed -n '/^input build/p;/^flat:/,$$p'; \
	if [ $$status -ne 0 ] || ! grep -q '^removal_5ns: PASS' $$log; then \
		grep -q '^removal_5ns: FAIL' $$log || { echo "removal_5ns: FAIL, the timer stopped ($$log)"; tail -n 5 $$log; }; \
		exit 1; \
	fi

test-removal-5ns: $(CHECK_NEEDS)
	mkdir -p $(REMOVAL_DIR)/root_clocked
	cp $(ROUTED_cqp_top)/final.v $(REMOVAL_DIR)/root_clocked/cqp_top.v
	$(PYTHON) scripts/plant_fault.py connect --case $(REMOVAL_CASE) --netlist $(REMOVAL_DIR)/root_clocked/cqp_top.v
	@layout=$(REMOVAL_DIR)/layout.log; planted=$(REMOVAL_DIR)/root_clocked/check.log; \
	BUILD=$(BUILD) $(routed_inputs) $(TIMER) scripts/removal_5ns.tcl > $$layout 2>&1; \
	BUILD=$(BUILD) $(routed_inputs) NETLIST_cqp_top=$(REMOVAL_DIR)/root_clocked/cqp_top.v $(TIMER) scripts/removal_5ns.tcl > $$planted 2>&1; \
	status=$$?; \
	grep -v '^Warning' $$planted | sed -n '/^input build/p;/^top and synchronizer/,/^$$/p;/^FAIL/p;/^removal_5ns:/p'; \
	built=$$(sed -n 's/^worst core_clk removal, \([-0-9.]*\) ns.*/\1/p' $$layout); \
	root=$$(sed -n 's/^worst core_clk removal, \([-0-9.]*\) ns.*/\1/p' $$planted); \
	echo "worst core_clk removal: $${built:-none} ns on the layout, $${root:-none} ns clocked at the root"; \
	if [ $$status -ne 0 ] && grep -q '^FAIL core_clk removal in .* from u_core_reset\.' $$planted \
			&& [ -n "$$built" ] && [ -n "$$root" ] && awk -v built=$$built -v root=$$root 'BEGIN { exit !(root < built) }'; then \
		echo "the removal check failed the synchronizer clocked at the root, as it must"; \
	else \
		echo "the removal check did not fail the synchronizer clocked at the root on a worse core_clk removal miss"; exit 1; \
	fi

# The shift names the spare flops apart from the chains, and must reject a spare flop whose
# pin the case file moves from its tie onto another net
SCAN_SPARE_CASE = tests/cases/scan_shift/spare_clocked_cqp_part.txt

test-scan-spare: scan-shift-cqp_part
	mkdir -p $(CHECKS_DIR)/scan_cqp_part/spare
	cp $(ROUTED_cqp_part)/final.v $(CHECKS_DIR)/scan_cqp_part/spare/final.v
	$(PYTHON) scripts/plant_fault.py connect --case $(SCAN_SPARE_CASE) --netlist $(CHECKS_DIR)/scan_cqp_part/spare/final.v
	@read flop pin net <<< "$$(grep -v '^#' $(SCAN_SPARE_CASE))"; \
	$(PYTHON) scripts/scan_shift.py shift --top cqp_part --netlist $(CHECKS_DIR)/scan_cqp_part/spare/final.v \
		--liberty $(SCAN_LIBERTY) --chains $(CHECKS_DIR)/scan_cqp_part/chains.txt \
		--models $(CHECKS_DIR)/scan_cqp_part/cells.v $(addprefix --extra-model ,$(SCAN_CELL_MODELS)) \
		$(addprefix --clock ,$(SCAN_CLOCKS_cqp_part)) --work $(CHECKS_DIR)/scan_cqp_part/spare/shift \
		> $(CHECKS_DIR)/scan_cqp_part/spare/shift.log 2>&1; status=$$?; \
	grep '^FAIL' $(CHECKS_DIR)/scan_cqp_part/spare/shift.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL spare flop $$flop is not held by tie cells: $$pin on $$net" \
			$(CHECKS_DIR)/scan_cqp_part/spare/shift.log; then \
		echo "scan shift rejected the spare flop with $$pin on $$net, as it must"; \
	else \
		echo "scan shift passed a spare flop with $$pin on $$net"; exit 1; \
	fi

# The stricter antenna deck on a level's whole GDS, blocks inside. The kit's deck counts a
# driver that only a higher metal joins, and the sign-off's antenna check reads the routes
# alone, so neither judges the nets across a block's edge as the whole GDS holds them.

# GDS that the deck reads; an ECO points a level at its own
ANTENNA_GDS_cqp_part ?= $(BUILD)/cqp_part/layout/final.gds
ANTENNA_GDS_cqp_top ?= $(BUILD)/cqp_top/layout/final.gds

define antenna_level
.PHONY: antenna-strict-$(1)

antenna-strict-$(1): $(ANTENNA_GDS_$(1)) scripts/antenna_strict.py
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $$< --top $(1) --out $(CHECKS_DIR)/antenna_strict_$(1)/final
endef
$(foreach level,$(LEVELS),$(eval $(call antenna_level,$(level))))

# The deck must fail a bad input: one inverter whose input carries a 300 um Metal1 wire and
# no driver. The layouts no longer serve, since the top passes the deck even with its few
# antenna diodes taken out.
ANTENNA_CASE_DIR = $(CHECKS_DIR)/antenna_strict_case

.PHONY: test-antenna-strict
test-antenna-strict: scripts/antenna_strict.py scripts/antenna_case.py
	mkdir -p $(ANTENNA_CASE_DIR)
	$(PYTHON_EXE) scripts/antenna_case.py --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $(ANTENNA_CASE_DIR)/antenna_case.gds
	! $(PYTHON_EXE) scripts/antenna_strict.py --gds $(ANTENNA_CASE_DIR)/antenna_case.gds --top antenna_case \
		--out $(ANTENNA_CASE_DIR)/run > $(ANTENNA_CASE_DIR)/check.log 2>&1
	grep "items break the stricter antenna rules" $(ANTENNA_CASE_DIR)/check.log
