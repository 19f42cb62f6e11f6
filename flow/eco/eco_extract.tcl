# =============================================================================
# eco_extract.tcl : sign-off extraction of a routed ECO
# =============================================================================

source flow/common/setup.tcl

set level $::env(ECO_LEVEL)
if {$level eq "top"} {
    source flow/top/setup.tcl
    source flow/top/settings.tcl
    read_top_views slow
} else {
    source flow/tile/settings.tcl
    read_libraries slow
}
read_db $build_dir/eco_route.odb

set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS)]
if {$level eq "top"} {
    lappend lefs {*}$::env(TOP_BLOCK_LEFS)
}
read_signoff_parasitics eco $lefs
