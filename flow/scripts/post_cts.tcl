# Clock tree, after the tree is built

set block [ord::get_db_block]

# Clock cells in SLVT
# The tree builder's buffers come in SLVT (CTS_BUF_LIST), and so do the clock gates and the
# flow's own tree buffers below, since the register latency is about eight buffer stages
# and a gate (plan, Clock tree sizes; trial grt-w3-8). The delay buffers that balance
# gates, ports and ctl_clk are SLVT too: balanced at the fast corner, LVT delay buffers
# below an SLVT tree came relatively later at the slow corner, and in route-w3-11 the
# registers behind u_gen.head_clk's gate (a BUFx4 LVT delay buffer ahead of it) were the
# latest, a port register among them 47.6 ps after the mean (47.05 ps allowed).
set icg_slvt [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set icg_swaps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $icg_slvt
        incr icg_swaps
    }
}
puts "post_cts: $icg_swaps clock gates to SLVT"
# the swaps bypass the estimator, which starts afresh
estimate_parasitics -placement

proc clock_leaf_nets {root} {
    # Nets below a clock root through buffers and inverters, not through clock gates
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set ahead {}
        foreach net $frontier {
            set flops 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ahead [$out getNet] }
                    }
                } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                          && ![string match ICG* [$master getName]]} {
                    incr flops
                }
            }
            if {$flops} { lappend leaves $net }
        }
        set frontier $ahead
    }
    return $leaves
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return {}
}

