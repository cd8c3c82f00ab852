# Layout of each level: floorplan, power grid, placement, clock trees, routing and ECO, pictures, checks and the partition's views

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR STDCELL_DIR SRAM_DIR

# The router is named in tools/tools.mk; the open tool runs the same scripts
PNR ?= openroad -no_init -exit
VIEWER ?= openroad -no_init -exit

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)

LAYOUT_MACROS_cqp_part := RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_MACROS_cqp_top := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
PART_VIEWS := $(BUILD)/cqp_part/views/cqp_part.lef $(foreach corner,slow typ fast,$(BUILD)/cqp_part/views/cqp_part_$(corner).lib)
LAYOUT_NEEDS_cqp_top := $(PART_VIEWS)

# The top is synthesized against the partition's timing views, so the partition is
# laid out first. Without them synthesis estimates the paths into the partitions and
# gives another netlist.
$(BUILD)/cqp_top/synth/cqp_top.v: $(PART_VIEWS)
GDS_NEEDS_cqp_top := $(BUILD)/cqp_part/views/cqp_part.gds
GDS_BLOCKS_cqp_top := --block cqp_part
CROSS_AXIS_cqp_part := north_south
CROSS_AXIS_cqp_top := west_east
PYTHON_EXE ?= python3

layout_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(LAYOUT_MACROS_$(1)),$(SRAM_DIR)/lef/$(macro).lef) \
	$(if $(filter cqp_top,$(1)),$(BUILD)/cqp_part/views/cqp_part.lef)

# Drawn layouts that the GDS merge takes for the cells of a level
layout_gds = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(LAYOUT_MACROS_$(1)),$(SRAM_DIR)/gds/$(macro).gds) \
	$(GDS_NEEDS_$(1))

# One step of the router: level, script, database in, log name. The layouts repeat
# exactly only at eight threads, so the count is written here and no setting moves it.
layout_step = LEVEL=$(1) LAYOUT_DIR=$(BUILD)/$(1)/layout THREADS=8 PART_VIEWS=$(BUILD)/cqp_part/views \
	NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc DATABASE=$(3) \
	$(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/layout/$(4).log 2>&1 \
	|| { tail -n 25 $(BUILD)/$(1)/layout/$(4).log; exit 1; }

define layout_level
.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) gds-$(1) picture-$(1) crossings-$(1) check-floorplan-$(1)

$(BUILD)/$(1)/layout/1_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v constraints/$(1).func.sdc constraints/$(1).sdc \
		$(addprefix flow/$(1)/,setup.tcl floorplan.tcl pdn.tcl scan.tcl) $(FLOW_LIBRARY) $(LAYOUT_NEEDS_$(1))
	mkdir -p $(BUILD)/$(1)/layout
	$(call layout_step,$(1),floorplan,,1_floorplan)
	grep "^floorplan:" $(BUILD)/$(1)/layout/1_floorplan.log

# The step writes its database before its final checks, so a failed check leaves it
# for inspection, and the stamp marks a clean run
$(BUILD)/$(1)/layout/2_place.done: $(BUILD)/$(1)/layout/1_floorplan.odb flow/$(1)/place.tcl
	rm -f $$@
	$(call layout_step,$(1),place,$(BUILD)/$(1)/layout/1_floorplan.odb,2_place)
	cat $(BUILD)/$(1)/layout/2_place.rpt
	cp $(BUILD)/$(1)/layout/2_place.def $(BUILD)/$(1)/layout/placed.def
	touch $$@

$(BUILD)/$(1)/layout/3_cts.done: $(BUILD)/$(1)/layout/2_place.done flow/$(1)/clock.tcl
	rm -f $$@
	$(call layout_step,$(1),clock,$(BUILD)/$(1)/layout/2_place.odb,3_cts)
	cat $(BUILD)/$(1)/layout/3_cts.rpt
	touch $$@

$(BUILD)/$(1)/layout/5_route.done: $(BUILD)/$(1)/layout/3_cts.done flow/$(1)/route.tcl
	rm -f $$@
	$(call layout_step,$(1),route,$(BUILD)/$(1)/layout/3_cts.odb,5_route)
	cat $(BUILD)/$(1)/layout/5_route.rpt
	touch $$@

# The ECO round writes the final database; its log says when nothing was left to repair
$(BUILD)/$(1)/layout/6_eco.done: $(BUILD)/$(1)/layout/5_route.done flow/$(1)/eco.tcl
	rm -f $$@
	$(call layout_step,$(1),eco,$(BUILD)/$(1)/layout/5_route.odb,6_eco)
	grep "^eco:" $(BUILD)/$(1)/layout/6_eco.log
	cat $(BUILD)/$(1)/layout/6_eco.rpt
	touch $$@

$(BUILD)/$(1)/layout/final.gds: $(BUILD)/$(1)/layout/6_eco.done scripts/merge_gds.py $(GDS_NEEDS_$(1))
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/$(1)/layout/final.def --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(call layout_lefs,$(1)) --gds $(call layout_gds,$(1)) $(GDS_BLOCKS_$(1)) --out $$@ \
		> $(BUILD)/$(1)/layout/gds.log 2>&1 || { tail -n 10 $(BUILD)/$(1)/layout/gds.log; rm -f $$@; exit 1; }
	cat $(BUILD)/$(1)/layout/gds.log

