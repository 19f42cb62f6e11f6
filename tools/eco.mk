# =============================================================================
# eco.mk : tool command of the metal-only ECO stage
# =============================================================================
# Kept apart from tools.mk, which every stage of the frozen flow hashes, so
# that the ECO stage leaves the frozen design's stamps as they are.

# Map of an ECO's changed logic onto the spare cells' masters, which
# flow/eco/change_list.py calls with the patch in the environment
ECO_REMAP = $(SYNTH_TOOL) tools/eco_remap.tcl

# The timing stop prints its failing paths, which run longer than the tail
# that run_layout shows, so the log is shown from the stop's first line.
define run_eco_final
LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -exit $(1) \
    > $(2).log 2>&1 || { sed -n '/^timing stop/,$$p' $(2).log | grep -q . \
        && sed -n '/^timing stop/,$$p' $(2).log || tail -30 $(2).log; exit 1; }
endef
