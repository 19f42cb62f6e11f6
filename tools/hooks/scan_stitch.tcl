# =============================================================================
# scan_stitch.tcl : laypnr breakdown of the placed late paths
# =============================================================================

# By register: where the time of the worst late path goes (logic, wire, skew).
report_failing_paths -format tsv -max_count 300 -file $::report_dir/failing_paths.tsv
