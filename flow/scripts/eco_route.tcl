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

# A new cell changes the pin access of frozen cells, also of cells far from it (one
# blocked scan input of eco-layout-6 was 37 um from any new cell), and the router then
# stops in its third pass on a pin without an access point (DRT-1231), on a net that the
# patch never touched. In eco-layout-6 two attempts stopped so, each on another pin, at
# 40 to 50 minutes each. Every signal net is therefore routed again from its kept global
# route; the clock nets keep their wires, so that the trees' latencies stay as signed
# off, and only the clock nets that the edit changed (already without wires) are routed.
# A clock net is one that the tree builder marked CLOCK, one with a non-default rule, or
# one that reaches a register's, clock gate's or SRAM's clock pin.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        dict set clock_nets [$net getName] 1
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {CLK clk}} {
            dict set clock_nets [$net getName] 1
        }
    }
}
if {[dict size $clock_nets] == 0} {
    utl::error FLW 973 "ECO: no clock nets found, so the trees' wires cannot be kept"
}
set cleared 0
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $clock_nets [$net getName]]} {
        incr kept
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 974 "ECO: net [$net getName] has no global route to be routed again from"
    }
    odb::dbWire_destroy $wire
    incr cleared
}
utl::info FLW 965 "ECO: wires of $cleared signal nets destroyed, $kept clock nets keep theirs ([dict size $clock_nets] clock nets)"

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

# hold on the routed wires, as in the frozen flow
# The floor is lower than the frozen block's 2 ps, so that only a true miss, or an SRAM
# input under the plan's 13 ps, costs the detailed route that the delay cells need.
source [file join [file dirname [info script]] hold_routed.tcl]
global_route -start_incremental
hold_routed::route_nets [hold_routed::insert_cells eco_route_hold.odb 5_1_grt.sdc 0.5 100] 5_route_hold_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
