# =============================================================================
# handoff.mk : hand-off views of the tile and the top
# =============================================================================

HANDOFF_DIR      := build/handoff
HANDOFF_CORNERS  := slow:SS typical:TT fast:FF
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
# Manifest
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && { \
	    printf 'file\tbytes\tsha256\n'; \
	    for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	        printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	    done; } > manifest.tsv.new && mv manifest.tsv.new manifest.tsv
	@echo "$(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), listed in $@"

handoff: $(HANDOFF_DIR)/manifest.tsv

handoff-clean:
	rm -rf $(HANDOFF_DIR)
