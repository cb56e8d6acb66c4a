# Detailed route on the global route's guides

source flow/common.tcl
set ::clock_tree_built 1
load_stage global_route

set reports $out_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

detailed_route -output_drc $reports/detail_route_drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/detail_route_antennas.rpt]

set report [open $reports/detail_route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report

save_stage detail_route
if {$violations > 0} {
    error "$violations router violations, see $reports/detail_route_drc.rpt"
}
