# What-if on a routed database: core_clk register latency and worst slacks before and
# after small clock tree edits, at one corner, with the database's extracted parasitics.
#
# Environment:
#   WHATIF_DB      routed database (6_final.odb)
#   WHATIF_SPEF    its parasitics (6_final.spef)
#   WHATIF_LIBS    Liberty files of one corner
#   WHATIF_SDC     functional-mode constraints
#   WHATIF_GATES   clock gates whose delay buffer ahead of the clock pin is bypassed
#                  (the gate's clock pin joins the buffer's input net), may be empty
#   WHATIF_RESIZE  pairs of instance and master to swap, may be empty
#   WHATIF_LIFT    a latency in ps, may be empty: the leaf buffer of every register above it
#                  takes its input one tree level higher (from the input of the buffer that
#                  drives it), where both are buffers, so that no clock gate is passed by
#   WHATIF_UPSIZE  a latency in ps and a master, may be empty: the leaf buffer of every
#                  register above it, and the buffer that drives that leaf, swapped to the
#                  master (the swaps are printed as WHATIF_RESIZE pairs for another corner)
#   WHATIF_LIFT_LEAVES  leaf buffers lifted so by name, may be empty (to repeat the slow
#                  corner's choice at another corner)
#
# Nothing is written back. A bypassed gate's clock pin has no parasitics of its own on the
# net that it joins (the removed buffer's input pin sat beside it), and the timing repair
# that a new layout would run is not run, so slacks after the edit are what the edit alone
# does. Latency is measured as check_targets.tcl measures it (::clock_arrival::measure from
# the constraints).

foreach name {WHATIF_DB WHATIF_SPEF WHATIF_LIBS WHATIF_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(WHATIF_DB)
foreach library $::env(WHATIF_LIBS) { read_liberty $library }
read_spef $::env(WHATIF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WHATIF_SDC)
set block [ord::get_db_block]

proc latency_rows {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set rows {}
    dict for {pin corners} $pins {
        lappend rows [list [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]]
    }
    return [lsort -real -decreasing -index 1 $rows]
}

proc summary {label} {
    set rows [latency_rows]
    set above 0
    foreach row $rows { if {[lindex $row 1] > 400} { incr above } }
    set latest [lindex $rows 0 1]
    set earliest [lindex $rows end 1]
    puts [format "%s: core_clk latency %.1f to %.1f ps, skew %.1f ps, %d registers above 400 ps" \
        $label $earliest $latest [expr {$latest - $earliest}] $above]
    puts [format "%s: worst setup %.1f ps, worst hold %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    return $rows
}

summary before
foreach gate_name [expr {[info exists ::env(WHATIF_GATES)] ? $::env(WHATIF_GATES) : ""}] {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} { puts "FAIL: no gate $gate_name"; exit 1 }
    set pin [$gate findITerm CLK]
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        puts "FAIL: $gate_name is driven by [$buffer getName], no buffer"
        exit 1
    }
    set above [[$buffer findITerm A] getNet]
    $pin disconnect
    $pin connect $above
    puts "edit: $gate_name takes its clock from [$above getName], [$buffer getName] bypassed"
}
set resize [expr {[info exists ::env(WHATIF_RESIZE)] ? $::env(WHATIF_RESIZE) : ""}]
if {[info exists ::env(WHATIF_UPSIZE)] && $::env(WHATIF_UPSIZE) ne ""} {
    lassign $::env(WHATIF_UPSIZE) limit master_name
    set chosen {}
    foreach row [latency_rows] {
        if {[lindex $row 1] <= $limit} break
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $row 0]]]]]
        set leaf [[$net getFirstOutput] getInst]
        set upper [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        foreach inst [list $leaf $upper] {
            if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $chosen [$inst getName]]} {
                dict set chosen [$inst getName] 1
                lappend resize [$inst getName] $master_name
            }
        }
    }
    puts "upsize: $resize"
}
foreach {inst_name master_name} $resize {
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { puts "FAIL: cannot swap $inst_name to $master_name"; exit 1 }
    puts "edit: $inst_name [[$inst getMaster] getName] -> $master_name"
    $inst swapMaster $master
}
set leaves {}
if {[info exists ::env(WHATIF_LIFT)] && $::env(WHATIF_LIFT) ne ""} {
    foreach row [latency_rows] {
        if {[lindex $row 1] <= $::env(WHATIF_LIFT)} break
        set pin [get_pins [lindex $row 0]]
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        lappend leaves [[$net getFirstOutput] getInst]
    }
}
foreach name [expr {[info exists ::env(WHATIF_LIFT_LEAVES)] ? $::env(WHATIF_LIFT_LEAVES) : ""}] {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL"} { puts "FAIL: no leaf buffer $name"; exit 1 }
    lappend leaves $leaf
}
if {[llength $leaves]} {
    set lifted {}
    foreach leaf $leaves {
        if {[dict exists $lifted [$leaf getName]]} continue
        dict set lifted [$leaf getName] 1
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        set input [$leaf findITerm A]
        set upper [[[$input getNet] getFirstOutput] getInst]
        if {![string match BUF* [[$upper getMaster] getName]]} {
            puts "edit: [$leaf getName] kept, driven by [[$upper getMaster] getName] [$upper getName]"
            continue
        }
        set above [[$upper findITerm A] getNet]
        $input disconnect
        $input connect $above
        puts "edit: [$leaf getName] takes its input from [$above getName] above [$upper getName]"
    }
}
set rows [summary after]

# the latest registers after the edits, by register name without its bit
foreach row [lrange $rows 0 4] { puts [format "latest: %.1f ps %s" [lindex $row 1] [lindex $row 0]] }
set groups {}
foreach row $rows {
    if {[lindex $row 1] <= 400} break
    regsub {(\[[0-9]+\])?\$_.*$} [lindex $row 0] {} key
    regsub {\[[0-9]+\]$} $key {} key
    dict incr groups $key
}
dict for {key count} $groups { puts "above 400 ps: $count $key" }
exit 0
