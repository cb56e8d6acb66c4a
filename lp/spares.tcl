# Spare clusters of the low-power derivative, ahead of the clock tree

source flow/common.tcl
source eco/banned_cells.tcl
source eco/spares.tcl
load_stage detail_place

set block [ord::get_db_block]
set clusters [place_spares]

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
