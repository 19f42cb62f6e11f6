# =============================================================================
# eco_remap.tcl : gatesyn map of an ECO patch onto spare cells
# =============================================================================
# Called by flow/eco/change_list.py with the patch and the spare masters in
# the environment.

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# Only the masters of the free spares
set_dont_use *
unset_dont_use $::env(ECO_SPARE_CELLS)

read_rtl -top eco_patch $::env(ECO_PATCH_RTL)
synthesize -goal area
write_netlist -flat -noattr $::env(ECO_PATCH_NETLIST)
