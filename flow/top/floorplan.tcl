# =============================================================================
# floorplan.tcl : top outline, tile and SRAM placement, rows
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

read_top_views
read_verilog $netlist
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl
check_top_constraints $report_dir/floorplan_check_setup.rpt

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# -----------------------------------------------------------------------------
# Grid and block sizes
# -----------------------------------------------------------------------------
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap_x {value} { return [expr {round($value / $::site_width) * $::site_width}] }
proc snap_y {value} { return [expr {round($value / $::row_height) * $::row_height}] }

proc master_size {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no LEF defines $name"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size $tile_master]  tile_width  tile_height
lassign [master_size $bank_master]  bank_width  bank_height
lassign [master_size $table_master] table_width table_height

# -----------------------------------------------------------------------------
# Memory pin segment of the tile
# -----------------------------------------------------------------------------
# The bank_* and mtab_* pins form one segment of the tile's pin edge. The
# mirror about the x axis keeps its x span, so it is the same in both rows.
set segment_low  $tile_width
set segment_high 0.0
foreach term [[$db findMaster $tile_master] getMTerms] {
    if {![regexp {^(bank|mtab)_} [$term getName]]} continue
    set box [$term getBBox]
    set segment_low  [expr {min($segment_low,  [microns [$box xMin]])}]
    set segment_high [expr {max($segment_high, [microns [$box xMax]])}]
}
if {$segment_high <= $segment_low} {
    error "$tile_master has no bank_* or mtab_* pins"
}
set segment_middle [expr {($segment_low + $segment_high) / 2}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Two rows of tiles face a spine that holds the SRAMs, the feeders and the
# result bus. The head column on the west edge holds the stream input, the
# register block, the clock divider and the reset synchronizers. A margin
# without rows runs round the core for the wires along the die edge.
set edge_x        [snap_x $edge_margin]
set edge_y        [snap_y $edge_margin]
set head_width    [snap_x $head_width]
set channel_width [snap_x $channel_width]
set spine_height  [snap_y $spine_height]
set memory_gap    [snap_x $memory_gap]
set column_pitch  [expr {$tile_width + $channel_width}]

# The SRAM gap is centred under the memory segment, but moves west as far
# as the segment allows to keep the lower tile's SRAMs within its column.
# Should they still pass the tile's east edge, the last column needs a
# margin on the east edge.
set memory_width [expr {max($bank_width, $table_width)}]
set gap_middle   [expr {min($segment_middle, $tile_width - $macro_halo - $memory_width - $memory_gap / 2)}]
set gap_middle   [expr {max($gap_middle, $segment_low + $memory_gap / 2)}]
set memory_reach [expr {$gap_middle + $memory_gap / 2 + $memory_width + $macro_halo}]
set east_margin  [snap_x [expr {max(0.0, $memory_reach - $tile_width)}]]

set core_width  [snap_x [expr {$head_width + $tile_columns * $tile_width \
                                   + ($tile_columns - 1) * $channel_width + $east_margin \
                                   + $track_allowance}]]
set core_height [snap_y [expr {2 * $tile_height + $spine_height}]]
set die_width   [expr {$core_width + 2 * $edge_x}]
set die_height  [expr {$core_height + 2 * $edge_y}]
set spine_bottom [expr {$edge_y + [snap_y $tile_height]}]
set spine_top    [expr {$spine_bottom + $spine_height}]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_x $edge_y [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]]
source flow/common/tracks.tcl
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $min_layer-$max_layer

puts [format "outline %.3f x %.3f um, spine %.3f to %.3f um, east margin %.3f um" \
          $die_width $die_height $spine_bottom $spine_top $east_margin]
puts [format "memory segment %.3f to %.3f um of the tile edge, gap %.3f um wide at %.3f um" \
          $segment_low $segment_high $memory_gap $gap_middle]

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# Tiles take their places in dispatch order along each row of the spine:
# tiles 0 to 3 from west to east in the upper row (R0), tiles 4 to 7 in the
# lower row (MX), so that every tile's pin edge faces the spine and column c
# holds tiles c and c+4, whose results the collector merges per column.
proc tile_column {index} { return [expr {$index % $::tile_columns}] }
proc tile_is_upper {index} { return [expr {$index < $::tile_columns}] }

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
        error "tile instance [$inst getName] is not named u_tile_<n>"
    }
    set x [snap_x [expr {$edge_x + $head_width + [tile_column $index] * $column_pitch}]]
    # The placer moves each block by less than a track pitch, so that its
    # pins lie on the top's routing tracks, and the SRAMs follow the tile's
    # place as placed.
    if {[tile_is_upper $index]} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $edge_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
    set tile_x($index) [microns [[$inst getBBox] xMin]]
}
if {[array size tile_x] != $tile_count} {
    error "[array size tile_x] tiles found, $tile_count expected"
}

# -----------------------------------------------------------------------------
# Stub banks and material tables
# -----------------------------------------------------------------------------
# Each tile's two SRAMs stand in the spine under its memory segment, on both
# sides of a gap under it: the upper tile's pair west of the gap (MY),
# the lower tile's pair east of it (R0), so that both pin edges face the gap.
# A bank keeps a strip clear towards its tile for the wires that cross it, and
# its material table stands on the side away from the tile. The gap keeps
# rows long enough for taps, where the hold buffers of the SRAM inputs go.
proc find_memory {master wrapper index} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])${wrapper}_${index}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master inside ${wrapper}_$index, one expected"
    }
    return [lindex $found 0]
}

for {set index 0} {$index < $tile_count} {incr index} {
    set bank     [find_memory $bank_master u_bank $index]
    set table    [find_memory $table_master u_mtab $index]
    set gap_west [expr {$tile_x($index) + $gap_middle - $memory_gap / 2}]
    set gap_east [expr {$tile_x($index) + $gap_middle + $memory_gap / 2}]
    if {[tile_is_upper $index]} {
        set orient  MY
        set bank_x  [snap_x [expr {$gap_west - $bank_width}]]
        set table_x [snap_x [expr {$gap_west - $table_width}]]
        set bank_y  [snap_y [expr {$spine_top - $macro_clearance - $bank_height}]]
        set table_y [snap_y [expr {$bank_y - $macro_stack_gap - $table_height}]]
    } else {
        set orient  R0
        set bank_x  [snap_x $gap_east]
        set table_x $bank_x
        set bank_y  [snap_y [expr {$spine_bottom + $macro_clearance}]]
        set table_y [snap_y [expr {$bank_y + $bank_height + $macro_stack_gap}]]
    }
    place_macro -macro_name [$bank getName]  -location [list $bank_x $bank_y]   -orientation $orient
    place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation $orient
    $bank  setPlacementStatus FIRM
    $table setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
# Short row pieces beside the blocks would get no tap, so they are removed:
# the plain channels between tiles lose their rows and carry wires only.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

check_macros

run_hook floorplan

stage_close floorplan
