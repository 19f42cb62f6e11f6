# =============================================================================
# pins.tcl : top-level pin placement from the pin order
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
set groups {}
set handle [open pins/$design.pins]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^\s} $line]} {
        lset groups end [concat [lindex $groups end] $line]
    } else {
        lappend groups $line
    }
}
close $handle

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
set regions(spine) [span $spine_bottom $spine_top]
set regions(head)  [span 0 $head_east]

set mouths [list mouth:0]
set regions(mouth:0) $regions(head)
for {set column 0} {$column < [llength $lower_tiles] - 1} {incr column} {
    set west [lindex $lower_tiles $column 1]
    set east [lindex $lower_tiles [expr {$column + 1}] 0]
    lappend mouths mouth:[expr {$column + 1}]
    set regions([lindex $mouths end]) [span $west $east]
}

foreach name [lsort [array names regions]] {
    puts "region $name $regions($name)"
}

# -----------------------------------------------------------------------------
# Port lists
# -----------------------------------------------------------------------------
# A range name[low:high] gives its bits one by one. Other patterns go to the
# port query as they stand.
proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pattern -> base low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                if {[$::block findBTerm "$base\[$bit\]"] eq "NULL"} {
                    error "no port $base\[$bit\] in the range $pattern"
                }
                lappend names "$base\[$bit\]"
            }
        } else {
            set found [get_ports -quiet $pattern]
            if {![llength $found]} {
                error "no port matches $pattern"
            }
            foreach port $found {
                lappend names [get_full_name $port]
            }
        }
    }
    return $names
}

proc chain_of {name} {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
        error "$name is not a scan port"
    }
    return $chain
}

proc region_middle {region} {
    lassign [split $region -] low high
    return [expr {($low + $high) / 2}]
}

proc nearest_mouth {x} {
    set best ""
    foreach mouth $::mouths {
        set distance [expr {abs([region_middle $::regions($mouth)] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $mouth
            set best_distance $distance
        }
    }
    return $best
}

# Mouth of each port under a rule, as a list of port and mouth
proc mouths_by_rule {rule names} {
    set result {}
    set turns {}
    foreach name $names {
        set chain [chain_of $name]
        switch -- $rule {
            nearest {
                set inst [$::block findInst "u_tile_[expr {$chain / $::tile_chains}]"]
                if {$inst eq "NULL"} {
                    error "$name has no tile u_tile_[expr {$chain / $::tile_chains}]"
                }
                set term [$inst findITerm "scan_in\[[expr {$chain % $::tile_chains}]\]"]
                set box  [$term getBBox]
                lappend result $name [nearest_mouth [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
            }
            by-chain {
                if {$chain ni $turns} {
                    lappend turns $chain
                }
                set turn [expr {[lsearch $turns $chain] % [llength $::mouths]}]
                lappend result $name [lindex $::mouths $turn]
            }
            default {
                error "unknown rule mouth:$rule"
            }
        }
    }
    return $result
}

# -----------------------------------------------------------------------------
# Constraints by side and region
# -----------------------------------------------------------------------------
array set edges {west left east right south bottom north top}
set layers(horizontal) {}
set layers(vertical)   {}
set constraints {}
set placed {}

foreach group $groups {
    set patterns [lassign $group side layer region]
    if {![info exists edges($side)]} {
        error "unknown side $side in the pin order"
    }
    set direction [expr {$side in {west east} ? "horizontal" : "vertical"}]
    if {$layer ni $layers($direction)} {
        lappend layers($direction) $layer
    }

    set names [expand_ports $patterns]
    if {[regexp {^mouth:([a-z-]+)$} $region -> rule]} {
        set targets [mouths_by_rule $rule $names]
        set order $mouths
    } else {
        if {![info exists regions($region)]} {
            error "unknown region $region in the pin order"
        }
        set targets {}
        foreach name $names {
            lappend targets $name $region
        }
        set order [list $region]
    }

    foreach target $order {
        set key "$side $target"
        foreach {name region_name} $targets {
            if {$region_name ne $target} continue
            if {$name in $placed} {
                error "$name is in two groups of the pin order"
            }
            lappend placed $name
            if {$key ni $constraints} {
                lappend constraints $key
                set members($key) {}
            }
            lappend members($key) $name
        }
    }
}

# The placer takes one layer for each direction of edge.
foreach direction {horizontal vertical} {
    if {[llength $layers($direction)] != 1} {
        error "the pin order gives [llength $layers($direction)] layers for the $direction edges: $layers($direction)"
    }
}

set missing {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getName] ni $placed} {
        lappend missing [$port getName]
    }
}
if {[llength $missing]} {
    error "ports missing from the pin order: $missing"
}

foreach key $constraints {
    lassign $key side target
    puts "[format %-6s $side] [format %-8s $target] $regions($target) [llength $members($key)] ports"
    set_io_pin_constraint -region $edges($side):$regions($target) -pin_names [get_ports $members($key)]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
place_pins -hor_layers $layers(horizontal) -ver_layers $layers(vertical) \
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
