# =============================================================================
# Makefile : ESKER-TRF build, layout and check targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON      ?= python3

.DEFAULT_GOAL := place
.PHONY: FORCE

include tools/tools.mk

# -----------------------------------------------------------------------------
# Process kit
# -----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := R L SL

lib_group   = $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)VT_$(4)_nldm_$(3)
vt_libs     = $(call lib_group,INVBUF,$(1),220122.lib.gz,$(2)) $(call lib_group,AO,$(1),211120.lib.gz,$(2)) \
              $(call lib_group,OA,$(1),211120.lib.gz,$(2)) $(call lib_group,SIMPLE,$(1),211120.lib.gz,$(2)) \
              $(call lib_group,SEQ,$(1),220123.lib,$(2))
corner_libs = $(foreach vt,$(VT_TAGS),$(call vt_libs,$(vt),$(1)))

# RVT first: the first library sets the units and the registers' threshold.
SLOW_LIBS    := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS    := $(call corner_libs,FF)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The fractional drives are left out as in the platform, for pin access.
# DFFHQx4 has no scan twin, and scan flops come in by the swap after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*

# Repairs in layout keep to the same cells, and never bring back a plain flop.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL*

SIGNOFF_SDC_DIR := /opt/signoff

export PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS TECH_LEF CELL_LEFS SYNTH_DONT_USE LAYOUT_DONT_USE
export SIGNOFF_SDC_DIR TOOL_THREADS PYTHON

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, whatever their dates.
# Its stamp holds the hashes of the inputs and is rewritten only when they
# differ, so that make sees a new date only then.
# $(call hash_inputs,FILES,WORDS): stamp $@ with the files' hashes and the words
define hash_inputs
@mkdir -p $(@D)
@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# -----------------------------------------------------------------------------
# Refit tile
# -----------------------------------------------------------------------------
TILE_DESIGN       := refit_tile
TILE_JSON         := designs/$(TILE_DESIGN).json
TILE_RTL_FILES     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))')
TILE_FUNC_SDC     := constraints/$(TILE_DESIGN).func.sdc
TILE_SHIFT_SDC    := constraints/$(TILE_DESIGN).shift.sdc
TILE_CONFIG       := signoff/$(TILE_DESIGN).toml

TILE_BUILD        := build/tile
TILE_STAMPS       := $(TILE_BUILD)/stamps
TILE_SYNTH_DIR    := $(TILE_BUILD)/synth
TILE_NETLIST      := $(TILE_SYNTH_DIR)/$(TILE_DESIGN).v
TILE_PLACED       := $(TILE_BUILD)/$(TILE_DESIGN).placed.def
TILE_SYNTH_EFFORT ?= high

# Register names of a flat Yosys read of the RTL, which the synthesis keeps
# and the slice placement reads back through their other names
TILE_NAMES_DIR        := $(TILE_BUILD)/names
TILE_REGISTER_LIST    := $(TILE_NAMES_DIR)/$(TILE_DESIGN).registers.list
TILE_REGISTER_ALIASES := $(TILE_NAMES_DIR)/$(TILE_DESIGN).register_aliases.tsv

TILE_FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/tile/settings.tcl $(TILE_FUNC_SDC) \
                    $(LAYOUT_HOOKS)/hold_repair.tcl $(LAYOUT_HOOKS)/hold_missed.tcl \
                    $(LAYOUT_HOOKS)/routed_parasitics.tcl $(LAYOUT_HOOKS)/routing_check.tcl

export TILE_DESIGN TILE_BUILD TILE_SYNTH_DIR TILE_NETLIST TILE_SYNTH_EFFORT
export TILE_REGISTER_LIST TILE_REGISTER_ALIASES
export TILE_SDC := $(TILE_FUNC_SDC)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-equiv tile-clean

# Synthesis
$(TILE_STAMPS)/synth.hash: FORCE
	@test -f $(TILE_JSON) || { echo "$(TILE_JSON) is missing"; exit 1; }
	$(call hash_inputs,$(TILE_RTL_FILES) $(TILE_JSON) $(TILE_SYNTH_SCRIPT) $(TILE_FUNC_SDC) \
	    tools/tools.mk flow/cell_mix.py flow/register_names.py,$(SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT))

