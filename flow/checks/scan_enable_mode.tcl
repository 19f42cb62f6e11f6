# =============================================================================
# scan_enable_mode.tcl : scan enable timed as an input on the test clock
# =============================================================================

# The shift constraints give the test clock and the input delays of scan_en
# at the port budget. With its case value taken off, scan_en is timed from
# the port to the scan flops and to the clock gates' test enables, for the
# change into capture and back into shift alike.
if {![info exists ::env(CAPTURE_SHIFT_SDC)] || ![file readable $::env(CAPTURE_SHIFT_SDC)]} {
    error "CAPTURE_SHIFT_SDC must name the shift mode constraints"
}
read_sdc $::env(CAPTURE_SHIFT_SDC)

unset_case_analysis [get_ports scan_en]
