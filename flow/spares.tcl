# =============================================================================
# spares.tcl : spare cell islands, tied off and held from repair
# =============================================================================

proc spare_microns {value} {
    format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Clock root of a register: its clock net, followed back through clock gates
proc spare_clock_root {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return -
}

# Input table of flow/spare_place.py: core, rows, keep-outs (fixed cells,
# blockages and the given instances), registers with their clock roots, the
# logic cells where a reach is set, anchors and the widths of the island's
# masters.
proc write_spare_inputs {file anchors keepout_insts} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set out   [open $file w]

    set core [$block getCoreArea]
    puts $out [join [list core [spare_microns [$core xMin]] [spare_microns [$core yMin]] \
                              [spare_microns [$core xMax]] [spare_microns [$core yMax]]] \t]
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $out [join [list row [spare_microns [$box yMin]] [spare_microns [$box dy]] \
                                 [spare_microns [$box xMin]] [spare_microns [$box xMax]] \
                                 [spare_microns [[$row getSite] getWidth]] [$row getOrient]] \t]
    }

    foreach inst [$block getInsts] {
        if {[$inst isFixed] || $inst in $keepout_insts} {
            set box [$inst getBBox]
            puts $out [join [list keepout [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
                                         [spare_microns [$box xMax]] [spare_microns [$box yMax]]] \t]
        }
        set box [$inst getBBox]
        set x [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            puts $out [join [list register [$inst getName] $x $y \
                                 [spare_clock_root [[$inst findITerm CLK] getNet]]] \t]
        }
        if {[info exists ::spare_reach] && ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
            puts $out [join [list cell $x $y] \t]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $out [join [list keepout [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
                                     [spare_microns [$box xMax]] [spare_microns [$box yMax]]] \t]
    }

    foreach anchor $anchors {
        lassign $anchor tag x y
        puts $out [join [list anchor $tag $x $y] \t]
    }
    foreach {kind master count} $::spare_island {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "no cell $master"
        }
        puts $out [join [list master $master [spare_microns [$cell getWidth]]] \t]
    }
    close $out
}

# -----------------------------------------------------------------------------
# Island cells
# -----------------------------------------------------------------------------
# Every input of a spare gate and the flop's D, SI and SE are held low by the
# island's low tie, and every output is left open. The island's high tie
# drives nothing until a change needs a constant one. Gates, ties and tie
# nets are dont_touch, so that no repair sizes, buffers or removes them. The
# flops are left free, because the tree builder stops on a dont_touch sink,
# and no repair touches them since they have no timing path.
proc insert_spares {cells_file clock_of_anchor} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]

    set handle [open $cells_file]
    gets $handle
    set islands {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] island tag name master x y orient clock
        if {![dict exists $islands $island]} {
            dict set islands $island [list $tag $clock]
        }
        dict lappend cells $island [list $name $master $x $y $orient]
    }
    close $handle

    set count 0
    dict for {island anchor} $islands {
        lassign $anchor tag clock_name
        set low  [odb::dbNet_create $block spare_${island}_lo]
        set high [odb::dbNet_create $block spare_${island}_hi]
        if {$clock_name ne "-"} {
            set clock [$block findNet $clock_name]
            if {$clock eq "NULL"} {
                error "island $island: no clock net $clock_name"
            }
        } elseif {[dict exists $clock_of_anchor $tag]} {
            set clock [dict get $clock_of_anchor $tag]
        } else {
            set clock [dict get $clock_of_anchor default]
        }

        foreach entry [dict get $cells $island] {
            lassign $entry name master x y orient
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} {
                error "no cell $master"
            }
            set inst [odb::dbInst_create $block $cell $name]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr count

            if {[string match *_tielo_0 $name]} {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
                continue
            }
            if {[string match *_tiehi_0 $name]} {
                [$inst findITerm H] connect $high
                $inst setDoNotTouch 1
                continue
            }
            set flop [expr {[$cell findMTerm CLK] ne "NULL"}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {$flop && [$mterm getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $low
                }
            }
            if {!$flop} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
    }
    global_connect
    puts "spares: [dict size $islands] islands, $count cells with their ties"
}

# Islands at the given anchors, at the grid and cluster anchors of the
# level's settings, and where a reach is set, where cells lie out of it
proc place_spares {anchors keepout_insts clock_of_anchor} {
    set inputs $::build_dir/spare_inputs.tsv
    set cells  $::build_dir/spare_cells.tsv
    write_spare_inputs $inputs $anchors $keepout_insts

    set island {}
    foreach {kind master count} $::spare_island {
        lappend island $kind=$master:$count
    }
    set options [list --inputs $inputs --island {*}$island --radius $::spare_radius \
                     --spacing $::spare_spacing --out $cells]
    if {[info exists ::spare_grid]} {
        lappend options --grid {*}$::spare_grid
    }
    foreach {pattern count} [expr {[info exists ::spare_clusters] ? $::spare_clusters : {}}] {
        lappend options --cluster $pattern $count
    }
    if {[info exists ::spare_reach]} {
        lappend options --reach $::spare_reach --reach-kinds {*}$::spare_reach_kinds \
            --max-islands $::spare_island_limit
    }
    exec $::env(PYTHON) flow/spare_place.py {*}$options > $::report_dir/spare_place.rpt 2>@ stderr
    insert_spares $cells $clock_of_anchor
}
