# ECO on the frozen database, up to global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_frozen.odb eco_frozen.sdc
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# hold repair puts HB delay cells on the scan paths too
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Chain successors of a net through buffers: scan inputs and the scan_out port buffers
proc chain_loads {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set ahead {}
        foreach current $frontier {
            if {$current eq "NULL"} continue
            foreach iterm [net_loads $current] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [scan_flop $inst]} {
                    lappend found $iterm
                } elseif {[string match scan_out_buffer_* [$inst getName]]} {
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

set frozen_insts {}
foreach inst [$block getInsts] {
    dict set frozen_insts [$inst getName] [[$inst getMaster] getName]
}
set touched_nets {}

# fillers out before any edit
remove_fillers
global_route -start_incremental

# removed registers
set removed_count 0
foreach name $eco_removed {
    set inst [$block findInst $name]
    set si_net [[$inst findITerm SI] getNet]
    foreach iterm [chain_loads [[$inst findITerm QN] getNet]] {
        lappend touched_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $si_net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend touched_nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr removed_count
}

# new gates and flops
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    lappend new_insts [odb::dbInst_create $block $master $name]
}

# ASAP7 scan flops have QN only, like the DFFHQN flops that synthesis gives
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master_name root
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        utl::error FLW 951 "new flop $name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    lappend new_insts $inst
    lappend new_flops [list $inst $root]
}

# connections, old cones cut loose
set created_nets {}
proc ref_net {block ref} {
    global created_nets
    lassign $ref kind first second
    switch $kind {
        pin {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} { utl::error FLW 952 "patch names $first, which the database lacks" }
            set net [[$inst findITerm $second] getNet]
            if {$net eq "NULL"} { utl::error FLW 953 "$first/$second has no net" }
            return $net
        }
        port {
            return [[$block findBTerm $first] getNet]
        }
        new - newpin {
            set name [expr {$kind eq "new" ? $first : "eco_q_[string map {\\ {} / _} $first]_$second"}]
            if {![dict exists $created_nets $name]} {
                set net [odb::dbNet_create $block $name]
                if {$net eq "NULL"} { utl::error FLW 954 "net $name exists already" }
                dict set created_nets $name $net
            }
            return [dict get $created_nets $name]
        }
        const {
            set tie [lindex [expr {$first ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] 0]
            set tie_pin [lindex [expr {$first ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] 1]
            set count [dict size $created_nets]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie] eco_tie_$count]
            set net [odb::dbNet_create $block eco_tie_net_$count]
            [$inst findITerm $tie_pin] connect $net
            dict set created_nets eco_tie_net_$count $net
            return $net
        }
    }
}

foreach link $eco_links {
    lassign $link name pin ref
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched_nets $old
        $iterm disconnect
    }
    set net [ref_net $block $ref]
    $iterm connect $net
    lappend touched_nets $net
}
foreach inst [$block getInsts] {
    if {[string match eco_tie_* [$inst getName]]} { lappend new_insts $inst }
}

# Dead gates go, cone by cone, and so do buffers left without a load on a scan path
# Object handles carry memory addresses, which move with the length of the run's paths,
# and the database hands freed ids out again in the order they were freed. Sets of nets
# therefore go in name order, so that the ECO's layout repeats from any checkout.
proc by_name {objects} {
    set named {}
    foreach object $objects {
        if {$object ne "NULL"} { dict set named [$object getName] $object }
    }
    set sorted {}
    foreach name [lsort [dict keys $named]] { lappend sorted [dict get $named $name] }
    return $sorted
}

