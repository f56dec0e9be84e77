# Hold buffers of a routed tct database, counted by the endpoints they delay

if {![info exists ::env(HOLD_DB)] || $::env(HOLD_DB) eq ""} {
    puts "FAIL: HOLD_DB is not set"
    exit 1
}
if {![file isfile $::env(HOLD_DB)]} {
    puts "FAIL: $::env(HOLD_DB) does not exist"
    exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL: $::env(HOLD_DB) holds no design"
    exit 1
}

# Endpoint classes
# A buffer that delays endpoints of several classes counts once, in the first class of
# shift, sram, functional. A scan link carries no logic and an SRAM input needs 50 ps of
# hold at the fast corner, so those are the paths that call for the delay.
set classes {shift sram functional}
set class_bits {shift 1 sram 2 functional 4}
set class_titles {shift "shift links" sram "SRAM inputs" functional "functional short paths"}

proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[regexp {^fakeram_256x(64|128)$} [$master getName]]} { return 2 }
        return 4
    }
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} { return 1 }
    return 4
}

proc port_class {bterm} {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
    return 4
}

# Registers, latches and clock gates end a path at their inputs
proc is_endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# Classes reached from a net, through buffers and logic up to the next endpoints.
# A net on a combinational loop, or one that ends in no endpoint, reaches none.
set reach [dict create]
proc net_reach {net} {
    global reach
    set id [$net getId]
    if {[dict exists $reach $id]} { return [dict get $reach $id] }
    dict set reach $id 0
    set bits 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { set bits [expr {$bits | [port_class $bterm]}] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_endpoint $inst]} {
            set bits [expr {$bits | [pin_class $iterm]}]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set bits [expr {$bits | [net_reach [$output getNet]]}]
            }
        }
    }
    dict set reach $id $bits
    return $bits
}

# Hold buffers
# Repair names its hold buffers holdN. Other repair buffers use the same HB and BUF
# cells (fanoutN, outputN), so the cell alone does not mark a hold buffer. The repair's
# own count (RSZ-0032) restarts from zero whenever it takes a buffer back, so the
# buffers are counted here on the database instead.
set placed_cells 0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {![$inst isPlaced]} continue
    incr placed_cells
    if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} { lappend hold_buffers $inst }
}
if {![llength $hold_buffers]} {
    puts "FAIL: no hold buffers (holdN) in $::env(HOLD_DB)"
    exit 1
}

set counts {shift 0 sram 0 functional 0}
set failures 0
set listing {}
foreach inst $hold_buffers {
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    set master_name [[$inst getMaster] getName]
    if {$inputs != 1 || [llength $outputs] != 1} {
        puts "FAIL: [$inst getName] ($master_name) is not a buffer"
        incr failures
        continue
    }
    set net [[lindex $outputs 0] getNet]
    set bits [expr {$net eq "NULL" ? 0 : [net_reach $net]}]
    set found ""
    foreach class $classes {
        if {$bits & [dict get $class_bits $class]} {
            set found $class
            break
        }
    }
    if {$found eq ""} {
        puts "FAIL: [$inst getName] ($master_name) reaches no register, latch, clock gate, macro or output port"
        incr failures
        continue
    }
    dict incr counts $found
    lappend listing "[$inst getName] $master_name $found"
}
if {$failures} {
    puts "FAIL: $failures of [llength $hold_buffers] hold buffers not classified"
    exit 1
}

# Table
set total [llength $hold_buffers]
puts "hold buffers of $::env(HOLD_DB)"
puts [format "%-24s %8s %8s" class buffers share]
foreach class $classes {
    set count [dict get $counts $class]
    puts [format "%-24s %8d %7.1f%%" [dict get $class_titles $class] $count [expr {100.0 * $count / $total}]]
}
puts [format "%-24s %8d %7.1f%%" total $total 100.0]
puts [format "%d hold buffers in %d placed standard cells (%.1f%%)" $total $placed_cells [expr {100.0 * $total / $placed_cells}]]

# One line per buffer, for the run record
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    set out [open $::env(HOLD_LIST) w]
    puts $out [join $listing \n]
    close $out
}
