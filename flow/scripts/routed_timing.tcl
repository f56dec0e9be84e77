# Timing and slew on the routed wires, sourced by final_setup.tcl
#
# Global-route wires misjudge the routed ones by some tens of ps: route-w3-4 was repaired
# to -8.0 ps of setup on them and read -32.7 ps at sign-off. The routed database is
# therefore extracted here with the rules that sign-off reads (on route-w3-4 both gave
# -32.7 ps of setup and -1.04 ps of hold), and the flow log reports what sign-off will
# find. Nothing is repaired at this point. Threshold swaps here left the swapped cells'
# nets open in the GDS in route-w3-5, and a detailed route inside the final report did
# not converge (runs/route-w3-5.rst).

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef $::env(RESULTS_DIR)/6_routed.spef
write_spef $routed_spef
foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
}
utl::info FLW 970 [format "routed wires: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