proc sweep {block nets keep} {
    global destroyed
    set destroyed {}
    set swept 0
    set frontier [by_name $nets]
    while {[llength $frontier]} {
        set ahead {}
        foreach net $frontier {
            if {[dict exists $destroyed $net]} continue
            if {[llength [net_loads $net]] || [llength [$net getBTerms]]} continue
            set driver [net_driver $net]
            if {$driver ne ""} {
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP|DECAP)} $master]} continue
                if {[dict exists $keep [$inst getName]]} continue
                set others 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
                }
                if {$others} continue
                foreach iterm [$inst getITerms] {
                    set input [$iterm getNet]
                    if {[$iterm isInputSignal] && $input ne "NULL"} { lappend ahead $input }
                }
                odb::dbInst_destroy $inst
                incr swept
            }
            if {![llength [$net getITerms]] && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                dict set destroyed $net 1
                odb::dbNet_destroy $net
            }
        }
        set frontier [by_name [live $ahead]]
    }
    return $swept
}

proc live {nets} {
    global destroyed
    set kept {}
    foreach net $nets {
        if {![dict exists $destroyed $net]} { lappend kept $net }
    }
    return $kept
}

set destroyed {}
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set swept [sweep $block $touched_nets $new_names]
set touched_nets [live $touched_nets]
utl::info FLW 955 "ECO: [llength $new_insts] cells added, $removed_count registers removed, $swept dead cells swept"

# first places at the centre of each cell's placed neighbours
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [$box xMin]
                incr sum_y [$box yMin]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} { utl::error FLW 956 "[$inst getName] has no placed neighbour" }
}

# Only new cells may move: every other cell is LOCKED around the legalizer and gets its
# own status back afterwards.
proc lock_frozen {block new_names} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED SUGGESTED}} {
            dict set statuses [$inst getName] $status
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc unlock_frozen {block statuses} {
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

set statuses [lock_frozen $block $new_names]
detailed_placement
unlock_frozen $block $statuses

# new flops on the nearest leaf of their clock root
proc clock_leaves {root_net} {
    set leaves {}
    set frontier [list $root_net]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set ahead {}
        foreach net $frontier {
            set leaf 0
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
                    set leaf 1
                } elseif {[regexp {^(BUF|INV|CLK)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend ahead [$out getNet] }
                    }
                }
            }
            if {$leaf} { lappend leaves $net }
        }
        set frontier [by_name $ahead]
    }
    return [by_name $leaves]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

foreach entry $new_flops {
    lassign $entry inst root
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach leaf [clock_leaves [ref_net $block $root]] {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        set d [distance [$driver getInst] $x $y]
        if {$d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
    }
    if {$best eq ""} { utl::error FLW 957 "no clock leaf found under the root of [$inst getName]" }
    [$inst findITerm CLK] connect $best
    lappend touched_nets $best
}

# chains as stitched, from each scan_in port to its scan_out
set chain_of {}
set chain_size {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set size 0
    while {$size < 4000} {
        set next ""
        foreach iterm [chain_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        dict set chain_of $next $chain
        incr size
        set net [[$next findITerm QN] getNet]
    }
    dict set chain_size $chain $size
}

# The scan shift check holds every chain of a clock to within a few flops of the same
# length, so the new flops of a clock are shared out evenly among its chains: each chain
# takes base = new / chains of them, and new % chains chains take one more, so that the
# shares add up to the new flops exactly. A quota of ceil(new / chains) alone let the
# nearer chains fill first, and in eco-layout-7 chain 5 took 1 of 92 flops where the
# others took 7, which put it 5.5 flops under its share. Each new flop joins the nearest
# scan flop on its own leaf whose chain still has room, else the nearest on any leaf of
# that clock, so the last flops may join a distant chain (a long link gets a buffer below).
proc chains_of_leaf {net chain_of} {
    set chains {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $chain_of $inst]} { dict set chains [dict get $chain_of $inst] 1 }
    }
    return [dict keys $chains]
}

# chain numbers by clock, as scan_stitch.tcl gives them
set chains_by_clock {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} ctl_clk {14 15}}
set clock_of_chain {}
dict for {clock chains} $chains_by_clock {
    foreach chain $chains { dict set clock_of_chain $chain $clock }
}