floorplan-$(1): $(BUILD)/$(1)/layout/1_floorplan.odb

place-$(1): $(BUILD)/$(1)/layout/2_place.done

cts-$(1): $(BUILD)/$(1)/layout/3_cts.done

route-$(1): $(BUILD)/$(1)/layout/5_route.done

eco-$(1): $(BUILD)/$(1)/layout/6_eco.done

gds-$(1): $(BUILD)/$(1)/layout/final.gds

picture-$(1): $(BUILD)/$(1)/layout/2_place.done
	for stage in 1_floorplan 2_place $(if $(wildcard $(BUILD)/$(1)/layout/final.def),final); do \
		QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call layout_lefs,$(1))" \
		PICTURE_DEF=$(BUILD)/$(1)/layout/$$$$stage.def PICTURE_PNG=$(BUILD)/$(1)/layout/$$$$stage.png \
		$(VIEWER) scripts/layout_picture.tcl > $(BUILD)/$(1)/layout/$$$$stage.picture.log 2>&1 \
		|| { tail -n 10 $(BUILD)/$(1)/layout/$$$$stage.picture.log; exit 1; }; \
	done
	ls $(BUILD)/$(1)/layout/*.png

# Nets that pass each SRAM, counted on the global routes' placement
crossings-$(1): $(BUILD)/$(1)/layout/5_route.done
	CROSS_AXIS=$(CROSS_AXIS_$(1)) CROSS_DEF=$(BUILD)/$(1)/layout/4_groute.def CROSS_LEFS="$(call layout_lefs,$(1))" \
		$(VIEWER) scripts/crossing_nets.tcl | grep -A 6 "^crossing:"

check-floorplan-$(1): $(BUILD)/$(1)/layout/2_place.done
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/layout/2_place.def CHECK_LEFS="$(call layout_lefs,$(1))" \
		$(VIEWER) scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Views of the routed partition for the top: an abstract, a timing model a corner,
# each corner in a session of its own, and the GDS
.PHONY: views-cqp_part
views-cqp_part: $(PART_VIEWS) $(BUILD)/cqp_part/views/cqp_part.gds

$(PART_VIEWS) &: $(BUILD)/cqp_part/layout/6_eco.done flow/cqp_part/views.tcl $(FLOW_LIBRARY) \
		scripts/lef_antenna.py constraints/cqp_part.sdc constraints/cqp_part.func.sdc
	mkdir -p $(BUILD)/cqp_part/views
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(BUILD)/cqp_part/views \
		$(call layout_step,cqp_part,views,$(BUILD)/cqp_part/layout/final.odb,views_$$corner); \
	done

$(BUILD)/cqp_part/views/cqp_part.gds: $(BUILD)/cqp_part/layout/final.gds
	mkdir -p $(BUILD)/cqp_part/views
	cp $< $@

# The floorplan check must reject a layout that breaks its rules
.PHONY: test-check-floorplan
test-check-floorplan:
	@if CHECK_LEVEL=cqp_part CHECK_DEF=tests/cases/check_floorplan/bad_part.def \
		CHECK_LEFS="$(call layout_lefs,cqp_part)" CHECK_SETUP=tests/cases/check_floorplan/bad_setup.tcl \
		$(VIEWER) scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a bad layout"; exit 1; \
	else \
		echo "check_floorplan rejected the bad layout, as it must"; \
	fi

# The floorplan check must reject a partition grid without Metal5 straps: the placed
# partition with its straps moved to Metal4, every other rule still met
.PHONY: test-check-floorplan-grid
test-check-floorplan-grid: $(BUILD)/cqp_part/layout/2_place.done
	mkdir -p $(BUILD)/checks
	sed -E 's/(ROUTED|NEW) Metal5 ([1-9][0-9]*) \+ SHAPE STRIPE/\1 Metal4 \2 + SHAPE STRIPE/' \
		$(BUILD)/cqp_part/layout/2_place.def > $(BUILD)/checks/no_metal5_straps.def
	@CHECK_LEVEL=cqp_part CHECK_DEF=$(BUILD)/checks/no_metal5_straps.def CHECK_LEFS="$(call layout_lefs,cqp_part)" \
		$(VIEWER) scripts/check_floorplan.tcl > $(BUILD)/checks/no_metal5_straps.log 2>&1; status=$$?; \
	grep '^FAIL' $(BUILD)/checks/no_metal5_straps.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL  Metal5 straps' $(BUILD)/checks/no_metal5_straps.log) -eq 8 ] \
		&& [ $$(grep -c '^FAIL' $(BUILD)/checks/no_metal5_straps.log) -eq 8 ]; then \
		echo "check_floorplan rejected the grid without Metal5 straps on exactly its 8 strap rules, as it must"; \
	else \
		echo "check_floorplan did not reject the grid without Metal5 straps on its strap rules alone"; exit 1; \
	fi
