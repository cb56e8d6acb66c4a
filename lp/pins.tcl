# Pins of the derivative, each where colorado_fei's pins stage put it

source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]

# Pin shapes of the reference: name, layer, box around the pin's place, place
set reference [open $::env(PINS_REFERENCE)]
set text [read $reference]
close $reference
set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
set pins [regexp -all -inline -- \
    {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
    $section]
if {[llength $pins] == 0} {
    error "no pins read from $::env(PINS_REFERENCE)"
}

set placed {}
foreach {- name layer x0 y0 x1 y1 x y} $pins {
    set name [string map {\\ {}} $name]
    if {[$block findBTerm $name] eq "NULL"} {
        error "$name of $::env(PINS_REFERENCE) is not a port of the design"
    }
    set centre_x [microns [expr {$x + ($x0 + $x1) / 2}]]
    set centre_y [microns [expr {$y + ($y0 + $y1) / 2}]]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
        -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]] -placed_status
    lappend placed $name
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "[llength $missing] ports have no place in $::env(PINS_REFERENCE): [lrange $missing 0 4]"
}
puts "pins: [llength $placed] pins placed as in $::env(PINS_REFERENCE)"

save_stage pins