# Leaf buffers at their registers
# The builder leaves some leaf buffers at their H-tree points, up to 75 um from the
# registers they drive: in route-w4-1 the registers behind them saw 80 ps of clock slew
# at the typical corner, against 60 ps allowed. A buffer that drives registers only
# moves to their centroid when it stands more than 15 um away. Registers still more
# than 30 um from their driver (on nets that also feed gates or buffers) get a BUFx12
# of their own at their centroid. On the tree of trial cts-w3-7 (placement of route-w4-1)
# this took the worst clock-pin slew at the typical corner from 87.2 to 33.5 ps.
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    set sum_x 0.0
    set sum_y 0.0
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set registers_only 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {!$registers_only || !$sinks} continue
    set box [$inst getBBox]
    set center_x [expr {$sum_x / $sinks}]
    set center_y [expr {$sum_y / $sinks}]
    set distance [expr {(abs($center_x - ([$box xMin] + [$box xMax]) / 2) + abs($center_y - ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
    if {$distance <= 15} continue
    $inst setLocation [expr {int($center_x - [$box getDX] / 2)}] [expr {int($center_y - [$box getDY] / 2)}]
    incr leaf_moves
}
detailed_placement

proc buffer_far_registers {prefix pattern} {
    set block [ord::get_db_block]
    set far_groups {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set box [$inst getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > 30000} { lappend far [list $iterm $x $y $distance] }
        }

        # Far registers can lie on opposite sides of their driver. In route-w3-5 one buffer
        # at the centroid of four registers east of its driver and one 110 um west of it gave
        # that one 67.6 ps of clock slew at the typical corner. The far registers are
        # therefore grouped as the leaf clusters are, within 20 um of the farthest one.
        set far [lsort -real -decreasing -index 3 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set members {}
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= 20000} { lappend members $entry } else { lappend rest $entry }
            }
            lappend far_groups [list $net $members]
            set far $rest
        }
    }
    set index 0
    set lifted_far 0
    foreach group $far_groups {
        lassign $group net members
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach entry $members {
            lassign $entry iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins "[[$iterm getInst] getName]/CLK"
        }
        set count [llength $members]
        set center_x [expr {$sum_x / $count}]
        set center_y [expr {$sum_y / $count}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
            -location [list [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        incr index

        # A group more than 60 um from its leaf buffer would also get a repeater on its feed
        # below, two stages behind the leaf's other registers. In route-w3-6 such a register
        # (u_rx.age_high_borrowed[0], 100 um away) came 65.5 ps after the port registers' mean
        # at the slow corner. Its buffer therefore takes the leaf buffer's own input, one
        # stage earlier.
        set leaf [net_driver_inst $net]
        if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} continue
        set leaf_box [$leaf getBBox]
        set leaf_distance [expr {abs($center_x - ([$leaf_box xMin] + [$leaf_box xMax]) / 2) + abs($center_y - ([$leaf_box yMin] + [$leaf_box yMax]) / 2)}]
        if {$leaf_distance <= 60000} continue
        set far_buffer [net_driver_inst [[[[lindex $members 0 0] getInst] findITerm CLK] getNet]]
        set input [$far_buffer findITerm A]
        $input disconnect
        $input connect [[$leaf findITerm A] getNet]
        incr lifted_far
    }
    return [list [llength $far_groups] $lifted_far]
}
lassign [buffer_far_registers clock_far clkbuf_*] far_count lifted_far
detailed_placement
puts "post_cts: $leaf_moves leaf buffers moved to their registers, $far_count far register groups buffered, $lifted_far fed from above their leaf"

# SRAM clocks onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that drives
# the nearest leaf buffer. It then sees about the leaf's latency, and the long wire to a
# macro pin, 117 fF with four macros on one leaf, stays off the leaf.
set sram_buffer BUFx12_ASAP7_75t_SL
set sram_feeds {}
foreach entry $::tct_sram_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [clock_leaf_nets [$block findNet $net_name]] {
        lassign [net_driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent $best
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $pin connect $parent
    lappend sram_feeds [list $inst $parent $best_distance]
}

# The connections above bypass the estimator, so it starts afresh before the buffers go in
estimate_parasitics -placement
foreach feed $sram_feeds {
    lassign $feed inst parent distance
    set inst_name [$inst getName]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y

    # buffer on the channel side of the pin
    set box [$inst getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
    set x [expr {$pin_x / 1000.0 + $side}]
    set y [expr {$pin_y / 1000.0}]
    set name [string map {. _ [ _ ] _ \\ {}} $inst_name]
    insert_buffer -buffer_cell $sram_buffer -net [$parent getName] -load_pins [list "$inst_name/clk"] \
        -location [list $x $y] -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "post_cts: %s clk buffered from %s, leaf driver %.1f um away" $inst_name [$parent getName] \
        [expr {$distance / 1000.0}]]
}
global_connect
detailed_placement

# Repeaters on long feeds to leaf buffers
# Moving leaves to their registers and hanging the SRAMs on the tree stretch some feeds.
# In route-w3-4 one level-3 buffer fed leaves up to 195 um away, and the transmit port
# leaves at the core's corner came 127 ps after it at the fast corner, where wire delay
# weighs most, which put their registers 53 ps from the port mean (47 ps allowed). Buffer
# inputs more than 60 um from their driver are grouped within 40 um of each other, and
# each group gets a BUFx12 halfway along its feed, so that no wire segment is long.
proc repeat_long_feeds {prefix} {
    set block [ord::get_db_block]
    set feed_groups {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        lassign [$output getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > 60000} { lappend far [list $iterm $x $y $distance] }
        }
        # farthest first, each seed taking the far inputs within 40 um of it
        set far [lsort -real -decreasing -index 3 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set members {}
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= 40000} { lappend members $entry } else { lappend rest $entry }
            }
            lappend feed_groups [list $net $driver_x $driver_y $members]
            set far $rest
        }
    }
    set index 0
    foreach group $feed_groups {
        lassign $group net driver_x driver_y members
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach entry $members {
            lassign $entry iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins "[[$iterm getInst] getName]/A"
        }
        set count [llength $members]
        set x [expr {($driver_x + $sum_x / $count) / 2000.0}]
        set y [expr {($driver_y + $sum_y / $count) / 2000.0}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
            -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        puts [format "post_cts: %d leaf feeds of %s buffered at (%.1f, %.1f)" $count [$net getName] $x $y]
        incr index
    }
}
repeat_long_feeds clock_feed
detailed_placement
estimate_parasitics -placement

# Clock gates balanced by their registers' mean arrival (gate_balance.tcl). On the tree
# of cts-w3-4 this took the worst fast-corner hold miss from -87.7 to -44.6 ps and the
# hold TNS from -62.8 to -49.6 ns before repair.
set ::clock_tree_built 1
read_sdc $::env(TCT_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] gate_balance.tcl]
balance_clock_gates 10
detailed_placement
estimate_parasitics -placement

# SRAM clocks no later than their flops
# A buffer at the end of a long wire from its feed comes late at the fast corner, where
# wire delay weighs most, and the SRAM inputs need 50 ps of hold there. Each SRAM whose
# early arrival at the fast corner lies more than 5 ps after the core mean moves its
# buffer's input one level up the tree, as long as that helps.
set ::clock_tree_built 1
read_sdc $::env(TCT_SDC)
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk fast]
foreach entry $::tct_sram_clocks {
    set inst_name [lindex $entry 0]
    set clock_pin [get_pins "$inst_name/clk"]
    set buffer [net_driver_inst [[[$block findInst $inst_name] findITerm clk] getNet]]
    set buffer_input [$buffer findITerm A]
    for {set step 0} {$step < 3} {incr step} {
        set arrival [get_property $clock_pin arrival_min_rise]
        if {$arrival - $core_mean <= 5.0} break
        set driver [net_driver_inst [$buffer_input getNet]]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set before [$buffer_input getNet]
        $buffer_input connect [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        if {[get_property $clock_pin arrival_min_rise] >= $arrival} {
            $buffer_input connect $before
            estimate_parasitics -placement
            break
        }
    }
    puts [format "post_cts: %s clk early at %.1f ps, core mean %.1f ps, fast corner" $inst_name \
        [get_property $clock_pin arrival_min_rise] $core_mean]
}

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TCT_SDC)
estimate_parasitics -placement

