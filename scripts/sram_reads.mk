# SRAM read paths at each speed grade: access time, capture registers, skew and slack of every read port

CHECKS_DIR ?= $(BUILD)/checks
SRAM_READS_DIR = $(CHECKS_DIR)/sram_reads
SRAM_READS_GRADES ?= 160 140
SRAM_READS_CORNERS ?= slow
SRAM_READS_LEVELS ?= cqp_top cqp_part
SRAM_READS_MODE ?= func
TIMER ?= sta -no_init -exit
PYTHON ?= python3

# The placed DEF is read by the router's timer, which has read_def
PLACED_TIMER ?= openroad -no_init -exit

.PHONY: sram-reads sram-reads-placed sram-reads-signoff test-sram-reads

# One session a level, grade and corner, each with its own log; every session runs
# before the target fails. $(1) is the stage, $(2) the timer, $(3) extra settings.
define sram_read_sessions
	mkdir -p $(SRAM_READS_DIR)
	@failed=0; for level in $(SRAM_READS_LEVELS); do for grade in $(SRAM_READS_GRADES); do \
		for corner in $(SRAM_READS_CORNERS); do \
		log=$(SRAM_READS_DIR)/$${level}_$(1)_g$${grade}_$${corner}.log; \
		FLAT_LEVEL=$$level FLAT_MODE=$(SRAM_READS_MODE) FLAT_CORNER=$$corner GRADE=$$grade BUILD=$(BUILD) $(3) \
			$(2) scripts/sram_reads.tcl > $$log 2>&1; status=$$?; \
		sed -n '/^input build/p;/^flat:/,$$p;/^placed:/,$$p' $$log | grep -v '^Warning\|^\[WARNING'; \
		if [ $$status -ne 0 ]; then failed=$$((failed + 1)); \
			grep -q '^sram_reads: FAIL' $$log || { echo "sram_reads: FAIL, the timer stopped ($$log)"; tail -n 5 $$log; }; fi; \
		echo; \
	done; done; done; [ $$failed -eq 0 ]
endef

sram-reads: $(CHECK_NEEDS)
	$(call sram_read_sessions,routed,$(TIMER),$(routed_inputs))

# Placement has no tree, so this run reports the paths and checks that they exist
SRAM_READS_PLACED_NEEDS ?= $(foreach level,$(SRAM_READS_LEVELS),$(BUILD)/$(level)/layout/2_place.done)

sram-reads-placed: $(SRAM_READS_PLACED_NEEDS)
	$(call sram_read_sessions,placed,$(PLACED_TIMER),PLACED=1 PLATFORM_DIR=$(PLATFORM_DIR))

# The top flat on the sign-off's own extraction of each grade's runs (slow corner), for the
# plan's table: SIGNOFF_DIR names the sign-off's output folder, whose runs are named
# cqp_top and cqp_part at 140 MHz and with -g160 at 160 MHz
SIGNOFF_DIR ?= $(BUILD)/signoff

sram-reads-signoff:
	mkdir -p $(SRAM_READS_DIR)
	@failed=0; for grade in $(SRAM_READS_GRADES); do \
		suffix=$$( [ $$grade = 140 ] || echo -g$$grade ); log=$(SRAM_READS_DIR)/cqp_top_signoff_g$${grade}_slow.log; \
		FLAT_LEVEL=cqp_top FLAT_MODE=$(SRAM_READS_MODE) FLAT_CORNER=slow GRADE=$$grade BUILD=$(BUILD) $(routed_inputs) \
			SPEF_cqp_top=$(SIGNOFF_DIR)/cqp_top$$suffix/parasitics/slow_1p08V_125C.spef \
			SPEF_cqp_part=$(SIGNOFF_DIR)/cqp_part$$suffix/parasitics/slow_1p08V_125C.spef \
			$(TIMER) scripts/sram_reads.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
		sed -n '/^input build/p;/^flat:/,$$p' $$log | grep -v '^Warning'; echo; \
	done; [ $$failed -eq 0 ]

# The bad input clocks a capture register of the bitmap's read from the core_clk port.
# The check must fail that pair and name the planted register as its worst.
SRAM_READS_CASE = tests/cases/sram_reads/root_clocked_bitmap_capture.txt
SRAM_READS_BAD = $(SRAM_READS_DIR)/root_clocked

test-sram-reads: $(CHECK_NEEDS)
	mkdir -p $(SRAM_READS_BAD)
	cp $(ROUTED_cqp_top)/final.v $(SRAM_READS_BAD)/cqp_top.v
	$(PYTHON) scripts/plant_fault.py connect --case $(SRAM_READS_CASE) --netlist $(SRAM_READS_BAD)/cqp_top.v
	@log=$(SRAM_READS_BAD)/check.log; \
	read pattern pin net <<< "$$(grep -v '^#' $(SRAM_READS_CASE))"; \
	FLAT_LEVEL=cqp_top FLAT_MODE=func FLAT_CORNER=slow GRADE=$(firstword $(SRAM_READS_GRADES)) BUILD=$(BUILD) \
		$(routed_inputs) NETLIST_cqp_top=$(SRAM_READS_BAD)/cqp_top.v \
		$(TIMER) scripts/sram_reads.tcl > $$log 2>&1; status=$$?; \
	grep '^FAIL\|^sram_reads:' $$log; \
	worst=$$(sed -n 's/^FAIL core_clk read u_residency\.u_bitmap\.u_macro port A: .* worst \(.*\)\/CLK by .*/\1/p' $$log); \
	if [ $$status -ne 0 ] && grep -q '^sram_reads: FAIL' $$log && [ -n "$$worst" ] && [[ "$$worst" == $$pattern ]]; then \
		echo "the read check failed the bitmap read with $$worst clocked at the root, as it must"; \
	else \
		echo "the read check did not fail the bitmap read on the register clocked at the root ($$log)"; exit 1; \
	fi
