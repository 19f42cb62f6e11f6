# =============================================================================
# hold_repair.tcl : laypnr hold repair of the hold stages
# =============================================================================

# Only the ends under the margin are repaired, and none is padded beyond it.
repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
