# Bad input for the scan order's own check: one functional input moved to another
# flop's output must stop it with FLW-0927. CASE_INPUT is a database with a clock tree.
read_db $::env(CASE_INPUT)
source [file join [file dirname [info script]] .. .. flow scripts scan_order.tcl]
set before [scan_order::functional_inputs]
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$moved == 0} { set first $inst; incr moved; continue }
    # the D input of the second scan flop takes the first one's output
    set d [$inst findITerm D]
    $d disconnect
    $d connect [[$first findITerm QN] getNet]
    break
}
scan_order::check_unchanged $before
