# A kit-update design with a plain flop added on a clk leaf net and a spare flop
# clocked by cfg_clk, neither on a chain, which the spare rule must not let through

set block [ord::get_db_block]

proc first_flop {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no scan flop matches $pattern"
}

# A control register without scan, beside one of its own
set neighbour [first_flop u_control.*]
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set plain [odb::dbInst_create $block $master {u_control.retry_pending$_DFF_PN0_}]
if {$plain eq "NULL"} {
    error "u_control.retry_pending exists already"
}
foreach pin {CLK RESET_B D} {
    [$plain findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
}

# The register port cluster's spare flop on a cfg_clk leaf net
set spare [$block findInst spare_regs_sdfrbp_0]
if {$spare eq "NULL"} {
    error "spare_regs_sdfrbp_0 is not in the design"
}
set clock [[[first_flop u_regs.held_wdata*] findITerm CLK] getNet]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock
