# =============================================================================
# divided_report.tcl : the divided clock's arrivals at one corner
# =============================================================================
# Opens one stage's database with one corner loaded, since with both corners
# in one session the divided clock takes the slow corner's latency up to its
# divider at the fast corner too, and prints, from the placement estimate:
#   - the depth of the divided trees, divider output to register clock pin,
#   - the mean arrival of the control registers (the spare flops apart),
#     in func and, through the test bypass, in shift,
#   - the mean arrival of the core bridge's registers and the control
#     registers' lead over them,
#   - the target of the divided clock, at the slow corner.
# DIVIDED_STAGE names the stage, DIVIDED_CORNER the corner (slow or fast);
# the report goes to reports/divided_STAGE_CORNER.rpt.

source flow/top/setup.tcl
source flow/top/settings.tcl

set stage  $::env(DIVIDED_STAGE)
set corner $::env(DIVIDED_CORNER)
if {$corner ni {slow fast}} {
    error "DIVIDED_CORNER must be slow or fast, not $corner"
}
top_stage_open $stage $corner
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set divider_cell [get_full_name [get_cells -of_objects [get_pins u_clock_divider.u_select/Y]]]
set control_net [[[$block findInst $divider_cell] findITerm Y] getNet]

# Clock pins below a net through buffers and inverters, with their depth
proc clock_sinks {net} {
    set sinks {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$level + 1}]]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [list "[$inst getName]/CLK" $level]
            }
        }
    }
    return $sinks
}

proc mean_of {pins} {
    if {![llength $pins]} {
        error "no pins to average"
    }
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at $pin"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

set lines {}
proc line {text} {
    lappend ::lines $text
    puts $text
}
line "divided clock, stage $stage, corner $corner, placement estimate"

# Divided roots and their depth
set logic {}
set spares {}
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_divided_(root|far_[0-9]+)$} [$inst getName]]} {
        lappend roots $inst
    }
}
if {![llength $roots]} {
    error "no divided root in $stage"
}
set levels {}
foreach entry [clock_sinks $control_net] {
    lassign $entry pin level
    if {[regexp {^spare_[0-9]+_flop_[0-9]+/} $pin]} {
        lappend spares $pin
    } else {
        lappend logic $pin
        lappend levels $level
    }
}
foreach root $roots {
    set below [lmap entry [clock_sinks [[$root findITerm Y] getNet]] { lindex $entry 1 }]
    line [format "  %-18s %4d sinks, %d to %d cells below the root" [$root getName] [llength $below] \
              [expr {[tcl::mathfunc::min {*}$below] + 1}] [expr {[tcl::mathfunc::max {*}$below] + 1}]]
}
line [format "  control registers: %d, %d to %d cells from the divider's output" [llength $logic] \
          [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]

# Tiles' registers, as clock_repair counts them: tile pins plus the tile's
# mean insertion (slow corner only)
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tile_pins "[$inst getName]/clk"
    }
}
set bridge {}
foreach inst [$block getInsts] {
    if {[string match u_core_bridge.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend bridge "[$inst getName]/CLK"
    }
}
if {![llength $bridge]} {
    error "no register of u_core_bridge"
}

foreach mode {func shift} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
    set control [mean_of $logic]
    set core [mean_of $bridge]
    line [format "  %-5s control registers mean %.1f ps, core bridge (%d) mean %.1f ps, lead %.1f ps" \
              $mode $control [llength $bridge] $core [expr {$core - $control}]]
    if {[llength $spares]} {
        foreach pin $spares {
            line [format "  %-5s spare flop %s at %.1f ps" $mode $pin \
                      [get_property [get_pins $pin] arrival_max_rise]]
        }
    }
    if {$corner eq "slow" && $mode eq "func"} {
        set handle [open $::env(TILE_INSERTION)]
        set insertion [string trim [read $handle]]
        close $handle
        set tiles [expr {[mean_of $tile_pins] + $insertion}]
        line [format "  func  tile registers %.1f ps, divided target %.1f ps, control registers %+.1f ps" \
                  $tiles [expr {$tiles + [dict get $group_offsets divided]}] \
                  [expr {$control - $tiles - [dict get $group_offsets divided]}]]
    }
}

file mkdir $report_dir
set handle [open $report_dir/divided_${stage}_$corner.rpt w]
puts $handle [join $lines "\n"]
close $handle
