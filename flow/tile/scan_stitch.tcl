# =============================================================================
# scan_stitch.tcl : scan chains by location, repair and placed timing
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open global_place

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# The flops are cut into as many vertical strips as chains, west to east,
# with equal counts. Chains 0 and 1 have their ports at the west end of the
# pin edge and chains 2 and 3 at the east end. Each chain climbs the west
# half of its strip from the pin edge and comes back down the east half, so
# that it ends near the edge where it began.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows of flops taken in bands of one row, alternating direction in x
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
            if {$flip} {
                set band [lreverse $band]
            }
            lappend order {*}$band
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

proc output_loaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $x $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $strip $half end] 0]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        error "scan_in\[$chain\] has no net"
    }
    foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The scan output leaves its tie-off for the last flop of the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {![output_loaded $tie]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $tied
    }
    $port connect $previous
    puts "chain $chain: [llength $order] flops"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The islands come in after the chains, so no spare flop is stitched, and
# keep clear of the slice registers' slots.
source flow/spares.tcl
set slice_registers {}
set slots [open $build_dir/slice_slots.tsv]
gets $slots
while {[gets $slots line] >= 0} {
    lappend slice_registers [$block findInst [lindex [split $line \t] 0]]
}
close $slots
place_spares {} $slice_registers [dict create default [[$block findBTerm clk] getNet]]

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose
check_supplies
check_macros
check_constraints

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
# Ideal clocks at the slow corner, with the clock gates, scan flops, derates
# and uncertainty of the functional constraints.
estimate_parasitics -placement

set timing $report_dir/placed_timing.rpt
report_wns -digits 1                                  > $timing
report_tns -digits 1                                 >> $timing
report_worst_slack -min -digits 1                    >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1      >> $timing
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format end -digits 1 \
    > $report_dir/placed_violations.rpt
report_design_area                                   >> $timing

run_hook scan_stitch

stage_close scan_stitch
write_def $build_dir/$design.placed.def
write_verilog -remove_cells [list $tap_cell] $build_dir/$design.placed.v
