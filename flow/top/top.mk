# =============================================================================
# top.mk : esker_trf synthesis and layout through global placement
# =============================================================================
# Included by the root Makefile after the tile's rules and variables.

TOP_DESIGN       := esker_trf
TOP_JSON         := designs/$(TOP_DESIGN).json
TOP_RTL_FILES     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_FUNC_SDC     := constraints/$(TOP_DESIGN).func.sdc
TOP_SHIFT_SDC    := constraints/$(TOP_DESIGN).shift.sdc
TOP_CONFIG       := signoff/$(TOP_DESIGN).toml
TOP_SYNTH_SCRIPT ?= tools/top_synth.tcl

TOP_BUILD        := build/top
TOP_STAMPS       := $(TOP_BUILD)/stamps
TOP_SYNTH_DIR    := $(TOP_BUILD)/synth
TOP_NETLIST      := $(TOP_SYNTH_DIR)/$(TOP_DESIGN).v
TOP_PLACED       := $(TOP_BUILD)/$(TOP_DESIGN).placed.def

# -----------------------------------------------------------------------------
# Blocks of the top
# -----------------------------------------------------------------------------
# The tile comes in as the abstract and slow-corner timing view that the tile
# flow writes.
TOP_MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
TOP_MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
TILE_ABSTRACT    ?= $(TILE_BUILD)/$(TILE_DESIGN).lef
TILE_SLOW_LIB    ?= $(TILE_BUILD)/$(TILE_DESIGN).slow.lib
TILE_FAST_LIB    ?= $(TILE_BUILD)/$(TILE_DESIGN).fast.lib
TILE_INSERTION   ?= $(TILE_BUILD)/$(TILE_DESIGN).insertion
TOP_BLOCK_LEFS   := $(TOP_MACRO_LEFS) $(TILE_ABSTRACT)
TOP_BLOCK_LIBS   := $(TOP_MACRO_LIBS) $(TILE_SLOW_LIB)
TOP_FAST_BLOCK_LIBS := $(TOP_MACRO_LIBS) $(TILE_FAST_LIB)

