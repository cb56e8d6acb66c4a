# Spare clusters of the low-power derivative, ahead of the clock tree

source flow/common.tcl
source eco/banned_cells.tcl
source eco/spares.tcl
load_stage detail_place

set block [ord::get_db_block]
set core [$block getCoreArea]
set clusters [place_spares]

# Strip clusters
# Cells gather in the strip between the core's side and an SRAM column where it opens at
# a channel between two SRAMs, out of the grid's reach, and the openings themselves are
# full. Each such cluster is packed into the channel's blocked end beside the opening, as
# the pin-channel clusters are packed into their channels' middles.
set strip_clusters {}
foreach {name lower upper} $::env(SPARE_STRIP_PAIRS) {
    set low [[$block findInst $lower] getBBox]
    set high [[$block findInst $upper] getBBox]
    set inset [expr {[lindex $::env(MACRO_PLACE_HALO) 0] + 12}]
    if {[$low xMin] - [$core xMin] < [$core xMax] - [$low xMax]} {
        set x [expr {[microns [$low xMin]] + $inset}]
    } else {
        set x [expr {[microns [$low xMax]] - $inset}]
    }
    set y [expr {([microns [$low yMax]] + [microns [$high yMin]]) / 2}]
    set cells [spare_cluster spare_$name]
    spare_pack $cells $x $y
    foreach inst $cells {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    lappend strip_clusters [list $name $x $y $cells]
}
lappend clusters {*}$strip_clusters

# Spare flops as clock sinks
# Each flop leaves its tie on CLK for its clock's port net, so that the tree builder
# gives it a leaf of an ungated branch; RESET_B, D and the scan inputs stay tied low,
# which holds it in reset. The tree builder stops at a dont_touch sink, so the flops
# are left free to it.
set flops 0
foreach cluster $clusters {
    lassign $cluster name
    set clock [expr {[lsearch -exact $::env(SPARE_CFG_CLUSTERS) $name] >= 0 ? "cfg_clk" : "clk"}]
    set clock_net [[$block findBTerm $clock] getNet]
    foreach inst [lindex $cluster 3] {
        if {![string match *_sdfrbp_* [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 0
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $clock_net
        incr flops
    }
}

# Tie nets stay out of the repairs' reach
set spares 0
foreach cluster $clusters {
    foreach inst [lindex $cluster 3] {
        incr spares
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_*_tie*_net [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }
}
connect_supplies
check_placement
puts "spares: $spares spare cells in [llength $clusters] clusters, $flops flops on their clocks"

save_stage spares
