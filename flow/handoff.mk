# Hand-off views of both levels with their manifest, and the floorplan picture of the top

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(CHECKS_DIR)/handoff
# Hand-off modes: function at 160 MHz, function at 140 MHz, scan shift
HANDOFF_MODES := func func_140 shift
handoff_sdc_mode = $(firstword $(subst _, ,$(1)))
handoff_sdc_grade = $(if $(findstring _140,$(1)),140,160)
HANDOFF_CORNERS := slow typ fast

# Where each level's views come from, and what the hand-off waits for. An ECO release points
# the top at its own layout and makes the start itself.
HANDOFF_LAYOUT_cqp_part ?= $(BUILD)/cqp_part/layout
HANDOFF_LAYOUT_cqp_top ?= $(BUILD)/cqp_top/layout
HANDOFF_PART_VIEWS ?= $(BUILD)/cqp_part/views
HANDOFF_NEEDS ?= views-cqp_part gds-cqp_top

# The manifest names each file's target with this prefix: a release made by another set of
# targets, such as the ECO's, sets it. A level that such a release takes over as it stands
# keeps its own targets.
HANDOFF_TARGET_PREFIX ?=
HANDOFF_TARGET_PREFIX_cqp_part ?= $(HANDOFF_TARGET_PREFIX)
HANDOFF_TARGET_PREFIX_cqp_top ?= $(HANDOFF_TARGET_PREFIX)

# More --note arguments of the manifest, for what such a release adds
HANDOFF_EXTRA_NOTES ?=

# Copies: file of the hand-off folder, its source and the target that makes the source.
# The kit has one extraction rule set, so each corner's SPEF is the same extraction.
HANDOFF_COPIES := \
	cqp_part/cqp_part.gds:$(HANDOFF_LAYOUT_cqp_part)/final.gds:$(HANDOFF_TARGET_PREFIX_cqp_part)gds-cqp_part \
	cqp_part/cqp_part.lef:$(HANDOFF_PART_VIEWS)/cqp_part.lef:$(HANDOFF_TARGET_PREFIX_cqp_part)views-cqp_part \
	$(foreach corner,$(HANDOFF_CORNERS),cqp_part/cqp_part_$(corner).lib:$(HANDOFF_PART_VIEWS)/cqp_part_$(corner).lib:$(HANDOFF_TARGET_PREFIX_cqp_part)views-cqp_part) \
	cqp_part/cqp_part.v:$(HANDOFF_LAYOUT_cqp_part)/final.v:$(HANDOFF_TARGET_PREFIX_cqp_part)gds-cqp_part \
	cqp_top/cqp_top.gds:$(HANDOFF_LAYOUT_cqp_top)/final.gds:$(HANDOFF_TARGET_PREFIX_cqp_top)gds-cqp_top \
	cqp_top/cqp_top.v:$(HANDOFF_LAYOUT_cqp_top)/final.v:$(HANDOFF_TARGET_PREFIX_cqp_top)gds-cqp_top \
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).spef:$(HANDOFF_LAYOUT_$(level))/final.spef:$(HANDOFF_TARGET_PREFIX_$(level))gds-$(level))) \
	stop_restart_report_7.14ns.rst:$(BENCH_DIR)/stop_restart/stop_restart.rst:$(HANDOFF_TARGET_PREFIX)stop-restart \
	stop_restart_report_6.25ns.rst:$(GRADE_BENCH_DIR)/stop_restart/stop_restart.rst:$(HANDOFF_TARGET_PREFIX)stop-restart-grade

copy_field = $(word $(2),$(subst :, ,$(1)))
HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)/$(level).$(mode).sdc))
HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(call copy_field,$(copy),1)) $(HANDOFF_SDCS)

.PHONY: handoff test-handoff-sdc floorplan-picture

handoff: $(HANDOFF_NEEDS) $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) \
		$(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_LOGS)/$(notdir $(sdc)).read.done) test-handoff-sdc
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt \
		$(foreach copy,$(HANDOFF_COPIES),--entry $(call copy_field,$(copy),1) $(call copy_field,$(copy),3)) \
		$(foreach sdc,$(HANDOFF_SDCS),--entry $(sdc) $(HANDOFF_TARGET_PREFIX)handoff) \
		--note "The kit has one extraction rule set, so the three SPEF files of a level hold the same extraction." \
		--note "Each SDC was written by the timer from the routed database, with the slow, typical and fast corners loaded, and sources no other file." \
		--note "Its driving cells name the slow standard-cell library, so a session that reads it must load that library." \
		--note "Each SDC was read back alone on the netlist beside it with no warning or error, and was written back with the same commands." \
		--note "LEVEL.func.sdc is the 160 MHz grade (core_clk 6.25 ns, wclk and rclk 20 ns), LEVEL.func_140.sdc the 140 MHz grade (7.14 and 22.72 ns), on the same layout." \
		--note "The stop-restart reports ran the bench with core_clk at 7.14 ns and at 6.25 ns, wclk at the bench's 22.72 ns in both." \
		$(HANDOFF_EXTRA_NOTES)
	cat $(HANDOFF)/MANIFEST.txt

# Copies of the built views. Files that the layout writes beside its GDS also wait for
# the GDS, so that a rebuilt layout is taken whole.
define handoff_copy
$(HANDOFF)/$(1): $(2) $(if $(findstring /layout/,$(2)),$(dir $(2))final.gds)
	mkdir -p $$(@D)
	cp $(2) $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call copy_field,$(copy),1),$(call copy_field,$(copy),2))))

