# Clock slew of the spare-flop probe at the typical corner, in a session of its own: the
# largest slew at a register's clock pin, and at each probed spare flop's

source flow/common.tcl
source flow/corners.tcl
set corner_libraries [dict create typ [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP)]]
load_corners probe 1
extract_corners probe

set block [ord::get_db_block]
set worst {0 ""}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
    }
}
set report [open $::env(SPARE_PROBE_REPORT) a]
puts $report [format "typical corner: largest clock slew at a register %.3f ns (%s)" {*}$worst]
foreach cluster $::env(SPARE_PROBE_CLUSTERS) {
    set pin [get_pins spare_${cluster}_sdfrbp_0/CLK]
    puts $report [format "typical corner: clock slew at spare_%s_sdfrbp_0 %.3f ns" $cluster \
        [get_property $pin slew_max]]
}
close $report
