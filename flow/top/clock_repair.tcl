# =============================================================================
# clock_repair.tcl : top clock balance to the tiles, timing repair
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open clock_tree {slow fast}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Balance to the tiles
# -----------------------------------------------------------------------------
# A tile's registers are clocked at its pin's arrival plus the mean
# insertion of its own tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tile_pins $inst
    }
}
set tile_clock_pins [lmap inst $tile_pins { get_pins [$inst getName]/clk }]
set divider_cell [get_full_name [get_cells -of_objects [get_pins u_clock_divider.u_select/Y]]]
set control_net [[[$block findInst $divider_cell] findITerm Y] getNet]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {net} {
    set pins {}
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [[$iterm getInst] getName]/CLK]
            }
        }
    }
    return $pins
}

# Roots that clock_tree.tcl built for the SRAMs and for each part of a
# register group, with the clock pins behind them
set roots {}
foreach inst [$block getInsts] {
    if {![regexp {^clk_([a-z]+)_([0-9]+)$} [$inst getName] -> group index]} continue
    if {![dict exists $group_offsets $group]} continue
    set net [[$inst findITerm Y] getNet]
    if {$group eq "memory"} {
        set pins {}
        foreach leaf [$net getITerms] {
            if {[$leaf isOutputSignal]} continue
            foreach iterm [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    } else {
        set pins [register_clock_pins $net]
    }
    dict set roots [$inst getName] [list $group $net $pins]
}
if {![dict size $roots]} {
    error "no group roots on the spine tree"
}

# The tile flow writes its registers' mean arrival from the clock pin at the
# slow corner. The timing view's clock tree paths give only the earliest and
# the latest register, whose middle lay 35 ps short of the mean and clocked
# the top's registers that much ahead of the tiles'.
set handle [open $::env(TILE_INSERTION)]
set tile_insertion [string trim [read $handle]]
close $handle
if {![string is double -strict $tile_insertion]} {
    error "no mean insertion in $::env(TILE_INSERTION)"
}
# The spare flops of ctrl_clk hang on the nearest leaf and are timed by the
# ECO stage when a change takes one; the target is the logic registers'.
proc logic_pins {pins} {
    return [lsearch -all -inline -not -regexp [lmap pin $pins { get_full_name $pin }] {^spare_[0-9]+_flop_[0-9]+/}]
}
set control_clock_pins [get_pins [logic_pins [register_clock_pins $control_net]]]

# Roots of the divided clock: the tree at the divider and a root for each
# group of far registers
set divided_roots {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_divided_(root|far_[0-9]+)$} [$inst getName]]} {
        lappend divided_roots [$inst getName] \
            [get_pins [logic_pins [register_clock_pins [[$inst findITerm Y] getNet]]]]
    }
}

proc tile_registers {} {
    return [expr {[mean_arrival $::tile_clock_pins] + $::tile_insertion}]
}

