# Hold repair on the routed wires by delay cells at the endpoints
#
# The routed wires take hold below what repair after global routing left. route-w3-14 kept
# only +6.62 ps at an SRAM input against the plan's 13 ps (the flow's constraints hold SRAM
# inputs to 13 ps more than sign-off), and routing the ECO's signal nets again from their
# guides left -2.7 ps on a frozen scan path that had met hold with +0.8 ps (eco-layout-12).
# The misses are found on extracted wires in sessions of their own, as for vt_swap, and each
# endpoint gets a delay cell ahead of its pin, provided the pin's setup slack covers the
# cell's slow-corner delay.

namespace eval hold_routed {
    variable scripts [file dirname [file normalize [info script]]]

    # endpoints below the hold floor, as {instance pin hold setup}
    proc find {hold_floor max_cells} {
        set found {}
        set skipped 0
        # Every path is read before any slack query, which can free the path ends found
        set ends {}
        foreach path [find_timing_paths -path_delay min -slack_max $hold_floor \
                -group_path_count [expr {$max_cells * 4}] -endpoint_path_count 1] {
            lappend ends [list [get_property $path endpoint] [get_property $path slack]]
        }
        foreach end $ends {
            lassign $end pin slack
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL"} {
                incr skipped
                continue
            }
            set pin_name [get_property $pin lib_pin_name]
            set master [[$inst getMaster] getName]
            set register [expr {[string match {[DS]*F*} $master] && $pin_name in {D SI}}]
            set macro [expr {[string match fakeram* $master] && $pin_name ne "clk"}]
            if {!$register && !$macro} {
                puts "hold_routed: [get_full_name $pin] ([format %.1f $slack] ps) is neither a register's data pin nor an SRAM input, left"
                incr skipped
                continue
            }
            lappend found [list [$inst getName] $pin_name [format %.1f $slack] [format %.1f [get_property $pin slack_max]]]
            if {[llength $found] >= $max_cells} break
        }
        return [list $found $skipped]
    }

    # Delay cells ahead of the endpoints that a copy of the database misses hold on. The cell
    # is the smallest of the kit's HB cells whose fast-corner delay covers the deficit, else
    # the largest that the pin's setup slack allows. The delays (11, 17 and 23 ps at the fast
    # corner, 19, 29 and 40 ps at the slow one, at light load) come from the Liberty files.
    # The setup cost is that slow delay plus 31 ps for the input slew, the load and a margin:
    # an HB1 at a u_stats write-data input took 45.4 ps of setup in route-w3-15 (19 ps plus
    # 26.4), so 50 ps leaves 4.6 ps over the cost seen. Returns the nets whose wires must go.
    variable cells {
        HB1xp67_ASAP7_75t_L 11.0 50.0
        HB2xp67_ASAP7_75t_L 17.0 60.0
        HB3xp67_ASAP7_75t_L 23.0 71.0
    }

    proc pick {deficit setup} {
        variable cells
        set chosen ""
        foreach {cell fast cost} $cells {
            if {$cost > $setup} break
            set chosen $cell
            if {$fast >= $deficit} break
        }
        return $chosen
    }

    proc insert_cells {odb_name sdc_name hold_floor max_cells} {
        variable scripts
        set block [ord::get_db_block]
        write_db $::env(RESULTS_DIR)/$odb_name
        set list_file $::env(RESULTS_DIR)/$odb_name.hold
        foreach step {extract find} {
            exec env HOLD_STEP=$step HOLD_ODB=$odb_name HOLD_SDC=$sdc_name HOLD_LIST=$list_file \
                "HOLD_LIMITS=$hold_floor $max_cells" \
                $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $scripts/hold_routed_session.tcl \
                >@ stdout 2>@ stderr
        }
        set stream [open $list_file]
        set endpoints [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
        close $stream
        file delete $::env(RESULTS_DIR)/$odb_name $list_file $list_file.spef

        set new_names {}
        set touched {}
        set index 0
        foreach endpoint $endpoints {
            lassign $endpoint name pin slack setup
            set cell [pick [expr {$hold_floor - $slack}] $setup]
            if {$cell eq ""} {
                utl::warn FLW 986 "hold_routed: $name/$pin ($slack ps) has $setup ps of setup slack, too little for a delay cell"
                continue
            }
            # An SRAM's origin is its lower left corner, so the cell goes to the pin itself
            set inst [$block findInst $name]
            set net [[$inst findITerm $pin] getNet]
            lassign [[$inst findITerm $pin] getAvgXY] found x y
            if {!$found} { lassign [$inst getLocation] x y }
            insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list "$name/$pin"] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name hold_routed_$index -net_name hold_routed_$index

            # insert_buffer appends a number to both names, so the cell is found by its net
            set delayed [[$inst findITerm $pin] getNet]
            foreach iterm [$delayed getITerms] {
                if {[$iterm isOutputSignal]} { dict set new_names [[$iterm getInst] getName] 1 }
            }
            lappend touched $net $delayed
            utl::info FLW 982 "hold_routed: $cell ahead of $name/$pin (hold $slack ps, setup $setup ps)"
            incr index
        }
        if {$index} {
            set locked {}
            foreach inst [$block getInsts] {
                if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            detailed_placement
            foreach inst $locked { $inst setPlacementStatus PLACED }
        }
        utl::info FLW 983 "hold_routed: $index delay cells below $hold_floor ps"
        return $touched
    }

    # The nets given routed again, inside global_route -start_incremental and -end_incremental
    proc route_nets {nets report} {
        if {![llength $nets]} {
            global_route -end_incremental
            return
        }
        set count 0
        foreach net [lsort -unique $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
        global_route -end_incremental
        utl::info FLW 984 "wires of $count nets destroyed and routed again"
        detailed_route -output_drc $::env(REPORTS_DIR)/$report -verbose 1
    }
}