# ctl_clk latency up to the core mean
# The ctl_clk tree is a tenth of the size of the core_clk tree and comes out shallower.
# Buffers at its root delay it until its mean register latency lies within 10 ps of
# the core mean at the slow corner, inside the 30 ps that the crossings allow.
set ctl_pin [$block findBTerm ctl_clk]
for {set step 0} {$step < 12} {incr step} {
    set lag [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ctl_clk slow]}]
    puts [format "post_cts: ctl_clk mean register latency %.1f ps ahead of core_clk" $lag]
    if {$lag < 10} break
    set cell [expr {$lag > 40 ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
    lassign [$ctl_pin getFirstPinLocation] found x y
    insert_buffer -buffer_cell $cell -net [[$ctl_pin getNet] getName] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 4}]] \
        -buffer_name ctl_clk_delay_$step
    estimate_parasitics -placement
}
detailed_placement

# Port registers near their clock's mean (port_balance.tcl)
# Sign-off allows 47 ps from the mean. Repair aims at 25 ps, because the routed wires
# moved some registers by a few ps against the estimate in route-w4-1. On the tree of
# trial cts-w3-8, two moves left 36 registers at up to 41.5 ps, all on six leaves of
# late port registers; lifting those leaves took the worst to 22.7 ps.
source [file join [file dirname [info script]] port_balance.tcl]
port_balance::balance 25.0
port_balance::balance 25.0
port_balance::adjust_leaves 25.0
port_balance::balance 25.0
port_balance::adjust_leaves 25.0
port_balance::balance 25.0
detailed_placement

# Long feeds again, once the port balance is in
# The port balance lifts late leaves up the tree, and a lifted leaf keeps its long wire: in
# route-w3-10 the west transmit port leaves hung on 140 to 190 um of wire straight from
# clkbuf_3_4_0_core_clk_regs, which loaded that branch buffer with 12 loads (the way-2
# valid registers below it came late) and gave the port leaves a slow edge. The same
# repeaters as above go on these feeds, and the port registers are balanced once more.
repeat_long_feeds clock_refeed
detailed_placement
# Registers that the balance moved, and that the repeaters left more than 30 um from their
# driver, get a leaf of their own as in the first step: in route-w3-11 the port register
# u_gen.slot_accepted[4] hung 89 um from its driver after this step, the repair after
# global routing split that wire, and the register read 60.7 ps of clock slew at the
# typical corner (60 ps allowed).
lassign [buffer_far_registers clock_far_late *] far_count lifted_far
puts "post_cts: $far_count far register groups buffered after the port balance, $lifted_far fed from above their leaf"
detailed_placement
# A group fed from above its leaf can hang far from that net's driver: in trial grt-w3-13
# the 31 transmit port registers at the core's north-west corner (u_gen.tx_axis_*) took
# their buffer's input 177 um from clock_refeed_610742 with no repeater, and that wire alone
# moved them by 15.7 ps between two global routes of the same tree (52.5 ps after the core
# mean at the slow corner in one, 32.3 ps in the other; sign-off allows 47.05 ps). Feeds
# that the step above stretched beyond 60 um get the repeaters of the steps before. With
# them (trial grt-w3-14) the worst port register at global route came 36.2 ps after the
# mean at the slow corner and 27.1 ps at the fast one, and the transmit registers 27.1 ps.
repeat_long_feeds clock_late_feed
detailed_placement
estimate_parasitics -placement
port_balance::balance 25.0
detailed_placement

# SRAM clocks again, once the port balance is in
# The port balance can put a delay buffer or a lifted leaf above an SRAM's clock feed: in
# route-w3-10 u_gen.g_template[0]'s clock came behind a port leaf's delay buffer and a
# feed repeater, 50 to 80 ps after the core mean at the fast corner, and its inputs took
# 527 hold buffers. Each SRAM whose early arrival at the fast corner lies more than 5 ps
# after the core mean tries every net up its own feed and the feed nets of the other
# SRAMs within 80 um, and keeps the one whose arrival comes nearest 5 ps before the mean.
# A net that takes an SRAM here takes no other, and no choice may make the latest
# register at the slow corner later: in trial grt-w3-9, five SRAM feeds chosen one by one
# all went to one level-2 net, and the registers below it came 30 ps later.
proc latest_register_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
    return $latest
}
set register_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    lappend register_pins [get_pins "[$inst getName]/CLK"]
}
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk fast]
set sram_buffers {}
foreach entry $::tct_sram_clocks {
    set inst_name [lindex $entry 0]
    lappend sram_buffers [list $inst_name [net_driver_inst [[[$block findInst $inst_name] findITerm clk] getNet]]]
}
set taken {}
foreach entry $sram_buffers {
    lassign $entry inst_name buffer
    set clock_pin [get_pins "$inst_name/clk"]
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$arrival - $core_mean <= 5.0} continue
    set latest [latest_register_arrival $register_pins]
    set buffer_input [$buffer findITerm A]
    set start [$buffer_input getNet]
    lassign [$buffer_input getAvgXY] found x y
    set candidates {}
    set net $start
    for {set level 0} {$level < 8} {incr level} {
        set driver [net_driver_inst $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
        lappend candidates $net
    }
    foreach other $sram_buffers {
        set other_buffer [lindex $other 1]
        if {$other_buffer eq $buffer} continue
        set other_input [$other_buffer findITerm A]
        lassign [$other_input getAvgXY] found other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) > 80000} continue
        lappend candidates [$other_input getNet]
    }
    set best $start
    set best_arrival $arrival
    foreach net $candidates {
        if {$net eq $start || [lsearch -exact $taken [$net getName]] >= 0} continue
        $buffer_input connect $net
        estimate_parasitics -placement
        set moved [get_property $clock_pin arrival_min_rise]
        if {abs($moved - $core_mean + 5.0) < abs($best_arrival - $core_mean + 5.0)
            && [latest_register_arrival $register_pins] <= $latest + 1.0} {
            set best $net
            set best_arrival $moved
        }
    }
    $buffer_input connect $best
    estimate_parasitics -placement
    if {$best ne $start} { lappend taken [$best getName] }
    puts [format "post_cts: %s clk early at %.1f -> %.1f ps from %s, core mean %.1f ps, fast corner" $inst_name \
        $arrival [get_property $clock_pin arrival_min_rise] [$best getName] $core_mean]
}
detailed_placement

# Early registers inside the tree
# The builder hangs some registers straight on a net that also feeds buffers, a level or
# two above the leaves. In route-w3-10's placement u_stats.g_entry[1].entry_increment[4]
# and u_rx.verdict_mac_error came so, the earliest registers at the fast corner (30 ps
# before the core mean at global route with the SLVT tree), and the u_stats entry
# registers there launch into the SRAM write data with the least hold. The registers of
# such a net whose mean early arrival at the fast corner lies more than 15 ps before
# their clock's mean get a leaf buffer of their own at their centroid.
estimate_parasitics -placement
set early_index 0
set means {}
foreach clock {core_clk ctl_clk} { dict set means $clock [mean_clock_arrival $clock fast] }
set early_groups {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} { incr buffers; continue }
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            lappend pins "[[$iterm getInst] getName]/CLK"
        }
    }
    if {!$buffers || ![llength $pins]} continue
    set clocks [get_property [get_pins [lindex $pins 0]] clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_property [lindex $clocks 0] full_name]
    if {![dict exists $means $clock]} continue
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_min_rise]}] }
    set mean [expr {$sum / [llength $pins]}]
    if {[dict get $means $clock] - $mean <= 15.0} continue
    lappend early_groups [list $net $pins $mean [dict get $means $clock]]
}
foreach group $early_groups {
    lassign $group net pins mean clock_mean
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[[ord::get_db_block] findITerm $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
        -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
        -buffer_name clock_early_$early_index -net_name clock_early_$early_index
    puts [format "post_cts: %d registers on %s at %.1f ps against a mean of %.1f ps, fast corner, get leaf clock_early_%d" \
        $count [$net getName] $mean $clock_mean $early_index]
    incr early_index
}
detailed_placement
estimate_parasitics -placement

# Scan chains reordered inside each chain by clock leaf, latest first (scan_order.tcl).
# On the tree of route-w4-1 this took the fast-corner hold misses before repair from
# 5,103 to 2,184 endpoints, and the hold buffers that repair then needed from 14,732 to
# 8,081 (3,813 with the HB delay cells free, as the Makefile now has them).
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::reorder 16

# Repair with the budgets of the final tree
# the tree as built, kept for reading its paths when the repair fails
write_db $::env(RESULTS_DIR)/4_1_tree.odb
read_sdc $::env(TCT_SDC)
estimate_parasitics -placement
# Every scan input sits a flop's clock-to-output behind the previous flop, so the shift
# paths alone take some 3,000 hold buffers; the default cap of 20% of the instances was
# reached in cts-w3-4.
repair_timing_helper -max_buffer_percent 35
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
