# =============================================================================
# handoff.mk : hand-off views of the tile and the top
# =============================================================================

HANDOFF_DIR      := build/handoff
HANDOFF_CORNERS  := slow:SS typical:TT fast:FF
HANDOFF_MODES    := func shift
TILE_SIGNOFF_DIR ?= build/signoff/$(TILE_DESIGN)
TOP_SIGNOFF_DIR  ?= build/signoff/$(TOP_DESIGN)

HANDOFF_VIEWS :=

.PHONY: handoff handoff-clean

# The placed tile's views serve CI only and are never handed off.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(TILE_VIEW_SOURCE),finish)
$(error the hand-off takes the tile's LEF and Liberty from the routed tile, not from $(TILE_VIEW_SOURCE))
endif
endif

# $(call handoff_view,SOURCE,LEVEL/NAME)
define handoff_view
$(HANDOFF_DIR)/$(strip $(2)): $(strip $(1))
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_VIEWS += $(HANDOFF_DIR)/$(strip $(2))
endef

corner_name  = $(word 1,$(subst :, ,$(1)))
signoff_name = $(word 2,$(subst :, ,$(1)))

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The whole sign-off run of each level extracts its corners from the final
# DEF. Nothing here can write them, so a file that is missing or older than
# the DEF stops the hand-off.
$(TILE_SIGNOFF_DIR)/parasitics/%.spef: $(TILE_FINAL).def
	@echo "$@ is missing or older than $<: run the whole sign-off of $(TILE_DESIGN) first"; exit 1

$(TOP_SIGNOFF_DIR)/parasitics/%.spef: $(TOP_FINAL).def
	@echo "$@ is missing or older than $<: run the whole sign-off of $(TOP_DESIGN) first"; exit 1

# -----------------------------------------------------------------------------
# Refit tile
# -----------------------------------------------------------------------------
$(eval $(call handoff_view,$(TILE_GDS),$(TILE_DESIGN)/$(TILE_DESIGN).gds))
$(eval $(call handoff_view,$(TILE_BUILD)/$(TILE_DESIGN).lef,$(TILE_DESIGN)/$(TILE_DESIGN).lef))
$(eval $(call handoff_view,$(TILE_FINAL).v,$(TILE_DESIGN)/$(TILE_DESIGN).v))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view, \
    $(TILE_BUILD)/$(TILE_DESIGN).$(call corner_name,$(corner)).lib, \
    $(TILE_DESIGN)/$(TILE_DESIGN).$(call corner_name,$(corner)).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view, \
    $(TILE_SIGNOFF_DIR)/parasitics/$(call signoff_name,$(corner)).spef, \
    $(TILE_DESIGN)/$(TILE_DESIGN).$(call corner_name,$(corner)).spef)))

$(eval $(call handoff_view,$(TILE_FUNC_SDC),$(TILE_DESIGN)/$(notdir $(TILE_FUNC_SDC))))
$(eval $(call handoff_view,$(TILE_SHIFT_SDC),$(TILE_DESIGN)/$(notdir $(TILE_SHIFT_SDC))))

$(eval $(call handoff_view,pins/$(TILE_DESIGN).pins,$(TILE_DESIGN)/$(TILE_DESIGN).pins))
$(eval $(call handoff_view,flow/tile/slice_place.tcl,$(TILE_DESIGN)/slice_place.tcl))
$(eval $(call handoff_view,flow/slice_place.py,$(TILE_DESIGN)/slice_place.py))
$(eval $(call handoff_view,$(TILE_REGISTER_ALIASES),$(TILE_DESIGN)/$(notdir $(TILE_REGISTER_ALIASES))))

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------
$(eval $(call handoff_view,$(TOP_GDS),$(TOP_DESIGN)/$(TOP_DESIGN).gds))
$(eval $(call handoff_view,$(TOP_FINAL).v,$(TOP_DESIGN)/$(TOP_DESIGN).v))
$(eval $(call handoff_view,$(TOP_BUILD)/$(TOP_DESIGN).lef,$(TOP_DESIGN)/$(TOP_DESIGN).lef))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view, \
    $(TOP_BUILD)/$(TOP_DESIGN).$(call corner_name,$(corner)).lib, \
    $(TOP_DESIGN)/$(TOP_DESIGN).$(call corner_name,$(corner)).lib)))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view, \
    $(TOP_SIGNOFF_DIR)/parasitics/$(call signoff_name,$(corner)).spef, \
    $(TOP_DESIGN)/$(TOP_DESIGN).$(call corner_name,$(corner)).spef)))

