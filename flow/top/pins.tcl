# =============================================================================
# pins.tcl : top-level pin placement by interface
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# -----------------------------------------------------------------------------
# Regions from the placed tiles
# -----------------------------------------------------------------------------
# The spine is the band between the two tile rows, the head column lies west
# of the first tile column, and the channel mouths are the gaps between the
# tiles of the lower row.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set lower_tiles {}
set upper_tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        lappend lower_tiles [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } else {
        lappend upper_tiles [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
    }
}
set lower_tiles  [lsort -real -index 0 $lower_tiles]
set spine_bottom [lindex $lower_tiles 0 2]
set spine_top    [lindex [lsort -real -index 2 $upper_tiles] 0 2]
set head_east    [lindex $lower_tiles 0 0]

# Pins keep clear of the tile corners, so that wires can turn into the spine
# and the channels.
proc span {low high} {
    return [format "%.3f-%.3f" [expr {$low + $::pin_clearance}] [expr {$high - $::pin_clearance}]]
}
set spine_region [span $spine_bottom $spine_top]
set head_region  [span 0 $head_east]

set channel_regions {}
for {set column 0} {$column < [llength $lower_tiles] - 1} {incr column} {
    set west [lindex $lower_tiles $column 1]
    set east [lindex $lower_tiles [expr {$column + 1}] 0]
    lappend channel_regions [span $west $east]
}

puts "spine $spine_region, head column $head_region, channels $channel_regions"

# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------
set_io_pin_constraint -region left:$spine_region \
    -pin_names [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}]
set_io_pin_constraint -region right:$spine_region \
    -pin_names [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# -----------------------------------------------------------------------------
# Clock, resets and AXI4-Lite
# -----------------------------------------------------------------------------
set_io_pin_constraint -region bottom:$head_region \
    -pin_names [get_ports {clk rst_n ctrl_rst_n ctrl_clk_o s_axil_*}]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The scan ports share the south edge of the head column with the AXI4-Lite
# ports and take the channel mouths east of it. Each tile chain's ports go to
# the mouth nearest its pins on the tile edge, so that the ports' budgets in
# the functional mode cover a short wire. The top's own chains take one mouth
# each from west to east, and the scan controls stay in the head column.
set scan_regions [concat [list $head_region] $channel_regions]
proc region_middle {region} {
    lassign [split $region -] low high
    return [expr {($low + $high) / 2}]
}
proc nearest_region {x} {
    set best ""
    foreach region $::scan_regions {
        set distance [expr {abs([region_middle $region] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $region
            set best_distance $distance
        }
    }
    return $best
}

foreach region $scan_regions {
    set scan_ports($region) {}
}
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set inst [$block findInst "u_tile_$tile"]
    for {set bit 0} {$bit < $tile_chains} {incr bit} {
        set box [[$inst findITerm "scan_in\[$bit\]"] getBBox]
        set region [nearest_region [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
        set chain [expr {$tile * $tile_chains + $bit}]
        lappend scan_ports($region) "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set region [lindex $scan_regions [expr {$chain % [llength $scan_regions]}]]
    set port [expr {$scan_first_chain + $chain}]
    lappend scan_ports($region) "scan_in\[$port\]" "scan_out\[$port\]"
}
lappend scan_ports($head_region) $scan_enable test_mode

foreach region $scan_regions {
    set_io_pin_constraint -region bottom:$region -pin_names [get_ports $scan_ports($region)]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -min_distance $pin_min_tracks -min_distance_in_tracks

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

run_hook pins

stage_close pins
