# Timing and slew repair on the routed wires, sourced by final_setup.tcl
#
# Global-route wires misjudge the routed ones by some tens of ps: route-w3-4 was repaired
# to -8.0 ps of setup on them and read -32.7 ps at sign-off, and one hold path lost 11 ps
# to -1.0 ps. The routed database is therefore extracted here, with the same rules that
# sign-off reads (on route-w3-4 both gave -32.7 ps and -1.04 ps). Setup is repaired by
# threshold swaps and sizing only, so that few wires change, slew and capacitance by the
# usual buffering, and each endpoint with less than 3 ps of hold slack gets delay cells
# in front of its pin. Only new and resized cells move, and only the nets of changed
# cells are routed again. A database that meets every margin passes through unchanged.

set route_setup_margin 5.0
set route_hold_margin 3.0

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

set block [ord::get_db_block]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 970 [format "route repair: worst setup %.1f ps, worst hold %.1f ps on the routed wires" \
    $setup_before $hold_before]

# each cell's master and nets, to find what repair changed
proc cell_signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] $nets]
}
set signatures {}
foreach inst [$block getInsts] {
    dict set signatures [$inst getName] [cell_signature $inst]
}
set started 0

if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# slew and capacitance
# In route-w3-5 a reset fan-out net of 86 loads, repaired on global-route wires, reached
# 356 ps of slew at the slow corner against 320 ps on the routed ones.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 977 "route repair: $electrical slew and capacitance violations on the routed wires"
if {$electrical} {
    global_route -start_incremental
    set started 1
    repair_design -slew_margin 10 -cap_margin 10
}

# setup
# Pin swaps and new buffers would change wires, so only swaps to a faster threshold
# and larger sizes are allowed.
if {[sta::worst_slack_cmd max] * 1e12 < $route_setup_margin} {
    if {!$started} {
        global_route -start_incremental
        set started 1
    }
    repair_timing -setup -sequence vt_swap,sizeup -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp -setup_margin $route_setup_margin -verbose
}

# hold
# Delay cells beside each pin, enough for the miss and the margin. The delays are the fast
# corner's with a light load, rounded down, so a chain errs on the long side. The same
# cells take about three times as long at the slow corner, so a pin whose setup slack
# would not cover that is left as it is.
set misses [hold_misses $route_hold_margin]
set delay_cells {{HB4xp67_ASAP7_75t_L 30.0} {HB3xp67_ASAP7_75t_L 24.0} {HB2xp67_ASAP7_75t_L 18.0}
                 {HB1xp67_ASAP7_75t_L 12.0}}
set repairs {}
foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    set need [expr {$route_hold_margin - $slack}]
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
        utl::warn FLW 971 [format "route repair: %s at %.1f ps hold left as it is (setup slack %.1f ps)" \
            $name $slack $setup_slack]
        continue
    }
    lappend repairs [list $pin $name $slack $chain]
}
if {[llength $repairs] && !$started} {
    global_route -start_incremental
    set started 1
}
set index 0
foreach repair $repairs {
    lassign $repair pin name slack chain
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    foreach cell $chain {
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name route_hold_$index -net_name route_hold_$index
        incr index
    }
    utl::info FLW 972 [format "route repair: %s at %.1f ps hold gets %s" $name $slack [join $chain ", "]]
}

# What repair changed. A threshold swap keeps the cell's layout (the kit's Vt flavors
# differ only in the implant layer), so it needs no move. Its nets still lose wires: in
# route-w3-5 the four swapped cells left 8 nets open at sign-off, because the swap
# under incremental global routing drops part of their routing. So the nets of every
# changed cell are routed again, and new cells and cells of another size also move.
proc cell_size {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} size
    return $size
}
set moved {}
set unrouted {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $signatures $name]} {
        lappend moved $inst
        foreach iterm [$inst getITerms] { lappend unrouted [$iterm getNet] }
        continue
    }
    set before [dict get $signatures $name]
    set after [cell_signature $inst]
    if {$before eq $after} continue
    lassign $before master_before nets_before
    lassign $after master_after nets_after
    if {[cell_size $master_before] ne [cell_size $master_after]} {
        utl::info FLW 975 "route repair: $name $master_before -> $master_after"
        lappend moved $inst
        foreach iterm [$inst getITerms] { lappend unrouted [$iterm getNet] }
    } elseif {$master_before ne $master_after} {
        incr swapped
        foreach iterm [$inst getITerms] { lappend unrouted [$iterm getNet] }
    }
    foreach net_before $nets_before net_after $nets_after {
        if {$net_before ne $net_after} {
            foreach net_name [list $net_before $net_after] {
                if {$net_name ne ""} { lappend unrouted [$block findNet $net_name] }
            }
        }
    }
}
utl::info FLW 976 "route repair: $swapped threshold swaps, [llength $moved] cells new or resized"

if {[llength $unrouted]} {
    # only new and resized cells move
    set free {}
    foreach inst $moved { dict set free [$inst getName] 1 }
    remove_fillers
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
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

    set cleared 0
    foreach net [lsort -unique $unrouted] {
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    global_connect
    global_route -end_incremental
    utl::info FLW 973 "route repair: wires of $cleared nets destroyed"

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
    utl::info FLW 974 [format "route repair: worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
        $setup_before [expr {[sta::worst_slack_cmd max] * 1e12}] \
        $hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]]
} elseif {$started} {
    global_route -end_incremental
}
