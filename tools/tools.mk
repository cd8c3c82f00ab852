# Synthesis, equivalence and early sign-off of each level

PDK_ROOT ?= /opt/pdk
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PART_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist

# The router and the viewer that flow/flow.mk calls
PNR := laypnr -exit

# RTL of a level, as its design description lists it
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS)) equiv-cqp_part cells

# Synthesis
define synth_level
$(BUILD)/$(1)/synth/$(1).v: tools/synth.tcl designs/$(1).json constraints/$(1).sdc constraints/$(1).func.sdc $(call design_files,$(1))
	mkdir -p $(BUILD)/$(1)/synth
	gatesyn tools/synth.tcl $(1) $(BUILD)/$(1)/synth constraints/$(1).func.sdc $(call design_files,$(1)) \
		> $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(BUILD)/$(1)/synth/synth.log
	awk -f tools/cell_report.awk $(1) $(BUILD)/$(1)/synth/cell_usage.txt > $(BUILD)/$(1)/synth/cells.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# The top holds four copies of the partition
cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
	@for level in $(LEVELS); do cat $(BUILD)/$$level/synth/cells.txt; echo; done
	@awk '$$2 == "all" { total += ($$1 == "cqp_part" ? 4 : 1) * $$3 } END { print "all levels, four partitions:", total, "cells" }' \
		$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/cells.txt)

# Equivalence of the partition's netlist with its RTL. EQUIV_NETLIST names the
# layout's last netlist; eqcheck refuses links and inputs in its own folder, so it
# runs in the real build folder with copies one folder below. The job compares from
# any start state of the netlist (mode: replace) and takes an x of the reference as
# any value that serves (golden_x: dont_care): at LOG_DEPTH 14 the reference reads
# the 14-entry log rings at indexes 14 and 15 as x, which only a start state that no
# reset reaches selects, and with golden_x: free the job gave no answer (exit 2).
EQUIV_NETLIST ?= $(BUILD)/cqp_part/synth/cqp_part.v
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck/cqp_part