TOP_FLOW_COMMON  := $(wildcard flow/common/*.tcl) flow/top/setup.tcl flow/top/settings.tcl $(TOP_FUNC_SDC) \
                    $(LAYOUT_HOOKS)/hold_repair.tcl $(LAYOUT_HOOKS)/hold_missed.tcl \
                    $(LAYOUT_HOOKS)/routed_parasitics.tcl $(LAYOUT_HOOKS)/routing_check.tcl

export TOP_BUILD TOP_SYNTH_DIR TOP_NETLIST TOP_MACRO_LEFS TOP_MACRO_LIBS TOP_BLOCK_LEFS TOP_BLOCK_LIBS
export TOP_FAST_BLOCK_LIBS TILE_INSERTION
export TOP_SDC := $(TOP_FUNC_SDC)

.PHONY: top-synth top-floorplan top-place top-check top-early top-clean

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(TOP_STAMPS)/synth.hash: FORCE
	@test -f $(TOP_JSON) || { echo "$(TOP_JSON) is missing"; exit 1; }
	$(call hash_inputs,$(TOP_JSON) $(TOP_RTL_FILES) $(TOP_SYNTH_SCRIPT) $(TOP_FUNC_SDC) \
	    tools/tools.mk flow/cell_mix.py,$(SYNTH_DONT_USE) $(TOP_MACRO_LIBS))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.hash
	@mkdir -p $(TOP_SYNTH_DIR)/stages
	TOP_RTL_FILES="$(TOP_RTL_FILES)" $(call run_synthesis,$(TOP_SYNTH_SCRIPT),$(TOP_SYNTH_DIR)/synth)
	$(PYTHON) flow/cell_mix.py --max-slvt 32 $@ | tee $(TOP_SYNTH_DIR)/cell_mix.rpt

top-synth: $(TOP_NETLIST)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# $(call top_stage,STAGE,INPUTS)
define top_stage
$(TOP_STAMPS)/$(1).hash: FORCE $(2)
	$$(call hash_inputs,$(2) flow/top/$(1).tcl $(TOP_FLOW_COMMON) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$$(call run_layout,flow/top/$(1).tcl,$(TOP_BUILD)/logs/$(1))

top-$(subst _,-,$(1)): $(TOP_BUILD)/$(1).odb
.PHONY: top-$(subst _,-,$(1))
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST) $(TILE_ABSTRACT) $(TILE_SLOW_LIB)))
$(eval $(call top_stage,pins,$(TOP_BUILD)/floorplan.odb pins/$(TOP_DESIGN).pins))
$(eval $(call top_stage,power_grid,$(TOP_BUILD)/pins.odb))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/power_grid.odb))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/scan_swap.odb))
$(eval $(call top_stage,scan_stitch,$(TOP_BUILD)/global_place.odb tools/hooks/top_placed_repair.tcl flow/spare_place.py flow/spares.tcl))

$(eval $(call top_stage,clock_tree,$(TOP_BUILD)/scan_stitch.odb $(TILE_FAST_LIB) tools/hooks/top_clock_tree_build.tcl))
$(eval $(call top_stage,clock_repair,$(TOP_BUILD)/clock_tree.odb $(TILE_FAST_LIB) $(TILE_INSERTION) tools/hooks/top_tree_repair.tcl))
$(eval $(call top_stage,route,$(TOP_BUILD)/clock_repair.odb $(TILE_FAST_LIB) tools/hooks/top_route.tcl))
$(eval $(call top_stage,eco,$(TOP_BUILD)/route.odb $(TILE_FAST_LIB) tools/hooks/top_eco.tcl))
$(eval $(call top_stage,hold,$(TOP_BUILD)/eco.odb $(TILE_FAST_LIB)))
$(eval $(call top_stage,hold_shift,$(TOP_BUILD)/hold.odb $(TILE_FAST_LIB) flow/top/hold.tcl $(TOP_SHIFT_SDC)))
$(eval $(call top_stage,finish,$(TOP_BUILD)/hold_shift.odb $(TILE_FAST_LIB) tools/hooks/top_finish.tcl))

top-floorplan: $(TOP_BUILD)/scan_swap.odb
top-place: $(TOP_BUILD)/scan_stitch.odb

# The divided clock's depth, arrivals and lead over the core bridge after the
# tree and after the balance, one corner a session (flow/top/divided_report.tcl)
DIVIDED_REPORT_STAGES := clock_tree clock_repair
.PHONY: top-divided-report
top-divided-report: $(TOP_BUILD)/clock_repair.odb
	@for stage in $(DIVIDED_REPORT_STAGES); do for corner in slow fast; do \
	    echo "divided report: $$stage $$corner"; \
	    DIVIDED_STAGE=$$stage DIVIDED_CORNER=$$corner \
	        $(call run_layout,flow/top/divided_report.tcl,$(TOP_BUILD)/logs/divided_$${stage}_$$corner) || exit 1; \
	    cat $(TOP_BUILD)/reports/divided_$${stage}_$$corner.rpt; \
	done; done

# -----------------------------------------------------------------------------
# Routed top: DEF, netlist and the merged GDS
# -----------------------------------------------------------------------------
# The GDS takes the tiles' own GDS and the kit's cells. The kit's SRAMs have
# no layout, so they stay empty cells, which the checks take by their LEF.
TOP_FINAL := $(TOP_BUILD)/$(TOP_DESIGN).final
TOP_GDS   := $(TOP_BUILD)/$(TOP_DESIGN).gds

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).odb: $(TOP_BUILD)/finish.odb

$(TOP_STAMPS)/gds.hash: FORCE $(TOP_FINAL).def $(TILE_GDS)
	$(call hash_inputs,$(TOP_FINAL).def $(TILE_GDS) $(TOP_BLOCK_LEFS) flow/top/merge_gds.py,$(CELL_GDS))

$(TOP_GDS): $(TOP_STAMPS)/gds.hash
	$(GDS_PYTHON) flow/top/merge_gds.py --def $(TOP_FINAL).def --lyt $(TILE_LYT) \
	    --lef $(TECH_LEF) $(CELL_LEFS) --block-lef $(TOP_BLOCK_LEFS) --cells $(CELL_GDS) \
	    --blocks $(TILE_GDS) --top $(TOP_DESIGN) --out $@ | tee $(TOP_BUILD)/logs/merge_gds.log

top-gds: $(TOP_GDS)

# -----------------------------------------------------------------------------
# Top views for the next level
# -----------------------------------------------------------------------------
# Each corner's view is written in a session of its own, from the routed top.
TOP_CORNERS := slow typical fast
TOP_VIEWS   := $(TOP_BUILD)/$(TOP_DESIGN).lef \
               $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/$(TOP_DESIGN).$(corner).lib)

$(TOP_STAMPS)/abstract.hash: FORCE $(TOP_BUILD)/finish.odb $(TILE_VIEWS)
	$(call hash_inputs,$(TOP_BUILD)/finish.odb $(TILE_VIEWS) flow/top/abstract.tcl $(TOP_FLOW_COMMON) \
	    $(TOP_BLOCK_LEFS) $(TOP_MACRO_LIBS),)

$(TOP_VIEWS) &: $(TOP_STAMPS)/abstract.hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/views
	TOP_VIEW_CORNER=slow $(call run_layout,flow/top/abstract.tcl,$(TOP_BUILD)/logs/abstract_slow)
	TOP_VIEW_CORNER=typical $(call run_layout,flow/top/abstract.tcl,$(TOP_BUILD)/logs/abstract_typical)
	TOP_VIEW_CORNER=fast $(call run_layout,flow/top/abstract.tcl,$(TOP_BUILD)/logs/abstract_fast)
	@touch $(TOP_VIEWS)

top-views: $(TOP_VIEWS)

# -----------------------------------------------------------------------------
# Layout pictures for the documents
# -----------------------------------------------------------------------------
# The picture is drawn at full size in the build folder, then cut to a
# small palette image for the repository.
IMAGE_LEFS  := $(TECH_LEF) $(CELL_LEFS) $(TOP_BLOCK_LEFS)
IMAGE_BUILD ?= $(TOP_BUILD)/images
TOP_IMAGES  := doc/images/$(TOP_DESIGN)_routed.png doc/images/$(TILE_DESIGN)_routed.png \
               doc/images/$(TOP_DESIGN)_overview.png doc/images/$(TOP_DESIGN)_small.png \
               doc/images/$(TILE_DESIGN)_slices.png doc/images/$(TOP_DESIGN)_spares.png \
               doc/images/$(TILE_DESIGN)_spares.png

# $(call layout_image,DEF,WIDTH)
define layout_image
@mkdir -p $(IMAGE_BUILD) $(@D)
IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(1) IMAGE_WIDTH=1200 IMAGE_OUT=$(abspath $(IMAGE_BUILD)/$(@F)) \
    QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -exit flow/top/layout_image.tcl \
    > $(IMAGE_BUILD)/$(basename $(@F)).log 2>&1 || { tail -20 $(IMAGE_BUILD)/$(basename $(@F)).log; exit 1; }
convert $(IMAGE_BUILD)/$(@F) -resize $(2)x -colors 64 PNG8:$@
endef

# Highlights and labels need the window session, which runs offscreen here.
# That session ends with status 0 even after an error, so the picture itself
# is the sign of success.
# $(call marked_image,SCRIPT,SETTINGS,WIDTH)
define marked_image
@mkdir -p $(IMAGE_BUILD) $(@D)
@rm -f $(IMAGE_BUILD)/$(@F)
$(2) IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_WIDTH=1600 IMAGE_OUT=$(abspath $(IMAGE_BUILD)/$(@F)) \
    QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -threads $(TOOL_THREADS) -no_splash $(1) \
    > $(IMAGE_BUILD)/$(basename $(@F)).log 2>&1; \
    test -s $(IMAGE_BUILD)/$(@F) || { tail -20 $(IMAGE_BUILD)/$(basename $(@F)).log; exit 1; }
convert $(IMAGE_BUILD)/$(@F) -resize $(3)x -colors 64 PNG8:$@
endef

doc/images/$(TOP_DESIGN)_routed.png: $(TOP_FINAL).def flow/top/layout_image.tcl
	$(call layout_image,$<,1200)

doc/images/$(TILE_DESIGN)_routed.png: $(TILE_FINAL).def flow/top/layout_image.tcl
	$(call layout_image,$<,800)

# Top with the signal wires left out, and the tile's placement with its
# slice registers
IMAGE_TOP_DEF  ?= $(TOP_FINAL).def
IMAGE_TILE_DEF ?= $(TILE_FINAL).def
IMAGE_SLOTS    ?= $(TILE_BUILD)/slice_slots.tsv

doc/images/$(TOP_DESIGN)_overview.png: $(IMAGE_TOP_DEF) flow/top/overview_image.tcl
	$(call marked_image,flow/top/overview_image.tcl,IMAGE_DEF=$<,1200)

doc/images/$(TOP_DESIGN)_small.png: doc/images/$(TOP_DESIGN)_overview.png
	convert $< -resize 640x -colors 64 PNG8:$@

doc/images/$(TILE_DESIGN)_slices.png: $(IMAGE_TILE_DEF) $(IMAGE_SLOTS) flow/tile/slice_image.tcl
	$(call marked_image,flow/tile/slice_image.tcl,IMAGE_DEF=$< IMAGE_SLOTS=$(IMAGE_SLOTS),800)

# Both levels with their spare cell islands numbered
doc/images/$(TOP_DESIGN)_spares.png: $(IMAGE_TOP_DEF) flow/spare_image.tcl
	$(call marked_image,flow/spare_image.tcl,IMAGE_DEF=$< IMAGE_LABEL_OFFSET=6 IMAGE_LABEL_SIZE=12,1200)

doc/images/$(TILE_DESIGN)_spares.png: $(IMAGE_TILE_DEF) flow/spare_image.tcl
	$(call marked_image,flow/spare_image.tcl,IMAGE_DEF=$< IMAGE_LABEL_OFFSET=2.5 IMAGE_LABEL_SIZE=12,800)

top-images: $(TOP_IMAGES)

.PHONY: top-gds top-views top-images

# -----------------------------------------------------------------------------
# Checks on the placed top
# -----------------------------------------------------------------------------
top-check: top-place
	$(PYTHON) flow/cell_mix.py --max-slvt 32 $(TOP_BUILD)/$(TOP_DESIGN).placed.v \
	    | tee $(TOP_BUILD)/reports/cell_mix.rpt
	$(PYTHON) flow/top/check_floorplan.py --settings flow/top/settings.tcl --def $(TOP_PLACED) \
	    --lef $(TECH_LEF) $(firstword $(CELL_LEFS)) $(TOP_BLOCK_LEFS) --config $(TOP_CONFIG) \
	    | tee $(TOP_BUILD)/reports/check_floorplan.rpt

top-early: top-place
	signoff run $(TOP_CONFIG) --early $(TOP_PLACED)

top-clean:
	rm -rf $(TOP_BUILD)

# -----------------------------------------------------------------------------
# Shared targets
# -----------------------------------------------------------------------------
synth: top-synth
floorplan: top-floorplan
place: top-place
check: top-check
early: top-early

CI_TARGETS += top-check top-early
