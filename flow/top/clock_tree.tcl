# =============================================================================
# clock_tree.tcl : top clock trunk, tile tree, register trees, repair
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open scan_stitch {slow fast}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)

# The platform prices clock wires at 51 ohm/um, against the 19 of the M5
# that carries the register trees.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc database_units {value} { return [expr {round($value * $::dbu)}] }

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# -----------------------------------------------------------------------------
# Sinks of the core clock
# -----------------------------------------------------------------------------
# The port's net is emptied and its sinks are sorted: tile clock pins, SRAM
# clock pins, the divider and the divider's bypass input, and the top's own
# registers.
set clock_net [[$block findBTerm clk] getNet]
set divider_cell [get_full_name [get_cells -of_objects [get_pins u_clock_divider.u_select/Y]]]
set tile_pins     {}
set memory_pins   {}
set divider_pins  {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        lappend tile_pins $iterm
    } elseif {$master in [list $bank_master $table_master]} {
        lappend memory_pins $iterm
    } elseif {[string match *u_clock_divider.* [$inst getName]]} {
        lappend divider_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
puts "clk sinks: [llength $tile_pins] tiles, [llength $memory_pins] SRAMs,\
      [llength $divider_pins] divider pins, [llength $register_pins] registers"
if {[llength $tile_pins] != $tile_count || [llength $memory_pins] != 2 * $tile_count
    || [llength $divider_pins] != 2} {
    error "unexpected sinks on the clk net"
}
foreach iterm [concat $tile_pins $memory_pins $divider_pins $register_pins] {
    $iterm disconnect
}

# -----------------------------------------------------------------------------
# Trunk and tile tree
# -----------------------------------------------------------------------------
# Each buffer of the hand-built tree is placed at its point and drives a new
# net of the clock. Nets and cells take different names, because a netlist
# cannot hold a wire and a cell of one name.
proc clock_buffer {name master x y input} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::hand_built $inst
    return $output
}
set hand_built {}

# The tile pins lie in the middle of each tile's pin edge, the upper row's
# on the spine's top edge and the lower row's on its bottom edge, so each
# column's two pins share one tap in the middle of the spine.
set core          [$block getCoreArea]
set spine_middle  0.0
array set column_pins {}
foreach iterm $tile_pins {
    lassign [pin_centre $iterm] x y
    set column [format %.3f $x]
    lappend column_pins($column) $iterm
    set spine_middle [expr {$spine_middle + $y / $tile_count}]
}
set columns [lsort -real [array names column_pins]]
set spine_middle [expr {round($spine_middle / $row_height) * $row_height}]

# Trunk from the clock pin up the head column to the spine, then east along
# the spine to the middle of the tile columns, one buffer a trunk step.
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set pin_x [expr {max($pin_x, [microns [$core xMin]] + 1.0)}]
set trunk_end [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]