set new_by_clock {}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set chains [chains_of_leaf [[$inst findITerm CLK] getNet] $chain_of]
    # a leaf that holds only new flops: any chained flop under the same clock root
    # tells the clock
    if {![llength $chains]} {
        foreach leaf [clock_leaves [ref_net $block [lindex $entry 1]]] {
            set chains [chains_of_leaf $leaf $chain_of]
            if {[llength $chains]} break
        }
    }
    if {![llength $chains]} { utl::error FLW 958 "no chained flop under the clock root of [$inst getName]" }
    set clock [dict get $clock_of_chain [lindex $chains 0]]
    dict lappend new_by_clock $clock $inst
}

set stitched {}
set added {}
dict for {clock insts} $new_by_clock {
    set chains [dict get $chains_by_clock $clock]
    set base [expr {[llength $insts] / [llength $chains]}]
    set extra [expr {[llength $insts] % [llength $chains]}]
    set longer 0
    set members {}
    dict for {flop chain} $chain_of {
        if {$chain in $chains} { lappend members $flop }
    }
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set neighbour ""
        foreach pool [list [net_loads [[$inst findITerm CLK] getNet]] $members] {
            set best_distance 1e30
            foreach item $pool {
                set other [expr {[string match *dbITerm* $item] ? [$item getInst] : $item}]
                if {![dict exists $chain_of $other]} continue
                set chain [dict get $chain_of $other]
                set have [expr {[dict exists $added $chain] ? [dict get $added $chain] : 0}]
                if {$have > $base || ($have == $base && $longer >= $extra)} continue
                set d [distance $other $x $y]
                if {$d < $best_distance} {
                    set neighbour $other
                    set best_distance $d
                }
            }
            if {$neighbour ne ""} break
        }
        if {$neighbour eq ""} { utl::error FLW 964 "no chain with room for [$inst getName]" }

        set chain [dict get $chain_of $neighbour]
        if {([dict exists $added $chain] ? [dict get $added $chain] : 0) == $base} { incr longer }
        dict incr added $chain
        dict set chain_of $inst $chain
        set previous [[$neighbour findITerm QN] getNet]
        foreach iterm [chain_loads $previous] {
            lappend touched_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect [[$inst findITerm QN] getNet]
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
        lappend touched_nets $previous [[$neighbour findITerm SE] getNet]

        # The neighbour's output also drives its own logic. In eco-layout-5 a new flop
        # far from its neighbour loaded u_gen.frame_template[51] with 24 fF, and that
        # frozen path lost 70 ps of setup, so a distant scan input gets a buffer beside
        # the neighbour.
        set link [expr {[distance $neighbour $x $y] / 1000.0}]
        if {$link > 10} {
            lassign [$neighbour getLocation] neighbour_x neighbour_y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$previous getName] \
                -load_pins [list "[$inst getName]/SI"] \
                -location [list [expr {$neighbour_x / 1000.0}] [expr {$neighbour_y / 1000.0}]] \
                -buffer_name eco_scan -net_name eco_scan_link
            set buffer [[net_driver [[$inst findITerm SI] getNet]] getInst]
            lappend new_insts $buffer
            dict set new_names [$buffer getName] 1
            lappend touched_nets [[$inst findITerm SI] getNet]
        }
        lappend stitched [format "%s on chain %d after %s, %.1f um" [$inst getName] $chain [$neighbour getName] $link]
    }
}
foreach line $stitched { utl::info FLW 959 "scan: $line" }
# A later flop that joins after the same neighbour takes the chain successor from behind
# an earlier link buffer, which is then left without a load (eco-layout-7 kept 5 such
# buffers, eco-layout-8 7), so link buffers without a load go with the sweep.
set kept {}
foreach inst $new_insts {
    if {[string match eco_scan* [$inst getName]]} {
        set link [[$inst findITerm Y] getNet]
        if {$link eq "NULL" || ![llength [net_loads $link]]} {
            dict unset new_names [$inst getName]
            lappend touched_nets $link
            continue
        }
    }
    lappend kept $inst
}
set new_insts $kept
set swept [sweep $block $touched_nets $new_names]
set touched_nets [live $touched_nets]
utl::info FLW 963 "ECO: $swept buffers swept from the scan paths"

