# Scan chains reordered by clock arrival once the tree is built, sourced by post_cts.tcl
#
# scan_stitch.tcl orders each chain along the placement, before there is a clock tree.
# With the tree built, neighbours on a chain can sit on leaves that are 75 ps apart at the
# fast corner, and a scan input whose flop is clocked later than the one before it then
# needs hold buffers (most of the hold buffers of route-w4-1 ended on scan inputs). Each
# chain keeps its flops, its scan_in and its scan_out; inside it, the flops are ordered by
# the early arrival of their clock leaf, latest first, and along the placement within a
# leaf. A shift path then runs from a later or equal clock to an earlier one. A
# synchronizer's two stages stay together, first stage first, as scan_stitch.tcl put them.
# The function must not change: every input pin but the scan inputs keeps the cell
# output that drove it through buffers, or the flow stops (FLW-0927).

namespace eval scan_order {
    variable async_ports {core_rst_n ctl_rst_n}
    # buffers seen on the scan paths, which may be left without a load
    variable path_buffers {}
    variable repeaters 0
}

proc scan_order::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_order::is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Scan input pins reached from a net through buffers only, with the net that each sits on
proc scan_order::scan_inputs {net} {
    variable path_buffers
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set ahead {}
        foreach n $frontier {
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    lappend found $iterm
                } elseif {[is_buffer $inst]} {
                    lappend ahead [[$inst findITerm Y] getNet]
                    lappend path_buffers $inst
                }
            }
        }
        set frontier $ahead
    }
    return $found
}

# The input pin that leads from a net to a port through buffers only: the port's own
# connection if the net reaches it, else the first buffer's input on the way
proc scan_order::port_feed {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list bterm $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        set out [[$inst findITerm Y] getNet]
        if {[llength [port_feed $out $port]]} { return [list iterm $iterm] }
    }
    return {}
}

proc scan_order::port_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Position along a Hilbert curve over a 1024 x 1024 grid
proc scan_order::hilbert {x y} {
    set index 0
    for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
        set right [expr {($x & $size) > 0}]
        set up [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {1023 - $x}]
                set y [expr {1023 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# The flops of chain number 'chain', in order, from its scan_in port
proc scan_order::walk {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set flops {}
    set seen [dict create]
    while {1} {
        set inputs [scan_inputs $net]
        if {[llength $inputs] == 0} break
        if {[llength $inputs] > 1} {
            utl::error FLW 921 "scan chain $chain: [llength $inputs] scan inputs follow net [$net getName]"
        }
        set inst [[lindex $inputs 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            utl::error FLW 922 "scan chain $chain loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength [port_feed $net "scan_out\[$chain\]"]]} {
        utl::error FLW 923 "scan chain $chain does not end on scan_out\[$chain\]"
    }
    return $flops
}

# Early clock arrival at a flop's clock pin, at the corner in use
proc scan_order::arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise
}

# The cell output that drives a net, through buffers, or the input port
proc scan_order::logical_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "none" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
        }
        set drv [driver $net]
        if {$drv eq ""} { return "undriven" }
        set inst [$drv getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return "[$inst getName]/[[$drv getMTerm] getName]"
    }
    return "deeper than 64 buffers"
}

# The logical driver of every input pin but the scan inputs, and of every output port
# but scan_out: the function in functional mode, which a reorder must not change
proc scan_order::functional_inputs {} {
    set block [ord::get_db_block]
    set map [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} continue
            dict set map "[$inst getName]/$pin" [logical_driver [$iterm getNet]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
        dict set map "port:[$bterm getName]" [logical_driver [$bterm getNet]]
    }
    return $map
}

proc scan_order::check_unchanged {before} {
    set after [functional_inputs]
    set changed {}
    dict for {pin source} $before {
        if {![dict exists $after $pin]} {
            lappend changed "$pin (gone)"
        } elseif {[dict get $after $pin] ne $source} {
            lappend changed "$pin ($source -> [dict get $after $pin])"
        }
    }
    if {[llength $changed]} {
        utl::error FLW 927 "scan order changed the logical driver of [llength $changed] functional inputs: [lrange $changed 0 4]"
    }
    utl::info FLW 928 "scan order: the logical drivers of [dict size $before] functional inputs are unchanged"
}

# Neighbours in arrival order can stand far apart, and a flop's QN then drives a long
# wire to the next scan input: route-w3-1 ended with 15 pins up to 358 ps of slew at the
# slow corner (320 ps allowed), all on such links. A link longer than 40 um gets a BUFx2
# every 40 um along the straight line, driving the scan input only, and the net that the
# scan input takes is returned.
proc scan_order::link_repeaters {block from to net} {
    lassign [[$from findITerm QN] getAvgXY] found from_x from_y
    lassign [[$to findITerm SI] getAvgXY] found to_x to_y
    return [line_repeaters $block $from_x $from_y $to_x $to_y $net]
}

# The same repeaters on the feed from the chain's scan input driver to its first flop,
# which the head choice below can take up to some 160 um away
proc scan_order::head_repeaters {block net to} {
    set source [driver $net]
    if {$source ne ""} {
        lassign [$source getAvgXY] found from_x from_y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [[$to findITerm SI] getAvgXY] found to_x to_y
    return [line_repeaters $block $from_x $from_y $to_x $to_y $net]
}

proc scan_order::line_repeaters {block from_x from_y to_x to_y net} {
    variable repeaters
    set spacing 40000
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {($length - 1) / $spacing}]
    if {$count < 1} { return $net }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        set name "scan_link_[incr repeaters]"
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
            [expr {int($from_y + $fraction * ($to_y - $from_y))}]
        $buffer setPlacementStatus PLACED
        set net $out
    }
    return $net
}

# Offset of a flop's clock arrival from its clock's mean register arrival: the largest at
# the corners in use, midway between early and late, as port_balance.tcl reads it
proc scan_order::mean_offset {inst means} {
    set pin "[$inst getName]/CLK"
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] != 1} { return 1e9 }
    set clock [get_property [lindex $clocks 0] full_name]
    if {![dict exists $means $clock]} { return 1e9 }
    return [port_balance::offset [port_balance::pin_arrivals $pin $clock] [dict get $means $clock]]
}

