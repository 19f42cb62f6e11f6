# =============================================================================
# global_place.tcl : global placement of the top's own cells
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open scan_swap

# The tiles and SRAMs are fixed. The top's cells have the head column and
# the spine to themselves, so the density target only keeps each unit
# compact near its pins.
global_placement -timing_driven -density $place_density

run_hook global_place

stage_close global_place