# The way back from a distant new flop to its chain successor gets a buffer beside the new
# flop. In eco-layout-8 the new flop u_table.decide_dont_fragment, 164.5 um from its scan
# neighbour, drove that way back to u_sched.cmd_snapshot[361]/SI from its own QN beside six
# gates of its logic, and after detailed routing the net read 324 to 328 ps of slew at the
# slow corner against 320 ps (sign-off FAIL), where the repair on global-route wires had
# seen it within its margin. Only direct loads count here, after all new flops are on
# their chains, so no later link can leave such a buffer without a load.
set returns 0
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set output [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    set far {}
    foreach iterm [net_loads $output] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [scan_flop $load]) || [string match scan_out_buffer_* [$load getName]]} {
            if {[distance $load $x $y] > 10000} { lappend far "[$load getName]/$pin" }
        }
    }
    if {![llength $far]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$output getName] -load_pins $far \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_scan_back -net_name eco_scan_back_link
    set buffer [[net_driver [[[$block findInst [file dirname [lindex $far 0]]] findITerm [file tail [lindex $far 0]]] getNet]] getInst]
    lappend new_insts $buffer
    dict set new_names [$buffer getName] 1
    lappend touched_nets $output [[$buffer findITerm Y] getNet]
    incr returns
}
utl::info FLW 975 "ECO: $returns distant chain successors of new flops behind a buffer beside the flop"

# Leaf buffers of the new flops
# In eco-layout-4 the new flops joined the nearest leaves as extra loads, and 25 of them
# read 68.1 ps of clock slew at the typical corner against 60 ps allowed. The new flops of
# a leaf are grouped as the tree's leaf clusters are (at most 10 within 20 um), and each
# group gets a BUFx12 of the leaf's own threshold at its centre fed from the level above the leaf buffer, so that it
# sees about the leaf's latency.
#
# Hung on the net above the leaf buffers, the new leaf buffers loaded the root buffer of
# u_rx.frame_clk with 26.2 fF where it drove 16.9 fF, and the frozen registers below it
# came 8.6 ps later (eco-layout-7). That net's driver therefore gets a twin beside it, on
# the same input, and the new leaf buffers hang on the twin's net. Below a clock gate the
# twin loads the gate's ICGx1 instead, which on the global routes of release run 1.0's
# database made the frame_clk registers 2.6 ps later still, so a root buffer fed by a gate
# keeps the new leaf buffers on its own net.
set by_leaf {}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    dict lappend by_leaf [[$inst findITerm CLK] getNet] $inst
}
set feed_twins {}
set leaf_groups 0
dict for {leaf flops} $by_leaf {
    set driver [[net_driver $leaf] getInst]
    # a new leaf buffer takes the master of the leaf buffer it joins (the tree's threshold)
    set leaf_cell BUFx12_ASAP7_75t_SL
    if {[string match BUFx12_* [[$driver getMaster] getName]]} { set leaf_cell [[$driver getMaster] getName] }
    set feed $leaf
    if {[string match BUF* [[$driver getMaster] getName]]} { set feed [[$driver findITerm A] getNet] }
    set feed_driver [net_driver $feed]
    set source ""
    if {$feed ne $leaf && $feed_driver ne "" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
        set source [$feed_driver getInst]
        set source_driver [net_driver [[$source findITerm A] getNet]]
        if {$source_driver ne "" && [string match ICG* [[[$source_driver getInst] getMaster] getName]]} { set source "" }
    }
    if {$source ne ""} {
        if {![dict exists $feed_twins [$feed getName]]} {
            set index [dict size $feed_twins]
            set twin [odb::dbInst_create $block [$source getMaster] eco_clock_feed_$index]
            set twin_net [odb::dbNet_create $block eco_clock_feed_net_$index]
            $twin_net setSigType CLOCK
            set source_input [[$source findITerm A] getNet]
            [$twin findITerm A] connect $source_input
            [$twin findITerm Y] connect $twin_net
            lassign [$source getLocation] source_x source_y
            $twin setLocation $source_x $source_y
            $twin setPlacementStatus PLACED
            lappend new_insts $twin
            dict set new_names [$twin getName] 1
            lappend touched_nets $source_input $twin_net
            dict set feed_twins [$feed getName] $twin_net
            utl::info FLW 976 "ECO: [$twin getName] beside [$source getName], feeding the new leaf buffers of [$feed getName]"
        }
        set feed [dict get $feed_twins [$feed getName]]
    }
    while {[llength $flops]} {
        lassign [[lindex $flops 0] getLocation] seed_x seed_y
        set members {}
        set rest {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            if {[llength $members] < 10 && abs($x - $seed_x) + abs($y - $seed_y) <= 20000} {
                lappend members $inst
            } else {
                lappend rest $inst
            }
        }
        set flops $rest
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins "[$inst getName]/CLK"
        }
        set count [llength $members]
        set name eco_clock_$leaf_groups
        insert_buffer -buffer_cell $leaf_cell -net [$leaf getName] -load_pins $pins \
            -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
            -buffer_name $name -net_name $name
        set buffer [[net_driver [[[lindex $members 0] findITerm CLK] getNet]] getInst]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $feed
        lappend new_insts $buffer
        dict set new_names [$buffer getName] 1
        lappend touched_nets $feed [[$buffer findITerm Y] getNet]
        incr leaf_groups
    }
}
set statuses [lock_frozen $block $new_names]
detailed_placement
unlock_frozen $block $statuses
utl::info FLW 968 "ECO: [llength $new_flops] new flops on $leaf_groups leaf buffers of their own"

