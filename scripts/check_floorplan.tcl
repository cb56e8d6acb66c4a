# Floorplan and scan targets, held against a DEF of the flow and the flow's settings

# CHECK_STAGE start reads the DEF after the scan swap (outline and starting
# utilization), placed the placed DEF and final the final DEF (outline and scan chains).
# CHECK_ORDER may name the stitched chain order, whose lengths the chains must keep.
# CHECK_EDIT may name a script that spoils the design before the checks, for the test
# cases. CHECK_UNCHAINED may name flops that are allowed to stay out of the chains.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc microns {dbu} {
    expr {double($dbu) / $::units}
}

proc verdict {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "floorplan check: $::failures failed" : "floorplan check: all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc area_of {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Tie cells are left out, as in the floorplan's measure.
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {![string match sg13g2_tie* [$master getName]]} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Outline
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - $::env(CORE_WIDTH_TO_HEIGHT)) < 0.01}] \
    [format "core %.1f x %.1f um, width to height %.3f (target %s)" $core_width $core_height $ratio \
    $::env(CORE_WIDTH_TO_HEIGHT)]

if {$::env(CHECK_STAGE) eq "start"} {
    verdict [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
        [format "starting utilization %.1f %% with scan flops and SRAMs (target %s %%)" $utilization \
        $::env(CORE_UTILIZATION)]
    finish
}

# Scan chains
# Each chain is traced from scan_in[n] through buffers and the scan data pins to
# scan_out[n]; every flop must be a scan flop on exactly one chain of its own clock.
set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair =] plain scan
    lappend scan_masters $scan
}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_edf* $master]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $plain_flops] == 0}] \
    "[llength $plain_flops] flops without scan[expr {[llength $plain_flops] ? " [lrange $plain_flops 0 4]" : ""}]"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    set visited {}
    set port ""
    while {$net ne "NULL"} {
        if {[info exists ::clock_port_of([$net getName])]} {
            set port $::clock_port_of([$net getName])
            break
        }
        lappend visited [$net getName]
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    foreach name $visited {
        set ::clock_port_of($name) $port
    }
    return $port
}

# Scan data pins and output ports that a net reaches through the buffers, inverters and
# delay cells that the repairs put in
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found $iterm
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set out [[$iterm getInst] findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
            if {[$out getNet] ne "NULL"} {
                set found [concat $found [scan_loads [$out getNet]]]
            }
        }
    }
    return $found
}

# A synchronizer's first stage takes its data from a port, a tie cell or a flop of
# another clock, through buffers, inverters and delay cells at most.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 1
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {$master in $::scan_masters} {
        return [expr {[clock_port [$source findITerm CLK]] ne $clock}]
    }
    return 0
}

set expected {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry =] clock chains
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend expected $clock
    }
}
verdict [expr {[llength $expected] == 16}] "[llength $expected] chains in the settings (16 expected)"
set scan_inputs 0
while {[$block findBTerm "scan_in\[$scan_inputs\]"] ne "NULL"} {
    incr scan_inputs
}
verdict [expr {$scan_inputs == [llength $expected]}] "$scan_inputs scan_in ports in the design"

set stitched {}
if {[info exists ::env(CHECK_ORDER)] && $::env(CHECK_ORDER) ne ""} {
    set order [open $::env(CHECK_ORDER)]
    foreach line [split [read $order] \n] {
        if {[regexp {^(\d+) } $line -> number]} {
            dict incr stitched $number
        }
    }
    close $order
}

