# Clock gates balanced by their registers' arrival, sourced by post_cts.tcl
#
# The tree builder balances a clock gate's input as if the gate were a register, so the
# subtree below each gate adds its own depth on top. For each gate, the mean early arrival
# of the registers behind it is held against the mean of the gate's own clock (core_clk or
# ctl_clk) at the fast corner: a late gate takes its clock from one level higher up the
# tree while that helps, and an early gate gets delay buffers ahead of its clock pin. The
# ctl_clk root delay that post_cts.tcl adds later moves a ctl_clk gate with its clock.

proc gate_registers {gate} {
    # clock pins of the registers below a gate's output, through buffers and inverters
    set pins {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set ahead {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match {BUF*} $master] || [string match {INV*} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend ahead [$out getNet] }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins "[$inst getName]/CLK"
                }
            }
        }
        set frontier $ahead
    }
    return $pins
}

proc gate_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_min_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc gate_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

proc gate_clock {gate} {
    # the one clock that reaches a gate's clock pin
    set clocks {}
    foreach clock [get_property [get_pins "[$gate getName]/CLK"] clocks] {
        lappend clocks [get_property $clock full_name]
    }
    if {[llength $clocks] != 1} {
        error "gate_balance: [$gate getName] is reached by [llength $clocks] clocks ($clocks)"
    }
    return [lindex $clocks 0]
}

proc balance_clock_gates {tolerance} {
    set block [ord::get_db_block]
    set clock_means [dict create]
    set index 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set pins [gate_registers $gate]
        if {![llength $pins]} continue
        set clock [gate_clock $gate]
        if {![dict exists $clock_means $clock]} {
            dict set clock_means $clock [mean_clock_arrival $clock fast]
        }
        # the target is the gate's own clock's mean before this function's edits
        set core_mean [dict get $clock_means $clock]
        set clock_pin [$gate findITerm CLK]
        set before [gate_mean_arrival $pins]
        set mean $before
        # late: the clock is taken one level up while that brings the registers nearer
        for {set step 0} {$step < 6 && $mean - $core_mean > $tolerance} {incr step} {
            set driver [gate_driver $clock_pin]
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
            set previous [$clock_pin getNet]
            $clock_pin connect [[$driver findITerm A] getNet]
            estimate_parasitics -placement
            set moved [gate_mean_arrival $pins]
            if {abs($moved - $core_mean) >= abs($mean - $core_mean)} {
                $clock_pin connect $previous
                estimate_parasitics -placement
                break
            }
            set mean $moved
        }
        # early: delay buffers ahead of the gate's clock pin
        for {set step 0} {$step < 6 && $core_mean - $mean > $tolerance} {incr step} {
            set name "gate_delay_$index"
            incr index
            lassign [$clock_pin getAvgXY] found x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$clock_pin getNet] getName] \
                -load_pins [list "[$gate getName]/CLK"] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $name -net_name $name
            estimate_parasitics -placement
            set delayed [gate_mean_arrival $pins]
            if {abs($delayed - $core_mean) >= abs($mean - $core_mean)} break
            set mean $delayed
        }
        puts [format "gate_balance: %s, %d registers, mean %.1f -> %.1f ps, %s mean %.1f ps, fast corner" \
            [$gate getName] [llength $pins] $before $mean $clock $core_mean]
    }
}
