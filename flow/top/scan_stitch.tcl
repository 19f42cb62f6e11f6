# =============================================================================
# scan_stitch.tcl : scan chains by location, repair and placed checks
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open global_place

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Nets at the ports
# -----------------------------------------------------------------------------
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

# A scan output that the RTL ties low leaves its constant for the chain's
# last net, and a tie cell left without loads goes.
proc drive_port {name net} {
    set port [$::block findBTerm $name]
    set old  [$port getNet]
    if {$old eq $net} return
    $port disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {![string match {TIE*} [[$tie getMaster] getName]]} continue
            $iterm disconnect
            set loaded 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set loaded 1 }
            }
            if {!$loaded} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

# -----------------------------------------------------------------------------
# Chains of the top
# -----------------------------------------------------------------------------
# The registers on the control clock form the first chain, at the west
# port, and the others are cut by x into the remaining chains, in the order
# of their ports along the south edge. A chain that mixed the two clocks
# would need hold repair at every link from a control register to a core
# register. Each chain climbs the west half of its group in bands of one row
# and comes back down the east half, so that it begins and ends near the
# south edge. SDFH has only an inverted output, so every link inverts.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops rising} {
    set banded {}
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend banded [list $y $x $flop]
    }
    set banded [lsort -integer -index 0 [lsort -integer -index 1 $banded]]
    if {!$rising} {
        set banded [lreverse $banded]
    }
    set order {}
    set band {}
    set band_y ""
    set flip 0
    foreach entry [concat $banded [list {{} {} {}}]] {
        lassign $entry y x flop
        if {$y ne $band_y && [llength $band]} {
            lappend order {*}[expr {$flip ? [lreverse $band] : $band}]
            set flip [expr {!$flip}]
            set band {}
        }
        set band_y $y
        if {$flop ne ""} {
            lappend band $flop
        }
    }
    return $order
}

set control_net [[[$block findInst [get_full_name [get_cells -of_objects \
                     [get_pins u_clock_divider.u_select/Y]]]] findITerm Y] getNet]
set control_flops {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set entry [list [lindex [centre $inst] 0] $inst]
    if {[[$inst findITerm CLK] getNet] eq $control_net} {
        lappend control_flops $entry
    } else {
        lappend flops $entry
    }
}
set control_flops [lmap entry [lsort -integer -index 0 $control_flops] { lindex $entry 1 }]
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set core_chains [expr {$scan_chains - 1}]
if {![llength $control_flops] || [llength $flops] < $core_chains} {
    error "[llength $control_flops] control and [llength $flops] core scan flops for $scan_chains chains"
}

set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_chain + $chain}]
    set box  [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
    lappend chain_ports [list [$box xMin] $port]
}
set chain_ports [lmap entry [lsort -integer -index 0 $chain_ports] { lindex $entry 1 }]

set lengths {}
set strips [list $control_flops]
for {set group 0} {$group < $core_chains} {incr group} {
    set first [expr {$group * [llength $flops] / $core_chains}]
    set last  [expr {($group + 1) * [llength $flops] / $core_chains - 1}]
    lappend strips [lrange $flops $first $last]
}
for {set group 0} {$group < $scan_chains} {incr group} {
    set strip [lindex $strips $group]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $strip $half end] 0]]

    set port [lindex $chain_ports $group]
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    drive_port "scan_out\[$port\]" $previous
    lappend lengths "$port:[llength $order]"
}
puts "top chains (port:flops): $lengths"

# -----------------------------------------------------------------------------
# Chains through the tiles
# -----------------------------------------------------------------------------
# Chain k*4+j enters at port scan_in[k*4+j], runs through scan_in[j] of
# u_tile_k and leaves at port scan_out[k*4+j].
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set inst [$block findInst "u_tile_$tile"]
    for {set bit 0} {$bit < $tile_chains} {incr bit} {
        set chain [expr {$tile * $tile_chains + $bit}]
        set input [$inst findITerm "scan_in\[$bit\]"]
        set net   [port_net "scan_in\[$chain\]"]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
        set output [$inst findITerm "scan_out\[$bit\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "u_tile_${tile}.scan_out_$bit"]
            $output connect $net
        }
        drive_port "scan_out\[$chain\]" $net
    }
}

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
# The repair also takes the scan enable and test mode ports, which are held
# by case analysis, since scan_en reaches every flop of the top and the
# tiles. Setup is repaired here once, because the spine's long wires leave
# the placed timing meaningless without it.
global_placement -timing_driven -incremental -density $place_density

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Islands stand beside the middle of each tile's pin edge, beside each
# stub bank's pins, and at the centres of clusters of the registers of the
# units in the settings. They come in after the chains and the incremental
# placement, so no spare flop is stitched or moved with its unit. The
# register block's flops take the divided clock, the others clk.
source flow/spares.tcl
proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        lassign $point point_x point_y
        set x [expr {$x + $point_x / [llength $points]}]
        set y [expr {$y + $point_y / [llength $points]}]
    }
    return [list $x $y]
}

set spare_anchors {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set points {}
    foreach iterm [[$block findInst u_tile_$tile] getITerms] {
        if {[string match {trk_*} [[$iterm getMTerm] getName]] || [string match {res_*} [[$iterm getMTerm] getName]]} {
            lappend points [pin_centre $iterm]
        }
    }
    lappend spare_anchors [list tile_$tile {*}[mean_point $points]]

    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master
            || ![regexp "(^|\[./\])u_bank_${tile}\[./\]" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend points [pin_centre $iterm]
            }
        }
    }
    if {![llength $points]} {
        error "no stub bank pins of tile $tile"
    }
    lappend spare_anchors [list bank_$tile {*}[mean_point $points]]
}
place_spares $spare_anchors {} [dict create default [[$block findBTerm clk] getNet] \
                                    cluster:u_register_block.* $control_net]

estimate_parasitics -placement
buffer_ports
run_hook top_placed_repair

# The timer gives a constant net no slew, so test_mode, which is held in
# both modes, would keep one long unbuffered wire to the tiles and the
# divider. It is freed for one more repair, which gives that wire its
# repeaters. No later stage sees the net, because the routed repairs hold
# test_mode by case analysis, so this repair keeps a margin of the slew
# limit for the routed wire: without it one repeater's input read 324.5 ps
# against 320 ps at sign-off.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $test_mode_slew_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
check_macros
check_supplies
check_power_grid -net VDD -error_file $report_dir/power_grid_VDD.rpt
check_power_grid -net VSS -error_file $report_dir/power_grid_VSS.rpt
check_top_constraints $report_dir/check_setup.rpt

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
# Ideal clocks at the slow corner, with the derates and uncertainty of the
# functional constraints.
estimate_parasitics -placement

set timing $report_dir/placed_timing.rpt
report_wns -digits 1                                  > $timing
report_tns -digits 1                                 >> $timing
report_worst_slack -min -digits 1                    >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1      >> $timing
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
    > $report_dir/placed_endpoints.rpt
report_design_area                                   >> $timing

set own_cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq $tap_cell} {
        incr taps
    } else {
        incr own_cells
    }
}
set counts [open $report_dir/placed_cells.rpt w]
puts $counts "own cells $own_cells"
puts $counts "taps $taps"
close $counts
puts "top own cells: $own_cells, taps and end caps: $taps"

run_hook scan_stitch

stage_close scan_stitch
write_def $build_dir/$design.placed.def
write_verilog $build_dir/$design.placed.v