for {set chain 0} {$chain < [llength $expected]} {incr chain} {
    set wanted [lindex $expected $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    set problem ""
    while {1} {
        if {$net eq "NULL"} {
            set problem "broken after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set loads [scan_loads $net]
        set ports [lmap load $loads {expr {[string match *dbBTerm* $load] ? $load : [continue]}}]
        set pins [lmap load $loads {expr {[string match *dbITerm* $load] ? $load : [continue]}}]
        if {[llength $ports]} {
            set port [[lindex $ports 0] getName]
            if {$port ne "scan_out\[$chain\]" || [llength $pins]} {
                set problem "ends at $port with [llength $pins] more scan pins"
            }
            break
        }
        if {[llength $pins] != 1} {
            set problem "[llength $pins] scan pins after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set last [[lindex $pins 0] getInst]
        if {![dict exists $flops [$last getName]] || [dict get $flops [$last getName]]} {
            set problem "[$last getName] is no free scan flop"
            break
        }
        dict set flops [$last getName] 1
        dict set clocks [clock_port [$last findITerm CLK]] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {$problem eq "" && [dict exists $stitched $chain] && $length != [dict get $stitched $chain]} {
        set problem "against [dict get $stitched $chain] stitched"
    }
    set ok [expr {$problem eq "" && [dict keys $clocks] eq [list $wanted]}]
    if {$ok && [first_stage $last $wanted]} {
        set ok 0
        set problem "ends on the first stage of a synchronizer, [$last getName]"
    }
    verdict $ok [format "chain %2d: %5d flops on %s %s" $chain $length [dict keys $clocks] $problem]
}
# Spare flops
# A spare cluster's flop (spare_NAME_sdfrbp_N) stays out of the chains while its clock
# pin is tied and its reset is tied low. Once a fix clocks it, it must be on a chain or
# named in CHECK_UNCHAINED like any other flop.
proc tied {iterm cells} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    expr {$driver ne "" && [string match $cells [[[$driver getInst] getMaster] getName]]}
}

# With CHECK_SPARE_CLOCKS set to its clusters on cfg_clk, a spare flop must instead be a
# sink of an ungated leaf of its own clock (cfg_clk in those clusters, clk elsewhere),
# with RESET_B, D and the scan inputs tied low.
proc spare_clock_problem {inst clock} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne $clock} {
        return "clocked from '$port', not $clock"
    }
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "no clock driver on [$net getName]"
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *gcp* $cell]} {
            return "behind the clock gate [[$driver getInst] getName]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach pin {RESET_B D SCD SCE} {
        if {![tied [$inst findITerm $pin] sg13g2_tielo]} {
            return "$pin not tied low"
        }
    }
    return ""
}

set allowed [expr {[info exists ::env(CHECK_UNCHAINED)] ? $::env(CHECK_UNCHAINED) : ""}]
set clocked_spares [info exists ::env(CHECK_SPARE_CLOCKS)]
set spares {}
set unchained {}
set loose {}
set stray_spares {}
dict for {name used} $flops {
    if {$used} {
        continue
    }
    set inst [$block findInst $name]
    if {$clocked_spares && [regexp {^spare_(.+)_sdfrbp_[0-9]+$} $name -> cluster]} {
        set clock [expr {$cluster in $::env(CHECK_SPARE_CLOCKS) ? "cfg_clk" : "clk"}]
        set problem [spare_clock_problem $inst $clock]
        if {$problem eq ""} {
            lappend spares $name
        } else {
            lappend stray_spares "$name $problem"
        }
    } elseif {[regexp {^spare_.+_sdfrbp_[0-9]+$} $name] && [tied [$inst findITerm CLK] sg13g2_tie*] \
        && [tied [$inst findITerm RESET_B] sg13g2_tielo]} {
        lappend spares $name
    } elseif {$name in $allowed} {
        lappend unchained $name
    } else {
        lappend loose $name
    }
}
if {$clocked_spares} {
    verdict [expr {[llength $stray_spares] == 0}] \
        "[llength $stray_spares] spare flops off an ungated leaf of their clock or out of reset[expr {[llength $stray_spares] ? ": [join [lrange $stray_spares 0 4] {, }]" : ""}]"
    if {$::env(CHECK_STAGE) eq "final"} {
        verdict [expr {[llength $spares] > 0}] \
            "[llength $spares] spare flops on ungated leaves of their clocks, held in reset, on no chain"
    }
} elseif {[llength $spares]} {
    puts "SPARE [llength $spares] spare flops tied off and held in reset, on no chain: [lsort -dictionary $spares]"
}
if {[llength $unchained]} {
    puts "INFO  [llength $unchained] flops on no chain by CHECK_UNCHAINED: [lsort -dictionary $unchained]"
}
verdict [expr {[llength $loose] == 0}] \
    "[llength $loose] scan flops on no chain[expr {[llength $loose] ? " [lrange $loose 0 4]" : ""}]"

if {$::env(CHECK_STAGE) eq "final"} {
    finish
}

# Utilization after repairs
verdict [expr {$utilization <= 80.0}] [format "placed utilization %.1f %% (80 %% at most)" $utilization]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict [expr {$unplaced == 0}] "$unplaced instances unplaced"