proc report_balance {when} {
    set pins [lmap pin $::tile_clock_pins { get_property $pin arrival_max_rise }]
    puts [format "%s: tile pins %.1f to %.1f ps, tile registers %.1f ps, control registers %.1f ps" \
              $when [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [tile_registers] \
              [mean_arrival $::control_clock_pins]]
    dict for {root entry} $::roots {
        lassign $entry group net pins
        puts [format "  %-18s %4d sinks, mean %.1f ps, target %.1f ps" $root [llength $pins] \
                  [mean_arrival $pins] [expr {[tile_registers] + [dict get $::group_offsets $group]}]]
    }
}
report_balance "tree built"

# Delay buffers go in one at a time, after a net's driver or ahead of given
# pins, until the mean arrival at the sinks is within half a buffer's delay
# of the target. The first buffer's delay is taken from the settings.
proc pad_clock {name sinks target offset where} {
    set before [expr {[mean_arrival $sinks] + $offset}]
    set step $::padding_step
    for {set count 0} {$count < $::padding_limit} {incr count} {
        set mean [expr {[mean_arrival $sinks] + $offset}]
        if {$target - $mean < max($step / 2, 5.0)} break
        insert_buffer {*}$where -buffer_cell $::padding_cell \
            -buffer_name ${name}_delay -net_name ${name}_delay_net
        estimate_parasitics -placement
        set step [expr {[mean_arrival $sinks] + $offset - $mean}]
    }
    puts [format "%s: %d delay buffers, mean arrival %.1f to %.1f ps, target %.1f ps" \
              $name $count $before [expr {[mean_arrival $sinks] + $offset}] $target]
}

# Where a root lands later than its target, the tiles are delayed at the
# root of their tree by the largest such excess.
set excess 0.0
dict for {root entry} $roots {
    lassign $entry group net pins
    set late [expr {[mean_arrival $pins] - [tile_registers] - [dict get $group_offsets $group]}]
    set excess [expr {max($excess, $late)}]
}
if {$excess > 5.0} {
    pad_clock clk_tiles $tile_clock_pins [expr {[tile_registers] + $excess}] $tile_insertion \
        [list -load_pins [get_pins clk_tiles_/A]]
}

# Each root is delayed ahead of its own buffer, on the spine tap, so that
# the buffer keeps driving the tree or the SRAMs.
dict for {root entry} $roots {
    lassign $entry group net pins
    pad_clock $root $pins [expr {[tile_registers] + [dict get $group_offsets $group]}] 0.0 \
        [list -load_pins [get_pins $root/A]]
}

# The divided clock's delay buffers stand at each of its roots: the tree's
# root, which clock_tree.tcl placed on the divider's tap, and the far
# groups' roots at their centres, so that none of them drives a long wire.
# Padding can only delay a root. One that the tree builder left later than
# the target by more than the tolerance stops the stage with its figure,
# and every run prints how early each root lands before padding.
set divided_target [expr {[tile_registers] + [dict get $group_offsets divided]}]
set late_roots {}
dict for {root pins} $divided_roots {
    set margin [expr {$divided_target - [mean_arrival $pins]}]
    puts [format "%s: %d registers, mean arrival %.1f ps before padding, early margin %.1f ps\
                  against the target %.1f ps (tolerance %.1f ps)" $root [llength $pins] \
              [mean_arrival $pins] $margin $divided_target $padding_tolerance]
    if {$margin < -$padding_tolerance} {
        lappend late_roots [format "%s %.1f ps late" $root [expr {-$margin}]]
    }
}
if {[llength $late_roots]} {
    error "the divided clock lands later than its target of [format %.1f $divided_target] ps by more than\
           the padding's tolerance of $padding_tolerance ps, which padding cannot mend: [join $late_roots {, }]"
}
set before [mean_arrival $control_clock_pins]
dict for {root pins} $divided_roots {
    set point [pin_centre [[$block findInst $root] findITerm A]]
    set name [string map {clk_divided_root ctrl_clk clk_divided_far ctrl_clk_far} $root]
    pad_clock $name $pins $divided_target 0.0 [list -load_pins [get_pins $root/A] -location $point]
}
puts [format "ctrl_clk: mean arrival %.1f to %.1f ps, target %.1f ps" $before \
          [mean_arrival $control_clock_pins] $divided_target]
report_balance "balanced"

# -----------------------------------------------------------------------------
# Test bypass
# -----------------------------------------------------------------------------
# Through the test bypass the control registers skip the divider register's
# clock-to-output and were clocked about 80 ps ahead of the core registers
# in scan shift and capture. Delay buffers ahead of the select's bypass
# input bring the bypass to the divider's latency at the slow corner.
set divided_mean [mean_arrival $control_clock_pins]
set_case_analysis 1 [get_ports test_mode]
pad_clock bypass $control_clock_pins $divided_mean 0.0 \
    [list -load_pins [get_pins u_clock_divider.u_select/A1]]
set_case_analysis 0 [get_ports test_mode]

# The trunk, the tile and spine trees, the divided roots with their
# repeaters and delays, and the bypass delay stay as they are through the
# repairs.
foreach inst [$block getInsts] {
    if {![regexp {^(clk_(trunk|tiles|spine|divided)_|bypass_delay|ctrl_clk_)} [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

detailed_placement
report_stage_timing $report_dir/clock_tree_balance.rpt

# Distance of the divided clock's delays and root from the divider
lassign [pin_centre [[$block findInst $divider_cell] findITerm Y]] select_x select_y
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match ctrl_clk_delay* [$inst getName]]} continue
    lassign [pin_centre [$inst findITerm A]] x y
    set farthest [expr {max($farthest, abs($x - $select_x) + abs($y - $select_y))}]
}
set divided_root [$block findInst clk_divided_root]
lassign [pin_centre [$divided_root findITerm A]] root_x root_y
puts [format "clk_divided_root at (%.1f, %.1f), %.1f um from the divider's output,\
              its delays within %.1f um" $root_x $root_y \
          [expr {abs($root_x - $select_x) + abs($root_y - $select_y)}] $farthest]

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port delays now count from the mean arrival of the tree at the registers.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
cover_shift_mode

estimate_parasitics -placement
report_stage_timing $report_dir/clock_tree_before_repair.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The repair takes the test mode port, held by case analysis, which runs to
# every tile. Hold buffers on the SRAM inputs go into the gaps between the
# macros.
run_hook top_tree_repair
repair_timing -setup
run_hook hold_missed
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_timing $report_dir/clock_tree_timing.rpt

run_hook top_clock_repair

stage_close clock_repair
