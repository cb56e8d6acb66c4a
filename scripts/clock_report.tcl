# Clock arrival at the registers and the SRAM clock pins of a routed database, one corner a session

set design $::env(DESIGN_NAME)
set database $::env(VIEWS_DATABASE)
set views $::env(VIEWS_OUT)
set corner $::env(CLOCK_CORNER)
set suffix [string toupper $corner]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(LIB_$suffix)
foreach library $::env(MACRO_LIBS_$suffix) {
    read_liberty $library
}
read_db $database/final.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $views/${design}_$corner.spef

# Arrival of the rising edge, midway between early and late as sign-off's mean clock
# arrival takes it, so that the 5% derates do not count as skew.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc spread {values} {
    if {![llength $values]} {
        return [format "%6d %8s %8s %8s %8s" 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $values] $low $mean $high [expr {$high - $low}]
}

set report [open $views/clock_$corner.txt w]
puts $report "Clock arrival at the $corner corner ([file tail $::env(LIB_$suffix)])"
puts $report "database $database, parasitics ${design}_$corner.spef, constraints func.sdc, times in ns"
puts $report ""
puts $report [format "%-8s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]

set advance_lines {}
foreach clock {clk cfg_clk} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            dict set srams [get_full_name $pin] [arrival $pin]
        } else {
            lappend registers [arrival $pin]
        }
    }
    puts $report [format "%-8s %-10s %s" $clock registers [spread $registers]]
    puts $report [format "%-8s %-10s %s" $clock "SRAM pins" [spread [dict values $srams]]]
    if {![dict size $srams]} {
        continue
    }

    # SRAM advance
    # The clock tree stage moves each SRAM clock pin up its branch to a net that arrives
    # SRAM_CLOCK_EARLY before the mean of the registers at the slow corner. The tap, the
    # buffer at the pin and the wire between them give back part of it.
    set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    set advances {}
    lappend advance_lines "" [format "SRAM clock advance on %s: planned %.3f at the slow corner, measured as the register mean %.3f less the pin's arrival" \
        $clock $::env(SRAM_CLOCK_EARLY) $mean]
    lappend advance_lines [format "%-40s %8s %8s" "SRAM clock pin" arrival advance]
    foreach name [lsort [dict keys $srams]] {
        set advance [expr {$mean - [dict get $srams $name]}]
        lappend advances $advance
        lappend advance_lines [format "%-40s %8.3f %8.3f" $name [dict get $srams $name] $advance]
    }
    lappend advance_lines [format "%-40s %8s %8.3f to %.3f, mean %.3f" "measured advance" "" \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] \
        [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}]]
}
puts $report [join $advance_lines \n]
puts $report ""

# Clock gates
# Each gate's registers are found through the buffers and inverters below its output;
# insertion is the arrival at the gate's own clock pin.
proc gate_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend nets [$term getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_s?df} $cell]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

set gate_lines {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set insertion [arrival [get_pins $name/CLK]]
    set arrivals [lmap pin [gate_sinks [[$inst findITerm GCLK] getNet]] {arrival $pin}]
    lappend gate_lines [format "%-50s %8.3f %s" $name $insertion [spread $arrivals]]
}
if {[llength $gate_lines]} {
    puts $report "Clock gates: insertion at the gate's clock pin, then its registers"
    puts $report [format "%-50s %8s %6s %8s %8s %8s %8s" gate insertion sinks min mean max skew]
    puts $report [join [lsort -dictionary $gate_lines] \n]
    puts $report ""
}
close $report
