# Hold endpoints on extracted wires, for hold_routed::repair_routed

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# extraction in a session of its own, whose SPEF the search then reads
if {$::env(HOLD_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(HOLD_LIST).spef
    exit
}

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_LIST).spef
}
source [file join [file dirname [info script]] hold_routed.tcl]
lassign $::env(HOLD_LIMITS) hold_floor max_cells
lassign [hold_routed::find $hold_floor $max_cells] endpoints skipped
puts [format "hold_routed: %d endpoints below %.1f ps, %d left as they are, worst hold %.1f ps" \
    [llength $endpoints] $hold_floor $skipped [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set list_file [open $::env(HOLD_LIST) w]
foreach endpoint $endpoints { puts $list_file $endpoint }
close $list_file
