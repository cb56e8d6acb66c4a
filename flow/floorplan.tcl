# Outline, rows and SRAM placement

source flow/common.tcl

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# One tie cell for each tied pin, placed next to it, in place of nets across the die
repair_tie_fanout

set db [ord::get_db]
set block [ord::get_db_block]

# Measured area
# The flops are counted at the size of their scan twins, which replace them after
# this stage. Tie cells are left out: there is one for each tied pin until the
# electrical repair lets neighbours share them, which removes nearly all.
set twins [scan_twins]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        continue
    }
    if {[dict exists $twins [$master getName]]} {
        set master [$db findMaster [dict get $twins [$master getName]]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Outline
# The outline is that of the RTL freeze (66% starting utilization at 1.4:1, from the
# measured area above), kept as fixed figures so that a later netlist can't move it.
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $::env(CORE_SIZE) core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "CORE_SIZE $::env(CORE_SIZE) is not a whole number of sites and rows"
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_layers

set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

# SRAMs by role
proc macros_named {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}
set receive [macros_named $macros $::env(RECEIVE_SLOT_MACROS)]
set send [macros_named $macros $::env(SEND_SLOT_MACROS)]
set record [macros_named $macros $::env(RECORD_MACROS)]
if {[llength $receive] != 6 || [llength $send] != 4 || [llength $record] != 2} {
    error "expected 6 receive, 4 send and 2 record SRAMs, found [llength $receive], [llength $send] and [llength $record]"
}

# Face-to-face pairs
# The pins of these SRAMs are all on the bottom edge, so the upper one stays R0 and
# the lower one is mirrored (MX) to face it across the pin channel.
set pin_channel $::env(MACRO_PIN_CHANNEL)
set back_channel $::env(MACRO_BACK_CHANNEL)
set grid 0.005
proc snap {value} {
    expr {round($value / $::grid) * $::grid}
}
proc place_pair {upper lower x y} {
    set height [microns [[$lower getMaster] getHeight]]
    place_macro -macro_name [$lower getName] -location [list [snap $x] [snap $y]] -orientation MX -exact
    place_macro -macro_name [$upper getName] -location [list [snap $x] [snap [expr {$y + $height + $::pin_channel}]]] -orientation R0 -exact
    $lower setPlacementStatus FIRM
    $upper setPlacementStatus FIRM
    set bottom [expr {$y + $height}]
    lappend ::pairs [list $upper $lower [list $x $bottom [expr {$x + [microns [[$lower getMaster] getWidth]]}] \
        [expr {$bottom + $::pin_channel}]]]
}
set slot_height [microns [[[lindex $receive 0] getMaster] getHeight]]
set slot_width [microns [[[lindex $receive 0] getMaster] getWidth]]
set pair_height [expr {2 * $slot_height + $pin_channel}]
set north [expr {$y1 - $pair_height}]
set middle [expr {($y0 + $y1 - $pair_height) / 2}]
set south [expr {$y0 + $back_channel}]
set pairs {}

# Receive slots, west column
# The pairs stand back to back from the south edge up. Signal routes can't cross an
# SRAM upright (Metal4 is its own and Metal5 runs across), so a pocket of free rows
# between two pairs reached the core only round their east end, and logic placed there
# was wired up to four times its distance.
set back_y [expr {$south + $pair_height + $back_channel}]
# The columns stand MACRO_EDGE_GAP in from the core's side, where the wires that run
# along the column have tracks of their own.
set edge_gap $::env(MACRO_EDGE_GAP)
set west [expr {$x0 + $edge_gap}]
place_pair [lindex $receive 4] [lindex $receive 5] $west $south
place_pair [lindex $receive 2] [lindex $receive 3] $west $back_y
place_pair [lindex $receive 0] [lindex $receive 1] $west [expr {$back_y + $pair_height + $back_channel}]

# Send slots, east column
set east [expr {$x1 - $edge_gap - $slot_width}]
place_pair [lindex $send 0] [lindex $send 1] $east $north
place_pair [lindex $send 2] [lindex $send 3] $east $south

# Record pair, between the receive column and the selector
place_pair [lindex $record 0] [lindex $record 1] [expr {$west + $slot_width + $::env(RECORD_GAP)}] $middle

# Rows around the SRAMs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pin channels and back channels
# A pin channel carries the nets of its pair to the open end. Only the rows in front
# of the pins take cells (the read capture flops and the drivers of the SRAM inputs);
# the rest of the channel is blocked, because a cell there that talks to logic beyond
# the pair is wired round the pair. The back channels between stacked pairs are
# blocked for the same reason, out to the core's edge where a column stands next to
# it: cells in the pocket at the end of a back channel could only be wired along the
# narrow edge strip, which then overflowed beside the SRAM above.
set band [expr {$halo_y + ($::env(CAPTURE_ROWS) + 2) * $row_height}]
set blocked_area 0.0
proc block_area {left bottom right top} {
    odb::dbBlockage_create $::block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set ::blocked_area [expr {$::blocked_area + ($right - $left) * ($top - $bottom)}]
}
foreach pair $pairs {
    lassign $pair upper lower box
    lassign $box left bottom right top
    block_area $left [expr {$bottom + $band}] $right [expr {$top - $band}]
}
set boxes [lmap inst [concat $receive $send] {$inst getBBox}]
foreach lower_box $boxes {
    foreach upper_box $boxes {
        set gap [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
        if {$gap > 0 && $gap <= $back_channel + 1 && [$upper_box xMin] == [$lower_box xMin]} {
            block_area [microns [$lower_box xMin]] [microns [$lower_box yMax]] \
                [microns [$lower_box xMax]] [microns [$upper_box yMin]]
            if {[microns [$lower_box xMin]] - $x0 <= $edge_gap + 1} {
                block_area $x0 [microns [$lower_box yMax]] [microns [$lower_box xMin]] [microns [$upper_box yMin]]
            }
            if {$x1 - [microns [$lower_box xMax]] <= $edge_gap + 1} {
                block_area [microns [$lower_box xMax]] [microns [$lower_box yMax]] $x1 [microns [$upper_box yMin]]
            }
        }
    }
}

# The strips between the core's edges and the SRAMs next to them, likewise
foreach box $boxes {
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {$bottom > $y0 && $bottom <= $y0 + $back_channel + 1} {
        block_area $left $y0 $right $bottom
    }
    if {$top < $y1 && $top >= $y1 - $back_channel - 1} {
        block_area $left $top $right $y1
    }
}
foreach pair $pairs {
    lassign $pair upper lower box
    set low [$lower getBBox]
    set high [$upper getBBox]
    set bottom [microns [$low yMin]]
    set top [microns [$high yMax]]
    if {[microns [$low xMin]] - $x0 <= $edge_gap + 1} {
        block_area $x0 $bottom [microns [$low xMin]] $top
    }
    if {$x1 - [microns [$low xMax]] <= $edge_gap + 1} {
        block_area [microns [$low xMax]] $bottom $x1 $top
    }
}

# Open ends of the pin channels
# Every net of a pair leaves its pin channel through the open end, past the corners of
# both SRAMs, where the gcells are cut by the SRAM edges. Logic placed in that mouth
# took the last vertical tracks there, so the mouth is kept free by a soft blockage
# that only repair buffers may enter.
set mouth $::env(MACRO_CHANNEL_MOUTH)
set mouth_area 0.0
foreach pair $pairs {
    lassign $pair upper lower box
    lassign $box left bottom right top
    set low [expr {$bottom - $mouth}]
    set high [expr {$top + $mouth}]
    foreach {inner outer} [list $left [expr {$left - $mouth}] $right [expr {$right + $mouth}]] {
        if {$outer < $x0 + $edge_gap + 1 || $outer > $x1 - $edge_gap - 1} {
            continue
        }
        set blockage [odb::dbBlockage_create $block [dbu [expr {min($inner, $outer)}]] [dbu $low] \
            [dbu [expr {max($inner, $outer)}]] [dbu $high]]
        $blockage setSoft
        set mouth_area [expr {$mouth_area + $mouth * ($high - $low)}]
    }
}

save_stage floorplan

set report [open $out_dir/floorplan.rpt w]
puts $report [format "flops %d, counted as scan flops" $flop_count]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
set die [$block getDieArea]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [microns [$die dx]] [microns [$die dy]]]
puts $report [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]
puts $report [format "channel mouths kept free %.0f um2" $mouth_area]
puts $report [format "blocked channels %.0f um2, cells over the free area %.1f %%" $blocked_area \
    [expr {100 * $cell_area / (($x1 - $x0) * ($y1 - $y0) - $macro_area - $blocked_area)}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-50s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
