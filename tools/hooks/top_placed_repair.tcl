# =============================================================================
# top_placed_repair.tcl : laypnr slew and load repair of the placed top
# =============================================================================

# Ports held by case analysis are taken too
repair_design -case_ports
