# Probe of the clock and reset nets that the spare report records for the spare flops:
# the spare flop of each cluster named in SPARE_PROBE_CLUSTERS is joined to its cluster's
# recorded clk leaf and reset net, as a fix that takes it would be, the changed nets are
# routed again, and the flop is timed on extracted wires. Its D and scan inputs stay
# tied low. The result is a probe in a folder of its own, not a database of the project.

source flow/common.tcl
source flow/corners.tcl
source eco/banned_cells.tcl
load_corners start 1
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set before [cell_places]

# Recorded nets: cluster, kind (clock or reset), clock, net
set recorded {}
set file [open $::env(SPARE_NETS)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || ![llength $line]} {
        continue
    }
    lassign $line cluster kind clock name
    if {$clock eq "clk"} {
        dict set recorded $cluster $kind $name
    }
}
close $file

proc find {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} {
        error "spare flop probe: no [string tolower $kind] $name"
    }
    return $object
}

# Joins a pin of a spare to a net: the pin leaves its tie net, whose wire then goes too
set touched {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

set probes {}
foreach cluster $::env(SPARE_PROBE_CLUSTERS) {
    if {![dict exists $recorded $cluster clock] || ![dict exists $recorded $cluster reset]} {
        error "spare flop probe: no recorded clk and reset nets for cluster $cluster"
    }
    set flop [find Inst spare_${cluster}_sdfrbp_0]
    $flop setDoNotTouch 0
    join_pin $flop CLK [find Net [dict get $recorded $cluster clock]]
    join_pin $flop RESET_B [find Net [dict get $recorded $cluster reset]]
    lappend probes $cluster $flop
}
set changed [changed_cells $before]
if {[llength $changed]} {
    error "spare flop probe: [llength $changed] cells changed"
}

global_route -start_incremental
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
set violations [detailed_route_num_drvs]
extract_corners probe

# The registers' clock arrival on clk, against which a spare flop's is judged
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]

set report [open $::env(SPARE_PROBE_REPORT) w]
puts $report [format "registers' clk arrival, slow corner, late: %.3f to %.3f ns" $low $high]
puts $report "router violations $violations"
puts $report "slew, capacitance and fanout violations [sta::max_slew_violation_count]\
 [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
foreach scene [concat [scenes_at slow] [scenes_at fast]] {
    puts $report [format "%-10s setup wns %7.3f   hold wns %7.3f (ns)" $scene \
        [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene]]
}
puts $report "cells changed [llength [changed_cells $before]]"
puts $report [format "%-8s %-24s %5s %-22s %5s %9s %8s %10s %10s %10s" cluster flop loads "reset net" loads \
    "arr (ns)" "within" "slew (ns)" "wire (um)" "recovery"]
foreach {cluster flop} $probes {
    set clock_pin [$flop findITerm CLK]
    set reset_pin [$flop findITerm RESET_B]
    set clock_net [$clock_pin getNet]
    set reset_net [$reset_pin getNet]
    set arrival [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
    set within [expr {$arrival >= $low && $arrival <= $high ? "yes" : "no"}]
    set wire 0.0
    foreach net [list $clock_net $reset_net] {
        set wire [expr {$wire + [microns [[$net getWire] getLength]]}]
    }
    set recovery [format %.3f [get_property [sta::db_to_sta_pin $reset_pin] slack_max]]
    set slew [get_property [sta::db_to_sta_pin $clock_pin] slew_max]
    puts $report [format "%-8s %-24s %5d %-22s %5d %9.3f %8s %10.3f %10.0f %10s" $cluster [$flop getName] \
        [expr {[llength [$clock_net getITerms]] - 1}] [$reset_net getName] \
        [expr {[llength [$reset_net getITerms]] - 1}] $arrival $within $slew $wire $recovery]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/probe_electrical.rpt
report_checks -path_delay max -to [get_pins spare_*_sdfrbp_0/RESET_B] \
    -scenes [scenes_at slow] -digits 3 > $out_dir/probe_recovery.rpt
report_checks -path_delay max -scenes [scenes_at slow] -sort_by_slack -group_path_count 3 -digits 3 \
    -fields {slew capacitance fanout} > $out_dir/probe_setup.rpt
report_worst_slack -max -digits 3 >> $out_dir/probe_setup.rpt
save_stage probe
