# Port buffers, electrical repair and legal placement

source flow/common.tcl
load_stage scan_stitch

estimate_parasitics -placement
buffer_ports

# Inputs that buffer_ports left without a buffer of their own
# It skips a port whose net the placement's repair has already split over several
# buffers, and the repair below then put logic straight on that port (rst_n).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0
        || ([llength $pins] == 1 && [string match sg13g2_buf* [[[[lindex $pins 0] getInst] getMaster] getName]])} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name port_[$bterm getName] -net_name port_[$bterm getName]
    puts "port buffer added on [$bterm getName]"
}

# Port buffers stay
# A later setup repair rebuffered the rst_n net and dropped its port buffer, so each
# net between a port and its buffer is held from here on.
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match sg13g2_buf* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr held_ports
    }
}
puts "port nets held with their buffers: $held_ports"

repair_design
detailed_placement

# Setup repair on the legal placement
# Control nets into the SRAMs come from logic up to a millimetre away and are left with
# weak drivers by the electrical repair, whose slew limit for cells is far looser than
# the SRAM pins' 0.6 ns.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# Electrical repair once more
# The setup repair resizes and moves drivers, and can leave SRAM inputs over their
# slew limit again.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
connect_supplies

save_stage detail_place
