# Metal-only ECO on the routed databases of the release in this tree
# The tree's RTL and scripts stay as released, so that make rebuilds the start. ECO_PATCHES
# names the patches of rtl/ and tb/, in order, that make applies to a copy under build/eco,
# which synthesis reads as the reference of the change; ECO_MAP names the committed mapping
# that wires the change from spare cells alone.

ECO_PATCHES ?=

.PHONY: FORCE eco-tree eco-start eco-check-start release-reference

# The list is a file whose content changes only with ECO_PATCHES, so another list remakes the tree
$(ECO_DIR)/patches.list: FORCE
	mkdir -p $(@D)
	echo "$(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_PATCHES)" > $@

$(ECO_TREE)/.applied: $(ECO_DIR)/patches.list $(ECO_PATCHES) $(TREE_SOURCES)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r rtl tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
		echo "apply $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; \
	done
	touch $@

eco-tree: $(ECO_TREE)/.applied

# Start reference: checksums of the release's routed views as make rebuilds them, written
# once at the release and committed, and checked before any ECO step reads the start.
# GDS files are compared by content, since the merge writes dates into them.
RELEASE_REFERENCE ?= flow/release.sha256
RELEASE_TITLE ?= Release views of both levels as make rebuilds them
RELEASE_VIEWS := cqp_part/layout/final.def cqp_part/layout/final.v cqp_part/views/cqp_part.lef \
	$(foreach corner,slow typ fast,cqp_part/views/cqp_part_$(corner).lib) cqp_part/layout/final.gds \
	cqp_top/layout/final.def cqp_top/layout/final.v cqp_top/layout/final.gds

release-reference: $(addprefix $(BUILD)/,$(RELEASE_VIEWS))
	python3 scripts/release_reference.py write --reference $(RELEASE_REFERENCE) --build $(BUILD) \
		--title "$(RELEASE_TITLE)" $(RELEASE_VIEWS)

$(ECO_DIR)/start.checked: $(addprefix $(BUILD)/,$(RELEASE_VIEWS)) $(RELEASE_REFERENCE) scripts/release_reference.py
	mkdir -p $(ECO_DIR)
	rm -f $@
	python3 scripts/release_reference.py check --reference $(RELEASE_REFERENCE) --build $(BUILD)
	touch $@

eco-start: $(ECO_DIR)/start.checked

# The check alone, on whatever is built
eco-check-start:
	python3 scripts/release_reference.py check --reference $(RELEASE_REFERENCE) --build $(BUILD)

# The frozen check's start is the released DEF written as a database by the open OpenROAD,
# since the check reads no database of the router's newer schema and takes a start DEF
# equal to the final DEF for a mistake
RELEASE_DB_WRITER ?= openroad -no_init -no_splash -threads 1 -exit

define eco_level
.PHONY: eco-gds-$(1) eco-frozen-start-$(1)

$(ECO_DIR)/$(1)/layout/final.gds: $(ECO_DIR)/$(1)/layout/7_metal.done scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/$(1)/layout/final.def --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $$(patsubst $(BUILD)/cqp_part/views/%,$(ECO_PART_VIEWS)/%,$$(call layout_lefs,$(1))) \
		--gds $$(patsubst $(BUILD)/cqp_part/views/%,$(ECO_PART_VIEWS)/%,$$(call layout_gds,$(1))) \
		$(GDS_BLOCKS_$(1)) --out $$@ > $(ECO_DIR)/$(1)/layout/gds.log 2>&1 \
		|| { tail -n 10 $(ECO_DIR)/$(1)/layout/gds.log; rm -f $$@; exit 1; }
	cat $(ECO_DIR)/$(1)/layout/gds.log

eco-gds-$(1): $(ECO_DIR)/$(1)/layout/final.gds

$(ECO_DIR)/$(1)/release/start.odb: $(ECO_DIR)/start.checked flow/start_database.tcl
	mkdir -p $$(@D)
	START_LEVEL=$(1) LAYOUT_DIR=$$(@D) PART_VIEWS=$(BUILD)/cqp_part/views START_DEF=$(BUILD)/$(1)/layout/final.def \
		$(RELEASE_DB_WRITER) flow/start_database.tcl > $$(@D)/release_db.log 2>&1 \
		|| { tail -n 10 $$(@D)/release_db.log; rm -f $$@; exit 1; }
	grep "^eco:" $$(@D)/release_db.log

