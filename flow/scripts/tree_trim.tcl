# Clock tree edits for the slow corner's latest register, sourced by post_cts.tcl

namespace eval tree_trim {
    proc driver {net} {
        if {$net eq "NULL"} { return "" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return ""
    }

    proc is_buffer {inst} {
        expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
    }

    # A branch buffer whose net also reaches buffers far away drives their wire as well as
    # its near loads. In route-w3-10 clkbuf_3_4_0_core_clk_regs drove two level-4 buffers
    # beside it and twelve leaf and SRAM feeds 79 to 202 um away, which port balancing had
    # lifted onto it, and the way-2 valid registers below the near buffers ended up to
    # 408.8 ps at the slow corner. The near loads move to a twin of the branch buffer that
    # stands beside it on the same input, so the far leaves keep the branch buffer to
    # themselves at the depth that port balancing chose.
    proc split_far_loads {reach} {
        set block [ord::get_db_block]
        set splits {}
        foreach inst [$block getInsts] {
            if {![is_buffer $inst]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[$net getSigType] ne "CLOCK"} continue
            set source [driver [[$inst findITerm A] getNet]]
            if {$source ne "" && [string match ICG* [[$source getMaster] getName]]} continue
            lassign [$output getAvgXY] found driver_x driver_y
            set near {}
            set far 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * 1000 && [is_buffer [$iterm getInst]]} {
                    incr far
                } else {
                    lappend near "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {$far && [llength $near]} { lappend splits [list $inst $net $near $driver_x $driver_y] }
        }

        set index 0
        foreach split $splits {
            lassign $split inst net near x y
            set name clock_branch_$index
            insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] -load_pins $near \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 1.0}]] -buffer_name $name -net_name $name
            set first [$block findITerm [lindex $near 0]]
            set twin [driver [$first getNet]]
            set input [$twin findITerm A]
            $input disconnect
            $input connect [[$inst findITerm A] getNet]
            [$first getNet] setSigType CLOCK
            puts [format "tree_trim: %d near loads of %s on %s" [llength $near] [$net getName] [$twin getName]]
            incr index
        }
        return $index
    }

    # Leaf buffers of the registers above the limit take their input one level higher,
    # where both levels are buffers, so that no clock gate is passed by. On route-w3-8's
    # routed database this took the latest register from 408.8 to 398.6 ps with 12 leaves.
    # Leaves with port registers stay where port balancing put them.
    proc lift_late_leaves {clock corner limit} {
        set block [ord::get_db_block]
        set ports {}
        foreach pin [port_balance::port_register_pins] {
            dict set ports [[[$block findInst [string range $pin 0 end-4]] findITerm CLK] getNet] 1
        }
        lassign [::clock_arrival::measure $clock] name pins means
        set late {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner] || [sta::time_sta_ui [dict get $corners $corner]] <= $limit} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[dict exists $ports $net]} continue
            dict set late [$net getName] $net
        }
        set lifted 0
        foreach name [lsort [dict keys $late]] {
            set net [dict get $late $name]
            set leaf [driver $net]
            if {![is_buffer $leaf]} continue
            set upper [driver [[$leaf findITerm A] getNet]]
            if {![is_buffer $upper]} continue
            [$leaf findITerm A] connect [[$upper findITerm A] getNet]
            incr lifted
        }
        puts [format "tree_trim: %d leaves of %s registers above %.0f ps at the %s corner lifted one level" \
            $lifted $clock $limit $corner]
        return $lifted
    }
}
