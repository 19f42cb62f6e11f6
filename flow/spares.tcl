# =============================================================================
# spares.tcl : spare cell islands, tied off and held from repair
# =============================================================================

proc spare_microns {value} {
    format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Input table of flow/spare_place.py: core, rows, keep-outs (fixed cells,
# blockages and the given instances), registers, anchors and the widths of
# the island's masters.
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
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            puts $out [join [list register [$inst getName] \
                                 [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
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
        lassign [split $line \t] island tag name master x y orient
        if {![dict exists $islands $island]} {
            dict set islands $island $tag
        }
        dict lappend cells $island [list $name $master $x $y $orient]
    }
    close $handle

    set count 0
    dict for {island tag} $islands {
        set low  [odb::dbNet_create $block spare_${island}_lo]
        set high [odb::dbNet_create $block spare_${island}_hi]
        if {[dict exists $clock_of_anchor $tag]} {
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

# Islands at the given anchors, and at the grid and cluster anchors of the
# level's settings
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
    exec $::env(PYTHON) flow/spare_place.py {*}$options > $::report_dir/spare_place.rpt 2>@ stderr
    insert_spares $cells $clock_of_anchor
}
