# =============================================================================
# hold_shift.tcl : top hold repair in scan shift
# =============================================================================

set hold_mode shift
source flow/top/hold.tcl
