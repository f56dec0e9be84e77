# Placed tct with the SI pins of two flops on chain 3 swapped, which cuts 100 flops off the chain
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
set net [[$block findBTerm "scan_out\[3\]"] getNet]
set flops {}
while {[set inst [driver $net]] ne ""} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
    } else {
        set net [[$inst findITerm A] getNet]
    }
}

set first [[lindex $flops 10] findITerm SI]
set second [[lindex $flops 110] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped SI of [[lindex $flops 10] getName] and [[lindex $flops 110] getName]"

write_db $::env(CASE_OUTPUT)
