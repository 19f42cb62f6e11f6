# =============================================================================
# tile_synth.tcl : gatesyn script for refit_tile
# =============================================================================
# Called from the Makefile with the settings in the environment.

set design  $::env(TILE_DESIGN)
set out_dir $::env(TILE_SYNTH_DIR)

set_thread_count $::env(TOOL_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first: it sets the time unit and gives the registers and clock
# buffers their threshold.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Bits of unpacked arrays are counted over the whole array as Yosys with
# slang does (cov[149] for cov[0][5] of nine 18-bit words).
read_rtl -top $design -arrays bits {*}$::env(TILE_RTL_FILES)

# Registers keep their polarity and take the names of a flat Yosys read of
# the RTL, which the sign-off RTL comparison pairs by.
set_register_policy -like $::env(TILE_REGISTER_LIST) keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(TILE_SDC)

synthesize -effort $::env(TILE_SYNTH_EFFORT) -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results                  > $out_dir/synth_results.rpt
report_cell_usage -flat         > $out_dir/synth_cells.rpt
report_estimate -path_count 4   > $out_dir/synth_estimate.rpt
report_checks -path_count 20    > $out_dir/synth_paths.rpt
write_register_record -flat $out_dir/$design.registers.tsv
write_netlist -flat $out_dir/$design.v
