# Stitch the scan flops into 16 chains by placement

set block [ord::get_db_block]
set chain_limit 1000
set clock_chains {core_clk {0 13} ctl_clk {14 15}}
set async_ports {core_rst_n ctl_rst_n}

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# The single input and output of a buffer or inverter, else empty
proc pass_through {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [list [lindex $inputs 0] [lindex $outputs 0]]
    }
    return {}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port behind a flop's CLK, through buffers and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set gate_clock [$cell findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set net [$gate_clock getNet]
            continue
        }
        set through [pass_through $cell]
        if {![llength $through]} break
        set net [[lindex $through 0] getNet]
    }
    return ""
}

# Input port behind a net, through buffers and inverters
proc port_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set through [pass_through [$driver getInst]]
        if {![llength $through]} break
        set net [[lindex $through 0] getNet]
    }
    return ""
}

# Scan flop fed from a flop's output through buffers and inverters only
proc next_stage {inst} {
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set ahead {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
                    return $load
                }
                set through [pass_through $load]
                if {[llength $through]} {
                    lappend ahead [[lindex $through 1] getNet]
                }
            }
        }
        set frontier $ahead
    }
    return ""
}

# Position along a Hilbert curve over a 1024 x 1024 grid
proc hilbert_index {x y} {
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

# A buffer between a scan port and the chain, as the flow's port buffering gives every
# other port; that buffering runs before the chains exist. The buffer stands inside the
# core beside the port, and detailed placement legalizes it. Returns the output net.
proc port_buffer {block in_net name port_box {out_net ""}} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master $name]
    if {$out_net eq ""} {
        set out_net [odb::dbNet_create $block "${name}_net"]
    }
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$port_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$port_box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $out_net
}

# flops by clock, with each synchronizer kept as a pair
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set clock [clock_source $inst]
    if {![dict exists $clock_chains $clock]} {
        utl::error FLW 911 "[$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend flops $clock $inst
    if {[port_source [[$inst findITerm D] getNet]] in $async_ports} {
        lappend first_stages $inst
    }
}

set partner {}
set seconds {}
set loose {}
foreach inst $first_stages {
    set second [next_stage $inst]
    if {$second eq ""} {
        utl::warn FLW 912 "synchronizer [$inst getName] has no plain second stage"
        lappend loose $inst
        continue
    }
    dict set partner $inst $second
    lappend seconds $second
}

set die [$block getDieArea]
set scale_x [expr {1023.0 / [$die dx]}]
set scale_y [expr {1023.0 / [$die dy]}]

dict for {clock range} $clock_chains {
    lassign $range low high
    set count [expr {$high - $low + 1}]
    set members [dict get $flops $clock]
    if {[llength $members] > $count * $chain_limit} {
        utl::error FLW 913 "$clock has [llength $members] flops, more than $count chains of $chain_limit"
    }

    set keyed {}
    foreach inst $members {
        if {$inst in $seconds} continue
        lassign [$inst getLocation] x y
        set key [hilbert_index [expr {int($x * $scale_x)}] [expr {int($y * $scale_y)}]]
        set unit [list $inst]
        if {[dict exists $partner $inst]} {
            lappend unit [dict get $partner $inst]
        }
        lappend keyed [list $key $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[lindex $entry 1]
    }

    set total [llength $ordered]
    set start 0
    for {set chain $low} {$chain <= $high} {incr chain} {
        set end [expr {($chain - $low + 1) * $total / $count}]
        # A synchronizer pair is never split across two chains, and no chain ends on a first stage
        while {$end < $total && ([lindex $ordered $end] in $seconds || [lindex $ordered [expr {$end - 1}]] in $loose)} {
            incr end
        }
        set members [lrange $ordered $start [expr {$end - 1}]]
        set start $end
        if {[lindex $members end] in $loose} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set net [port_buffer $block $net scan_in_buffer_$chain [$scan_in getBBox]]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # scan_out stands tied low in the RTL until now
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {!$loads} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
        $scan_out connect $out_net
        port_buffer $block $net scan_out_buffer_$chain [$scan_out getBBox] $out_net
        utl::info FLW 914 "chain $chain on $clock: [llength $members] flops"
    }
}

set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
    set tie_net [$block findNet scan_tie]
    if {[llength [$tie_net getITerms]] > 1} {
        utl::error FLW 915 "scan inputs left on the tie: [expr {[llength [$tie_net getITerms]] - 1}]"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}