# SRAM orientation and edges
# Each SRAM is R0 or mirrored about x (MX): never turned. The columns stand
# MACRO_EDGE_GAP in from the west or east core edge, and none touches the south edge,
# which holds the pins.
set back $::env(MACRO_BACK_CHANNEL)
set pin_channel $::env(MACRO_PIN_CHANNEL)
verdict [expr {[llength $macros] == 12}] "[llength $macros] SRAMs (12 expected)"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient]"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
        && [$box yMax] <= [$core yMax]}] "$name inside the core"
    verdict [expr {[microns [expr {[$box yMin] - [$core yMin]}]] >= $back - 0.01}] \
        [format "%s %.1f um above the south edge" $name [microns [expr {[$box yMin] - [$core yMin]}]]]
    set column [expr {[string match $::env(RECORD_MACROS) $name] ? "inner" : "edge"}]
    if {$column eq "edge"} {
        set gap [expr {round($::env(MACRO_EDGE_GAP) * $units)}]
        verdict [expr {abs([$box xMin] - [$core xMin] - $gap) <= 1 || abs([$core xMax] - [$box xMax] - $gap) <= 1}] \
            "$name $::env(MACRO_EDGE_GAP) um from a side edge"
    }
}

# Channels
# The pins of these SRAMs lie on the bottom edge when R0 and on the top edge when MX.
# Facing pin edges need the pin channel, any other facing edges the back channel.
proc pin_edge {inst} {
    expr {[$inst getOrient] eq "MX" ? "top" : "bottom"}
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            verdict 0 "[$a getName] overlaps [$b getName]"
            continue
        }
        if {$overlap_x > 0} {
            if {[$box_a yMin] > [$box_b yMin]} {
                lassign [list $a $b] upper lower
            } else {
                lassign [list $b $a] upper lower
            }
            set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
            if {$gap > 2 * $pin_channel} {
                continue
            }
            if {[pin_edge $upper] eq "bottom" && [pin_edge $lower] eq "top"} {
                verdict [expr {$gap >= $pin_channel - 0.01}] \
                    [format "pin channel %.1f um between %s and %s" $gap [$upper getName] [$lower getName]]
            } else {
                verdict [expr {$gap >= $back - 0.01}] \
                    [format "channel %.1f um between %s and %s" $gap [$upper getName] [$lower getName]]
            }
        } elseif {$overlap_y > 0} {
            set gap [microns [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]]
            if {$gap > 2 * $pin_channel} {
                continue
            }
            verdict [expr {$gap >= $back - 0.01}] \
                [format "channel %.1f um between %s and %s" $gap [$a getName] [$b getName]]
        }
    }
}

# Keep-outs
# No standard cell within the halo of an SRAM.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $units)}]
set halo_y [expr {round($halo_y * $units)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x \
            && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the SRAM halos"

# Read capture flops
# The flop that takes an SRAM's A_DOUT must sit in the pin channel in front of it.
set captures 0
set far {}
foreach macro $macros {
    set box [$macro getBBox]
    set edge [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} {
                continue
            }
            set flop [[$load getInst] getBBox]
            set x [expr {([$flop xMin] + [$flop xMax]) / 2}]
            set y [expr {([$flop yMin] + [$flop yMax]) / 2}]
            incr captures
            if {$x < [$box xMin] || $x > [$box xMax] || abs($y - $edge) > $pin_channel * $units} {
                lappend far [[$load getInst] getName]
            }
        }
    }
}
verdict [expr {$captures > 0 && [llength $far] == 0}] \
    "[llength $far] of $captures read capture flops outside their pin channel [lrange $far 0 2]"

# Pin sides
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] == [$die xMin]} {
        return west
    }
    if {[$box xMax] == [$die xMax]} {
        return east
    }
    if {[$box yMin] == [$die yMin]} {
        return south
    }
    if {[$box yMax] == [$die yMax]} {
        return north
    }
    return inside
}
set sides [dict create west $::env(IO_WEST_PINS) east $::env(IO_EAST_PINS) south $::env(IO_SOUTH_PINS)]
set misplaced {}
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq "" || [edge_of $bterm] ne $wanted} {
        lappend misplaced "$name ([edge_of $bterm], wanted [expr {$wanted eq "" ? "none" : $wanted}])"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_pins $name
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"

# Routing layers
# Signals stay on Metal1 to Metal5, the supply pins are TopMetal1 and nothing uses
# TopMetal2.
set limits [open signoff/colorado_fei.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> top_supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1 && $max_level <= $top_level}] \
    "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (top $top_layer)"
verdict [expr {[llength $high_pins] == 0}] "signal pins above $::env(MAX_ROUTING_LAYER): [llength $high_pins]"
verdict [expr {$::env(PDN_PIN_LAYER) eq $top_supply_layer}] "supply pins on $::env(PDN_PIN_LAYER) ($top_supply_layer)"
set supply_top 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getType] eq "ROUTING"} {
                set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
            }
        }
    }
}
verdict [expr {$supply_top <= [[$tech findLayer $top_supply_layer] getRoutingLevel]}] \
    "supply wires up to routing level $supply_top, none above $top_supply_layer"

finish
