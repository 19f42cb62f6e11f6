# =============================================================================
# pins.tcl : refit tile pin order on the spine edge
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open floorplan

# -----------------------------------------------------------------------------
# Pin order, west to east
# -----------------------------------------------------------------------------
# Every signal pin faces the spine on the south edge. Each segment is a share
# of the edge and holds its ports in the order given, buses from bit 0 up.
# Configuration and table loads come first, then the input beats, the clock
# at the middle, the results, and the memory ports over the east third,
# where the top places this tile's stub bank and material table. The scan
# ports sit at both ends of the edge, two chains at each.
set segments {
    0.010 0.030 {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
    0.035 0.485 {cfg_bs_x[*] cfg_bs_y[*] cfg_bl_var[*] cfg_init_cov[*]
                 tload_valid tload_write tload_addr[*] tload_wdata[*] tload_rdata[*]
                 trk_valid trk_last trk_data[*] trk_ready}
    0.490 0.510 {rst_n scan_en clk test_mode}
    0.520 0.655 {res_valid res_data[*]}
    0.665 0.965 {bank_ce bank_we bank_addr[*] bank_wdata[*] bank_rdata[*]
                 mtab_ce mtab_we mtab_addr[*] mtab_wdata[*] mtab_rdata[*]}
    0.970 0.990 {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
}

# Ports of one pattern, buses in bit order
proc ports_in_order {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend found [list $bit $name]
    }
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# -----------------------------------------------------------------------------
# Placement on the pin layer's tracks
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

set layer  [[ord::get_db_tech] findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridX]

set placed {}
foreach {start end patterns} $segments {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_in_order $pattern]
    }
    set low    [expr {$start * $die_width * $dbu}]
    set high   [expr {$end * $die_width * $dbu}]
    set usable {}
    foreach x $tracks {
        if {$x >= $low && $x <= $high} {
            lappend usable $x
        }
    }
    set count  [llength $names]
    set step   [expr {$count > 1 ? ([llength $usable] - 1) / ($count - 1) : 0}]
    if {$count > 1 && $step < $pin_min_tracks} {
        error "$count pins do not fit between [expr {$start * 100}]% and [expr {$end * 100}]% of the edge"
    }
    set index [expr {$count > 1 ? 0 : [llength $usable] / 2}]
    foreach name $names {
        if {$name in $placed} {
            error "$name is in two segments"
        }
        set x [expr {double([lindex $usable $index]) / $dbu}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
        lappend placed $name
        incr index $step
    }
}

set unplaced {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        lappend unplaced [get_full_name $port]
    }
}
if {[llength $unplaced]} {
    error "ports without a segment: $unplaced"
}
puts "placed [llength $placed] pins on the $pin_edge edge"

run_hook pins

stage_close pins
