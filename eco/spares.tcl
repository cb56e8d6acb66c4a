# Spare cell clusters of the kit-update database

# Cluster contents: master, type and count. The inputs listed in spare_high are tied
# high and every other input low, so each output sits at a known level and the spare
# flop is held in reset with its clock low.
set spare_mix {
    sg13g2_nand2_2 nand2 2
    sg13g2_nor2_2 nor2 2
    sg13g2_inv_2 inv 2
    sg13g2_and2_2 and2 1
    sg13g2_or2_2 or2 1
    sg13g2_xor2_1 xor2 1
    sg13g2_mux2_1 mux2 1
    sg13g2_a21oi_1 a21oi 1
    sg13g2_o21ai_1 o21ai 1
    sg13g2_buf_4 buf 1
    sg13g2_sdfrbp_1 sdfrbp 1
    sg13g2_antennanp antennanp 2
}
set spare_high {nand2 and2 o21ai buf}

# Liberty's fanout limit holds for tie outputs too
set spare_tie_fanout 8

proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

# Creates one cluster's cells and ties, unplaced, and returns its instances
proc spare_cluster {prefix} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set created {}
    set tied {low {} high {}}
    foreach {master_name type count} $::spare_mix {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
            lappend created $inst
            set level [expr {$type in $::spare_high ? "high" : "low"}]
            foreach pin [spare_input_pins $master] {
                dict lappend tied $level [$inst findITerm $pin]
            }
        }
    }

    # Tie cells, each with at most spare_tie_fanout loads
    foreach {level cell output} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
        set master [$db findMaster $cell]
        set loads [dict get $tied $level]
        set type [string range $cell 7 end]
        for {set index 0} {$index * $::spare_tie_fanout < [llength $loads]} {incr index} {
            set tie [odb::dbInst_create $block $master ${prefix}_${type}_$index]
            set net [odb::dbNet_create $block ${prefix}_${type}_${index}_net]
            [$tie findITerm $output] connect $net
            set first [expr {$index * $::spare_tie_fanout}]
            foreach iterm [lrange $loads $first [expr {$first + $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend created $tie
        }
    }
    return $created
}

# Grid points in the standard-cell area: inside a row, and clear of every SRAM with
# its halo and of every placement blockage
proc spare_grid_points {pitch} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    set columns [expr {int($width / $pitch)}]
    set rows [expr {int($height / $pitch)}]
    set left [expr {$x0 + ($width - ($columns - 1) * $pitch) / 2}]
    set bottom [expr {$y0 + ($height - ($rows - 1) * $pitch) / 2}]
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
                [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    set row_boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$left + $column * $pitch}]
            set y [expr {$bottom + $row * $pitch}]
            if {[spare_inside $x $y $row_boxes] && ![spare_inside $x $y $keepouts]} {
                lappend points [list ${row}_$column $x $y]
            }
        }
    }
    return $points
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

# Centre of the blocked middle of each SRAM pair's pin channel, named by the pair
proc spare_channel_points {} {
    set block [ord::get_db_block]
    set points {}
    foreach {name lower upper} $::env(SPARE_CHANNEL_PAIRS) {
        set low [[$block findInst $lower] getBBox]
        set high [[$block findInst $upper] getBBox]
        set x [expr {([microns [$low xMin]] + [microns [$low xMax]]) / 2}]
        set y [expr {([microns [$low yMax]] + [microns [$high yMin]]) / 2}]
        lappend points [list $name $x $y]
    }
    return $points
}

# Centre of the cells of each named unit
proc spare_unit_points {} {
    set block [ord::get_db_block]
    set points {}
    foreach {name pattern} $::env(SPARE_UNITS) {
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} {
            error "no cell matches $pattern for the spare cluster $name"
        }
        lappend points [list $name [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
    }
    return $points
}

# Puts a cluster's cells at a point, in rows of about a quarter of the cluster's width,
# for the legalizer to spread into free sites around it
proc spare_put {cells x y} {
    set step [dbu 20]
    set offset 0
    set row 0
    foreach inst $cells {
        $inst setLocation [expr {[dbu $x] + $offset - $step}] [expr {[dbu $y] + $row * [dbu 3.78]}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
        if {$offset > 2 * $step} {
            set offset 0
            incr row
        }
    }
}

# Packs a cluster's cells onto free sites of the rows nearest a point in a blocked
# channel, where the legalizer may not go, and fixes them there
proc spare_pack {cells x y} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= [dbu $x] && [$box xMax] >= [dbu $x]} {
            lappend rows [list [expr {abs([$box yMin] + [$box dy] / 2 - [dbu $y])}] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set span [dbu 24]
    set left [expr {([dbu $x] - $span / 2) / $site_width * $site_width}]
    set index 0
    foreach row $rows {
        set origin [lindex [$row getOrigin] 0]
        set cursor [expr {$origin + ($left - $origin) / $site_width * $site_width}]
        while {$index < [llength $cells]} {
            set inst [lindex $cells $index]
            set width [[$inst getMaster] getWidth]
            if {$cursor + $width > $left + $span && $cursor > $left} {
                break
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor [lindex [$row getOrigin] 1]
            $inst setPlacementStatus FIRM
            incr cursor $width
            incr index
        }
        if {$index == [llength $cells]} {
            spare_carve $cells
            return
        }
    }
    error "no room for a spare cluster at $x $y"
}

# Cuts the cluster's box out of the placement blockages that cover it, so that the
# cluster stands in rows that the placement check accepts and the rest stays blocked
proc spare_carve {cells} {
    set block [ord::get_db_block]
    set boxes [lmap inst $cells {$inst getBBox}]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        set pieces [list \
            [list [$box xMin] [$box yMin] $left [$box yMax]] \
            [list $right [$box yMin] [$box xMax] [$box yMax]] \
            [list [expr {max($left, [$box xMin])}] [$box yMin] [expr {min($right, [$box xMax])}] $bottom] \
            [list [expr {max($left, [$box xMin])}] $top [expr {min($right, [$box xMax])}] [$box yMax]]]
        odb::dbBlockage_destroy $blockage
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x1 > $x0 && $y1 > $y0} {
                odb::dbBlockage_create $block $x0 $y0 $x1 $y1
            }
        }
    }
}

