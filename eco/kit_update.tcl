# Kit update ECO on the frozen routed database, before fill

source flow/common.tcl
source flow/corners.tcl
source eco/banned_cells.tcl
source eco/spares.tcl
load_corners frozen 1

set reports $out_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

set banned [read_words $::env(KIT_RC_DIR)/dont_use.txt]
set_dont_use [get_lib_cells $banned]

# Frozen database under the updated kit
extract_corners kit_eco_before
report_timing_state $reports/kit_eco_before.rpt
report_design_area > $reports/kit_eco_before_area.rpt
set frozen [cell_places]
set banned_before [banned_count $banned]

# Banned cells
# Every other cell is held while the swapped ones are legalized, so only they and the
# nets on them move.
global_route -start_incremental
set swapped [replace_banned $::env(KIT_RC_DIR)/replacements.txt]
legalize_changed $frozen

# Spare clusters
# They go into free sites before the repair, fixed and untouchable, so that neither the
# repair nor the fill takes their sites or changes their ties.
set clusters [place_spares]
set spares [concat {*}[lmap cluster $clusters {lindex $cluster 3}]]
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}
puts "kit_eco: [llength $spares] spare cells in [llength $clusters] clusters"
connect_supplies
set rerouted [unroute_changed [changed_cells $frozen]]
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
extract_corners kit_eco_swapped
report_timing_state $reports/kit_eco_swapped.rpt

# Repairs
# The router's repair on the routed database (flow/common.tcl, repair_routed) extracts,
# repairs, routes the changed nets again and takes back a round that made timing
# worse. Plain rounds of repair_timing on the corners' extraction left the slot
# store's fix path at -0.245 ns, unchanged over three rounds. The clock tree's cells
# are held in size and in place, since the frozen clock tree allows no change: held
# in size alone, ten of its buffers were moved by up to 3 um in legalizing.
set setup_margin $::env(KIT_ECO_SETUP_MARGIN)
set tree [clock_tree_cells]
set_dont_touch $tree
set fixed {}
foreach cell $tree {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}
puts "kit_eco: [llength $tree] clock tree cells held, [llength $fixed] of them fixed in place"
repair_routed $setup_margin $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
unset_dont_touch $tree
extract_corners kit_eco_repaired
record_spare_nets $clusters $reports/spare_nets.txt

# Result
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/kit_eco_antennas.rpt]
report_timing_state $reports/kit_eco_timing.rpt
report_checks -path_delay max -scenes [scenes_at slow] -group_path_count 5 -digits 3 > $reports/kit_eco_setup.rpt
report_checks -path_delay min -scenes [scenes] -group_path_count 5 -digits 3 > $reports/kit_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/kit_eco_electrical.rpt
report_design_area > $reports/kit_eco_area.rpt

set added 0
set resized 0
set moved 0
set now [cell_places]
set spare_count 0
dict for {name place} $now {
    if {[string match spare_* $name]} {
        incr spare_count
    } elseif {![dict exists $frozen $name]} {
        incr added
    } elseif {[lindex [dict get $frozen $name] 0] ne [lindex $place 0]} {
        incr resized
    } elseif {[dict get $frozen $name] ne $place} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $frozen] {
    if {![dict exists $now $name]} {
        incr removed
    }
}

set report [open $reports/kit_eco_summary.rpt w]
puts $report "banned instances before $banned_before"
puts $report "banned instances after [banned_count $banned]"
puts $report "instances swapped [llength $swapped]"
puts $report "spare cells added $spare_count in [llength $clusters] clusters"
puts $report "other cells added $added"
puts $report "cells removed $removed"
puts $report "cells of another size $resized"
puts $report "cells moved only $moved"
puts $report "nets routed again after the swap $rerouted"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report

save_stage eco
if {$violations > 0} {
    error "$violations router violations after the kit update ECO, see $reports/kit_eco_summary.rpt"
}
if {[banned_count $banned] > 0} {
    error "banned cells are left after the kit update ECO"
}
