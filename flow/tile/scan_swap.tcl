# =============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open power_grid

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The scan twin has two more pins, which the database's own master swap
# refuses, so each flop is rebuilt under its name with the same connections.
# Until the chains are stitched after placement, each scan input takes the
# flop's own output, which keeps it driven and adds no cell.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} continue
    set twin [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"]

    set name  [$inst getName]
    set wires {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend wires [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}.plain"
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wires {
        [$flop findITerm $pin] connect $net
    }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}.qn"]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $output
    odb::dbInst_destroy $inst
    incr swapped
}

global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set plain_left 0
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name]} {
        incr plain_left
    }
    if {[regexp {^SDFH} $name]} {
        incr scan_flops
    }
}
if {$plain_left || $scan_flops != $swapped} {
    error "$plain_left plain flops left, $scan_flops scan flops for $swapped swapped"
}
puts "swapped $swapped flops for scan flops"

check_supplies
check_constraints

run_hook scan_swap

stage_close scan_swap