set points [list [list $pin_x [expr {[microns [$core yMin]] + $row_height}]]]
set rise [expr {$spine_middle - [lindex $points 0 1]}]
set steps [expr {int(ceil($rise / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $pin_x [expr {[lindex $points 0 1] + $rise * $step / $steps}]]
}
set run [expr {$trunk_end - $pin_x}]
set steps [expr {int(ceil($run / $trunk_step))}]
for {set step 1} {$step < $steps} {incr step} {
    lappend points [list [expr {$pin_x + $run * $step / $steps}] $spine_middle]
}

set net $clock_net
set index 0
foreach point $points {
    set net [clock_buffer clk_trunk_$index $trunk_cell {*}$point $net]
    lappend trunk_nets $net
    incr index
}
set centre_input $net

# Balanced tree from the middle of the columns: each level halves the
# columns, and a tap in the middle of the spine drives both tiles of one.
proc tile_branch {name columns input} {
    set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
    set output [clock_buffer $name $::trunk_cell $x $::spine_middle $input]
    if {[llength $columns] == 1} {
        foreach iterm $::column_pins([lindex $columns 0]) {
            $iterm connect $output
        }
        return
    }
    set half [expr {[llength $columns] / 2}]
    tile_branch ${name}0 [lrange $columns 0 [expr {$half - 1}]] $output
    tile_branch ${name}1 [lrange $columns $half end] $output
}
tile_branch clk_tiles_ $columns $centre_input

# -----------------------------------------------------------------------------
# Divider on an early tap
# -----------------------------------------------------------------------------
# The divider register and the divider's bypass input take the trunk net
# nearest to them, so that the control registers can land at the core
# clock's mean arrival behind the divided clock's own tree.
proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [pin_centre $iterm] net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}
# A tap buffer of its own keeps the register off the trunk's net, which is
# then routed as a trunk.
lassign [pin_centre [lindex $divider_pins 0]] divider_x divider_y
set divider_trunk [nearest_net $trunk_nets $divider_x $divider_y]
set divider_tap [clock_buffer clk_divider_tap $divider_tap_cell $divider_x $divider_y $divider_trunk]
foreach iterm $divider_pins {
    $iterm connect $divider_tap
}
puts "divider tapped from [$divider_trunk getName]"

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# The top's registers hang on a root beside the trunk's end. The SRAM clock
# pins stay off the tree builder, which would put them on a tree of their
# own, and join the register tree's leaves afterwards.
set register_net [clock_buffer clk_registers_root $trunk_cell $trunk_end $spine_middle $centre_input]
foreach iterm $register_pins {
    $iterm connect $register_net
}
set control_net [[[$block findInst $divider_cell] findITerm Y] getNet]

# The trunk's wires between its buffers are drawn at twice the width and
# spacing, which takes about a third off their delay. The short nets into
# the tiles' pins keep the default rule.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $hand_built {
    set output [[$inst findITerm Y] getNet]
    set between_buffers 1
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ni $hand_built} {
            set between_buffers 0
        }
    }
    if {$between_buffers} {
        assign_ndr -ndr clock_trunk -net [$output getName]
    }
}

global_connect
detailed_placement
clock_tree_synthesis -clk_nets [list [$register_net getName] [$control_net getName]] \
    -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $report_dir/clock_tree.rpt

# A pin joins a tree beside the leaf buffer nearest to it: a copy of that
# buffer, on the same parent net, drives the pin alone, so that the pin is
# clocked with the leaf's registers and the leaf keeps its slew.
proc hang_on_tree {iterm leaves name} {
    lassign [pin_centre $iterm] x y
    set leaf [leaf_driver [nearest_net $leaves $x $y]]
    set parent [[$leaf findITerm A] getNet]
    set output [clock_buffer $name [[$leaf getMaster] getName] $x $y $parent]
    $iterm connect $output
}

# The SRAMs hold their inputs 50 ps past the clock at every corner, and the
# tiles drive those inputs straight from their registers. The SRAM clock pins
# therefore join the tree one level above its leaves, about one buffer ahead
# of the registers, so that the hold time is met without delay buffers on
# every address and data input.
set register_leaves [leaf_nets $register_net]
set memory_parents {}
foreach leaf $register_leaves {
    lappend memory_parents [[[leaf_driver $leaf] findITerm A] getNet]
}
set memory_parents [lsort -unique $memory_parents]
puts "SRAM clock pins join [llength $memory_parents] nets above [llength $register_leaves] leaves"

set index 0
foreach iterm $memory_pins {
    hang_on_tree $iterm $memory_parents clk_memory_$index
    incr index
}

# The forwarded control clock leaves beside the control tree's leaf nearest
# its port, at the insertion of the AXI4-Lite registers.
set forward_port [$block findBTerm ctrl_clk_o]
set forward_driver [leaf_driver [$forward_port getNet]]
if {![string match BUF* [[$forward_driver getMaster] getName]]} {
    error "ctrl_clk_o is not driven by a buffer"
}
lassign [pin_centre [lindex [$forward_port getBPins] 0]] port_x port_y
set forward_leaf [leaf_driver [nearest_net [leaf_nets $control_net] $port_x $port_y]]
set forward_input [$forward_driver findITerm A]
$forward_input disconnect
$forward_input connect [[$forward_leaf findITerm A] getNet]
puts "ctrl_clk_o beside [$forward_leaf getName]"

global_connect
detailed_placement

run_hook top_clock_tree

stage_close clock_tree
