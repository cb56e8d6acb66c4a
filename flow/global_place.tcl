# Global placement, timed in both modes

source flow/common.tcl
load_stage power_grid

set block [ord::get_db_block]

# Read capture flops
# An SRAM read leaves about 0.2 ns after its 5.5 ns access, so the flop that takes
# A_DOUT stands in front of its pin: in the first CAPTURE_ROWS rows outside the SRAM's
# halo, bit by bit in turn, centred on the pin and on a legal site. They stay FIRM
# from here on: global placement places their loads round them, and neither the
# repairs nor legalizing may pull them away towards those loads.
proc capture_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] getMaster] ne "NULL"} {
                lappend flops [list $iterm [$load getInst]]
            }
        }
    }
    return $flops
}

# Rows that lie wholly outside the halo on the pin side, the nearest first
proc pin_rows {macro} {
    set box [$macro getBBox]
    set halo [dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
    set pins_below [expr {[$macro getOrient] eq "R0"}]
    set found {}
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_below && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend found [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {!$pins_below && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend found [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set rows [pin_rows $macro]
    if {[llength $rows] < $::env(CAPTURE_ROWS)} {
        error "fewer than $::env(CAPTURE_ROWS) rows in front of [$macro getName]"
    }
    set flops [lsort -command {apply {{a b} {
        expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}
    }}} [capture_flops $macro]]
    set index 0
    foreach entry $flops {
        lassign $entry pin flop
        set row [lindex $rows [expr {$index % $::env(CAPTURE_ROWS)}]]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set width [[$flop getMaster] getWidth]
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
        set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
        set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        lappend held $flop
        incr index
    }
}
puts "read capture flops held at their SRAM pins: [llength $held]"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global_place
