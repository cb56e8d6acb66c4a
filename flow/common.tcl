# Loading and saving the stages of the layout flow

set out_dir $::env(FLOW_OUT)

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) {
        read_liberty $lib
    }
}

# The repairs time every mode of FLOW_MODES at once, each as a scene of its own.
proc read_constraints {{modes ""}} {
    if {$modes eq ""} {
        set modes $::env(FLOW_MODES)
    }
    if {[llength $modes] == 1} {
        read_sdc constraints/$modes.sdc
    } else {
        set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
        foreach mode $modes {
            read_sdc -mode $mode constraints/$mode.sdc
        }
        foreach mode $modes {
            define_scene $mode -mode $mode -liberty $libraries
        }
    }
    # A flow on the updated kit estimates wires before the clock tree with PLACE_RC, the
    # platform's RC with the capacitance that the slow corner's rules give.
    if {[info exists ::env(PLACE_RC)]} {
        source $::env(PLACE_RC)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
}

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc load_stage {name {modes ""}} {
    read_kit
    read_db $::out_dir/$name.odb
    read_constraints $modes
    set_layers
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Scan twins of the plain flops, as a dict of master names
proc scan_twins {} {
    set twins {}
    foreach pair $::env(SCAN_FLOP_MAP) {
        lassign [split $pair =] plain scan
        dict set twins $plain $scan
    }
    return $twins
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Nets that reach more reset pins than one buffer drives
proc reset_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set resets 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
        }
        if {$resets > $::env(BUFFER_TREE_FANOUT)} {
            lappend found $net
        }
    }
    return $found
}

# Steps that a router may do better with commands of its own. These are the plain
# OpenROAD forms; PNR_HOOKS may name a file that defines them anew for the router in
# use (tools.mk sets it).

# Late paths within 0.2 ns of missing, for reading after a run
proc report_near_paths {file} {
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.2 \
        -sort_by_slack -digits 3 > $file
}

# Setup, hold and electrical repair on the routed design, extracted by corner
# (flow/corners.tcl), with the changed nets routed again
proc repair_routed {setup_margin hold_margin slew_margin cap_margin} {
    extract_corners repair
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