$(TILE_NETLIST) $(TILE_REGISTER_LIST) $(TILE_REGISTER_ALIASES) &: $(TILE_STAMPS)/synth.hash
	@mkdir -p $(TILE_SYNTH_DIR)/stages
	$(PYTHON) flow/register_names.py --design $(TILE_JSON) --work $(TILE_NAMES_DIR)/work \
	    --out $(TILE_REGISTER_LIST) --aliases $(TILE_REGISTER_ALIASES)
	TILE_RTL_FILES="$(TILE_RTL_FILES)" $(call run_synthesis,$(TILE_SYNTH_SCRIPT),$(TILE_SYNTH_DIR)/synth)
	$(PYTHON) flow/cell_mix.py --max-slvt 32 $(TILE_NETLIST) | tee $(TILE_SYNTH_DIR)/cell_mix.rpt

tile-synth: $(TILE_NETLIST)

# Layout stages: $(call tile_stage,STAGE,INPUTS)
define tile_stage
$(TILE_STAMPS)/$(1).hash: FORCE $(firstword $(2))
	$$(call hash_inputs,$(2) flow/tile/$(1).tcl $(wildcard $(LAYOUT_HOOKS)/$(1).tcl) $(TILE_FLOW_COMMON))

$(TILE_BUILD)/$(1).odb: $(TILE_STAMPS)/$(1).hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$$(call run_layout,flow/tile/$(1).tcl,$(TILE_BUILD)/logs/$(1))

tile-$(subst _,-,$(1)): $(TILE_BUILD)/$(1).odb
.PHONY: tile-$(subst _,-,$(1))
endef

$(eval $(call tile_stage,floorplan,$(TILE_NETLIST)))
$(eval $(call tile_stage,pins,$(TILE_BUILD)/floorplan.odb pins/$(TILE_DESIGN).pins))
$(eval $(call tile_stage,power_grid,$(TILE_BUILD)/pins.odb))
$(eval $(call tile_stage,scan_swap,$(TILE_BUILD)/power_grid.odb))
$(eval $(call tile_stage,slice_place,$(TILE_BUILD)/scan_swap.odb flow/slice_place.py $(TILE_REGISTER_ALIASES)))
$(eval $(call tile_stage,global_place,$(TILE_BUILD)/slice_place.odb))
$(eval $(call tile_stage,scan_stitch,$(TILE_BUILD)/global_place.odb flow/spare_place.py flow/spares.tcl))
$(eval $(call tile_stage,clock_tree,$(TILE_BUILD)/scan_stitch.odb $(LAYOUT_HOOKS)/clock_tree_build.tcl))
$(eval $(call tile_stage,route,$(TILE_BUILD)/clock_tree.odb))
$(eval $(call tile_stage,hold,$(TILE_BUILD)/route.odb))
$(eval $(call tile_stage,hold_shift,$(TILE_BUILD)/hold.odb flow/tile/hold.tcl $(TILE_SHIFT_SDC)))
$(eval $(call tile_stage,finish,$(TILE_BUILD)/hold_shift.odb))

tile-floorplan: $(TILE_BUILD)/scan_swap.odb
tile-place: $(TILE_BUILD)/scan_stitch.odb

# Abstract and timing views
# Each corner's view is written in a session of its own, from the routed tile.
# CI's placement-stage runs take them from the placed tile instead
# (TILE_VIEW_SOURCE=scan_stitch), so that the top can be placed without
# routing the tile.
TILE_VIEW_SOURCE ?= finish
TILE_CORNERS     := slow typical fast
TILE_VIEWS       := $(TILE_BUILD)/$(TILE_DESIGN).lef \
                    $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/$(TILE_DESIGN).$(corner).lib)
export TILE_VIEW_SOURCE

