# =============================================================================
# hold_shift.tcl : refit tile hold repair in scan shift
# =============================================================================

set hold_mode shift
source flow/tile/hold.tcl
