# =============================================================================
# floorplan.tcl : refit tile outline, rows and tracks
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_file
check_constraints

# -----------------------------------------------------------------------------
# Cell area after the scan swap
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} {
        set master [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"]
        incr flop_count
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
# The core holds the scan-mapped cells and the taps at the target utilization.
# Taps stand at both row ends and about every twice their distance in between.
set tap        [$db findMaster $tap_cell]
set row_height [expr {double([$tap getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        set site_width [expr {double([$site getWidth]) / $dbu}]
    }
}
set tap_area   [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

set core_area  [expr {$cell_area / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {sqrt($core_area * $core_aspect)}]
    set width  [expr {$height / $core_aspect}]
    set rows   [expr {2 * int(round($height / $row_height / 2))}]
    set taps   [expr {$rows * (2 + $width / (2.0 * $tap_distance))}]
    set core_area [expr {($cell_area + $taps * $tap_area) / $core_utilization}]
}
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]

set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "cells %.1f um2 (%d scan flops), core %.3f x %.3f um, %d rows of %d sites" \
          $cell_area $flop_count $core_width $core_height $rows $sites]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

source flow/common/tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

run_hook floorplan

stage_close floorplan
