# Spare cells of a routed database: counts, reach, and the clock and reset nets recorded
# for each cluster, at the slow corner

source flow/common.tcl
source flow/corners.tcl
load_corners final 1
foreach scene [scenes_at slow] {
    read_spef -corner $scene $out_dir/final_slow.spef
}

set block [ord::get_db_block]
set report [open $::env(SPARE_REPORT) w]

# Counts
set types {}
set clusters {}
set spare_area 0.0
set logic_count 0
set logic_area 0.0
set logic_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {[regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster type index]} {
        dict incr types [$master getName]
        dict lappend clusters $cluster [list $x $y [$master getName] [$inst getName]]
        set spare_area [expr {$spare_area + $area}]
    } else {
        incr logic_count
        set logic_area [expr {$logic_area + $area}]
        lappend logic_places [list $x $y]
    }
}
if {![dict size $clusters]} {
    error "no spare cells in $out_dir/final.odb"
}
set spare_count [tcl::mathop::+ {*}[dict values $types]]
puts $report "Spare cells of $out_dir/final.odb"
puts $report ""
puts $report [format "%-20s %6s" cell count]
foreach master [lsort [dict keys $types]] {
    puts $report [format "%-20s %6d" $master [dict get $types $master]]
}
puts $report [format "%-20s %6d in %d clusters" total $spare_count [dict size $clusters]]
puts $report [format "share of the cells   %.2f %% (%d of %d, fill and SRAMs left out)" \
    [expr {100.0 * $spare_count / ($spare_count + $logic_count)}] $spare_count [expr {$spare_count + $logic_count}]]
puts $report [format "share of the area    %.2f %% (%.0f of %.0f um2)" \
    [expr {100.0 * $spare_area / ($spare_area + $logic_area)}] $spare_area [expr {$spare_area + $logic_area}]]

# Reach
# A cluster is taken at the centre of its cells, a spare flop at its origin.
set centres {}
set flops {}
dict for {cluster cells} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign $cell x y master
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[string match sg13g2_sdf* $master]} {
            lappend flops [list $x $y]
        }
    }
    lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $cluster]
}
proc nearest {x y points} {
    set best ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$point]
        }
    }
    return $best
}
set far_cluster {0}
set far_flop {0}
foreach place $logic_places {
    lassign $place x y
    set near [nearest $x $y $centres]
    if {[lindex $near 0] > [lindex $far_cluster 0]} {
        set far_cluster [list {*}$near $x $y]
    }
    set near [nearest $x $y $flops]
    if {[lindex $near 0] > [lindex $far_flop 0]} {
        set far_flop [list {*}$near $x $y]
    }
}
puts $report ""
puts $report [format "largest Manhattan distance from a logic cell to the nearest cluster    %.0f um (cell at %.0f %.0f, cluster %s)" \
    [lindex $far_cluster 0] [lindex $far_cluster 4] [lindex $far_cluster 5] [lindex $far_cluster 3]]
puts $report [format "largest Manhattan distance from a logic cell to the nearest spare flop %.0f um (cell at %.0f %.0f)" \
    [lindex $far_flop 0] [lindex $far_flop 3] [lindex $far_flop 4]]

# Spread of each cluster: the box around its cells' origins, and the median and largest
# of the boxes' half-perimeters
set spreads {}
dict for {cluster cells} $clusters {
    set xs {}
    set ys {}
    foreach cell $cells {
        lappend xs [lindex $cell 0]
        lappend ys [lindex $cell 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend spreads [list [expr {$width + $height}] $cluster $width $height]
}
set spreads [lsort -real -index 0 $spreads]
set median [lindex $spreads [expr {[llength $spreads] / 2}]]
set widest [lindex $spreads end]
puts $report [format "cluster spread (box width + height): median %.0f um (%s), largest %.0f um (%s, %.0f x %.0f um)" \
    [lindex $median 0] [lindex $median 1] [lindex $widest 0] [lindex $widest 1] [lindex $widest 2] [lindex $widest 3]]

# Recorded clock and reset nets
proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
foreach clock {clk cfg_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {![[$inst getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    puts $report [format "%-8s registers' clock arrival, slow corner, late: %.3f to %.3f ns" $clock \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Spare flops on the clock tree
# Without a file of recorded nets, each spare flop is a sink of its own and is listed
# with its leaf and its arrival against the registers' spread.
if {$::env(SPARE_NETS) eq ""} {
    puts $report ""
    puts $report [format "%-10s %-8s %-30s %6s %9s" cluster clock "leaf net" loads "arr (ns)"]
    set count 0
    dict for {cluster cells} $clusters {
        foreach cell $cells {
            lassign $cell x y master name
            if {![string match sg13g2_sdf* $master]} {
                continue
            }
            set pin [[$block findInst $name] findITerm CLK]
            set net [$pin getNet]
            set clock [get_full_name [get_property [sta::db_to_sta_pin $pin] clocks]]
            puts $report [format "%-10s %-8s %-30s %6d %9.3f" $cluster $clock [$net getName] \
                [expr {[llength [$net getITerms]] - 1}] [arrival $pin]]
            incr count
        }
    }
    if {$count != [dict size $clusters]} {
        error "$count spare flops for [dict size $clusters] spare clusters"
    }
    close $report
    puts "spare report: $::env(SPARE_REPORT)"
    exit
}

puts $report ""
puts $report [format "%-10s %-6s %-8s %-26s %6s %9s %9s" cluster kind clock net loads "arr (ns)" "dist (um)"]
set recorded [open $::env(SPARE_NETS)]
set rows 0
while {[gets $recorded line] >= 0} {
    if {[string match #* $line] || ![llength $line]} {
        continue
    }
    lassign $line cluster kind clock name loads distance
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "recorded net $name of the spare cluster $cluster is not in the database"
    }
    set loads 0
    set arrival ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {$kind eq "clock" && $arrival eq ""} {
            set arrival [format %.3f [arrival $iterm]]
        }
    }
    if {$loads >= 8} {
        error "recorded $kind net $name of the spare cluster $cluster has no free load ($loads)"
    }
    puts $report [format "%-10s %-6s %-8s %-26s %6d %9s %9.0f" $cluster $kind $clock $name $loads \
        [expr {$arrival eq "" ? "-" : $arrival}] $distance]
    incr rows
}
close $recorded
if {$rows < 2 * [dict size $clusters]} {
    error "$rows recorded nets for [dict size $clusters] spare clusters"
}
close $report
puts "spare report: $::env(SPARE_REPORT)"
