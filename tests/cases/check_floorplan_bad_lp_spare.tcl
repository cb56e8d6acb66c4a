# The derivative with the grid cluster 2_3's spare flop moved to a leaf behind an engine's
# column gate, which the spare rule must fail

set block [ord::get_db_block]
set spare [$block findInst spare_2_3_sdfrbp_0]
if {$spare eq "NULL"} {
    error "spare_2_3_sdfrbp_0 is not in the design"
}

set leaf ""
foreach inst [$block getInsts] {
    if {[string match {g_engine\[0\].u_engine.g_ring_column\[3\].rows*} [string map {\\ {}} [$inst getName]]]} {
        set leaf [[$inst findITerm CLK] getNet]
        break
    }
}
if {$leaf eq ""} {
    error "no ring flop of column 3 in engine 0"
}
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $leaf