$(TILE_STAMPS)/abstract.hash: FORCE $(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb
	$(call hash_inputs,$(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb flow/tile/abstract.tcl \
	    $(wildcard $(LAYOUT_HOOKS)/abstract.tcl) $(TILE_FLOW_COMMON),$(TILE_VIEW_SOURCE))

$(TILE_VIEWS) &: $(TILE_STAMPS)/abstract.hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/views
	TILE_VIEW_CORNER=slow $(call run_layout,flow/tile/abstract.tcl,$(TILE_BUILD)/logs/abstract_slow)
	TILE_VIEW_CORNER=typical $(call run_layout,flow/tile/abstract.tcl,$(TILE_BUILD)/logs/abstract_typical)
	TILE_VIEW_CORNER=fast $(call run_layout,flow/tile/abstract.tcl,$(TILE_BUILD)/logs/abstract_fast)
	@touch $(TILE_VIEWS)

tile-abstract: $(TILE_VIEWS)

# The routed tile's views also give its registers' mean insertion.
$(TILE_BUILD)/$(TILE_DESIGN).insertion: $(TILE_VIEWS)
	@test -s $@ || { echo "$@ is written only from the routed tile's views"; exit 1; }

tile-views: tile-abstract

# Routed tile: DEF, netlist and the merged GDS
TILE_FINAL     := $(TILE_BUILD)/$(TILE_DESIGN).final
TILE_GDS       := $(TILE_BUILD)/$(TILE_DESIGN).gds
TILE_LYT       := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON     ?= $(or $(PYTHON_EXE),python3)

$(TILE_FINAL).def $(TILE_FINAL).v $(TILE_FINAL).odb: $(TILE_BUILD)/finish.odb

$(TILE_STAMPS)/gds.hash: FORCE $(TILE_FINAL).def
	$(call hash_inputs,$(TILE_FINAL).def flow/tile/merge_gds.py,$(CELL_GDS))

$(TILE_GDS): $(TILE_STAMPS)/gds.hash
	$(GDS_PYTHON) flow/tile/merge_gds.py --def $(TILE_FINAL).def --lyt $(TILE_LYT) \
	    --lef $(TECH_LEF) $(CELL_LEFS) --cells $(CELL_GDS) --top $(TILE_DESIGN) --out $@ \
	    | tee $(TILE_BUILD)/logs/merge_gds.log

tile-gds: $(TILE_GDS)
tile-final: tile-gds tile-views

.PHONY: tile-abstract tile-views tile-gds tile-final

# Checks on the placed tile
tile-check: tile-place
	$(PYTHON) flow/check_floorplan.py --settings flow/tile/settings.tcl --def $(TILE_PLACED) \
	    --lef $(TECH_LEF) $(CELL_LEFS) | tee $(TILE_BUILD)/reports/check_floorplan.rpt

tile-early: tile-place
	signoff run $(TILE_CONFIG) --early $(TILE_PLACED)

# Equivalence with the RTL: $(call tile_equivalence,KIND,NETLIST,MORE INPUTS)
# The placed netlist carries the scan chains, which are compared with scan
# shift held off and without the scan outputs.
define tile_equivalence
$(TILE_STAMPS)/equiv_$(1).hash: FORCE $(2)
	$$(call hash_inputs,$(2) $(TILE_RTL_FILES) $(EQUIV_TILE_JOB) tools/tools.mk $(3),)

$(TILE_BUILD)/equiv_$(1)/pass: $(TILE_STAMPS)/equiv_$(1).hash
	@rm -rf $(TILE_BUILD)/equiv_$(1) && mkdir -p $(TILE_BUILD)/equiv_$(1)/inputs
	$$(call run_reference_$(1),$(TILE_DESIGN),$(TILE_RTL_FILES),$(TILE_BUILD)/equiv_$(1)/inputs/reference.v)
	$$(call prepare_netlist_$(1),$(2),$(TILE_BUILD)/equiv_$(1)/inputs/netlist.v)
	cp -r $(TILE_SYNTH_DIR)/stages $(TILE_BUILD)/equiv_$(1)/inputs/stages
	$$(call write_job_$(1),$(TILE_DESIGN),$(TILE_BUILD)/equiv_$(1)/job.yaml)
	$$(call run_equivalence,$(realpath build)/tile/equiv_$(1),equiv.log)
	touch $$@

tile-equiv-$(1): $(TILE_BUILD)/equiv_$(1)/pass
.PHONY: tile-equiv-$(1)
endef

$(eval $(call tile_equivalence,synth,$(TILE_NETLIST),))
$(eval $(call tile_equivalence,placed,$(TILE_BUILD)/$(TILE_DESIGN).placed.v,$(TILE_NETLIST)))

tile-equiv: tile-equiv-synth tile-equiv-placed

$(TILE_BUILD)/$(TILE_DESIGN).placed.v: $(TILE_BUILD)/scan_stitch.odb

tile-clean:
	rm -rf $(TILE_BUILD)

# -----------------------------------------------------------------------------
# Top level and own checks
# -----------------------------------------------------------------------------
# The fragments add their own targets and their prerequisites of the shared
# targets below, and may extend CI_TARGETS.
CI_TARGETS := model-test checks-test bench tile-place tile-check tile-early tile-abstract tile-equiv-placed

-include flow/top/top.mk
-include flow/checks/checks.mk
include flow/handoff.mk
include flow/eco/eco.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level is rebuilt to GDS and judged whole, the tile first because the
# top's levels check reads the tile's verdict, then the own checks run on the
# routed views that the sign-off runs export. Each ECO under eco/ follows on
# its own layouts. Every step runs even after a failure, and the target fails
# unless each run says SIGNOFF PASS and every own check passes.
# SIGNOFF_RECORD=1 renews runs/signoff.csv. SIGNOFF_RELEASE=1 runs both
# levels under the release bars, with nothing left open, so that a release
# run is make signoff SIGNOFF_RELEASE=1 followed by make handoff.
SIGNOFF_JOBS    ?= 6
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=
signoff_args     = -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)

# A level's run is repeated only when what it reads has changed: the
# sources, benches, cases, its constraints and configuration, its own rows
# of the pending list and its build files.
SIGNOFF_STAMPS  := build/signoff/stamps
signoff_sources  = $(wildcard rtl/*.sv tb/*.sv sim/*.sv designs/*.json) $(shell find tests/cases -type f | sort) \
                   $(wildcard constraints/$(1).*.sdc signoff/$(1).*)
signoff_pending  = $(shell grep -h '^$(1):' signoff/pending | sha256sum | cut -c1-16)
TILE_SIGNED      = $(TILE_NETLIST) $(TILE_FINAL).def $(TILE_GDS)
TOP_SIGNED       = $(TOP_NETLIST) $(TOP_FINAL).def $(TOP_GDS) $(TILE_VIEWS) $(TILE_GDS) \
                   build/signoff/$(TILE_DESIGN)/report.json

# $(call signoff_level,CONFIG,NAME,BUILD FILES): a whole run, judged by its last line
define signoff_level
$(SIGNOFF_STAMPS)/$(2).hash: FORCE $(3)
	$$(call hash_inputs,$$(call signoff_sources,$(2)) $(3),$(signoff_args) $$(call signoff_pending,$(2)))

build/signoff/$(2)/report.json: $(SIGNOFF_STAMPS)/$(2).hash
	signoff run $(1) $(signoff_args) 2>&1 | tee build/signoff/$(2).log || true

signoff-$(2): build/signoff/$(2)/report.json
	@tail -1 build/signoff/$(2).log | grep '^SIGNOFF PASS' || \
	    { echo "$(2): $$$$(tail -1 build/signoff/$(2).log)"; exit 1; }
.PHONY: signoff-$(2)
endef

$(eval $(call signoff_level,$(TILE_CONFIG),$(TILE_DESIGN),$(TILE_SIGNED)))
$(eval $(call signoff_level,$(TOP_CONFIG),$(TOP_DESIGN),$(TOP_SIGNED)))

signoff-tile: signoff-$(TILE_DESIGN)
signoff-top: signoff-$(TOP_DESIGN)

signoff:
	@failed=""; for target in tile-final top-gds signoff-tile signoff-top checks $(ECO_SIGNOFF_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level says SIGNOFF PASS and every own check passes"

.PHONY: signoff signoff-tile signoff-top

# -----------------------------------------------------------------------------
# Shared targets
# -----------------------------------------------------------------------------
.PHONY: synth floorplan place check early equiv bench model-test checks-test ci

synth: tile-synth
floorplan: tile-floorplan
place: tile-place
check: tile-check
early: tile-early
equiv: tile-equiv

model-test:
	$(PYTHON) -m pytest -q model

# Own checks on small cases, each with planted faults that must fail
checks-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# The top's testbench also tests the tiles where they stand, so coverage and
# mutants run once, on the top's configuration.
bench:
	signoff run signoff/esker_trf.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/esker_trf.ci
	signoff run $(TILE_CONFIG) -j 8 --only lock,design,bench --out build/signoff/refit_tile.ci

# Stages one after the other, so that the first failure ends the run.
ci:
	@passed=0; for target in $(CI_TARGETS); do \
	    $(MAKE) --no-print-directory TILE_VIEW_SOURCE=scan_stitch $$target || { echo "ci: $$passed passed, 1 failed ($$target)"; exit 1; }; \
	    passed=$$((passed + 1)); \
	done; echo "ci: $$passed passed, 0 failed"
