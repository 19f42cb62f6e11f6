# =============================================================================
# eco.mk : metal-only ECOs on the frozen layouts
# =============================================================================
# Included by the root Makefile after the tile, top and check rules. Each
# folder eco/NAME holds one ECO: its RTL and test patches (*.patch), its
# sign-off configurations (refit_tile.toml for a tile ECO, esker_trf.toml),
# the SHA-256 sums of the frozen files that it starts from (start.sha256, as
# sha256sum writes them from the project root), and optionally a change list
# written by hand (changes.tsv). Without such a folder nothing here runs.

include tools/eco.mk

ECO_NAMES   := $(patsubst eco/%/,%,$(wildcard eco/*/))
ECO_SPARES  ?= spare_*
ECO_IGNORE  := scan_out*

# Farthest spare from the cells that it joins, in um. The tile's spare-cell
# check holds every unit's cells within 25 um of a spare of each judged
# function; the top's islands sit by units, and its cells lay up to 74.2 um
# from the nearest spare of a function (run P25).
ECO_REACH_tile ?= 25
ECO_REACH_top  ?= 75

# Longest new net that an x1 spare gate drives, in um. An x1 NAND2 at SS
# reaches a transition of a tenth of the core period at 5.4 fF, which is
# 25 um of wire at 0.18 fF/um. A longer new net gets a spare BUFx4.
ECO_LONG_NET ?= 25

# Modes of the timing stop, named as the level's constraints are
ECO_MODES := func shift

# Checks of the ECO's sign-off runs, all when empty. A planted change that
# the locked testbench cannot pass is judged without the bench group.
ECO_SIGNOFF_ONLY_TILE ?=
ECO_SIGNOFF_ONLY_TOP  ?=

ECO_CHANGE_LIST := flow/eco/change_list.py flow/eco/cell_library.py flow/eco/designs.py \
                   flow/checks/verilog_netlist.py

.PHONY: eco-signoff

# -----------------------------------------------------------------------------
# One ECO: $(call eco_rules,NAME)
# -----------------------------------------------------------------------------
# The frozen design is built by the level's own rules from the unchanged
# sources. The ECO's sources are a patched copy in its build folder, and its
# layout is written beside them, never over the frozen one.
define eco_rules
ECO_$(1)_BUILD   := build/eco/$(1)
ECO_$(1)_LEVEL   := $(if $(wildcard eco/$(1)/$(TILE_DESIGN).toml),tile,top)
ECO_$(1)_DESIGN  := $$(if $$(filter tile,$$(ECO_$(1)_LEVEL)),$(TILE_DESIGN),$(TOP_DESIGN))
ECO_$(1)_START   := $$(if $$(filter tile,$$(ECO_$(1)_LEVEL)),$(TILE_FINAL),$(TOP_FINAL))
ECO_$(1)_LAYOUT  := $$(ECO_$(1)_BUILD)/$$(ECO_$(1)_LEVEL)
ECO_$(1)_NETLIST := $$(ECO_$(1)_LAYOUT)/synth/$$(ECO_$(1)_DESIGN).v
ECO_$(1)_FINAL   := $$(ECO_$(1)_LAYOUT)/$$(ECO_$(1)_DESIGN).final
ECO_$(1)_SIGNOFF := $$(ECO_$(1)_BUILD)/signoff
ECO_$(1)_MACRO_LIBS := $$(if $$(filter top,$$(ECO_$(1)_LEVEL)),$(TOP_MACRO_LIBS) $(TILE_SLOW_LIB))

# Patched copy of the sources
$$(ECO_$(1)_BUILD)/stamps/source.hash: FORCE
	$$(call hash_inputs,$$(wildcard eco/$(1)/*.patch) flow/eco/copy_source.py \
	    $$(shell find rtl tb sim tests model designs -type f -not -path '*/__pycache__/*' | sort),)

$$(ECO_$(1)_BUILD)/designs/$(TILE_DESIGN).json: $$(ECO_$(1)_BUILD)/stamps/source.hash
	$(PYTHON) flow/eco/copy_source.py --patch $$(sort $$(wildcard eco/$(1)/*.patch)) \
	    --copy $$(ECO_$(1)_BUILD)/source --designs $$(ECO_$(1)_BUILD)/designs

# Synthesis of the changed RTL, with the script and settings of the level
ECO_$(1)_RTL = $$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$$(ECO_$(1)_BUILD)/designs/$$(ECO_$(1)_DESIGN).json"))["files"]))')

$$(ECO_$(1)_NETLIST): $$(ECO_$(1)_BUILD)/designs/$(TILE_DESIGN).json
	@mkdir -p $$(@D)/stages
ifeq ($$(ECO_$(1)_LEVEL),tile)
	$(PYTHON) flow/register_names.py --design $$(ECO_$(1)_BUILD)/designs/$(TILE_DESIGN).json \
	    --work $$(ECO_$(1)_LAYOUT)/names/work --out $$(ECO_$(1)_LAYOUT)/names/$(TILE_DESIGN).registers.list \
	    --aliases $$(ECO_$(1)_LAYOUT)/names/$(TILE_DESIGN).register_aliases.tsv
	TILE_RTL_FILES="$$(ECO_$(1)_RTL)" TILE_SYNTH_DIR=$$(@D) \
	    TILE_REGISTER_LIST=$$(ECO_$(1)_LAYOUT)/names/$(TILE_DESIGN).registers.list \
	    $$(call run_synthesis,$(TILE_SYNTH_SCRIPT),$$(@D)/synth)
else
	TOP_RTL_FILES="$$(ECO_$(1)_RTL)" TOP_SYNTH_DIR=$$(@D) $$(call run_synthesis,$(TOP_SYNTH_SCRIPT),$$(@D)/synth)
endif

# Change list: written by hand in the ECO's folder, or generated from the
# changed netlist against the frozen layout, whose sum must be the recorded one
$$(ECO_$(1)_BUILD)/changes.tsv: $$(ECO_$(1)_NETLIST) $$(ECO_$(1)_START).def $(ECO_CHANGE_LIST)
	sha256sum --check --strict eco/$(1)/start.sha256 || \
	    { echo "the frozen layout is not the one that eco/$(1)/start.sha256 records"; exit 1; }
	@mkdir -p $$(ECO_$(1)_BUILD)/remap
	if [ -f eco/$(1)/changes.tsv ]; then cp eco/$(1)/changes.tsv $$@; \
	    awk -F'\t' '$$$$1 == "connect" && $$$$2 ~ /^spare_/ { print $$$$2 }' $$@ | sort -u \
	        > $$(ECO_$(1)_BUILD)/spares_used.list; else \
	    $(PYTHON) flow/eco/change_list.py --frozen-def $$(ECO_$(1)_START).def --netlist $$(ECO_$(1)_NETLIST) \
	        --top $$(ECO_$(1)_DESIGN) --lib $(SLOW_LIBS) $$(ECO_$(1)_MACRO_LIBS) --spares '$(ECO_SPARES)' \
	        --ignore '$(ECO_IGNORE)' --reach $$(ECO_REACH_$$(ECO_$(1)_LEVEL)) \
	        --long-net $(ECO_LONG_NET) --remap "$(ECO_REMAP)" --work $$(ECO_$(1)_BUILD)/remap \
	        --out $$@.new --used $$(ECO_$(1)_BUILD)/spares_used.list --report $$(ECO_$(1)_BUILD)/changes.rpt \
	    && mv $$@.new $$@; fi

# Layout: the change list on the frozen database, rerouted
$$(ECO_$(1)_LAYOUT)/eco_route.odb: $$(ECO_$(1)_BUILD)/changes.tsv $$(ECO_$(1)_START).odb flow/eco/eco.tcl
	@mkdir -p $$(ECO_$(1)_LAYOUT)/logs $$(ECO_$(1)_LAYOUT)/views
	ECO_LEVEL=$$(ECO_$(1)_LEVEL) ECO_START=$$(ECO_$(1)_START).odb ECO_CHANGES=$$< \
	    TILE_BUILD=$$(ECO_$(1)_LAYOUT) TOP_BUILD=$$(ECO_$(1)_LAYOUT) \
	    $$(call run_layout,flow/eco/eco.tcl,$$(ECO_$(1)_LAYOUT)/logs/eco)

$$(ECO_$(1)_LAYOUT)/extract/eco.spef: $$(ECO_$(1)_LAYOUT)/eco_route.odb flow/eco/eco_extract.tcl \
        flow/common/extract.tcl
	ECO_LEVEL=$$(ECO_$(1)_LEVEL) TILE_BUILD=$$(ECO_$(1)_LAYOUT) TOP_BUILD=$$(ECO_$(1)_LAYOUT) \
	    $$(call run_layout,flow/eco/eco_extract.tcl,$$(ECO_$(1)_LAYOUT)/logs/eco_extract)

# Timing stop: every mode at both corners, one session each, and the final
# views only when all of them meet. The old views are removed first, so that
# a miss leaves nothing that make could take as up to date.
ECO_$(1)_SDC = constraints/$$(ECO_$(1)_DESIGN).$$(mode).sdc
ECO_$(1)_TIMING = ECO_LEVEL=$$(ECO_$(1)_LEVEL) TILE_BUILD=$$(ECO_$(1)_LAYOUT) TOP_BUILD=$$(ECO_$(1)_LAYOUT) \
                  ECO_MODES="$(ECO_MODES)" ECO_CHANGES=$$(ECO_$(1)_BUILD)/changes.tsv

$$(ECO_$(1)_FINAL).def $$(ECO_$(1)_FINAL).v $$(ECO_$(1)_FINAL).odb $$(ECO_$(1)_LAYOUT)/finish.odb &: \
        $$(ECO_$(1)_LAYOUT)/eco_route.odb $$(ECO_$(1)_LAYOUT)/extract/eco.spef flow/eco/eco_timing.tcl \
        flow/eco/eco_final.tcl $$(foreach mode,$(ECO_MODES),$$(ECO_$(1)_SDC))
	rm -f $$(ECO_$(1)_FINAL).def $$(ECO_$(1)_FINAL).v $$(ECO_$(1)_FINAL).odb $$(ECO_$(1)_LAYOUT)/finish.odb \
	    $$(ECO_$(1)_LAYOUT)/reports/eco_timing*.rpt
	$$(foreach mode,$(ECO_MODES),$$(foreach corner,slow fast,$$(ECO_$(1)_TIMING) ECO_MODE=$$(mode) \
	    ECO_CORNER=$$(corner) ECO_SDC=$$(ECO_$(1)_SDC) \
	    $$(call run_layout,flow/eco/eco_timing.tcl,$$(ECO_$(1)_LAYOUT)/logs/eco_timing_$$(mode)_$$(corner)) &&)) true
	$$(ECO_$(1)_TIMING) $$(call run_eco_final,flow/eco/eco_final.tcl,$$(ECO_$(1)_LAYOUT)/logs/eco_final)

$$(ECO_$(1)_LAYOUT)/$$(ECO_$(1)_DESIGN).gds: $$(ECO_$(1)_FINAL).def
ifeq ($$(ECO_$(1)_LEVEL),tile)
	$(GDS_PYTHON) flow/tile/merge_gds.py --def $$< --lyt $(TILE_LYT) --lef $(TECH_LEF) $(CELL_LEFS) \
	    --cells $(CELL_GDS) --top $(TILE_DESIGN) --out $$@ | tee $$(ECO_$(1)_LAYOUT)/logs/merge_gds.log

# Tile views, one session a corner
$$(foreach corner,$(TILE_CORNERS),$$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).$$(corner).lib) \
        $$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).lef &: $$(ECO_$(1)_LAYOUT)/finish.odb
	TILE_BUILD=$$(ECO_$(1)_LAYOUT) TILE_VIEW_SOURCE=finish TILE_VIEW_CORNER=slow \
	    $$(call run_layout,flow/tile/abstract.tcl,$$(ECO_$(1)_LAYOUT)/logs/abstract_slow)
	TILE_BUILD=$$(ECO_$(1)_LAYOUT) TILE_VIEW_SOURCE=finish TILE_VIEW_CORNER=typical \
	    $$(call run_layout,flow/tile/abstract.tcl,$$(ECO_$(1)_LAYOUT)/logs/abstract_typical)
	TILE_BUILD=$$(ECO_$(1)_LAYOUT) TILE_VIEW_SOURCE=finish TILE_VIEW_CORNER=fast \
	    $$(call run_layout,flow/tile/abstract.tcl,$$(ECO_$(1)_LAYOUT)/logs/abstract_fast)

# The top as frozen, with the changed tile merged into its GDS
$$(ECO_$(1)_BUILD)/top/$(TOP_DESIGN).final.def: $(TOP_FINAL).def
	@mkdir -p $$(@D)
	cp $$< $$@

$$(ECO_$(1)_BUILD)/top/$(TOP_DESIGN).gds: $$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).gds $$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).lef \
        $$(ECO_$(1)_BUILD)/top/$(TOP_DESIGN).final.def
	$(GDS_PYTHON) flow/top/merge_gds.py --def $$(ECO_$(1)_BUILD)/top/$(TOP_DESIGN).final.def --lyt $(TILE_LYT) \
	    --lef $(TECH_LEF) $(CELL_LEFS) --block-lef $(TOP_MACRO_LEFS) $$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).lef \
	    --cells $(CELL_GDS) --blocks $$< --top $(TOP_DESIGN) --out $$@ | tee $$(@D)/merge_gds.log

ECO_$(1)_VIEWS := $$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).gds $$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).lef \
                  $$(foreach corner,$(TILE_CORNERS),$$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).$$(corner).lib) \
                  $$(ECO_$(1)_BUILD)/top/$(TOP_DESIGN).gds
else
	$(GDS_PYTHON) flow/top/merge_gds.py --def $$< --lyt $(TILE_LYT) --lef $(TECH_LEF) $(CELL_LEFS) \
	    --block-lef $(TOP_BLOCK_LEFS) --cells $(CELL_GDS) --blocks $(TILE_GDS) --top $(TOP_DESIGN) --out $$@ \
	    | tee $$(ECO_$(1)_LAYOUT)/logs/merge_gds.log

ECO_$(1)_VIEWS := $$(ECO_$(1)_LAYOUT)/$(TOP_DESIGN).gds
endif

eco-$(1): $$(ECO_$(1)_VIEWS)

# Sign-off: the tile's configuration first for a tile ECO, then the top's,
# each into the ECO's own folder, then the own checks on the ECO's views
eco-$(1)-signoff: eco-$(1)
	@mkdir -p $$(ECO_$(1)_SIGNOFF)
	@failed=""; \
	for config in $$(wildcard eco/$(1)/$(TILE_DESIGN).toml) eco/$(1)/$(TOP_DESIGN).toml; do \
	    level=$$$$(basename $$$$config .toml); \
	    if [ $$$$level = $(TILE_DESIGN) ]; then only='$$(ECO_SIGNOFF_ONLY_TILE)'; else only='$$(ECO_SIGNOFF_ONLY_TOP)'; fi; \
	    signoff run $$$$config -j $$(SIGNOFF_JOBS) $$$${only:+--only $$$$only} --out $$(ECO_$(1)_SIGNOFF)/$$$$level 2>&1 \
	        | tee $$(ECO_$(1)_SIGNOFF)/$$$$level.log; \
	    tail -1 $$(ECO_$(1)_SIGNOFF)/$$$$level.log | grep -q '^SIGNOFF PASS' || failed="$$$$failed $$$$level"; \
	done; \
	$(MAKE) --no-print-directory checks CHECKS_BUILD=$$(ECO_$(1)_BUILD)/checks \
	    CHECK_TILE_OUT=$$(if $$(filter tile,$$(ECO_$(1)_LEVEL)),$$(ECO_$(1)_SIGNOFF)/$(TILE_DESIGN),build/signoff/$(TILE_DESIGN)) \
	    CHECK_TOP_OUT=$$(ECO_$(1)_SIGNOFF)/$(TOP_DESIGN) \
	    CHECK_TILE_LEF=$$(if $$(filter tile,$$(ECO_$(1)_LEVEL)),$$(ECO_$(1)_LAYOUT)/$(TILE_DESIGN).lef,$(TILE_BUILD)/$(TILE_DESIGN).lef) \
	    CHECK_SPARES_USED_$$(if $$(filter tile,$$(ECO_$(1)_LEVEL)),TILE,TOP)=$$(ECO_$(1)_BUILD)/spares_used.list \
	    XCHECK_RTL_FILES="$$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$$(ECO_$(1)_BUILD)/designs/$(TOP_DESIGN).json"))["files"]))' 2>/dev/null)" \
	    || failed="$$$$failed checks"; \
	if [ -n "$$$$failed" ]; then echo "eco $(1): failed:$$$$failed"; exit 1; fi; \
	echo "eco $(1): every level says SIGNOFF PASS and every own check passes"

eco-signoff: eco-$(1)-signoff
.PHONY: eco-$(1) eco-$(1)-signoff
endef

$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name))))

ECO_SIGNOFF_TARGETS := $(if $(ECO_NAMES),eco-signoff)

# -----------------------------------------------------------------------------
# A new ECO folder from the frozen build
# -----------------------------------------------------------------------------
eco-new:
	@test -n "$(ECO)" -a -n "$(LEVEL)" || { echo "usage: make eco-new ECO=NAME LEVEL=tile|top"; exit 1; }
	$(PYTHON) flow/eco/new_eco.py --name $(ECO) --level $(LEVEL)

.PHONY: eco-new