# Places every cluster: grid and unit clusters are legalized with all other cells held,
# channel clusters are packed. Returns the clusters as name, x, y and instances.
proc place_spares {} {
    set clusters {}
    set before [cell_places]
    foreach point [concat [spare_grid_points $::env(SPARE_PITCH)] [spare_unit_points]] {
        lassign $point name x y
        set cells [spare_cluster spare_$name]
        spare_put $cells $x $y
        lappend clusters [list $name $x $y $cells]
    }
    legalize_changed $before
    foreach point [spare_channel_points] {
        lassign $point name x y
        set cells [spare_cluster spare_$name]
        spare_pack $cells $x $y
        lappend clusters [list $name $x $y $cells]
    }
    foreach cluster $clusters {
        foreach inst [lindex $cluster 3] {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
    }
    return $clusters
}

# Clock and reset nets that a spare flop may take
# A clock net qualifies when its path from the clock port has no clock gate, it drives
# only register clock pins, has a free load under the fanout limit, and arrives within
# the spread of the registers of its clock. A reset net qualifies when a buffer drives
# it, it reaches only reset pins of registers of that clock, and has a free load.

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port above a clock net, or "" where a clock gate or anything else but a buffer
# or inverter stands between
proc spare_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [spare_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc spare_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc spare_net_place {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list [microns $x] [microns $y]]
    }
    return $points
}

proc spare_candidate_nets {} {
    set block [ord::get_db_block]
    set clock_of {}
    set candidates {}
    set spread {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks {}
        set registers_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^sg13g2_s?df} [$master getName]]} {
                set registers_only 0
            } else {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} {
            continue
        }
        set root [spare_clock_root $net]
        foreach iterm $sinks {
            dict set clock_of [[$iterm getInst] getName] $root
        }
        if {$root eq "" || !$registers_only} {
            continue
        }
        set arrival [spare_arrival [lindex $sinks 0]]
        dict lappend spread $root $arrival
        if {[llength $sinks] < 8} {
            lappend candidates [list clock $root [$net getName] [llength $sinks] $arrival]
        }
    }
    set limits {}
    dict for {root arrivals} $spread {
        dict set limits $root [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    set chosen {}
    foreach candidate $candidates {
        lassign $candidate kind root name sinks arrival
        lassign [dict get $limits $root] low high
        if {$arrival >= $low && $arrival <= $high} {
            lappend chosen $candidate
        }
    }

    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [spare_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set roots {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "RESET_B" || ![dict exists $clock_of [$inst getName]]} {
                set roots {}
                break
            }
            dict set roots [dict get $clock_of [$inst getName]] 1
        }
        if {[dict size $roots] == 1 && $loads < 8 && [lindex [dict keys $roots] 0] ne ""} {
            lappend chosen [list reset [lindex [dict keys $roots] 0] [$net getName] $loads ""]
        }
    }
    return $chosen
}

proc spare_distance {x y points} {
    set best ""
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Writes, for each cluster, the nearest qualifying clock and reset net of each clock
# that its flop may use: clk everywhere, cfg_clk too beside the register port
proc record_spare_nets {clusters file} {
    set block [ord::get_db_block]
    set candidates [spare_candidate_nets]
    set channel [open $file w]
    puts $channel "# cluster kind clock net loads distance_um"
    foreach cluster $clusters {
        lassign $cluster name x y
        set clocks [expr {[lsearch -exact $::env(SPARE_CFG_CLUSTERS) $name] >= 0 ? {clk cfg_clk} : {clk}}]
        foreach clock $clocks {
            foreach kind {clock reset} {
                set best ""
                foreach candidate $candidates {
                    lassign $candidate candidate_kind root net loads
                    if {$candidate_kind ne $kind || $root ne $clock} {
                        continue
                    }
                    set distance [spare_distance $x $y [spare_net_place [$block findNet $net]]]
                    if {$best eq "" || $distance < [lindex $best 2]} {
                        set best [list $net $loads $distance]
                    }
                }
                if {$best eq ""} {
                    error "no $kind net of $clock qualifies for the spare cluster $name"
                }
                lassign $best net loads distance
                puts $channel [format "%s %s %s %s %d %.1f" $name $kind $clock $net $loads $distance]
            }
        }
    }
    close $channel
}
