# =============================================================================
# eco.tcl : metal-only ECO on the frozen layout
# =============================================================================

source flow/common/setup.tcl

set level   $::env(ECO_LEVEL)
set start   $::env(ECO_START)
set changes $::env(ECO_CHANGES)
if {$level eq "top"} {
    source flow/top/setup.tcl
    source flow/top/settings.tcl
} else {
    source flow/tile/settings.tcl
}

# The ECO writes into its own folder and never over its start.
set routed $build_dir/eco_route.odb
if {[file normalize $start] in [list [file normalize $routed] [file normalize $build_dir/$design.final.odb] \
                                    [file normalize $build_dir/finish.odb]]} {
    error "the ECO would write over its start $start"
}
file mkdir $report_dir

if {$level eq "top"} {
    read_top_corner_views
} else {
    read_corner_libraries
}
read_db $start
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# -----------------------------------------------------------------------------
# Cells of the start
# -----------------------------------------------------------------------------
proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                            [$inst getOrient]]
    }
    return $table
}
set cells_before [cell_table $block]

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------
# A spare and its tie net are dont_touch in the start, so each is freed
# before its pins move and held again after.
proc find_object {kind block name} {
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        error "the change list names $name, which the layout has no [string tolower $kind] of"
    }
    return $object
}

proc release {object held} {
    upvar $held list
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend list $object
    }
}

global_route -start_incremental

set touched [dict create]
set held {}
set handle [open $changes]
set count 0
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] action name pin net_name
    switch $action {
        create {
            if {[$block findNet $name] ne "NULL"} {
                error "the change list creates $name, which exists"
            }
            set net [odb::dbNet_create $block $name]
            dict set touched $name $net
        }
        connect {
            set inst [find_object Inst $block $name]
            set net  [find_object Net $block $net_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            release $inst held
            release $net held
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                release $old held
                dict set touched [$old getName] $old
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name $net
        }
        port {
            set port [find_object BTerm $block $name]
            set net  [find_object Net $block $net_name]
            set old  [$port getNet]
            release $old held
            dict set touched [$old getName] $old
            $port disconnect
            $port connect $net
            dict set touched $net_name $net
        }
        default {
            error "$changes: unknown action '$action'"
        }
    }
    incr count
}
close $handle
foreach object $held {
    $object setDoNotTouch 1
}
puts "applied $count changes, [dict size $touched] nets touched"

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

destroy_wires [dict values $touched]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The router can stop on pins of untouched nets that lost their access
# (DRT-1231). Those nets are unrouted too and the route is tried again.
set rerouted [dict size $touched]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt \
                     -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1} message]} {
        break
    }
    if {$attempt == 3 || ![string match "*DRT-1231*" $message]} {
        error "detailed routing of the ECO failed: $message"
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s/]+/[^\s/]+} $message] {
        lassign [split $word /] inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend blocked [$iterm getNet]
        }
    }
    if {![llength $blocked]} {
        error "DRT-1231 named no pin that could be found: $message"
    }
    puts "DRT-1231 on [llength $blocked] nets; their wires are removed and the route repeated"
    incr rerouted [llength $blocked]
    global_route -start_incremental
    destroy_wires $blocked
    global_route -end_incremental
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Metal only: every cell of the start stays with its master and place, and
# none is added or removed.
set cells_after [cell_table $block]
set figures [dict create added 0 removed 0 resized 0 moved 0]
dict for {name row} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict incr figures added
        puts "cell added: $name"
    }
}
dict for {name row} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict incr figures removed
        puts "cell removed: $name"
        continue
    }
    set after [dict get $cells_after $name]
    if {[lindex $row 0] ne [lindex $after 0]} {
        dict incr figures resized
        puts "cell resized: $name [lindex $row 0] to [lindex $after 0]"
    } elseif {[lrange $row 1 end] ne [lrange $after 1 end]} {
        dict incr figures moved
        puts "cell moved: $name [lrange $row 1 end] to [lrange $after 1 end]"
    }
}
set report [open $report_dir/eco_figures.rpt w]
foreach figure {added removed resized moved} {
    puts $report [format "cells_%-10s %d" $figure [dict get $figures $figure]]
}
puts $report [format "%-16s %d" nets_rerouted $rerouted]
close $report
puts "cells added, removed, resized and moved: [dict values $figures]; nets rerouted: $rerouted"
if {[tcl::mathop::+ {*}[dict values $figures]]} {
    error "the ECO changed cells, which a metal-only change may not: $figures"
}

check_placement -verbose
check_supplies
set drc_report $report_dir/eco_drc.rpt
run_hook routing_check
set route_faults   [routing_violations $drc_report]
set antenna_faults [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "routing violations $route_faults, antenna violations $antenna_faults"
if {$route_faults || $antenna_faults} {
    error "the ECO left $route_faults routing violations and $antenna_faults antenna violations"
}
run_hook [expr {$level eq "top" ? "top_metal_eco" : "metal_eco"}]

# -----------------------------------------------------------------------------
# Routed database
# -----------------------------------------------------------------------------
# The final DEF, netlist and database are written by eco_final.tcl, and only
# once the routed change meets timing in every mode and corner.
write_db $routed
