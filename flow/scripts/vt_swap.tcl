# Setup repair on the routed wires by threshold swap
#
# An L or R cell and its SL twin share footprint and pins (their abstracts differ only in
# the implant layers), so a swap needs no new routing. A swap is kept only while the hold
# slack at the cell's output, less 30% of the cell's slow-corner stage delay (more than
# SLVT takes off at the fast corner), stays above the floor, so a swap is judged before
# it is made. Without a timing update after each swap, 48 swaps on eco-layout-5's
# database read -1,114 ps, against -40.3 ps with one.

namespace eval vt_swap {
    variable scripts [file dirname [file normalize [info script]]]

    proc twin {master_name} {
        if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin_name]} { return "" }
        set master [[ord::get_db] findMaster $twin_name]
        if {$master eq "NULL"} { return "" }
        return $master
    }

    proc repair {setup_margin hold_floor max_swaps} {
        set block [ord::get_db_block]
        set swaps {}
        set tried {}
        puts [format "vt_swap: worst setup %.1f ps, worst hold %.1f ps before" \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        for {set round 0} {$round < 40 && [llength $swaps] < $max_swaps} {incr round} {
            set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
                -group_path_count 50 -endpoint_path_count 1]
            if {![llength $paths]} break
            # Every path is read before any swap, because a swap rebuilds the cell's
            # timing arcs and a path found before it can no longer be expanded.
            set candidates {}
            foreach path $paths {
                set delays {}
                set points [get_property $path points]
                set previous [get_property [lindex $points 0] arrival]
                foreach point $points {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "output"} continue
                    set arrival [get_property $point arrival]
                    set stage [expr {$arrival - $previous}]
                    set previous $arrival
                    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                    if {$inst eq "NULL"} continue
                    lappend delays [list $stage $inst $pin]
                }
                lappend candidates [lsort -real -decreasing -index 0 $delays]
            }

            # one swap a path, slowest stage first
            set progress 0
            foreach delays $candidates {
                if {[llength $swaps] >= $max_swaps} break
                foreach entry $delays {
                    lassign $entry stage inst pin
                    if {[dict exists $tried [$inst getName]]} continue
                    dict set tried [$inst getName] 1
                    set twin [twin [[$inst getMaster] getName]]
                    if {$twin eq ""} continue
                    if {[get_property $pin slack_min] - 0.3 * $stage < $hold_floor} continue
                    $inst swapMaster $twin
                    sta::worst_slack_cmd max
                    lappend swaps [list [$inst getName] [$twin getName]]
                    incr progress
                    break
                }
            }
            if {!$progress} break
        }
        puts [format "vt_swap: %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps after" [llength $swaps] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        return $swaps
    }

    # Extraction in the routing session re-encodes the wires and dropped the router's
    # patches in route-w3-5, so the swaps are found in other sessions on a copy of the
    # database and only applied here.
    proc repair_routed {odb_name sdc_name setup_margin hold_floor max_swaps} {
        variable scripts
        set block [ord::get_db_block]
        write_db $::env(RESULTS_DIR)/$odb_name
        set list_file $::env(RESULTS_DIR)/$odb_name.swaps
        foreach step {extract repair} {
            exec env VT_SWAP_STEP=$step VT_SWAP_ODB=$odb_name VT_SWAP_SDC=$sdc_name VT_SWAP_LIST=$list_file \
                "VT_SWAP_LIMITS=$setup_margin $hold_floor $max_swaps" \
                $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $scripts/vt_swap_session.tcl \
                >@ stdout 2>@ stderr
        }
        set swaps [open $list_file]
        set count 0
        foreach line [split [string trim [read $swaps]] \n] {
            if {$line eq ""} continue
            lassign $line name master
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
            incr count
        }
        close $swaps
        file delete $::env(RESULTS_DIR)/$odb_name $list_file $list_file.spef
        utl::info FLW 970 "vt_swap: $count cells swapped to SLVT on the routed database"
    }
}
