# tct layout with SLVT overuse, metal on reserved M7 tracks, misplaced pins, a late ctl_clk tree,
# one late core_clk leaf and one late SRAM clock
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

# every second LVT cell to SLVT
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL" || [incr index] % 2} continue
    $inst swapMaster $twin
}

# M7 metal on and beside a reserved track
set m7 [$tech findLayer M7]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set net [odb::dbNet_create $block case_reserved_track]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
$encoder addPoint $x 40000
$encoder addPoint $x 60000
$encoder addTechVia [$tech findVia VIA67]
$encoder newPath $m7 ROUTED
$encoder addPoint [expr {$x + 32}] 80000
$encoder addPoint [expr {$x + 32}] 90000
$encoder end
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - 16}] 100000 [expr {$x + 16}] 120000 STRIPE

# two bits swapped, and scan_en on the west edge
proc pin_box {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}
proc move_pin {name x_low y_low x_high y_high layer} {
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [list [expr {($x_low + $x_high) / 2000.0}] [expr {($y_low + $y_high) / 2000.0}]] \
        -pin_size [list [expr {($x_high - $x_low) / 1000.0}] [expr {($y_high - $y_low) / 1000.0}]]
}
set third [pin_box {tx_axis_tdata[3]}]
set fourth [pin_box {tx_axis_tdata[4]}]
move_pin {tx_axis_tdata[3]} {*}$fourth
move_pin {tx_axis_tdata[4]} {*}$third
lassign [pin_box rx_axis_tready] x_low y_low x_high y_high layer
set step [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
move_pin scan_en $x_low [expr {$y_low + 2 * $step}] $x_high [expr {$y_high + 2 * $step}] $layer

# four buffers ahead of the ctl_clk tree
set port [$block findBTerm ctl_clk]
set root [$port getNet]
lassign [pin_box ctl_clk] x_low y_low
set net [odb::dbNet_create $block case_ctl_clk_0]
$port connect $net
for {set i 0} {$i < 4} {incr i} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] case_ctl_clk_delay_$i]
    $buffer setLocation $x_low [expr {$y_low - 10000 - 1080 * $i}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [expr {$i < 3 ? [odb::dbNet_create $block case_ctl_clk_[expr {$i + 1}]] : $root}]
    [$buffer findITerm Y] connect $net
}

# eight buffers ahead of one core_clk leaf buffer
set leaf ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match *core_clk_regs* [[[$inst findITerm A] getNet] getName]]} {
        set leaf $inst
        break
    }
}
set input [$leaf findITerm A]
set net [$input getNet]
lassign [$input getAvgXY] found x y
for {set i 0} {$i < 8} {incr i} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] case_leaf_delay_$i]
    $buffer setLocation $x [expr {$y + 1080 * ($i + 1)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_leaf_$i]
    [$buffer findITerm Y] connect $net
}
$input connect $net

# four buffers ahead of one SRAM clock pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
set input [$macro findITerm clk]
set net [$input getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
    }
}
for {set i 0} {$i < 4} {incr i} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] case_sram_delay_$i]
    $buffer setLocation $x [expr {$y + 1080 * ($i + 1)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_sram_clock_$i]
    [$buffer findITerm Y] connect $net
}
$input connect $net

write_db $::env(CASE_OUTPUT)
