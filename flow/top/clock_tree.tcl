# =============================================================================
# clock_tree.tcl : top clock trunk, tile and spine trees, group trees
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
# Trunk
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

proc nearest_column {x} {
    set best [lindex $::columns 0]
    foreach column $::columns {
        if {abs($column - $x) < abs($best - $x)} {
            set best $column
        }
    }
    return $best
}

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

# -----------------------------------------------------------------------------
# Tile tree and spine tree
# -----------------------------------------------------------------------------
# Two trees of one shape leave the trunk's end. The tile tree drives the tile
# pins alone, so that every column tap carries the same load and the eight
# pins arrive together. The spine tree ends in taps at the same columns, from
# which the SRAMs and the top's register groups are clocked. Each level
# halves the columns, and a branch longer than a branch step gets repeaters
# at even spacing, to keep the slew at its far end low.
proc spine_branch {name columns input from_x leaf_action} {
    set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
    set repeaters [expr {int(ceil(abs($x - $from_x) / $::branch_step)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set repeater_x [expr {$from_x + ($x - $from_x) * $index / ($repeaters + 1)}]
        set input [clock_buffer ${name}r$index $::trunk_cell $repeater_x $::spine_middle $input]
    }
    set output [clock_buffer $name $::trunk_cell $x $::spine_middle $input]
    if {[llength $columns] == 1} {
        $leaf_action [lindex $columns 0] $output
        return
    }
    set half [expr {[llength $columns] / 2}]
    spine_branch ${name}0 [lrange $columns 0 [expr {$half - 1}]] $output $x $leaf_action
    spine_branch ${name}1 [lrange $columns $half end] $output $x $leaf_action
}

proc tile_tap {column net} {
    foreach iterm $::column_pins($column) {
        $iterm connect $net
    }
}

proc spine_tap {column net} {
    set ::spine_taps($column) $net
}

spine_branch clk_tiles_ $columns $centre_input $trunk_end tile_tap
spine_branch clk_spine_ $columns $centre_input $trunk_end spine_tap

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The four SRAMs beside a column share one buffer on its spine tap, which
# clock_repair delays to their target ahead of the tiles' registers. Each
# SRAM clock pin has a buffer of its own beside it, because one buffer
# driving the four pins gave edges of over 300 ps.
array set column_memories {}
foreach iterm $memory_pins {
    lassign [pin_centre $iterm] x y
    lappend column_memories([nearest_column $x]) $iterm
}
set index 0
foreach column $columns {
    set net [clock_buffer clk_memory_$index $trunk_cell $column $spine_middle $spine_taps($column)]
    set count 0
    foreach iterm $column_memories($column) {
        $iterm connect [clock_buffer clk_memory_${index}_$count $trunk_cell {*}[pin_centre $iterm] $net]
        incr count
    }
    puts "clk_memory_$index: $count SRAMs"
    incr index
}

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------
# A register belongs to the first group with a matching instance pattern.
# Each group is split at the columns, and each part gets a root on its
# column's spine tap, from which the tree builder grows a local tree.
proc register_group {name} {
    foreach {group patterns} $::clock_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    error "register $name is in no clock group"
}

array set group_pins {}
foreach iterm $register_pins {
    lassign [pin_centre $iterm] x y
    set index [lsearch -exact $columns [nearest_column $x]]
    lappend group_pins([register_group [[$iterm getInst] getName]],$index) $iterm
}
set group_roots {}
foreach key [lsort [array names group_pins]] {
    lassign [split $key ,] group index
    set column [lindex $columns $index]
    set net [clock_buffer clk_${group}_$index $trunk_cell $column $spine_middle $spine_taps($column)]
    foreach iterm $group_pins($key) {
        $iterm connect $net
    }
    lappend group_roots $net
    puts "clk_${group}_$index: [llength $group_pins($key)] registers"
}

# -----------------------------------------------------------------------------
# Divider on an early tap
# -----------------------------------------------------------------------------
# The divider register and the divider's bypass input take the trunk net
# nearest to them, so that the control registers can land at their target
# behind the divider and the divided clock's own tree.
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
# The trunk net that passes nearest the divider, counted to the straight
# run from its driver to its load, not to its driver: the net of the
# driver nearest the divider ran 62 um past it on the spine, and the net
# before it passes 24 um away and one trunk buffer earlier. On a tie the
# earlier net is taken. The tap lets the divided tree land ahead of its
# target at either depth that the tree builder gives it, and clock_repair
# pads it to the target.
proc nearest_run {nets x y} {
    set best ""
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [pin_centre $iterm]
            } else {
                lappend loads [pin_centre $iterm]
            }
        }
        foreach load $loads {
            lassign $driver x0 y0
            lassign $load x1 y1
            set dx [expr {max(min($x0, $x1) - $x, 0.0, $x - max($x0, $x1))}]
            set dy [expr {max(min($y0, $y1) - $y, 0.0, $y - max($y0, $y1))}]
            if {$best eq "" || $dx + $dy < $best_distance} {
                set best $net
                set best_distance [expr {$dx + $dy}]
            }
        }
    }
    puts [format "nearest trunk run: %s, %.1f um from the divider" [$best getName] $best_distance]
    return $best
}

