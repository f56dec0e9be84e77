# ECO detailed routing, antennas and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    utl::error FLW 962 "5_1_grt.odb carries no global routes"
}

set block [ord::get_db_block]

proc destroy_net_wires {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# A new cell changes the pin access of the frozen cells beside it, and the router then
# stops in its third pass on a pin without an access point (DRT-1231), on a net that the
# patch never touched. The nets of every frozen cell within 1 um of a new cell in its row
# are therefore routed again.
set new_cells {}
set names [open $::env(RESULTS_DIR)/eco_cells.txt]
foreach name [split [string trim [read $names]] \n] { dict set new_cells $name 1 }
close $names

set margin [expr {[$block getDbUnitsPerMicron] * 1}]
set boxes {}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
set cleared 0
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach near $boxes {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr cleared [destroy_net_wires $inst]
            break
        }
    }
}
utl::info FLW 965 "ECO: wires of $cleared nets beside new cells destroyed"

# Pins on which an earlier attempt stopped (DRT-1231) lose their nets' wires too. A retry
# inside the failed session starts from the state that its stopped pass left, and in
# eco-layout-4 it never converged (5,379 violations from pass 8 to 64), so make runs each
# attempt as a fresh session from the edit's database.
set blocked_file $::env(RESULTS_DIR)/eco_blocked_pins.txt
if {[file exists $blocked_file]} {
    set blocked [open $blocked_file]
    set pins [split [string trim [read $blocked]] \n]
    close $blocked
    set count 0
    foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst ne "NULL"} { incr count [destroy_net_wires $inst] }
    }
    utl::info FLW 969 "ECO: wires of $count nets at [llength $pins] blocked pins destroyed"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]

if {[catch {detailed_route {*}$route_args} message]} {
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins]} { error $message }
    set blocked [open $blocked_file a]
    foreach {match pin} $pins { puts $blocked $pin }
    close $blocked
    utl::error FLW 966 "ECO: detailed route stopped on [expr {[llength $pins] / 2}] pins without access point"
}

# antennas, each repair routed again
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# setup on the routed wires, as in the frozen flow, within the patch's resize budget
source [file join [file dirname [info script]] vt_swap.tcl]
vt_swap::repair_routed eco_route_swap.odb 5_1_grt.sdc 10.0 10.0 60

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
