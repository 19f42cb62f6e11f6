# =============================================================================
# top_synth.tcl : gatesyn script for esker_trf, tiles as black boxes
# =============================================================================
# Called from flow/top/top.mk with the settings in the environment.

set out_dir $::env(TOP_SYNTH_DIR)

set_thread_count $::env(TOOL_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells come before the SRAM views, because the first Liberty file
# sets the time unit and the SRAM views are in ns.
foreach lib [concat $::env(SLOW_LIBS) $::env(TOP_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
    read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The tile is hardened apart and stays an instance of its own.
read_rtl -top esker_trf -blackbox refit_tile {*}$::env(TOP_RTL_FILES)

# Registers keep their source names and polarity, so that the scan swap and
# the sign-off RTL comparison can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(TOP_SDC)

synthesize -effort medium -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results                  > $out_dir/synth_results.rpt
report_cell_usage -flat         > $out_dir/synth_cells.rpt
report_estimate -path_count 4   > $out_dir/synth_estimate.rpt
report_checks -path_count 20    > $out_dir/synth_paths.rpt
write_register_record -flat $out_dir/esker_trf.registers.tsv
write_netlist -flat $out_dir/esker_trf.v