eco-frozen-start-$(1): $(ECO_DIR)/$(1)/release/start.odb
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# Metal-only ECO of a level: the spare cells that the mapping names are wired on the released
# routed DEF, only the nets whose pins change are routed, on the opened layers, and every
# other wire, cell and fill stays as released. The thread count is pinned, as in the layout.
ECO_LEVEL ?= cqp_top
ECO_MAP ?=
ECO_ROUTE_LAYERS ?= Metal1 Metal5
ECO_GUIDE_LAYERS ?= Metal2 Metal3
ECO_METAL_DIR := $(ECO_DIR)/$(ECO_LEVEL)/layout
metal_step = LEVEL=$(ECO_LEVEL) LAYOUT_DIR=$(ECO_METAL_DIR) THREADS=8 PART_VIEWS=$(ECO_PART_VIEWS) \
	ECO_MAP=$(ECO_MAP) ECO_ROUTE_LAYERS="$(ECO_ROUTE_LAYERS)" ECO_GUIDE_LAYERS="$(ECO_GUIDE_LAYERS)" \
	START_DEF=$(BUILD)/$(ECO_LEVEL)/layout/final.def START_SPARES=$(BUILD)/$(ECO_LEVEL)/layout/final.spare_cells.txt \
	SDC=constraints/$(ECO_LEVEL).func.sdc METAL_STAGE=$(1) $(PNR) flow/metal_eco.tcl > $(ECO_METAL_DIR)/7_metal_$(1).log 2>&1 \
	|| { tail -n 25 $(ECO_METAL_DIR)/7_metal_$(1).log; exit 1; }

.PHONY: eco-metal
$(ECO_METAL_DIR)/7_metal.done: $(ECO_DIR)/start.checked $(ECO_MAP) flow/metal_eco.tcl scripts/splice_def.py \
		$(FLOW_LIBRARY) constraints/$(ECO_LEVEL).func.sdc constraints/$(ECO_LEVEL).sdc $(PART_VIEWS)
	@[ -n "$(ECO_MAP)" ] || { echo "ECO_MAP names no spare mapping"; exit 1; }
	rm -f $@
	mkdir -p $(ECO_METAL_DIR)
	$(call metal_step,route)
	grep "^eco:" $(ECO_METAL_DIR)/7_metal_route.log | grep -v -- "->"
	$(PYTHON) scripts/splice_def.py --edited $(ECO_METAL_DIR)/7_metal_edits.def --routed $(ECO_METAL_DIR)/7_metal_routed.def \
		--nets $(ECO_METAL_DIR)/7_metal.nets.txt --out $(ECO_METAL_DIR)/7_metal_spliced.def
	$(call metal_step,final)
	grep "^eco:\|^check:" $(ECO_METAL_DIR)/7_metal_final.log
	cat $(ECO_METAL_DIR)/7_metal.rpt $(ECO_METAL_DIR)/7_metal.wires.rpt $(ECO_METAL_DIR)/7_metal.paths.rpt
	touch $@

eco-metal: $(ECO_METAL_DIR)/7_metal.done

# Picture of the ECO's area (ECO_PICTURE_AREA, x0 y0 x1 y1 in um) with the changed nets' wires alone
ECO_PICTURE_AREA ?=
.PHONY: eco-picture
eco-picture: $(ECO_METAL_DIR)/7_metal.done scripts/eco_picture.tcl
	@[ -n "$(ECO_PICTURE_AREA)" ] || { echo "ECO_PICTURE_AREA names no area"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(patsubst $(BUILD)/cqp_part/views/%,$(ECO_PART_VIEWS)/%,$(call layout_lefs,$(ECO_LEVEL)))" \
		PICTURE_DEF=$(ECO_METAL_DIR)/final.def PICTURE_PNG=$(ECO_METAL_DIR)/eco_area.png \
		PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_NETS=$(ECO_METAL_DIR)/7_metal.nets.txt \
		$(VIEWER) scripts/eco_picture.tcl > $(ECO_METAL_DIR)/eco_picture.log 2>&1 \
		|| { tail -n 10 $(ECO_METAL_DIR)/eco_picture.log; exit 1; }
	ls $(ECO_METAL_DIR)/eco_area.png

# Views that the metal-only step writes
$(addprefix $(ECO_METAL_DIR)/final.,v def spef odb spare_cells.txt): $(ECO_METAL_DIR)/7_metal.done ;

# Setup and hold of every path through a new net, at both corners, flat with the partitions,
# on the layout's extraction
.PHONY: eco-paths
eco-paths: $(ECO_METAL_DIR)/7_metal.done
	mkdir -p $(ECO_DIR)/checks
	@for corner in slow fast; do \
		FLAT_LEVEL=$(ECO_LEVEL) FLAT_MODE=func FLAT_CORNER=$$corner BUILD=$(BUILD) ECO_NETS=$(ECO_METAL_DIR)/7_metal.nets.txt \
			NETLIST_$(ECO_LEVEL)=$(ECO_METAL_DIR)/final.v SPEF_$(ECO_LEVEL)=$(ECO_METAL_DIR)/final.spef \
			$(TIMER) scripts/eco_paths.tcl > $(ECO_DIR)/checks/paths_$$corner.log 2>&1 \
			|| { tail -n 5 $(ECO_DIR)/checks/paths_$$corner.log; exit 1; }; \
		grep -v '^Warning' $(ECO_DIR)/checks/paths_$$corner.log | sed -n '/^net /,$$p'; \
	done
