# =============================================================================
# hold_missed.tcl : laypnr hold repair of the ends that miss
# =============================================================================

repair_timing -hold -hold_missed_only
