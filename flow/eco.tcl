# ECO stage on the routed database: the last setup, hold, slew and capacitance
# repairs, timed on extracted wires, with the changed nets routed again

source flow/common.tcl
source flow/corners.tcl
load_corners detail_route 1

set reports $out_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

extract_corners eco_before
report_timing_state $reports/eco_before.rpt

# The wires are extracted as sign-off extracts them, corner by corner, so the margins
# are small guard bands only.
repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)

# Antennas
# A net that the repair routes again can break an antenna rule. Port nets are held
# dont_touch, where repair_antennas inserts nothing, so each gate that the check names
# gets a diode beside it, with every other cell held, and its net is routed again; three
# rounds at most, and what is left fails the stage below.
proc antenna_pins {file} {
    set channel [open $file]
    set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)/(\S+)} [read $channel]]
    close $channel
    set found {}
    foreach {- inst pin} $pins {
        lappend found [list $inst $pin]
    }
    return $found
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach entry [antenna_pins $reports/eco_antennas.rpt] {
        lassign $entry inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "antenna report names $inst_name, which is not in the design"
        }
        set gate [$inst findITerm $pin_name]
        set net [$gate getNet]
        set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
        set touchable [expr {![$net isDoNotTouch]}]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch [expr {!$touchable}]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr diodes
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    connect_supplies
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}
puts "eco: $diodes antenna diodes added"

set violations [detailed_route_num_drvs]
set report [open $reports/eco_route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "antenna diodes added $diodes"
close $report

extract_corners eco
report_timing_state $reports/eco_timing.rpt
report_checks -path_delay max -scenes [scenes_at slow] -group_path_count 5 -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -scenes [scenes] -group_path_count 5 -digits 3 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

save_stage eco
if {$violations > 0 || $antennas > 0} {
    error "$violations router and $antennas antenna violations after the ECO, see $reports/eco_route.rpt"
}