equiv-cqp_part: $(EQUIV_NETLIST) $(BUILD)/cqp_part/synth/cqp_part.v tools/eqcheck/cqp_part.yaml
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	cp $(STDCELL_SLOW) $(foreach macro,$(PART_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(EQCHECK_DIR)/in/
	cp -r $(BUILD)/cqp_part/synth/stages $(EQCHECK_DIR)/in/stages
	gatesyn ref --top cqp_part --lib $(STDCELL_SLOW) \
		$(foreach macro,$(PART_MACROS),--lib $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v \
		$(call design_files,cqp_part) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py scan_out < $(EQUIV_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp tools/eqcheck/cqp_part.yaml $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -n 15 eqcheck.log; [ $$status -eq 0 ] || { echo "eqcheck exit $$status: not proved"; exit 1; }

# Bad input of the job above: the same inputs with the nets of two pins swapped on the
# first sg13g2_nor2b_1 of u_log0 must be found different (exit 1); any other exit fails.
EQCHECK_BAD_DIR = $(realpath $(BUILD))/eqcheck/cqp_part-bad

.PHONY: test-equiv-cqp_part
test-equiv-cqp_part: tools/eqcheck/swap_pins.py tools/eqcheck/cqp_part.yaml
	[ -f $(EQCHECK_DIR)/in/net.v ] || { echo "no inputs of equiv-cqp_part in $(EQCHECK_DIR)/in: run it first"; exit 1; }
	rm -rf $(EQCHECK_BAD_DIR) && mkdir -p $(EQCHECK_BAD_DIR)
	cp -r $(EQCHECK_DIR)/in $(EQCHECK_BAD_DIR)/in
	python3 tools/eqcheck/swap_pins.py sg13g2_nor2b_1 u_log0. A B_N < $(EQCHECK_DIR)/in/net.v > $(EQCHECK_BAD_DIR)/in/net.v
	cp tools/eqcheck/cqp_part.yaml $(EQCHECK_BAD_DIR)/job.yaml
	cd $(EQCHECK_BAD_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep 'Verdict:' eqcheck.log | tail -n 1; \
		[ $$status -eq 1 ] || { echo "eqcheck exit $$status on the bad netlist: expected 1 (not equivalent)"; exit 1; }

# Early sign-off of the constraints: the placed DEF where the layout has one, else the netlist
EARLY_cqp_part ?= $(firstword $(wildcard $(BUILD)/cqp_part/layout/2_place.def) $(BUILD)/cqp_part/synth/cqp_part.v)
EARLY_cqp_top ?= $(BUILD)/cqp_top/synth/cqp_top.v

define early_level
early-$(1): $(BUILD)/$(1)/synth/$(1).v
	signoff run signoff/$(1).toml -j 8 --early $$(EARLY_$(1)) --out $(BUILD)/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# Four-state simulation of the bench: no control output may be unknown once a
# reset has acted, and every check of the run must pass. poppy keeps assertions
# on, reports a failed one as an ERROR line and runs on to the end, so a run
# passes only when poppy also exits 0.
FOURSTATE_RUNS ?= workload reset_core
FOURSTATE_DIR = $(BUILD)/fourstate

.PHONY: fourstate
fourstate: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(FOURSTATE_DIR)/files.f
	@failed=0; for run in $(FOURSTATE_RUNS); do \
		poppy sim -f $(FOURSTATE_DIR)/files.f --top cqp_tb --seed 1 --threads 4 --timescale 1ns/1ps \
			+test=$$run +period_ns=7.14 > $(FOURSTATE_DIR)/$$run.log 2>&1; status=$$?; \
		last=$$(grep -E 'BENCH (PASS|FAIL)' $(FOURSTATE_DIR)/$$run.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then echo "pass  four-state $$run"; \
		else echo "FAIL  four-state $$run (exit $$status): $$(grep -m 1 -E 'BENCH FAIL|^ERROR' $(FOURSTATE_DIR)/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# Synthesis of an ECO's patched tree (flow/eco.mk), the reference that a metal-only change
# must equal. The top reads the partition views that the released top was synthesized
# against, as copies beside its folder, so that only the patch's cones differ from the
# gates of the routed top.
ECO_SYNTH_NEEDS_cqp_top := $(foreach view,cqp_part.lef $(foreach corner,slow typ fast,cqp_part_$(corner).lib),$(ECO_SYNTH)/cqp_part/views/$(view))

$(ECO_SYNTH)/cqp_part/views/%: $(BUILD)/cqp_part/views/%
	mkdir -p $(@D)
	cp $< $@

define eco_synth_level
$(ECO_SYNTH)/$(1)/synth/$(1).v: tools/synth.tcl designs/$(1).json constraints/$(1).sdc constraints/$(1).func.sdc \
		$(ECO_TREE)/.applied $(ECO_SYNTH_NEEDS_$(1))
	mkdir -p $$(@D)
	gatesyn tools/synth.tcl $(1) $$(@D) constraints/$(1).func.sdc $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(call design_files,$(1))) \
		> $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $$(@D)/synth.log
	awk -f tools/cell_report.awk $(1) $$(@D)/cell_usage.txt > $$(@D)/cells.txt

.PHONY: eco-synth-$(1)
eco-synth-$(1): $(ECO_SYNTH)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call eco_synth_level,$(level))))

# Mutants of the sign-off draw against the module that they change, from a core reset. A
# patch in equivalent/ must be proved equal (exit 0) and one in different/ must be found
# different (exit 1), which shows that the job can fail. No answer (exit 2) or any other
# exit fails the target. A patch whose name ends in _noreset takes a register off its reset;
# its job adds eqcheck/lost_reset.yaml: an edge does not count as the clear ends (the core
# reset is released in step with core_clk, and sign-off times its recovery and removal),
# and the control rule is off, since the mutant's register has no clear to pair.
EQUIV_MUTANT_CASES := tests/cases/equiv_mutants
EQUIV_MUTANT_PATCHES := $(wildcard $(EQUIV_MUTANT_CASES)/equivalent/*.patch $(EQUIV_MUTANT_CASES)/different/*.patch)
EQUIV_MUTANT_DIR = $(realpath $(BUILD))/eqcheck/mutants
EQUIV_MUTANT_TREE := .
STDCELL_TECH_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: equiv-mutants
equiv-mutants: tools/eqcheck/mutant.yaml tools/eqcheck/lost_reset.yaml $(EQUIV_MUTANT_PATCHES)
	@[ -n "$(EQUIV_MUTANT_PATCHES)" ] || { echo "FAIL  no mutant patches in $(EQUIV_MUTANT_CASES)"; exit 1; }
	@bad=0; for patch in $(EQUIV_MUTANT_PATCHES); do \
		name=$$(basename $$patch .patch); expect=$$(basename $$(dirname $$patch)); \
		file=$$(sed -n 's|^+++ b/||p' $$patch); module=$$(basename $$file .sv); \
		dir=$(EQUIV_MUTANT_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir/in $$dir/mutant; \
		cp -r $(EQUIV_MUTANT_TREE)/rtl $$dir/mutant/ && patch -s -p1 -d $$dir/mutant < $$patch || exit 1; \
		gatesyn ref --top $$module -o $$dir/in/ref.v --findings $$dir/ref.found \
			$(EQUIV_MUTANT_TREE)/rtl/cqp_pkg.sv $(EQUIV_MUTANT_TREE)/$$file > $$dir/ref.log 2>&1 || { tail -n 20 $$dir/ref.log; exit 1; }; \
		gatesyn --top $$module --lib $(STDCELL_SLOW) --lef $(STDCELL_TECH_LEF) --same-polarity --threads 4 \
			-o $$dir/in/net.v $$dir/mutant/rtl/cqp_pkg.sv $$dir/mutant/$$file > $$dir/synth.log 2>&1 \
			|| { tail -n 20 $$dir/synth.log; exit 1; }; \
		cp $(STDCELL_SLOW) $$dir/in/; sed "s/MODULE/$$module/" tools/eqcheck/mutant.yaml > $$dir/job.yaml; \
		case $$name in *_noreset) cat tools/eqcheck/lost_reset.yaml >> $$dir/job.yaml;; esac; \
		(cd $$dir && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
		verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $$dir/eqcheck.log | tail -n 1); \
		case "$$expect:$$status" in \
			equivalent:0) echo "pass  $$name proved equivalent: $$verdict";; \
			different:1) echo "pass  $$name found different: $$verdict";; \
			*) echo "FAIL  $$name: expected $$expect, eqcheck exit $$status ($${verdict:-no verdict})"; bad=$$((bad + 1));; \
		esac; \
	done; [ $$bad -eq 0 ]
