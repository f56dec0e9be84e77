# Port registers moved to leaves near their clock's mean, sourced by post_cts.tcl
#
# The port budgets count from the mean register arrival of each clock, and a register on
# a port path must lie within 5% of the period of that mean at every corner. The tree
# builder balances the port registers with all the others, so a few of them land on an
# early or late leaf. Each port register that lies more than the given offset from the
# mean at the slow or the fast corner takes its clock from the leaf of the same root
# (the clock port or the clock gate above it, through buffers only) that is nearest the
# mean among the leaves close by, and keeps the move only where it helps.

namespace eval port_balance {
    variable reach 30.0
    variable delays 0

    proc pin_arrivals {pin clock} {
        # {corner ps}, midway between early and late, as the port budgets measure it
        set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        if {![dict exists $times $clock]} { return {} }
        return [dict map {corner seconds} [dict get $times $clock] { sta::time_sta_ui $seconds }]
    }

    proc offset {arrivals means} {
        set worst 0.0
        dict for {corner time} $arrivals {
            set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
        }
        return $worst
    }

    proc signed_offset {arrivals means} {
        # the offset of largest size, with its sign (positive is late)
        set worst 0.0
        dict for {corner time} $arrivals {
            set offset [expr {$time - [dict get $means $corner]}]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        return $worst
    }

    proc buffer_driver {net} {
        if {$net eq "NULL"} { return "" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[string match {BUF*} [[$inst getMaster] getName]]} { return $inst }
                return ""
            }
        }
        return ""
    }

    proc root_net {net} {
        # up through buffers to the net of the clock port or of a clock gate's output
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [buffer_driver $net]
            if {$driver eq ""} { return $net }
            set net [[$driver findITerm A] getNet]
        }
        error "port_balance: no clock root above [$net getName]"
    }

    proc leaves {root} {
        # {net sink_pin}: nets below the root through buffers that drive register clock pins
        set found {}
        set frontier [list $root]
        while {[llength $frontier]} {
            set ahead {}
            foreach net $frontier {
                set sink ""
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match {BUF*} $master]} {
                        # the builder's dummy loads are buffers with no output net
                        set out [[$inst findITerm Y] getNet]
                        if {$out ne "NULL"} { lappend ahead $out }
                    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                        set sink "[$inst getName]/CLK"
                    }
                }
                if {$sink ne "" && [buffer_driver $net] ne ""} { lappend found [list $net $sink] }
            }
            set frontier $ahead
        }
        return $found
    }

    proc port_register_pins {} {
        # clock pins of the registers at the far end of a data port's timed paths
        set skip {core_clk ctl_clk scan_en scan_in* scan_out*}
        set inputs {}
        set outputs {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set skipped 0
            foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
            if {$skipped} continue
            if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
        }
        set ends {}
        foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends [get_property $path endpoint]
        }
        foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend ends [get_property $path startpoint]
        }
        set pins {}
        foreach end $ends {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            lappend pins "[$inst getName]/CLK"
        }
        return [lsort -unique $pins]
    }

    proc balance {limit} {
        variable reach
        set block [ord::get_db_block]
        set pins [port_register_pins]
        sta::worst_slack_cmd max
        set means {}
        foreach clock {core_clk ctl_clk} {
            foreach corner {slow fast} {
                dict set means $clock $corner [mean_clock_arrival $clock $corner]
            }
        }

        # every move chosen on the arrivals as built, then made at once
        set moves {}
        set worst_before 0.0
        foreach pin $pins {
            set clocks [get_property [get_pins $pin] clocks]
            if {![llength $clocks]} continue
            set clock [get_property [lindex $clocks 0] full_name]
            if {![dict exists $means $clock]} continue
            set clock_means [dict get $means $clock]
            set before [offset [pin_arrivals $pin $clock] $clock_means]
            set worst_before [expr {max($worst_before, $before)}]
            if {$before <= $limit} continue
            set iterm [[$block findInst [string range $pin 0 end-4]] findITerm CLK]
            set current [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            set best ""
            set best_offset $before
            foreach leaf [leaves [root_net $current]] {
                lassign $leaf net sink
                if {$net eq $current} continue
                lassign [[[buffer_driver $net] findITerm Y] getAvgXY] found leaf_x leaf_y
                if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0 > $reach} continue
                set predicted [offset [pin_arrivals $sink $clock] $clock_means]
                if {$predicted < $best_offset} {
                    set best $net
                    set best_offset $predicted
                }
            }
            if {$best ne ""} {
                lappend moves [list $pin $clock $iterm $current $before]
                $iterm connect $best
            }
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max

        # a move that did not help is taken back
        set undone 0
        foreach move $moves {
            lassign $move pin clock iterm current before
            set after [offset [pin_arrivals $pin $clock] [dict get $means $clock]]
            if {$after >= $before} {
                $iterm connect $current
                incr undone
            }
        }
        if {$undone} {
            estimate_parasitics -placement
            sta::worst_slack_cmd max
        }

        set left 0
        set worst 0.0
        foreach pin $pins {
            set clocks [get_property [get_pins $pin] clocks]
            if {![llength $clocks]} continue
            set clock [get_property [lindex $clocks 0] full_name]
            if {![dict exists $means $clock]} continue
            set after [offset [pin_arrivals $pin $clock] [dict get $means $clock]]
            if {$after > $limit} {
                incr left
                puts [format "port_balance: %s %.1f ps from the %s mean" $pin $after $clock]
            }
            set worst [expr {max($worst, $after)}]
        }
        puts [format "port_balance: %d port registers, %d moved, %d still over %.1f ps, worst %.1f -> %.1f ps" \
            [llength $pins] [expr {[llength $moves] - $undone}] $left $limit $worst_before $worst]
    }

    proc adjust_leaves {limit} {
        # A leaf whose port registers all sit late or early, with no better leaf in
        # reach, is moved as a whole: a late leaf buffer takes its input from the net up
        # the tree whose arrival brings them nearest the mean, and an early one gets a
        # BUFx2 ahead of its input.
        set block [ord::get_db_block]
        sta::worst_slack_cmd max
        set means {}
        foreach clock {core_clk ctl_clk} {
            foreach corner {slow fast} {
                dict set means $clock $corner [mean_clock_arrival $clock $corner]
            }
        }
        set groups {}
        foreach pin [port_register_pins] {
            set clocks [get_property [get_pins $pin] clocks]
            if {![llength $clocks]} continue
            set clock [get_property [lindex $clocks 0] full_name]
            if {![dict exists $means $clock]} continue
            set offset [signed_offset [pin_arrivals $pin $clock] [dict get $means $clock]]
            if {abs($offset) <= $limit} continue
            set net [[[$block findInst [string range $pin 0 end-4]] findITerm CLK] getNet]
            dict lappend groups [$net getName] [list $pin $clock $offset]
        }
        variable delays
        set changed 0
        set early_leaves {}
        dict for {net_name members} $groups {
            set net [$block findNet $net_name]
            set driver [buffer_driver $net]
            if {$driver eq ""} continue
            set late 0
            set early 0
            foreach member $members {
                if {[lindex $member 2] > 0} { incr late } else { incr early }
            }
            if {$late && $early} continue
            set input [$driver findITerm A]
            if {$late} {
                # the ancestor net whose arrival brings the leaf's registers nearest the mean
                set clock [lindex [lindex $members 0] 1]
                set clock_means [dict get $means $clock]
                set start [pin_arrivals "[$driver getName]/A" $clock]
                set best ""
                set best_offset 1e9
                set net [$input getNet]
                for {set level 0} {$level < 6} {incr level} {
                    set parent [buffer_driver $net]
                    if {$parent eq ""} break
                    set net [[$parent findITerm A] getNet]
                    set above [pin_arrivals "[$parent getName]/A" $clock]
                    set worst 0.0
                    foreach member $members {
                        lassign $member pin member_clock
                        set arrivals [pin_arrivals $pin $clock]
                        dict for {corner time} $arrivals {
                            set moved [expr {$time - ([dict get $start $corner] - [dict get $above $corner])}]
                            set worst [expr {max($worst, abs($moved - [dict get $clock_means $corner]))}]
                        }
                    }
                    if {$worst < $best_offset} {
                        set best $net
                        set best_offset $worst
                    }
                }
                if {$best eq ""} continue
                $input connect $best
            } else {
                lappend early_leaves $driver
            }
            incr changed
            puts [format "port_balance: leaf %s with %d port registers %s, %s" $net_name [llength $members] \
                [expr {$late ? "late" : "early"}] [expr {$late ? "lifted" : "delayed"}]]
        }
        # delay buffers only once the lifts are in the estimate
        estimate_parasitics -placement
        foreach driver $early_leaves {
            set input [$driver findITerm A]
            lassign [$input getAvgXY] found x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [[$input getNet] getName] \
                -load_pins [list "[$driver getName]/A"] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name port_leaf_delay_$delays -net_name port_leaf_delay_$delays
            incr delays
        }
        estimate_parasitics -placement
        puts "port_balance: $changed leaves adjusted"
    }
}
