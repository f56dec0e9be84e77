# Register clock latency of a placed or routed database at one corner, for tree trials
#
# TREE_DB is a database after the tree (4_cts.odb, 5_1_grt.odb or 6_final.odb), TREE_LIBS
# the Liberty files of one corner and TREE_SDC the functional constraints. With TREE_SPEF
# the extracted parasitics are read, otherwise the global routes are estimated when the
# database has them, and the placement when it has none. One corner a session, because
# with several corners loaded the fast corner can take the slow delays.

foreach name {TREE_DB TREE_LIBS TREE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(TREE_DB)
foreach library $::env(TREE_LIBS) { read_liberty $library }
set ::env(TCT_SDC) $::env(TREE_SDC)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts stage_setup.tcl]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set block [ord::get_db_block]

proc leaf_driver {pin} {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} { return "" }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [[$other getInst] getName] }
    }
    return ""
}

set limit [expr {[info exists ::env(TREE_LIMIT)] ? $::env(TREE_LIMIT) : 400.0}]
puts "tree_report: parasitics from $parasitics"
foreach clock {core_clk ctl_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        puts "FAIL: no register latency of $clock"
        exit 1
    }
    set rows {}
    dict for {pin corners} $pins {
        lappend rows [list [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]]
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    if {[info exists ::env(TREE_DUMP)] && $::env(TREE_DUMP) ne ""} {
        set dump [open $::env(TREE_DUMP).$clock w]
        foreach row $rows { puts $dump [format "%s %.2f %s" [lindex $row 0] [lindex $row 1] [leaf_driver [lindex $row 0]]] }
        close $dump
    }
    set above 0
    foreach row $rows { if {[lindex $row 1] > $limit} { incr above } }
    set latest [lindex $rows 0 1]
    set earliest [lindex $rows end 1]
    puts [format "tree_report: %s %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d above %.0f ps" \
        $clock [llength $rows] $earliest $latest [expr {[lindex [dict values $means] 0] * 1e12}] \
        [expr {$latest - $earliest}] $above $limit]
    foreach row [lrange $rows 0 9] {
        puts [format "tree_report:   late  %7.1f ps %s (leaf %s)" [lindex $row 1] [lindex $row 0] [leaf_driver [lindex $row 0]]]
    }
    foreach row [lrange $rows end-4 end] {
        puts [format "tree_report:   early %7.1f ps %s (leaf %s)" [lindex $row 1] [lindex $row 0] [leaf_driver [lindex $row 0]]]
    }
}
puts [format "tree_report: worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
