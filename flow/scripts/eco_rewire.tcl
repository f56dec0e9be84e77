# ECO: route the signal nets that the ECO's route left without wires
#
# In eco-layout-14 the ECO's route ended with 50 signal nets without any wire, all
# around the three cells that its threshold swap had changed after the detailed route.
# The incremental global route that closes the delay-cell step ran after the swap, and
# since no delay cell was needed, no detailed route followed it; in eco-layout-13 one
# delay cell made that detailed route run, and it routed them. Sign-off's routing, LVS
# and parasitics checks fail on such nets. This stage finds every signal net with two
# or more pins and no wire on the ECO's filled database, routes those from their
# global routes in one detailed route with the fill taken out, and fills again. With no
# such net it changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

proc unwired_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend found $net
    }
    return $found
}

set block [ord::get_db_block]
set nets [unwired_nets $block]
if {![llength $nets]} {
    utl::info FLW 990 "ECO: every signal net has its wires, nothing to route"
    exit
}
foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 991 "ECO: net [$net getName] has no wire and no global route"
    }
}
utl::info FLW 992 "ECO: [llength $nets] signal nets without wires, routed again: [lrange [lmap net $nets {$net getName}] 0 9]"

remove_fillers
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_rewire_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_rewire.log

set left [unwired_nets $block]
if {[llength $left]} {
    utl::error FLW 993 "ECO: [llength $left] signal nets still without wires: [lrange [lmap net $left {$net getName}] 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
