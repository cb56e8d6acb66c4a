# A placed netlist with one AND gate made an OR, in the next-state logic of a register
# that drives an output port, which the equivalence check must catch

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Registers behind the output ports, through buffers and inverters
set registers {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [[ord::get_db_block] getBTerms]] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$bterm getNet]]
    while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
            lappend registers $inst
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            break
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
}

# AND gates within six cells of those registers' D pins
set names {}
set seen {}
set front {}
foreach register $registers {
    lappend front [[$register findITerm D] getNet]
}
for {set level 0} {$level < 6 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $seen [[$driver getInst] getName]]} {
            continue
        }
        set inst [$driver getInst]
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
            continue
        }
        if {$master eq "sg13g2_and2_1"} {
            lappend names [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
        }
    }
    set front $next
}
if {![llength $names]} {
    error "no sg13g2_and2_1 within six cells of an output register"
}
set victim [[ord::get_db_block] findInst [lindex [lsort $names] 0]]
$victim swapMaster [[ord::get_db] findMaster sg13g2_or2_1]
puts "spoiled [$victim getName]: sg13g2_and2_1 -> sg13g2_or2_1, [llength $registers] output registers"
