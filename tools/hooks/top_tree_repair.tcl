# =============================================================================
# top_tree_repair.tcl : laypnr slew and load repair behind the top's tree
# =============================================================================

# Ports held by case analysis are taken too
repair_design -case_ports -slew_margin 10