# Index in keyed of the unit that goes first on the chain
proc scan_order::head_unit {keyed head_net} {
    variable means
    set source [driver $head_net]
    if {$source ne ""} {
        lassign [$source getAvgXY] found source_x source_y
    } else {
        set box [[lindex [$head_net getBTerms] 0] getBBox]
        set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set source_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best -1
    set best_key {}
    for {set index 0} {$index < [llength $keyed]} {incr index} {
        set inst [lindex [lindex $keyed $index] 3 0]
        set offset [mean_offset $inst $means]
        lassign [[$inst findITerm SI] getAvgXY] found x y
        set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
        # within 10 ps, nearest first; beyond it, smallest offset first
        set key [expr {$offset <= 10.0 ? [list 0 $distance] : [list 1 $offset]}]
        if {$best < 0 || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $index
            set best_key $key
            set best_distance $distance
        }
    }
    set inst [lindex [lindex $keyed $best] 3 0]
    utl::info FLW 929 [format "scan order: %s first, %.1f ps from its clock's mean, %.1f um from the scan input's driver" \
        [$inst getName] [mean_offset $inst $means] [expr {$best_distance / 1000.0}]]
    return $best
}

proc scan_order::reorder {chains} {
    set before [functional_inputs]
    reorder_chains $chains
    check_unchanged $before
}

proc scan_order::reorder_chains {chains} {
    variable async_ports
    variable path_buffers
    variable means
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set means {}
    foreach clock {core_clk ctl_clk} {
        foreach corner {slow fast} {
            dict set means $clock $corner [mean_clock_arrival $clock $corner]
        }
    }
    set die [$block getDieArea]
    set scale_x [expr {1023.0 / [$die dx]}]
    set scale_y [expr {1023.0 / [$die dy]}]
    set moved 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [walk $block $chain]
        if {[llength $flops] < 2} continue
        set head_net [[[lindex $flops 0] findITerm SI] getNet]

        # units: a synchronizer's first stage with the flop after it, else one flop
        set units {}
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set inst [lindex $flops $i]
            set unit [list $inst]
            if {[port_source [[$inst findITerm D] getNet]] in $async_ports && $i + 1 < [llength $flops]} {
                incr i
                lappend unit [lindex $flops $i]
            }
            lappend units $unit
        }

        # leaf net of each unit's first flop, and the leaves' mean early arrival
        set leaf_sum [dict create]
        set leaf_count [dict create]
        foreach unit $units {
            set inst [lindex $unit 0]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict set leaf_sum $leaf [expr {[dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] : 0.0} + [arrival $inst]]
            dict incr leaf_count $leaf
        }
        set keyed {}
        foreach unit $units {
            set inst [lindex $unit 0]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            set mean [expr {[dict get $leaf_sum $leaf] / [dict get $leaf_count $leaf]}]
            lassign [$inst getLocation] x y
            set place [hilbert [expr {int($x * $scale_x)}] [expr {int($y * $scale_y)}]]
            lappend keyed [list [format %.1f $mean] $leaf $place $unit]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -index 1 $keyed]
        set keyed [lsort -real -decreasing -index 0 $keyed]

        # The chain's first flop is a port register of the shift mode, which sign-off holds
        # within 5% of the period of its clock's mean register arrival at every corner, and
        # latest first put the latest leaf there: in route-w3-12 u_gen.result_slot[2], the
        # first flop of chain 4, came 64.0 ps after the core_clk mean at the slow corner
        # (47.05 ps allowed), and the port balance, which runs before the reorder and
        # knows no chain ends, never saw it. The unit whose first flop lies nearest its
        # clock's mean goes first (of those within 10 ps at both corners, the one nearest
        # the driver of the chain's first scan input), and the rest follow latest first.
        set head [head_unit $keyed $head_net]
        set keyed [concat [list [lindex $keyed $head]] [lreplace $keyed $head $head]]
        set ordered {}
        foreach entry $keyed { lappend ordered {*}[lindex $entry 3] }

        # stitch in the new order
        set net $head_net
        set previous ""
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {$previous ne ""} {
                set feed [link_repeaters $block $previous $inst $net]
            } elseif {[$si getNet] eq $net} {
                set feed $net
            } else {
                set feed [head_repeaters $block $net $inst]
            }
            if {[$si getNet] ne $feed} {
                $si disconnect
                $si connect $feed
                incr moved
            }
            set net [[$inst findITerm QN] getNet]
            set previous $inst
        }
        # The port gets a buffer of its own from the new last flop. The old path to the
        # port is left alone: a buffer on it may also drive functional loads (route-w4-2
        # moved such a buffer's input, and sign-off's equivalence check failed on 57
        # registers). What on it drives nothing afterwards is removed below.
        if {$net ne [[[lindex $flops end] findITerm QN] getNet]} {
            set port [$block findBTerm "scan_out\[$chain\]"]
            set old_net [$port getNet]
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend path_buffers [$iterm getInst]
                }
            }
            $port disconnect
            # a net left with the port's name would be written as the port in Verilog
            if {[$old_net getName] eq [$port getName]} {
                $old_net rename "scan_order_old_$chain"
            }
            set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
            set buffer [odb::dbInst_create $block $master "scan_order_out_$chain"]
            set out_net [odb::dbNet_create $block "scan_order_out_net_$chain"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out_net
            $port connect $out_net
            set core [$block getCoreArea]
            set box [$port getBBox]
            set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
            set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        if {[walk $block $chain] ne $ordered} {
            utl::error FLW 924 "scan chain $chain: the new order did not take"
        }
        utl::info FLW 925 "scan chain $chain: [llength $ordered] flops, [llength $keyed] units, ordered by clock leaf"
    }

    # buffers of the old scan paths that now drive nothing, back towards their drivers;
    # no other cell is touched
    set candidates [dict create]
    foreach inst $path_buffers { dict set candidates [$inst getName] 1 }
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [dict keys $candidates] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { dict unset candidates $name; continue }
            set out [[$inst findITerm Y] getNet]
            set loads 0
            if {$out ne "NULL"} {
                foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { incr loads } }
                incr loads [llength [$out getBTerms]]
            }
            if {$loads} continue
            set in [[$inst findITerm A] getNet]
            if {$in ne "NULL"} {
                set driver [driver $in]
                if {$driver ne "" && [is_buffer [$driver getInst]]} {
                    dict set candidates [[$driver getInst] getName] 1
                }
            }
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            dict unset candidates $name
            incr removed
            set again 1
        }
    }
    variable repeaters
    utl::info FLW 926 "scan order: $moved scan inputs moved, $repeaters link repeaters, $removed unloaded buffers removed"
}
