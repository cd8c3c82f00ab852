# Release 1.1: the partition's functional ECO on the released routed database, its GDS,
# its views for the top and the project's own checks on it

ECO_START := $(BUILD)/cqp_part/layout
ECO_EDITS := $(ECO_PART)/edits/cqp_part.edits.tcl
ECO_CHANGES := $(ECO_PART)/edits/cqp_part.changes.txt
ECO_REGISTER_LIST := $(wildcard eco/cqp_part.registers)
ECO_LIBERTY := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(LAYOUT_MACROS_cqp_part),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eco-edits-cqp_part eco-layout-cqp_part eco-gds-cqp_part eco-views-cqp_part \
	eco-scan-shift-cqp_part eco-check-floorplan-cqp_part eco-picture-cqp_part

# Edits from the released and the patched netlist
$(ECO_EDITS): scripts/eco_cones.py $(BUILD)/cqp_part/synth/cqp_part.v $(ECO_PART)/synth/cqp_part.v $(ECO_REGISTER_LIST)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/cqp_part/synth/cqp_part.v --new $(ECO_PART)/synth/cqp_part.v \
		$(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --registers ,$(ECO_REGISTER_LIST)) \
		--tcl $@ --changes $(ECO_CHANGES) || { rm -f $@; exit 1; }

eco-edits-cqp_part: $(ECO_EDITS)
	cat $(ECO_CHANGES)

# The layout step. Its thread count is pinned here, so that no setting changes the result.
$(ECO_PART_LAYOUT)/6_eco.done: $(BUILD)/eco/start.checked $(ECO_START)/final.odb $(ECO_EDITS) eco/functional.tcl \
		flow/cqp_part/setup.tcl $(FLOW_LIBRARY)
	rm -f $@
	mkdir -p $(ECO_PART_LAYOUT)
	LEVEL=cqp_part LAYOUT_DIR=$(ECO_PART_LAYOUT) THREADS=8 NETLIST=$(ECO_PART)/synth/cqp_part.v \
		SDC=constraints/cqp_part.func.sdc DATABASE=$(ECO_START)/final.odb ECO_EDITS=$(ECO_EDITS) \
		$(PNR) eco/functional.tcl > $(ECO_PART_LAYOUT)/6_eco.log 2>&1 \
		|| { tail -n 25 $(ECO_PART_LAYOUT)/6_eco.log; exit 1; }
	grep "^eco:" $(ECO_PART_LAYOUT)/6_eco.log
	cat $(ECO_PART_LAYOUT)/6_eco.rpt
	touch $@

eco-layout-cqp_part: $(ECO_PART_LAYOUT)/6_eco.done

$(ECO_PART_LAYOUT)/final.gds: $(ECO_PART_LAYOUT)/6_eco.done scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_PART_LAYOUT)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(call layout_lefs,cqp_part) --gds $(call layout_gds,cqp_part) --out $@ \
		> $(ECO_PART_LAYOUT)/gds.log 2>&1 || { tail -n 10 $(ECO_PART_LAYOUT)/gds.log; rm -f $@; exit 1; }
	cat $(ECO_PART_LAYOUT)/gds.log

eco-gds-cqp_part: $(ECO_PART_LAYOUT)/final.gds

# Views for the top, from the unchanged views script, one corner a session
$(ECO_PART_VIEW_FILES) &: $(ECO_PART_LAYOUT)/6_eco.done flow/cqp_part/views.tcl $(FLOW_LIBRARY) \
		constraints/cqp_part.sdc constraints/cqp_part.func.sdc
	mkdir -p $(ECO_PART_VIEW_DIR)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(ECO_PART_VIEW_DIR) LEVEL=cqp_part LAYOUT_DIR=$(ECO_PART_LAYOUT) THREADS=8 \
		NETLIST=$(ECO_PART)/synth/cqp_part.v SDC=constraints/cqp_part.func.sdc DATABASE=$(ECO_PART_LAYOUT)/final.odb \
		$(PNR) flow/cqp_part/views.tcl > $(ECO_PART_LAYOUT)/views_$$corner.log 2>&1 \
		|| { tail -n 25 $(ECO_PART_LAYOUT)/views_$$corner.log; exit 1; }; \
	done

$(ECO_PART_VIEW_DIR)/cqp_part.gds: $(ECO_PART_LAYOUT)/final.gds
	mkdir -p $(ECO_PART_VIEW_DIR)
	cp $< $@

eco-views-cqp_part: $(ECO_PART_VIEW_FILES) $(ECO_PART_VIEW_DIR)/cqp_part.gds

# Own checks on the ECO's database. The chain list and the floorplan are read from the
# start's placement stage, whose files the ECO's layout folder gets as copies. The checks
# run with BUILD at the ECO's folder; -o keeps make from building a placement there.
$(ECO_PART_LAYOUT)/2_place.%: $(ECO_START)/2_place.%
	mkdir -p $(ECO_PART_LAYOUT)
	cp $< $@

eco-scan-shift-cqp_part: $(ECO_PART_LAYOUT)/6_eco.done $(addprefix $(ECO_PART_LAYOUT)/2_place.,v log)
	$(MAKE) --no-print-directory scan-shift-cqp_part BUILD=$(BUILD)/eco CHECK_NEEDS=

eco-check-floorplan-cqp_part: $(ECO_PART_LAYOUT)/6_eco.done $(ECO_PART_LAYOUT)/2_place.def
	$(MAKE) --no-print-directory check-floorplan-cqp_part BUILD=$(BUILD)/eco -o $(ECO_PART_LAYOUT)/2_place.done

# Picture of the ECO's routed partition, at the scale of the release pictures in doc/figures
eco-picture-cqp_part: $(ECO_PART_LAYOUT)/6_eco.done
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call layout_lefs,cqp_part)" PICTURE_RESOLUTION=2.3 \
		PICTURE_DEF=$(ECO_PART_LAYOUT)/final.def PICTURE_PNG=$(ECO_PART_LAYOUT)/final_small.png \
		$(VIEWER) scripts/layout_picture.tcl > $(ECO_PART_LAYOUT)/final.picture.log 2>&1 \
		|| { tail -n 10 $(ECO_PART_LAYOUT)/final.picture.log; exit 1; }
	ls $(ECO_PART_LAYOUT)/final_small.png
