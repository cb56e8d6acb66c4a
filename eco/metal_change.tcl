# Metal-only change on the kit-update database: CONTROL.ENABLE resets to 0 and
# CONFIG.REVISION reads 1, made with spare and tie cells alone

source flow/common.tcl
source flow/corners.tcl
source eco/banned_cells.tcl
load_corners start 1

set reports $out_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set before [cell_places]

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal change: no instance $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal change: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "metal change: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A net through buffers back to the first net that is not a buffer's output
proc unbuffered {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [net_of [$driver getInst] A]
    }
}

# Nearest spare of a type that no edit has taken yet
set taken {}
proc take_spare {type x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_.+_${type}_\[0-9\]+\$" $name] || [dict exists $::taken $name]} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "metal change: no free spare $type"
    }
    set inst [lindex $best 1]
    dict set ::taken [$inst getName] 1
    puts [format "metal change: %s taken, %.1f um from its logic" [$inst getName] [microns [lindex $best 0]]]
    return $inst
}

# Spare inputs leave their tie nets, whose wires then go too. touched holds every net
# that the change edits, round the nets that the present routing round edits.
set touched {}
set round {}
proc touch {net} {
    dict set ::touched [$net getName] $net
    dict set ::round [$net getName] $net
}

proc free_inputs {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 0
            touch $net
            $iterm disconnect
        }
    }
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# Routes again the nets that the round edited: their wires go, global routing places
# them, and the detailed router draws them
proc route_round {} {
    global_route -start_incremental
    foreach net [dict values $::round] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
    set ::round {}
}

# Nets of the change that break an antenna rule. A net that the change did not edit
# is not the change's to repair, and stops the script.
proc antenna_nets {} {
    set total [check_antennas]
    set failing {}
    set found 0
    foreach name [lsort [dict keys $::touched]] {
        set net [dict get $::touched $name]
        if {[llength [$net getITerms]] == 0} {
            continue
        }
        set count [check_antennas -net $name]
        if {$count > 0} {
            lappend failing $net
            incr found $count
        }
    }
    if {$found < $total} {
        error "metal change: [expr {$total - $found}] antenna violations on nets that the change did not edit"
    }
    return $failing
}

# Antenna repair by spare diodes. Each failing net takes the free spare diode nearest to
# the net's load that lies farthest from its driver, and is routed again, for at most
# METAL_DIODE_ROUNDS rounds. Nets named in METAL_DIODE_NETS are repaired in the first
# round as if they had failed, so that the repair can be run on a change that breaks no
# rule (make test-metal-diode).
set diodes {}
proc far_load {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [$iterm getInst]
        }
    }
    if {![llength $loads]} {
        error "metal change: [$net getName] has no load for a diode"
    }
    if {$driver eq ""} {
        return [lindex $loads 0]
    }
    lassign [$driver getLocation] driver_x driver_y
    set best ""
    foreach load $loads {
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance > [lindex $best 0]} {
            set best [list $distance $load]
        }
    }
    return [lindex $best 1]
}

proc repair_antennas_by_spares {forced rounds} {
    for {set pass 1} {1} {incr pass} {
        set failing [antenna_nets]
        if {$pass == 1} {
            foreach name $forced {
                set net [[ord::get_db_block] findNet $name]
                if {$net eq "NULL" || ![dict exists $::touched $name]} {
                    error "metal change: $name is not a net of the change"
                }
                if {$net ni $failing} {
                    lappend failing $net
                }
            }
        }
        if {![llength $failing] || $pass > $rounds} {
            return [llength $failing]
        }
        foreach net $failing {
            lassign [[far_load $net] getLocation] x y
            set diode [take_spare antennanp $x $y]
            free_inputs $diode
            connect [pin_of $diode A] $net
            dict lappend ::diodes [$net getName] [$diode getName]
        }
        route_round
    }
}

proc place_of {inst} {
    return [$inst getLocation]
}

# Timing before the edits, and of the paths that they touch
extract_corners metal_before
report_timing_state $reports/metal_before.rpt
foreach pin [list {u_regs.enable$_DFFE_PP1P_/Q} {u_regs.enable$_DFFE_PP1P_/D} {u_regs.core_rdata\[8\]$_DFFE_PP_/D}] {
    report_checks -path_delay max -through [get_pins $pin] -scenes [scenes_at slow] -digits 3 >> $reports/metal_paths_before_setup.rpt
    report_checks -path_delay min -through [get_pins $pin] -scenes [scenes_at fast] -digits 3 >> $reports/metal_paths_before_hold.rpt
}

