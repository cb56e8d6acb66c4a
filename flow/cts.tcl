# Clock trees for clk and cfg_clk, then timing repair at both corners

source flow/common.tcl
source flow/corners.tcl
load_corners detail_place 0

set reports $out_dir/reports
file mkdir $reports

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters stay at
# that size. The trees run through the clock gates of the engines and the decoder.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $reports/cts.rpt

set block [ord::get_db_block]

# Early SRAM clocks
# An SRAM read takes 5.3 to 5.5 ns at the slow corner before its capture flop, so an
# SRAM clocked with the registers misses setup by up to 0.8 ns. Each SRAM clock pin is
# moved up its branch to the first net that arrives SRAM_CLOCK_EARLY before the mean
# of the registers, through a tap at that net's driver and a buffer at the pin.
# Address, data and enables into the SRAMs have several ns to spare, so they can take
# the earlier edge.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk [main_scene slow]] - $::env(SRAM_CLOCK_EARLY)}]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc place_on_site {inst x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set step [[$row getSite] getWidth]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            set placed [$inst getBBox]
            $inst setLocation [expr {2 * $x - [$placed xMin]}] [expr {2 * [$box yMin] - [$placed yMin]}]
            $inst setPlacementStatus LOCKED
            return
        }
    }
    error "no row at [microns $x] [microns $y] for [$inst getName]"
}

# Only full blockages count: a partial one only holds the density down.
proc blocked {x y} {
    foreach blockage [$::block getBlockages] {
        if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set moved {}
foreach inst $srams {
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set net $leaf
    # The walk ends below the root buffer at the latest, which the tap needs as its
    # driver, and then steps back down to a net with room for one more load under the
    # fanout limit of 8.
    set branch [list $leaf]
    while {1} {
        set driver [net_driver $net]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {[get_property $pin arrival_max_rise] <= $target} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        set upper_driver [net_driver $upper]
        if {$upper_driver eq ""} {
            break
        }
        set cells [get_lib_cells -quiet */[[[$upper_driver getInst] getMaster] getName]]
        if {![llength $cells] || ![get_property [lindex $cells 0] is_buffer]} {
            break
        }
        set net $upper
        lappend branch $net
    }
    while {[llength [$net getITerms]] > 8 && [llength $branch] > 1} {
        set branch [lrange $branch 0 end-1]
        set net [lindex $branch end]
    }
    if {$net eq $leaf} {
        continue
    }
    # A tap next to the driver of that net keeps the long wire to the SRAM off the net,
    # whose driver was sized for its own short branch.
    set name [$inst getName]
    set tap [odb::dbInst_create $block $buffer_master ${name}_clock_tap]
    set tap_net [odb::dbNet_create $block ${name}_clock_tap_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    set driver_box [[[net_driver $net] getInst] getBBox]
    $tap setLocation [$driver_box xMin] [$driver_box yMin]
    $tap setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set output [odb::dbNet_create $block ${name}_clock_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    # The buffer stands a few rows off the SRAM's pin edge, in front of the pin, or at
    # the channel's open end towards the core where a blockage keeps cells out.
    set pin_box [$clock_pin getBBox]
    set sram_box [$inst getBBox]
    set offset [dbu 12]
    set width [[$buffer getMaster] getWidth]
    if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
        set y [expr {[$sram_box yMin] - $offset - [[$buffer getMaster] getHeight]}]
    } else {
        set y [expr {[$sram_box yMax] + $offset}]
    }
    set x [$pin_box xMin]
    if {[blocked $x $y]} {
        if {[$sram_box xCenter] < [$core xCenter]} {
            set x [expr {[$sram_box xMax] + $offset}]
        } else {
            set x [expr {[$sram_box xMin] - $offset - $width}]
        }
    }
    place_on_site $buffer $x $y
    lappend moved $buffer

    # A leaf buffer that drove the SRAM alone is left without loads, and goes.
    while {[llength [$leaf getITerms]] == 1} {
        set driver [net_driver $leaf]
        if {$driver eq ""} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $leaf
        set leaf $upper
    }
}
puts "SRAM clocks moved up the tree: [llength $moved]"

# The long nets from the taps get repeaters. The buffers at the pins stay locked
# meanwhile, or legalizing pulls them out round the SRAM.
repair_clock_nets
detailed_placement
foreach buffer $moved {
    $buffer setPlacementStatus PLACED
}

# Port budgets
# The SDC takes its port delays from the mean arrival at the registers, so it is read
# again on the finished tree.
read_mode_constraints
estimate_parasitics -placement
report_timing_state $reports/cts_before_repair.rpt

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_timing_state $reports/cts_timing.rpt
report_tree $reports/cts_tree.rpt
report_port_registers $reports/cts_port_registers.rpt
report_checks -path_delay max -scenes [scenes_at slow] -group_path_count 5 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes [scenes] -group_path_count 5 -digits 3 > $reports/cts_hold.rpt

save_stage cts