# A tap buffer of its own keeps the register off the trunk's net, which is
# then routed as a trunk.
lassign [pin_centre [lindex $divider_pins 0]] divider_x divider_y
set divider_trunk [nearest_run $trunk_nets $divider_x $divider_y]
set divider_tap [clock_buffer clk_divider_tap $divider_tap_cell $divider_x $divider_y $divider_trunk]
foreach iterm $divider_pins {
    $iterm connect $divider_tap
}
puts "divider tapped from [$divider_trunk getName]"
set control_net [[[$block findInst $divider_cell] findITerm Y] getNet]

# -----------------------------------------------------------------------------
# Root of the divided tree
# -----------------------------------------------------------------------------
# The buffer of the ctrl_clk_o port leaves the control net until the tree is
# built. As a sink of the tree it drew a leaf halfway to the port, and the
# leaf's parent net kept that long wire after the port moved to its own
# buffers (95.6 ps of slew at SS).
set forward_port [$block findBTerm ctrl_clk_o]
set forward_driver [leaf_driver [$forward_port getNet]]
if {![string match BUF* [[$forward_driver getMaster] getName]]} {
    error "ctrl_clk_o is not driven by a buffer"
}
set forward_input [$forward_driver findITerm A]
if {[$forward_input getNet] ne $control_net} {
    error "ctrl_clk_o is not on the divider's output"
}
$forward_input disconnect

# The root stands on the divider's tap, and clock_repair puts the divided
# clock's delay buffers there too, so that the divider, its delays and the
# root move together when the divider is placed elsewhere.
set control_loads {}
foreach iterm [$control_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend control_loads $iterm
    }
}
set divided_root [clock_buffer clk_divided_root $trunk_cell $divider_x $divider_y $control_net]
foreach iterm $control_loads {
    $iterm disconnect
    $iterm connect $divided_root
}
puts "clk_divided_root: [llength $control_loads] registers"

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# The trunk's wires between its buffers are drawn at twice the width and
# spacing, which takes about a third off their delay. The short nets into
# the tiles' pins and the SRAMs keep the default rule.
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

# The divided tree has few sinks over a long span. The reach island's spare
# flop in the head column put one level more into it, 38 ps at every
# control register, so the spare flops of ctrl_clk stay out of the tree and
# join the leaf net of the nearest control register once it is built.
set divided_spares {}
foreach iterm [$divided_root getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^spare_[0-9]+_flop_[0-9]+$} [[$iterm getInst] getName]]} {
        lappend divided_spares $iterm
    }
}
foreach iterm $divided_spares {
    $iterm disconnect
}

global_connect
detailed_placement
set tree_nets [lmap net [concat $group_roots [list $divided_root]] { $net getName }]
run_hook top_clock_tree_build
report_cts -out_file $report_dir/clock_tree.rpt

foreach spare $divided_spares {
    lassign [pin_centre $spare] spare_x spare_y
    set best ""
    foreach leaf [leaf_nets $control_net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            lassign [pin_centre $iterm] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
                set best_pin [[$iterm getInst] getName]
            }
        }
    }
    if {$best eq ""} {
        error "no leaf of the divided tree for [[$spare getInst] getName]"
    }
    $spare connect $best
    puts [format "%s joins %s beside %s, %.1f um" [[$spare getInst] getName] [$best getName] $best_pin \
              $best_distance]
}

# The forwarded control clock leaves beside the control tree's leaf nearest
# its port, at the insertion of the AXI4-Lite registers. Strong buffers at
# most a branch step apart, not the leaf's parent net, drive the wire to the
# port's buffer.
lassign [pin_centre [lindex [$forward_port getBPins] 0]] port_x port_y
set forward_leaf [leaf_driver [nearest_net [leaf_nets $control_net] $port_x $port_y]]
lassign [pin_centre [$forward_leaf findITerm A]] leaf_x leaf_y
lassign [pin_centre $forward_input] end_x end_y
set length [expr {abs($end_x - $leaf_x) + abs($end_y - $leaf_y)}]
set count [expr {max(1, int(ceil($length / $branch_step)))}]
set net [[$forward_leaf findITerm A] getNet]
for {set index 0} {$index < $count} {incr index} {
    set x [expr {$leaf_x + ($end_x - $leaf_x) * $index / $count}]
    set y [expr {$leaf_y + ($end_y - $leaf_y) * $index / $count}]
    set net [clock_buffer clk_forward_$index $trunk_cell $x $y $net]
}
$forward_input connect $net
puts "ctrl_clk_o beside [$forward_leaf getName]"

global_connect
detailed_placement

run_hook top_clock_tree

stage_close clock_tree
