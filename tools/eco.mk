# =============================================================================
# eco.mk : tool command of the metal-only ECO stage
# =============================================================================
# Kept apart from tools.mk, which every stage of the frozen flow hashes, so
# that the ECO stage leaves the frozen design's stamps as they are.

# Map of an ECO's changed logic onto the spare cells' masters, which
# flow/eco/change_list.py calls with the patch in the environment
ECO_REMAP = $(SYNTH_TOOL) tools/eco_remap.tcl