# CONTROL.ENABLE
# The flop holds NOT ENABLE and resets to 0. A spare inverter after its Q gives the old
# Q net, which keeps every load, and one before its D takes the next state's inverse, so
# the flop holds ENABLE and resets it to 0. The next flop of the chain moves to the new
# Q, so that shifting through the flop keeps its polarity.
set enable [inst_named {u_regs.enable$_DFFE_PP1P_}]
set old_q [net_of $enable Q]
set next_state [net_of $enable D]
set chain_next ""
foreach iterm [$old_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set chain_next $iterm
    }
}
if {$chain_next eq ""} {
    error "metal change: no scan flop follows [$enable getName]"
}
lassign [place_of $enable] x y
set q_inverter [take_spare inv $x $y]
set d_inverter [take_spare inv $x $y]
free_inputs $q_inverter
free_inputs $d_inverter
set enable_q [new_net eco_enable_q]
set enable_d [new_net eco_enable_d]
connect [pin_of $enable Q] $enable_q
connect [pin_of $q_inverter A] $enable_q
connect [pin_of $q_inverter Y] $old_q
connect $chain_next $enable_q
connect [pin_of $enable D] $enable_d
connect [pin_of $d_inverter A] $next_state
connect [pin_of $d_inverter Y] $enable_d

# CONFIG.REVISION
# Bit 8 of the read value passes an AOI select with the read strobe on its way to the
# core's read data flop. A spare OR adds the address 0x08 decode to it, which the
# ENGINES field already uses.
set read_flop [inst_named {u_regs.core_rdata\[8\]$_DFFE_PP_}]
set select ""
foreach iterm [[net_of $read_flop D] getITerms] {
    if {[$iterm isOutputSignal]} {
        set select [net_of [$iterm getInst] A]
    }
}
set aoi ""
foreach iterm [$select getITerms] {
    if {[$iterm isOutputSignal]} {
        set aoi [$iterm getInst]
    }
}
if {$aoi eq "" || [[$aoi getMaster] getName] ne "sg13g2_a22oi_1"} {
    error "metal change: bit 8 of the read data is not selected by an a22oi"
}
set value_pin [pin_of $aoi A1]
set value [$value_pin getNet]
if {[[unbuffered $value] getName] ne $::env(METAL_READ_VALUE_NET)} {
    error "metal change: [$aoi getName]/A1 is not the read value $::env(METAL_READ_VALUE_NET)"
}
set decode_nets {}
foreach name $::env(METAL_CONFIG_DECODE_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal change: no net $name"
    }
    lappend decode_nets $net
}
lassign [place_of $aoi] x y
set adder [take_spare or2 $x $y]
free_inputs $adder

# Synthesis shares the address decode between registers, so the netlist may hold no
# net that is high for 0x08 alone. A spare AND then makes it from two decode nets.
if {[llength $decode_nets] == 1} {
    set decode [lindex $decode_nets 0]
} elseif {[llength $decode_nets] == 2} {
    set joiner [take_spare and2 $x $y]
    free_inputs $joiner
    set decode [new_net eco_config_decode]
    connect [pin_of $joiner A] [lindex $decode_nets 0]
    connect [pin_of $joiner B] [lindex $decode_nets 1]
    connect [pin_of $joiner X] $decode
} else {
    error "metal change: METAL_CONFIG_DECODE_NETS names [llength $decode_nets] nets, not one or two"
}
set revision [new_net eco_config_rv8]
connect $value_pin $revision
connect [pin_of $adder A] $value
connect [pin_of $adder B] $decode
connect [pin_of $adder X] $revision

# Nothing placed may change
set changed [changed_cells $before]
if {[llength $changed]} {
    error "metal change: [llength $changed] cells changed, [[lindex $changed 0] getName] first"
}

# Routing of the changed nets, then the antenna repair
route_round
set forced [expr {[info exists ::env(METAL_DIODE_NETS)] ? $::env(METAL_DIODE_NETS) : ""}]
repair_antennas_by_spares $forced $::env(METAL_DIODE_ROUNDS)
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/metal_antennas.rpt]

set report [open $reports/metal_edits.rpt w]
puts $report "spares taken [lsort [dict keys $taken]]"
puts $report "diodes taken [llength [concat {*}[dict values $diodes]]]: $diodes"
puts $report "nets routed again [llength [dict keys $touched]]: [lsort [dict keys $touched]]"
puts $report "cells changed [llength [changed_cells $before]]"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report

save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out_dir/final_supplies.v
if {$violations > 0 || $antennas > 0} {
    error "$violations router violations and $antennas antenna violations after the metal change"
}

# Timing on extracted wires
extract_corners final
report_timing_state $reports/final_timing.rpt
report_checks -path_delay max -scenes [scenes_at slow] -group_path_count 5 -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -scenes [scenes] -group_path_count 5 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach net {eco_enable_q eco_enable_d eco_config_rv8} {
    report_checks -path_delay max -through [get_nets $net] -scenes [scenes_at slow] -digits 3 >> $reports/metal_paths_setup.rpt
    report_checks -path_delay min -through [get_nets $net] -scenes [scenes_at fast] -digits 3 >> $reports/metal_paths_hold.rpt
}
