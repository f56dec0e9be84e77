# Threshold swaps on extracted wires, for vt_swap::repair_routed

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_SWAP_ODB) $::env(VT_SWAP_SDC)
set_propagated_clock [all_clocks]

# extraction in a session of its own, whose SPEF the search then reads
if {$::env(VT_SWAP_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VT_SWAP_LIST).spef
    exit
}

# Read without a corner, the parasitics reach only the slow corner, and the fast corner was
# timed without wire load (-4.5 ps of hold in route-w3-10 where sign-off read +0.1 ps)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VT_SWAP_LIST).spef
}
source [file join [file dirname [info script]] vt_swap.tcl]
lassign $::env(VT_SWAP_LIMITS) setup_margin hold_floor max_swaps
set swaps [vt_swap::repair $setup_margin $hold_floor $max_swaps]

set list_file [open $::env(VT_SWAP_LIST) w]
foreach swap $swaps { puts $list_file $swap }
close $list_file
