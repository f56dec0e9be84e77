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

namespace eval scan_order {
    variable async_ports {core_rst_n ctl_rst_n}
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

proc scan_order::reorder {chains} {
    variable async_ports
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale_x [expr {1023.0 / [$die dx]}]
    set scale_y [expr {1023.0 / [$die dy]}]
    set moved 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [walk $block $chain]
        if {[llength $flops] < 2} continue
        set head_net [[[lindex $flops 0] findITerm SI] getNet]
        set tail_feed [port_feed [[[lindex $flops end] findITerm QN] getNet] "scan_out\[$chain\]"]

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
        set ordered {}
        foreach entry $keyed { lappend ordered {*}[lindex $entry 3] }

        # stitch in the new order
        set net $head_net
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $net} {
                $si disconnect
                $si connect $net
                incr moved
            }
            set net [[$inst findITerm QN] getNet]
        }
        lassign $tail_feed kind feed
        if {$kind eq "bterm"} {
            $feed disconnect
            $feed connect $net
        } elseif {[$feed getNet] ne $net} {
            $feed disconnect
            $feed connect $net
        }
        if {[walk $block $chain] ne $ordered} {
            utl::error FLW 924 "scan chain $chain: the new order did not take"
        }
        utl::info FLW 925 "scan chain $chain: [llength $ordered] flops, [llength $keyed] units, ordered by clock leaf"
    }

    # buffers that fed only old scan connections have no load left
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_buffer $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set loads 0
            foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads || [llength [$out getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            set again 1
        }
    }
    utl::info FLW 926 "scan order: $moved scan inputs moved, $removed unloaded buffers removed"
}