$(eval $(call handoff_view,$(TOP_FUNC_SDC),$(TOP_DESIGN)/$(notdir $(TOP_FUNC_SDC))))
$(eval $(call handoff_view,$(TOP_SHIFT_SDC),$(TOP_DESIGN)/$(notdir $(TOP_SHIFT_SDC))))

$(eval $(call handoff_view,pins/$(TOP_DESIGN).pins,$(TOP_DESIGN)/$(TOP_DESIGN).pins))

# -----------------------------------------------------------------------------
# Constraints for chip integration
# -----------------------------------------------------------------------------
# The project's constraints place the port budgets with at_mean_arrival from
# the sign-off installation, which chip integration does not have. For each
# level, mode and corner the timer therefore writes the constraints from the
# routed design with the budgets resolved to plain delays. Read back on the
# hand-off netlist and parasitics, they must give every port the worst setup
# and hold slack of the project's constraints within 1 ps.
HANDOFF_SDC_DIR   := build/handoff_sdc
HANDOFF_TOLERANCE := 1.0
HANDOFF_CHECKS    :=

handoff_cell_libs_slow    = $(SLOW_LIBS)
handoff_cell_libs_typical = $(TYPICAL_LIBS)
handoff_cell_libs_fast    = $(FAST_LIBS)

handoff_db_$(TILE_DESIGN)   = $(TILE_FINAL).odb
handoff_db_$(TOP_DESIGN)    = $(TOP_FINAL).odb
handoff_lefs_$(TILE_DESIGN) = $(TECH_LEF) $(CELL_LEFS)
handoff_lefs_$(TOP_DESIGN)  = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
                              $(HANDOFF_DIR)/$(TILE_DESIGN)/$(TILE_DESIGN).lef
handoff_blocks_$(TILE_DESIGN) =
handoff_blocks_$(TOP_DESIGN)  = $(TOP_MACRO_LIBS) $(HANDOFF_DIR)/$(TILE_DESIGN)/$(TILE_DESIGN).$(1).lib

# $(call handoff_session,LEVEL,CORNER): the views and parasitics of a session
handoff_session = HANDOFF_TOP=$(1) HANDOFF_LEFS="$(handoff_lefs_$(1))" \
    HANDOFF_LIBS="$(handoff_cell_libs_$(2)) $(call handoff_blocks_$(1),$(2))" \
    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(2).spef HANDOFF_ACCEPTED="$(HANDOFF_ACCEPTED)"

# $(call handoff_constraints,LEVEL,MODE,CORNER,SIGNOFF CORNER)
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(handoff_db_$(1)) \
        $(HANDOFF_DIR)/$(1)/$(1).$(3).spef $(handoff_lefs_$(1)) $(call handoff_blocks_$(1),$(3)) \
        flow/handoff/write_sdc.tcl flow/handoff/session.tcl
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1).$(2).$(3)
	$(call handoff_session,$(1),$(3)) HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	    HANDOFF_TITLE="$(1), $(2) mode, $(3) corner ($(4)), written from the routed design" \
	    $$(call run_handoff_session,flow/handoff/write_sdc.tcl,$(HANDOFF_SDC_DIR)/$(1).$(2).$(3)/write.log)

HANDOFF_VIEWS += $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc

