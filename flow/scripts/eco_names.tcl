# Nets named as a cell, renamed on the routed ECO database
#
# insert_buffer in eco_layout.tcl gives a scan link buffer and its output net the same
# name (eco_scanN). In the parasitics that the flow and sign-off extract, a node of such
# a net reads as a pin of the cell, so the timer dropped part of 19 of those nets'
# parasitics (eco-layout-7: sign-off's parasitics check failed on them, and hold on one
# of their scan inputs read 4.8 to 10.8 ps short). A net only changes its name here, so
# no wire or cell moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    set index 0
    while {[$block findNet $new] ne "NULL"} {
        set new "${name}_net[incr index]"
    }
    $net rename $new
    incr renamed
}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::error FLW 972 "ECO: net [$net getName] still has a cell's name"
    }
}
utl::info FLW 971 "ECO: $renamed nets named as a cell renamed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
