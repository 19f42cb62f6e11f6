# =============================================================================
# capture_mode.tcl : scan capture constraints for flat timing
# =============================================================================

# Capture runs at the shift clock with test_mode high, so the control domain
# stays on clk through the divider bypass, as in shift.
if {![info exists ::env(CAPTURE_SHIFT_SDC)] || ![file readable $::env(CAPTURE_SHIFT_SDC)]} {
    error "CAPTURE_SHIFT_SDC must name the shift mode constraints"
}
read_sdc $::env(CAPTURE_SHIFT_SDC)

# Scan enable released: the flops take their functional inputs and the clock
# gates their functional enables, while test_mode keeps its shift value.
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