$(HANDOFF_SDC_DIR)/$(1).$(2).$(3)/project.tsv: constraints/$(1).$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
        $(HANDOFF_DIR)/$(1)/$(1).$(3).spef $(handoff_lefs_$(1)) $(call handoff_blocks_$(1),$(3)) \
        flow/handoff/port_slack.tcl flow/handoff/session.tcl
	@mkdir -p $$(@D)
	$(call handoff_session,$(1),$(3)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SDC=$$< \
	    HANDOFF_CONSTRAINTS=project HANDOFF_OUT=$$@ \
	    $$(call run_handoff_session,flow/handoff/port_slack.tcl,$$(@D)/project.log)

$(HANDOFF_SDC_DIR)/$(1).$(2).$(3)/handoff.tsv: $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
        $(HANDOFF_DIR)/$(1)/$(1).$(3).spef $(handoff_lefs_$(1)) $(call handoff_blocks_$(1),$(3)) \
        flow/handoff/port_slack.tcl flow/handoff/session.tcl
	@mkdir -p $$(@D)
	$(call handoff_session,$(1),$(3)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SDC=$$< \
	    HANDOFF_CONSTRAINTS=written HANDOFF_OUT=$$@ \
	    $$(call run_handoff_session,flow/handoff/port_slack.tcl,$$(@D)/handoff.log)

$(HANDOFF_SDC_DIR)/$(1).$(2).$(3)/compare.rpt: $(HANDOFF_SDC_DIR)/$(1).$(2).$(3)/project.tsv \
        $(HANDOFF_SDC_DIR)/$(1).$(2).$(3)/handoff.tsv flow/handoff/compare_port_slack.py
	$(PYTHON) flow/handoff/compare_port_slack.py --project $$(@D)/project.tsv --handoff $$(@D)/handoff.tsv \
	    --tolerance $(HANDOFF_TOLERANCE) --name $(1).$(2).$(3) > $$@.new; \
	    status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@

HANDOFF_CHECKS += $(HANDOFF_SDC_DIR)/$(1).$(2).$(3)/compare.rpt
endef

$(foreach level,$(TILE_DESIGN) $(TOP_DESIGN),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_constraints,$(level),$(mode),$(call corner_name,$(corner)),$(call signoff_name,$(corner)))))))

# One budget of a written file, moved by 2 ps, must fail the comparison, so
# that every run shows the comparison telling that much apart.
CHANGED_CASE   := $(TILE_DESIGN).func.slow
CHANGED_DIR    := $(HANDOFF_SDC_DIR)/changed_budget
CHANGED_REPORT := $(CHANGED_DIR)/compare.rpt

$(CHANGED_REPORT): $(HANDOFF_DIR)/$(TILE_DESIGN)/$(CHANGED_CASE).sdc $(HANDOFF_SDC_DIR)/$(CHANGED_CASE)/project.tsv \
        flow/handoff/port_slack.tcl flow/handoff/compare_port_slack.py
	@rm -rf $(@D) && mkdir -p $(@D)
	awk '!changed && /^set_output_delay .* -max / { $$2 = sprintf("%.6f", $$2 + 2); changed = 1; \
	    port = $$NF; sub(/^\{/, "", port); sub(/\}\]$$/, "", port); print port > "$(@D)/port" } { print }' \
	    $< > $(@D)/changed.sdc
	@test -s $(@D)/port || { echo "$< has no output delay to change"; exit 1; }
	$(call handoff_session,$(TILE_DESIGN),slow) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TILE_DESIGN)/$(TILE_DESIGN).v \
	    HANDOFF_SDC=$(@D)/changed.sdc HANDOFF_CONSTRAINTS=written HANDOFF_OUT=$(@D)/handoff.tsv \
	    $(call run_handoff_session,flow/handoff/port_slack.tcl,$(@D)/handoff.log)
	$(PYTHON) flow/handoff/compare_port_slack.py --project $(HANDOFF_SDC_DIR)/$(CHANGED_CASE)/project.tsv \
	    --handoff $(@D)/handoff.tsv --tolerance $(HANDOFF_TOLERANCE) --name changed_budget > $@.new; \
	    status=$$?; cat $@.new; \
	    if [ $$status -ne 1 ] || ! grep -qF ', 1 over ' $@.new || ! grep -qF "  $$(cat $(@D)/port) setup:" $@.new; then \
	        echo "the comparison did not fail on the budget of $$(cat $(@D)/port) moved by 2 ps"; exit 1; fi
	mv $@.new $@

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
# The manifest is written only when every written constraint file has
# passed its comparison and the changed budget has failed its own.
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(CHANGED_REPORT)
	cd $(HANDOFF_DIR) && { \
	    printf 'file\tbytes\tsha256\n'; \
	    for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	        printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	    done; } > manifest.tsv.new && mv manifest.tsv.new manifest.tsv
	@echo "$(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), listed in $@"

handoff: $(HANDOFF_DIR)/manifest.tsv
	@grep -h -E ' (PASS|FAIL)$$' $(HANDOFF_CHECKS)
	@echo "failing as it must: $$(grep -h -E ' FAIL$$' $(CHANGED_REPORT))"

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SDC_DIR)
