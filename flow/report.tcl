# Timing and area of the placed design at the slow corner

source flow/common.tcl
load_stage detail_place $::env(REPORT_MODE)
estimate_parasitics -placement

set reports $out_dir/reports/$::env(REPORT_MODE)
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_near_paths $reports/near_paths.rpt
report_cell_usage -verbose > $reports/cells.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $reports/summary.rpt w]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
    [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup wns %.3f ns, tns %.2f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.3f ns, tns %.2f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
