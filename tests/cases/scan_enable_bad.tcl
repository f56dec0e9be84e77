# Placed tct with the SE pin of one flop in the middle of chain 6 tied low
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# flops of the chain, from scan_out back
set net [[$block findBTerm "scan_out\[6\]"] getNet]
set flops {}
while {[set inst [driver $net]] ne ""} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
    } else {
        set net [[$inst findITerm A] getNet]
    }
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

# SE of the middle flop to a new tie
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_bad_tie]
set tie_net [odb::dbNet_create $block scan_enable_bad_low]
[$tie findITerm L] connect $tie_net
set enable [$victim findITerm SE]
$enable disconnect
$enable connect $tie_net
puts "tied SE of [$victim getName] low"

write_db $::env(CASE_OUTPUT)
