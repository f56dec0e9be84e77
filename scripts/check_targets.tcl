# Targets of the finished tct layout that sign-off does not measure

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc note {message} {
    puts "  $message"
}

foreach name {CHECK_FINAL CHECK_FLOORPLAN CHECK_SDC CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_PIN_ORDER CHECK_PIN_DOC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach name {CHECK_FINAL CHECK_FLOORPLAN CHECK_SDC CHECK_PIN_DOC} {
    if {![file exists $::env($name)]} {
        puts "FAIL: $::env($name) does not exist"
        exit 1
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

# Cell and macro area over the core, the plan's utilization
proc utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# utilization, reported only
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN)
lassign [utilization [[$floorplan getChip] getBlock]] cells macros core_area percent
puts [format "utilization at floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%%" $cells $macros $core_area $percent]
odb::dbDatabase_destroy $floorplan

read_db $::env(CHECK_FINAL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [utilization $block] cells macros core_area percent
puts [format "utilization of %s: cells %.0f um2, macros %.0f um2, %.1f%%" \
    [file tail $::env(CHECK_FINAL)] $cells $macros $percent]

# SLVT share
set standard 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr standard
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($standard, 1)}]
puts [format "SLVT: %d of %d standard cells, %.1f%%" $slvt $standard $share]
if {$share > 25.0} {
    fail [format "SLVT cells are %.1f%% of the standard cells, more than 25%%" $share]
}

# Reserved M7 tracks
# The reserved tracks are those in the phase of the floorplan's M7 blockages.
# Block metal must stay off each one's centre line, and also out of the band
# that a minimum wire on the track and its spacing take, since the abstract
# leaves exactly that band open to the chip.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set votes {0 0 0}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    set index [lsearch -exact -integer -sorted $tracks [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$index >= 0} {
        lset votes [expr {$index % 3}] [expr {[lindex $votes [expr {$index % 3}]] + 1}]
    }
}
set reserved {}
if {[tcl::mathfunc::max {*}$votes] == 0} {
    fail "no M7 blockage lies on a track, so the reserved tracks are unknown"
} else {
    set phase [lsearch $votes [tcl::mathfunc::max {*}$votes]]
    for {set i $phase} {$i < [llength $tracks]} {incr i 3} {
        lappend reserved [lindex $tracks $i]
    }
}
set band [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

# Every hit as {kind net x_low x_high y_low y_high centre}
proc reserved_hits {box_list kind net} {
    global reserved band
    set hits {}
    foreach box $box_list {
        lassign $box x_low y_low x_high y_high
        set index [lsearch -integer -sorted -bisect $reserved [expr {$x_high + $band - 1}]]
        if {$index < 0} continue
        set centre [lindex $reserved $index]
        if {$centre + $band <= $x_low} continue
        lappend hits [list $kind [$net getName] $x_low $x_high $y_low $y_high $centre]
    }
    return $hits
}

# M7 rectangles of a via placed at x y
proc via_boxes {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
            lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $found
}

set hits {}
set routed 0
set m7_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                set boxes [via_boxes $via [$point getX] [$point getY]]
                set kind "signal via"
            } elseif {[$shape getTechLayer] eq $m7} {
                set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                set kind "signal wire"
            } else {
                continue
            }
            incr m7_shapes [llength $boxes]
            lappend hits {*}[reserved_hits $boxes $kind $net]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                set boxes [via_boxes $via $x $y]
                set kind "supply via"
            } elseif {[$sbox getTechLayer] eq $m7} {
                set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
                set kind "supply wire"
            } else {
                continue
            }
            incr m7_shapes [llength $boxes]
            lappend hits {*}[reserved_hits $boxes $kind $net]
        }
    }
}
puts "M7: $routed routed nets read, $m7_shapes M7 shapes, [llength $reserved] reserved tracks"
set on_centre {}
set in_band {}
foreach hit $hits {
    lassign $hit kind name x_low x_high y_low y_high centre
    if {$x_low <= $centre && $centre <= $x_high} {
        lappend on_centre $hit
    } else {
        lappend in_band $hit
    }
}
foreach {list words} [list $on_centre "cross the centre line of a reserved M7 track" \
        $in_band "come within [format %.3f [microns $band]] um of a reserved M7 track's centre"] {
    if {![llength $list]} continue
    fail "[llength $list] M7 shapes $words"
    foreach hit [lrange $list 0 4] {
        lassign $hit kind name x_low x_high y_low y_high centre
        note [format "%s of %s at x %.3f to %.3f, y %.3f to %.3f (track at x %.3f)" $kind $name \
            [microns $x_low] [microns $x_high] [microns $y_low] [microns $y_high] [microns $centre]]
    }
}

# Pins
proc pin_place {bterm} {
    set die [$::block getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} { return [list unplaced 0] }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} { return [list west $y] }
    if {[$box xMax] >= [$die xMax]} { return [list east $y] }
    if {[$box yMin] <= [$die yMin]} { return [list south $x] }
    if {[$box yMax] >= [$die yMax]} { return [list north $x] }
    return [list inside 0]
}

