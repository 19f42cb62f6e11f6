# =============================================================================
# pins.tcl : refit tile pin order on the spine edge
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open floorplan

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
# Segments of the south edge from the team's pin order, west to east
set segments {}
set handle [open pins/$design.pins]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^\s} $line]} {
        lset segments end [concat [lindex $segments end] $line]
    } else {
        lappend segments $line
    }
}
close $handle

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

set placed {}
foreach segment $segments {
    set patterns [lassign $segment start end layer_name]
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_in_order $pattern]
    }
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridX]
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
        place_pin -pin_name $name -layer $layer_name -location [list $x 0] -force_to_die_boundary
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
