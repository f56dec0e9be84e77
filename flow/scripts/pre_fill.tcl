# Port leaf feeds and hold on the routed wires, routed again together before the fill
source [file join [file dirname [info script]] port_feed_resize.tcl]
source [file join [file dirname [info script]] hold_routed.tcl]
global_route -start_incremental
set touched_nets [port_feed_resize::apply]
lappend touched_nets {*}[hold_routed::insert_cells 5_2_route_hold.odb 5_1_grt.sdc 2.0 200]
hold_routed::route_nets $touched_nets 5_route_fix_drc.rpt