proc bus_of {name} {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name 0]
}

# Ports along each edge from its south or west end
set edges [dict create west {} north {} east {} south {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] edge position
    dict lappend edges $edge [list $position [$bterm getName]]
}
foreach edge [dict keys $edges] {
    set ordered {}
    foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
        lappend ordered [lindex $entry 1]
    }
    dict set edges $edge $ordered
}
foreach edge {inside unplaced} {
    if {[dict exists $edges $edge]} {
        fail "[llength [dict get $edges $edge]] ports are $edge, for example [lindex [dict get $edges $edge] 0]"
    }
}

# Each bus in bit order, and the buses of an edge in the documented order
set documented [dict create]
set stream [open $::env(CHECK_PIN_DOC)]
set lines [split [read $stream] \n]
close $stream
set start [lsearch -exact $lines "Pin order"]
set rows {}
if {$start < 0} {
    fail "$::env(CHECK_PIN_DOC) has no section named Pin order"
} else {
    set cells {}
    for {set i [expr {$start + 2}]} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^[=\-~^]{3,}$} [lindex $lines [expr {$i + 1}]]]} break
        if {[regexp {^\s*\* - (.*)$} $line -> text]} {
            if {[llength $cells]} { lappend rows $cells }
            set cells [list $text]
        } elseif {[regexp {^\s+- (.*)$} $line -> text] && [llength $cells]} {
            lappend cells $text
        } elseif {[llength $cells] && [regexp {^\s+\S} $line]} {
            lset cells end "[lindex $cells end] [string trim $line]"
        } elseif {[llength $cells] && [string trim $line] ne ""} {
            break
        }
    }
    if {[llength $cells]} { lappend rows $cells }
    foreach cells $rows {
        set edge [string tolower [string trim [lindex $cells 0]]]
        if {$edge ni {west north east south}} continue
        set names {}
        foreach {match name} [regexp -all -inline {``([^`]+)``} [lindex $cells end]] {
            lappend names [lindex [bus_of $name] 0]
        }
        dict set documented $edge $names
    }
    if {![dict size $documented]} {
        fail "the Pin order section of $::env(CHECK_PIN_DOC) lists no edge"
    }
}

set misplaced {}
foreach edge {west north east south} {
    set ports [dict get $edges $edge]
    set wanted [expr {[dict exists $documented $edge] ? [dict get $documented $edge] : {}}]

    # runs of one bus, and the bit order inside each
    set runs {}
    set last_base ""
    set last_bit -1
    set disordered 0
    foreach name $ports {
        lassign [bus_of $name] base bit
        if {$base ne $last_base} {
            lappend runs $base
        } elseif {$bit <= $last_bit} {
            if {$disordered < 3} {
                fail "$name follows bit $last_bit of $base along the $edge edge"
            }
            incr disordered
        }
        set last_base $base
        set last_bit $bit
    }
    if {$disordered > 3} {
        fail "[expr {$disordered - 3}] more bits out of order along the $edge edge"
    }

    foreach base [lsort -unique $runs] {
        if {$base ni $wanted} {
            lappend misplaced "$base on the $edge edge"
        }
    }
    for {set i 0} {$i < max([llength $runs], [llength $wanted])} {incr i} {
        if {[lindex $runs $i] ne [lindex $wanted $i]} {
            set found [expr {$i < [llength $runs] ? [lindex $runs $i] : "nothing"}]
            set given [expr {$i < [llength $wanted] ? [lindex $wanted $i] : "nothing"}]
            fail "group [expr {$i + 1}] along the $edge edge is $found, the documentation gives $given"
            break
        }
    }
    if {[llength $ports]} {
        note "$edge edge: [llength $ports] pins in [llength $runs] groups"
    }
}
if {[llength $misplaced]} {
    fail "ports off their documented edge: [join [lrange $misplaced 0 4] {; }]"
}

# The generated pin order file against the database
if {![file exists $::env(CHECK_PIN_ORDER)]} {
    fail "the pin order file $::env(CHECK_PIN_ORDER) does not exist"
} else {
    set listed [dict create west {} north {} east {} south {}]
    set stream [open $::env(CHECK_PIN_ORDER)]
    foreach line [split [read $stream] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line edge rank name
        dict lappend listed $edge [list $rank $name]
    }
    close $stream
    set differ 0
    foreach edge [dict keys $listed] {
        set names {}
        foreach entry [lsort -integer -index 0 [dict get $listed $edge]] {
            lappend names [lindex $entry 1]
        }
        set ports [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {}}]
        for {set i 0} {$i < max([llength $names], [llength $ports])} {incr i} {
            if {[lindex $names $i] eq [lindex $ports $i]} continue
            if {$differ < 3} {
                fail "pin [expr {$i + 1}] of the $edge edge is [lindex $ports $i] in the database and [lindex $names $i] in the pin order file"
            }
            incr differ
        }
    }
    if {$differ > 3} {
        fail "[expr {$differ - 3}] more pins differ between the database and the pin order file"
    }
}

# Clock trees
# A port net that still reaches every sink directly has no tree to measure
set built 1
foreach port {core_clk ctl_clk} {
    set sinks [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$sinks > 16} {
        fail "$port has no clock tree: its port net reaches $sinks pins"
        set built 0
    }
}

if {$built} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $::env(CHECK_[string toupper $corner]_LIBS) {
            read_liberty -corner $corner $library
        }
    }
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        set files $::env(CHECK_SPEF)
        # Read the SPEF once for each corner. Read once without a corner, it reaches only the
        # slow corner, and the fast corner is timed without wire parasitics.
        foreach corner {slow fast} file [concat $files [lrepeat [expr {2 - [llength $files]}] [lindex $files end]]] {
            read_spef -corner $corner $file
        }
        set parasitics "from [join [lsort -unique $files] {, }]"
    } else {
        set ::env(TCT_SDC) $::env(CHECK_SDC)
        source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts stage_setup.tcl]
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)

    # Latency of every register clock pin, midway between early and late, and
    # its mean as mean_clock_arrival gives it to the port budgets
    set latencies [dict create]
    foreach clock {core_clk ctl_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend latencies $corner,$clock [expr {$time * 1e12}]
            }
        }
        dict for {corner time} $means {
            dict set latencies $corner,$clock,mean [expr {$time * 1e12}]
        }
    }

    # targets of the clock plan: skew within each tree, and latency at the slow corner
    set skew_targets {slow 100.0 fast 75.0}
    set insertion_target 400.0
    puts "register clock latency (ps), parasitics $parasitics"
    puts [format "  %-6s %-9s %9s %7s %7s %7s %7s" corner clock registers min mean max skew]
    foreach corner {slow fast} {
        foreach clock {core_clk ctl_clk} {
            if {![dict exists $latencies $corner,$clock]} {
                fail "no register latency of $clock at the $corner corner"
                continue
            }
            set times [dict get $latencies $corner,$clock]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "  %-6s %-9s %9d %7.1f %7.1f %7.1f %7.1f" $corner $clock [llength $times] \
                $low [dict get $latencies $corner,$clock,mean] $high [expr {$high - $low}]]
            set skew_limit [dict get $skew_targets $corner]
            if {$high - $low > $skew_limit} {
                fail [format "%s skew at the %s corner is %.1f ps, more than %.0f ps" $clock $corner [expr {$high - $low}] $skew_limit]
            }
            if {$corner eq "slow" && $high > $insertion_target} {
                fail [format "%s insertion delay at the slow corner reaches %.1f ps, more than %.0f ps" $clock $high $insertion_target]
            }
        }
        if {![dict exists $latencies $corner,core_clk,mean] || ![dict exists $latencies $corner,ctl_clk,mean]} continue
        set offset [expr {[dict get $latencies $corner,ctl_clk,mean] - [dict get $latencies $corner,core_clk,mean]}]
        if {abs($offset) > 30.0} {
            fail [format "at the %s corner the ctl_clk mean register latency is %+.1f ps from the core_clk mean, more than 30 ps" \
                $corner $offset]
        }
    }

    # SRAM input hold at the fast corner
    # The SRAM views are typical at every corner, so their data, address and control
    # inputs must keep 13 ps of hold slack on top of the clock uncertainty.
    set sram_margin 13.0
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} {
                lappend sram_pins $pin
            }
        }
    }
    if {![llength $sram_pins]} {
        fail "no SRAM input pins found, so their hold at the fast corner is not measured"
    } else {
        set slacks [dict create]
        foreach path [find_timing_paths -path_delay min -corner fast -to $sram_pins \
                -group_path_count [llength $sram_pins] -endpoint_path_count 1] {
            dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }

        # Inputs tied to a constant have no path and need none
        set tied 0
        set untimed {}
        foreach pin $sram_pins {
            if {[dict exists $slacks [get_full_name $pin]]} continue
            set constant 1
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                if {[llength [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} {
                    set constant 0
                }
            }
            if {$constant} {
                incr tied
            } else {
                lappend untimed [get_full_name $pin]
            }
        }
        if {[llength $untimed]} {
            fail "[llength $untimed] SRAM inputs have no hold path at the fast corner, for example [lindex $untimed 0]"
        }

        if {![dict size $slacks]} {
            fail "no SRAM input has a hold path at the fast corner"
        } else {
            set ranked [lsort -real -stride 2 -index 1 $slacks]
            lassign $ranked worst_pin worst_slack
            set short 0
            dict for {pin slack} $slacks {
                if {$slack < $sram_margin} { incr short }
            }
            puts [format "SRAM input hold at the fast corner: %d pins timed, %d tied off, worst %+.2f ps at %s, parasitics %s" \
                [dict size $slacks] $tied $worst_slack $worst_pin $parasitics]
            if {$short} {
                fail [format "SRAM input hold at the fast corner of %s is %+.2f ps, below the %.0f ps margin (%d pins below it)" \
                    $worst_pin $worst_slack $sram_margin $short]
            }
        }
    }
}

if {$failures} {
    puts "TARGETS FAIL ($failures)"
    exit 1
}
puts "TARGETS PASS"
