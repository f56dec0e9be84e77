# Setup repair on the routed wires, sourced by final_setup.tcl
#
# Global-route wires misjudge the routed ones by some tens of ps: route-w3-4 was repaired
# to -8.0 ps of setup on them and read -32.7 ps at sign-off. The routed database is
# therefore extracted here, with the rules that sign-off reads (on route-w3-4 both gave
# -32.7 ps of setup and -1.04 ps of hold), and setup is repaired by threshold swaps
# alone. The kit's flavors of a cell differ only in their implant layer, so a swap keeps
# every wire. Hold, slew and capacitance are reported here and not repaired, because any
# new or resized cell needs its nets routed again (see doc/plan.rst).

set route_setup_margin 5.0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set repair_spef $::env(RESULTS_DIR)/6_repair.spef
write_spef $repair_spef
foreach corner {slow fast} {
    read_spef -corner $corner $repair_spef
}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
utl::info FLW 970 [format "route repair: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations on the routed wires" \
    $setup_before [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

if {$setup_before < $route_setup_margin} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The resizer's edits reach the global router, which is started for them. It is not
    # ended, since ending it drops the wires of every net that it marked (seen on
    # route-w3-5: 8 nets open at sign-off).
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp -setup_margin $route_setup_margin -verbose

    # The move set still sizes a few cells up, and those go back to their own size.
    set db [ord::get_db]
    set swaps 0
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            utl::error FLW 971 "route repair: repair added $name, which would need routing"
        }
        set before [dict get $masters $name]
        set after [[$inst getMaster] getName]
        if {$before eq $after} continue
        regsub {_ASAP7_75t_(L|R|SL)$} $before {} size_before
        regsub {_ASAP7_75t_(L|R|SL)$} $after {} size_after
        if {$size_before eq $size_after} {
            incr swaps
        } else {
            $inst swapMaster [$db findMaster $before]
            incr undone
        }
    }
    utl::info FLW 972 [format "route repair: %d threshold swaps kept, %d resized cells set back, worst setup %.1f -> %.1f ps" \
        $swaps $undone $setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
