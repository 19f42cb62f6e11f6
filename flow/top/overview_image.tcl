# =============================================================================
# overview_image.tcl : top picture of tiles, SRAMs, clock and pins
# =============================================================================

# In the window session a Tcl error leaves the tool waiting, so every error
# ends it with status 1 instead.
if {[catch {

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# -----------------------------------------------------------------------------
# Clock nets and signal routing
# -----------------------------------------------------------------------------
# The signal wires are dropped from this session, so that the SRAMs under the
# spine wiring can be seen. The nets stay, and with them the pin markers.
set trunk_group 0
set tree_group  7
set sram_group  4

set trunk_nets 0
set tree_nets  0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" && [regexp {^(clk|ctrl_clk)} $name]} {
        if {[regexp {^clk(_trunk_.*|_tiles_.*)?$} $name]} {
            gui::highlight_net $name $trunk_group
            incr trunk_nets
        } else {
            gui::highlight_net $name $tree_group
            incr tree_nets
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {!$trunk_nets} {
    error "no clock trunk net in $::env(IMAGE_DEF)"
}
puts "clock trunk $trunk_nets nets, other clock nets $tree_nets"

# -----------------------------------------------------------------------------
# Blocks
# -----------------------------------------------------------------------------
set tiles 0
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    if {[regexp {^u_tile_([0-9]+)$} [$inst getName] -> index]} {
        add_label -position [list $x $y] -anchor center -color yellow -size 16 "tile $index"
        incr tiles
    } elseif {[regexp {^u_(bank|mtab)_([0-9]+)\.} [$inst getName] -> kind index]} {
        gui::highlight_inst [$inst getName] $sram_group
        add_label -position [list $x $y] -anchor center -color black -size 9 "[string index $kind 0]$index"
        incr srams
    }
}
puts "$tiles tiles, $srams SRAMs"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set die    [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

set side_margin 75.0
set edge_margin 16.0

# Pins of one side, each as its position along the edge and its group name
set groups {
    {^s_axis_}                          {input stream}
    {^m_axis_}                          {output stream}
    {^(clk|rst_n|ctrl_rst_n|ctrl_clk_o)$} {clock, resets}
    {^s_axil_}                          {AXI4-Lite}
    {^(scan_|test_mode)}                {scan}
}
proc group_of {name} {
    foreach {pattern label} $::groups {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    return other
}

foreach side {west east south north} {
    set side_pins($side) {}
}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east \
                        [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    set along [expr {$side in {west east} ? $y : $x}]
    lappend side_pins($side) [list $along [group_of [$port getName]]]
}

# Runs of pins closer than the gap get one label, naming the groups in them.
# The stream pins on the west and east edges form one run each.
foreach side {west east south north} {
    set run_gap [expr {$side in {west east} ? 200.0 : 20.0}]
    set run {}
    set previous ""
    foreach pin [concat [lsort -real -index 0 $side_pins($side)] {{end end}}] {
        lassign $pin along group
        if {$run ne "" && ($along eq "end" || $along - $previous > $run_gap)} {
            set names {}
            set positions {}
            foreach member $run {
                lappend positions [lindex $member 0]
            }
            foreach {pattern label} [concat $groups {{} other}] {
                if {[lsearch -exact -index 1 $run $label] >= 0} {
                    lappend names $label
                }
            }
            set middle [expr {([lindex $positions 0] + [lindex $positions end]) / 2}]
            set text   [join $names ", "]
            switch $side {
                west  { add_label -position [list [expr {$die_x0 - 12}] $middle] -anchor "right center" -color white -size 12 $text }
                east  { add_label -position [list [expr {$die_x1 + 12}] $middle] -anchor "left center" -color white -size 12 $text }
                south { add_label -position [list $middle [expr {$die_y0 - 6}]] -anchor "top center" -color white -size 12 $text }
                north { add_label -position [list $middle [expr {$die_y1 + 6}]] -anchor "bottom center" -color white -size 12 $text }
            }
            set run {}
        }
        if {$along ne "end"} {
            lappend run $pin
            set previous $along
        }
    }
}

# -----------------------------------------------------------------------------
# Key and picture
# -----------------------------------------------------------------------------
set key_y [expr {$die_y1 + $edge_margin / 2}]
add_label -position [list $die_x0 $key_y] -anchor "left center" -color green -size 12 \
    "clock trunk and tile branches"
add_label -position [list [expr {($die_x0 + $die_x1) / 2}] $key_y] -anchor center -color #6070ff -size 12 \
    "SRAM and register clock trees"
add_label -position [list $die_x1 $key_y] -anchor "right center" -color orange -size 12 \
    "SRAMs: b stub bank, m material table"

set area [list [expr {$die_x0 - $side_margin}] [expr {$die_y0 - $edge_margin}] \
               [expr {$die_x1 + $side_margin}] [expr {$die_y1 + $edge_margin}]]
save_image -area $area -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_OUT)

} message]} {
    puts stderr "overview_image.tcl: $message"
    exit 1
}
exit
