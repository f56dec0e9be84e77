# Port leaf feeds and hold on the routed wires, routed again together before the fill
source [file join [file dirname [info script]] port_feed_resize.tcl]
source [file join [file dirname [info script]] hold_routed.tcl]
global_route -start_incremental
set touched_nets [port_feed_resize::apply]
lappend touched_nets {*}[hold_routed::insert_cells 5_2_route_hold.odb 5_1_grt.sdc 2.0 200]
hold_routed::route_nets $touched_nets 5_route_fix_drc.rpt

# setup on the new wires, as after the detailed route
source [file join [file dirname [info script]] vt_swap.tcl]
vt_swap::repair_routed 5_3_fill_swap.odb 5_1_grt.sdc 10.0 10.0 100