# The reports are those that make stop-restart (7.14 ns) and stop-restart-grade (6.25 ns) write
$(BENCH_DIR)/stop_restart/stop_restart.rst: $(BENCH_BIN) tb/stop_restart.py tests/cases/stop_restart_seeds.txt
	$(MAKE) stop-restart || { rm -f $@; exit 1; }

$(GRADE_BENCH_DIR)/stop_restart/stop_restart.rst: $(BENCH_BIN) tb/stop_restart.py scripts/stop_restart_period.py \
		tests/cases/stop_restart_seeds.txt
	$(MAKE) stop-restart-grade || { rm -f $@; exit 1; }

# Stand-alone constraints, written by the timer once the constraints are read on the routed design
HANDOFF_SDC_NEEDS_cqp_top := $(foreach view,cqp_part.lef $(foreach corner,slow typ fast,cqp_part_$(corner).lib),$(HANDOFF_PART_VIEWS)/$(view))
HANDOFF_READ_LIBS_cqp_top := $(HANDOFF)/cqp_part/cqp_part_CORNER.lib
HANDOFF_READ_NEEDS_cqp_top := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cqp_part/cqp_part_$(corner).lib)

# Reads an SDC alone on a level's hand-off netlist: level, SDC, log name. Any warning
# fails it, since the timer only warns about an object that it can't find.
sdc_read_back = CHECK_LEVEL=$(1) CHECK_SDC=$(2) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_REWRITTEN=$(3).sdc \
	CHECK_LIBS="$(HANDOFF_READ_LIBS_$(1))" $(TIMER) scripts/check_sdc.tcl > $(3).log 2>&1 \
	&& ! grep -E '^(Warning|Error)' $(3).log

define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(HANDOFF_LAYOUT_$(1))/final.gds $(HANDOFF_SDC_NEEDS_$(1)) flow/handoff.tcl \
		flow/$(1)/setup.tcl $(FLOW_LIBRARY) constraints/$(1).$(call handoff_sdc_mode,$(2)).sdc constraints/$(1).sdc \
		constraints/grade.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	LEVEL=$(1) MODE=$(call handoff_sdc_mode,$(2)) GRADE=$(call handoff_sdc_grade,$(2)) HANDOFF_SDC=$$@ DATABASE=$(HANDOFF_LAYOUT_$(1))/final.odb LAYOUT_DIR=$(HANDOFF_LAYOUT_$(1)) \
		PART_VIEWS=$(HANDOFF_PART_VIEWS) THREADS=4 $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1).$(2).write.log 2>&1 \
		|| { tail -n 15 $(HANDOFF_LOGS)/$(1).$(2).write.log; rm -f $$@; exit 1; }

$(HANDOFF_LOGS)/$(1).$(2).sdc.read.done: $(HANDOFF)/$(1)/$(1).$(2).sdc $(HANDOFF)/$(1)/$(1).v \
		scripts/check_sdc.tcl $(HANDOFF_READ_NEEDS_$(1))
	rm -f $$@
	$(call sdc_read_back,$(1),$(HANDOFF)/$(1)/$(1).$(2).sdc,$(HANDOFF_LOGS)/$(1).$(2).read) \
		|| { tail -n 20 $(HANDOFF_LOGS)/$(1).$(2).read.log; exit 1; }
	grep "^check_sdc" $(HANDOFF_LOGS)/$(1).$(2).read.log
	touch $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# The read-back must reject a copy that names a pin the netlist lacks, one that sources a
# file, and one with a second load on a port, which overrides the first without a warning
# and shows only once written back
test-handoff-sdc: $(HANDOFF)/cqp_part/cqp_part.func.sdc $(HANDOFF)/cqp_part/cqp_part.v scripts/check_sdc.tcl
	mkdir -p $(HANDOFF_LOGS)
	sed '0,/get_pins {/s/get_pins {/get_pins {missing_/' $< > $(HANDOFF_LOGS)/missing_pin.sdc
	{ echo 'source /dev/null'; cat $<; } > $(HANDOFF_LOGS)/sources_file.sdc
	{ cat $<; echo 'set_load -pin_load 0.0200 [get_ports {fifo_ready}]'; } > $(HANDOFF_LOGS)/second_load.sdc
	@failed=0; for broken in missing_pin sources_file second_load; do \
		if $(call sdc_read_back,cqp_part,$(HANDOFF_LOGS)/$$broken.sdc,$(HANDOFF_LOGS)/$$broken.read); then \
			echo "the SDC read-back passed the broken copy $$broken"; failed=1; \
		else \
			grep -m 2 -E '^(Warning|Error|FAIL)' $(HANDOFF_LOGS)/$$broken.read.log; \
			echo "the SDC read-back rejected the broken copy $$broken, as it must"; \
		fi; \
	done; [ $$failed -eq 0 ]

# Floorplan of the top for the documents, from the merged GDS: placed cells by their
# active area, the SRAMs and the partitions, with the metals and the fill left out
FLOORPLAN_PNG := $(BUILD)/cqp_top/layout/floorplan.png

floorplan-picture: $(FLOORPLAN_PNG)

$(FLOORPLAN_PNG): $(BUILD)/cqp_top/layout/final.gds scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --gds $< --out $@ --width 800
	ls -l $@
