# =============================================================================
# scan_swap.tcl : the top's own flops replaced by their scan twins
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open power_grid

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]
if {$enable eq "NULL"} {
    error "port $scan_enable drives no net"
}

# -----------------------------------------------------------------------------
# Flops that stay plain
# -----------------------------------------------------------------------------
# The timer gives names without the database's escapes, so both are compared
# in the timer's form.
proc plain_name {name} { return [string map {\\ {}} $name] }

# The first stage of each reset synchronizer takes an asynchronous port and
# may go metastable, so no scan path leaves it. The divider register makes
# the control clock, which the chains must not carry as data.
set plain {}
foreach port $async_inputs {
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
        lappend plain [get_name [get_cells -of_objects $pin]]
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach cell [get_fanin -to $source -startpoints_only -only_cells -flat] {
            if {[regexp {^DFF} [get_property $cell ref_name]]} {
                lappend plain [get_name $cell]
            }
        }
    }
}
set plain [lsort -unique $plain]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The scan twin has two more pins, which the database's own master swap
# refuses, so each flop is rebuilt under its name with the same connections.
# Until the chains are stitched after placement, each scan input takes the
# flop's own output, which keeps it driven and adds no cell.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> kind vt]} continue
    set name [$inst getName]
    if {[plain_name $name] in $plain} continue
    set twin [$db findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$vt"]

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
set plain_left {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend plain_left [plain_name [$inst getName]]
    }
}
if {[lsort $plain_left] ne $plain} {
    error "plain flops left: $plain_left; expected: $plain"
}
puts "swapped $swapped flops for scan flops, kept plain: $plain"

run_hook scan_swap

stage_close scan_swap