# route the changed nets again
proc destroy_wires {nets} {
    set count 0
    foreach net [by_name $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend touched_nets [$iterm getNet] }
    }
}
global_connect
utl::info FLW 960 "ECO: wires of [destroy_wires $touched_nets] changed nets destroyed"
global_route -end_incremental

# timing repair on global-route parasitics, frozen cells untouched
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair may size and buffer only what the patch touched, so other frozen cells and nets
# are dont_touch for the duration. A cell on a touched net stays free, because the
# resizer stops (RSZ-3006) when it must buffer in front of a dont_touch pin. Hold misses on
# untouched frozen paths stay as they are.
set open_nets {}
set open_insts {}
foreach net $touched_nets {
    dict set open_nets $net 1
    foreach iterm [$net getITerms] { dict set open_insts [[$iterm getInst] getName] 1 }
}
set held_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_names $name] && ![dict exists $open_insts $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $open_nets $net] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

global_route -start_incremental
repair_design_helper
repair_timing_helper

foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# A frozen cell keeps its place, so a new size of another footprint is set back; it
# overlapped a neighbour in the legalizer below on route-w3-5. A threshold swap keeps the
# footprint and stays.
set repaired {}
set set_back 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_insts $name] && ![dict exists $new_names $name]} {
        dict set new_names $name 1
        lappend repaired $inst
    } elseif {[dict exists $frozen_insts $name] && [dict get $frozen_insts $name] ne [[$inst getMaster] getName]} {
        set frozen_master [dict get $frozen_insts $name]
        regsub {_ASAP7_75t_(L|R|SL)$} $frozen_master {} frozen_size
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} new_size
        if {$frozen_size ne $new_size} {
            $inst swapMaster [[ord::get_db] findMaster $frozen_master]
            incr set_back
        }
        lappend repaired $inst
    }
}
utl::info FLW 967 "ECO: $set_back resized frozen cells set back to their frozen size"
set statuses [lock_frozen $block $new_names]
detailed_placement
unlock_frozen $block $statuses
check_placement -verbose

set repair_nets {}
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend repair_nets [$iterm getNet] }
    }
}
global_connect
utl::info FLW 961 "ECO: [llength $repaired] repair cells, wires of [destroy_wires $repair_nets] nets destroyed"
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set names [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $names [join [dict keys $new_names] \n]
close $names

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
