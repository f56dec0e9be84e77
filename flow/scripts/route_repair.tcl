# Hold repair on the routed wires, sourced by final_setup.tcl
#
# Repair after global routing aims at 15 ps of hold margin, and the routed wires can
# still take a few paths below zero (route-w3-4: one endpoint at -1.0 ps at the fast
# corner). Here the routed database is extracted, and every endpoint with less than 3 ps
# of hold slack gets delay cells in front of its pin. Only those cells move and only
# their nets are routed again. A database with no such endpoint passes through unchanged.

set route_repair_margin 3.0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set repair_spef $::env(RESULTS_DIR)/6_repair.spef
write_spef $repair_spef
foreach corner {slow fast} {
    read_spef -corner $corner $repair_spef
}

proc hold_misses {margin} {
    # {pin slack_ps} for each endpoint below the margin, worst first
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $misses
}

set misses [hold_misses $route_repair_margin]
utl::info FLW 970 "route repair: [llength $misses] endpoints under $route_repair_margin ps of hold slack"

# Delay cells beside each pin, enough for the miss and the margin. The delays are the fast
# corner's with a light load, rounded down, so a chain errs on the long side. The same
# cells take about three times as long at the slow corner, so a pin whose setup slack
# would not cover that is left as it is.
set delay_cells {{HB4xp67_ASAP7_75t_L 30.0} {HB3xp67_ASAP7_75t_L 24.0} {HB2xp67_ASAP7_75t_L 18.0}
                 {HB1xp67_ASAP7_75t_L 12.0}}
set repairs {}
foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    set need [expr {$route_repair_margin - $slack}]
    set chain {}
    set chain_delay 0.0
    while {$chain_delay < $need} {
        set pick [lindex $delay_cells end]
        foreach entry $delay_cells {
            if {[lindex $entry 1] <= $need - $chain_delay} {
                set pick $entry
                break
            }
        }
        lappend chain [lindex $pick 0]
        set chain_delay [expr {$chain_delay + [lindex $pick 1]}]
    }
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set setup_slack [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || $setup_slack < 3.0 * $chain_delay + 10.0} {
        utl::warn FLW 971 [format "route repair: %s at %.1f ps left as it is (setup slack %.1f ps)" \
            $name $slack $setup_slack]
        continue
    }
    lappend repairs [list $pin $iterm $name $slack $chain]
}

if {[llength $repairs]} {
    set block [ord::get_db_block]
    set setup_before [sta::worst_slack_cmd max]
    remove_fillers
    global_route -start_incremental

    set index 0
    foreach repair $repairs {
        lassign $repair pin iterm name slack chain
        lassign [$iterm getAvgXY] found x y
        foreach cell $chain {
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name route_hold_$index -net_name route_hold_$index
            incr index
        }
        utl::info FLW 972 [format "route repair: %s at %.1f ps gets %s" $name $slack [join $chain ", "]]
    }

    # insert_buffer appends a number to each name
    set repaired {}
    foreach inst [$block getInsts] {
        if {[string match route_hold_* [$inst getName]]} { lappend repaired $inst }
    }

    # only the new cells move
    set statuses {}
    foreach inst [$block getInsts] {
        if {[string match route_hold_* [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED SUGGESTED}} {
            dict set statuses [$inst getName] $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose

    # the nets of the new cells are routed again
    set cleared 0
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    global_connect
    global_route -end_incremental
    utl::info FLW 973 "route repair: [llength $repaired] delay cells, wires of $cleared nets destroyed"

    set route_args [list -output_drc $::env(REPORTS_DIR)/6_repair_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    # the new wires extracted again, for the report that follows
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $repair_spef
    foreach corner {slow fast} {
        read_spef -corner $corner $repair_spef
    }
    set left [hold_misses 0.0]
    utl::info FLW 974 [format "route repair: %d endpoints still miss hold, worst setup %.1f -> %.1f ps" \
        [llength $left] [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
