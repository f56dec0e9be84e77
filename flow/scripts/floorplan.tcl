# Outline, macro placement and chip-route tracks of tct

# This file is sourced twice. Before initialize_floorplan (PRE_FLOORPLAN_TCL)
# it sizes the outline from the netlist, and as MACRO_PLACEMENT_TCL it places
# the macros and reserves the M7 tracks.

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# targets
set utilization 0.52
set aspect 1.3
set margin 2.16
set halo 2.0
set port_strip 26.0
set table_channel 26.0
set template_channel_min 8.0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc gcd {a b} {
  while {$b != 0} {
    set t [expr {$a % $b}]
    set a $b
    set b $t
  }
  return $a
}

proc snap {value grid mode} {
  set steps [expr {$value / $grid}]
  switch $mode {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

# Macros by unit and master, in name order, so that way w owns macros 2w and 2w+1
proc unit_macros {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set way_macros [unit_macros u_table fakeram_256x64]
set template_macros [unit_macros u_gen fakeram_256x128]
set transmit_macros [unit_macros u_gen fakeram_256x64]
set receive_macros [unit_macros u_stats fakeram_256x128]

set ways [expr {[llength $way_macros] / 2}]
if {[llength $way_macros] % 2 != 0 || $ways < 3 || $ways > 6} {
  utl::error FLW 901 "u_table holds [llength $way_macros] fakeram_256x64, expected two per way for 3 to 6 ways"
}
if {[llength $template_macros] != 4 || [llength $transmit_macros] != 1 || [llength $receive_macros] != 3} {
  utl::error FLW 902 "u_gen or u_stats does not hold the expected 4 + 1 and 3 macros"
}

set narrow [$db findMaster fakeram_256x64]
set wide [$db findMaster fakeram_256x128]
set macro_width [microns [$narrow getWidth]]
set narrow_height [microns [$narrow getHeight]]
set wide_height [microns [$wide getHeight]]
if {[microns [$wide getWidth]] != $macro_width} {
  utl::error FLW 903 "the two SRAM masters differ in width"
}

# Macro origins sit on the site grid in x and on the M4 tracks in y, so that
# the M4 pins of every macro are on track.
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set x_grid [microns $site_width]
set y_grid [microns $m4_pitch]

if {[llength [$block getRows]] == 0} {

  # area from the netlist, each flop counted as its scan twin
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QN?(x[0-9]+)(_.*)$} [$master getName] -> edge drive suffix]} {
      set scan [$db findMaster SDF${edge}${drive}${suffix}]
      if {$scan ne "NULL"} { set master $scan }
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # outline
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]

  # The core height is kept on both the row and the M4 track grid, so that the
  # north templates are flush with the core edge. The east column ends within
  # one site of the edge, since the macro width is not a whole number of sites.
  set height_grid [microns [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]]
  set width [snap $width $x_grid nearest]
  set height [snap $height $height_grid nearest]

  # The outline is fixed at RTL freeze, so a later netlist keeps it
  if {[info exists ::env(TCT_FROZEN_CORE)] && $::env(TCT_FROZEN_CORE) ne ""} {
    lassign $::env(TCT_FROZEN_CORE) frozen_width frozen_height
    if {abs($frozen_width - $width) > 2.0 || abs($frozen_height - $height) > 2.0} {
      utl::warn FLW 913 [format "the netlist would give a core of %.3f x %.3f um, the frozen one is kept" $width $height]
    }
    set width $frozen_width
    set height $frozen_height
  }

  set core_ux [expr {$margin + $width}]
  set core_uy [expr {$margin + $height}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

  utl::info FLW 910 [format "tct outline: %d ways, cells %.0f um2 (scan), macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $ways $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

} else {

  set core [$block getCoreArea]
  set core_lx [microns [$core xMin]]
  set core_ly [microns [$core yMin]]
  set core_ux [microns [$core xMax]]
  set core_uy [microns [$core yMax]]
  set height [expr {$core_uy - $core_ly}]

  # expectation table columns against the east edge
  # The way macros of a column stand 10 M4 tracks apart: abutting, a wire on the M4 pin
  # 0.048 um above the lower edge of one macro lay within the 0.072 um that the
  # technology LEF asks of wide metal from the obstruction of the macro below, and
  # detailed routing of route-w4-1 ended on two such spacing violations.
  set table_gap [expr {10 * $y_grid}]
  set column_height [expr {$ways * $narrow_height + ($ways - 1) * $table_gap}]
  if {$column_height + 2 * $halo > $height} {
    utl::error FLW 904 [format "%d way macros a column need %.1f um with halos, the core is %.1f um tall" \
      $ways [expr {$column_height + 2 * $halo}] $height]
  }
  set east_x [expr {$core_lx + [snap [expr {$core_ux - $macro_width - $core_lx}] $x_grid down]}]
  set west_x [expr {$core_lx + [snap [expr {$east_x - $table_channel - $macro_width - $core_lx}] $x_grid down]}]

  # Centred, unless the gap to an edge would hold only a sliver of rows
  set gap [expr {($height - $column_height) / 2.0}]
  if {$gap < 14.0} {
    set table_y $core_ly
  } else {
    set table_y [expr {$core_ly + [snap $gap $y_grid nearest]}]
  }

  set placements {}
  set index 0
  foreach name $way_macros {
    set row [expr {$index / 2}]
    set y [expr {$table_y + $row * ($narrow_height + $table_gap)}]
    if {$index % 2 == 0} {
      lappend placements [list $name $west_x $y MY]
    } else {
      lappend placements [list $name $east_x $y R0]
    }
    incr index
  }

  # template pairs along the north edge, facing across their channels
  set first_x [expr {$core_lx + [snap [expr {$port_strip + $halo}] $x_grid up]}]
  set span [expr {$west_x - 2 * $halo - $first_x}]
  # three sites of slack for the rounding of the columns onto the site grid
  set template_channel [snap [expr {($span - 4 * $macro_width - 2 * $halo - 3 * $x_grid) / 2.0}] $x_grid down]
  if {$template_channel < $template_channel_min} {
    utl::error FLW 905 [format "template channels would be %.1f um wide, at least %.1f um are needed" \
      $template_channel $template_channel_min]
  }
  set template_y [expr {$core_uy - $wide_height}]
  set column_x [list $first_x]
  foreach step [list [expr {$macro_width + $template_channel}] [expr {$macro_width + 2 * $halo}] [expr {$macro_width + $template_channel}]] {
    set previous [lindex $column_x end]
    lappend column_x [expr {$core_lx + [snap [expr {$previous + $step - $core_lx}] $x_grid up]}]
  }
  if {[lindex $column_x end] + $macro_width + 2 * $halo > $west_x + 1e-6} {
    utl::error FLW 913 "the templates run into the way columns"
  }
  set column_orient {MY R0 MY R0}
  foreach name $template_macros x $column_x orient $column_orient {
    lappend placements [list $name $x $template_y $orient]
  }

  # transmit state under the west template, facing the same channel
  set transmit_y [expr {$core_ly + [snap [expr {$template_y - 2 * $halo - $narrow_height - $core_ly}] $y_grid down]}]
  lappend placements [list [lindex $transmit_macros 0] $first_x $transmit_y MY]

  # receive state along the south edge, the last one facing the statistics logic
  foreach name $receive_macros x [lrange $column_x 0 2] orient [lrange $column_orient 0 2] {
    lappend placements [list $name $x $core_ly $orient]
  }
  if {$transmit_y - 2 * $halo < $core_ly + $wide_height} {
    utl::error FLW 906 "the transmit-state macro does not fit between the template and the receive-state macros"
  }

  foreach placement $placements {
    lassign $placement name x y orient
    set x [expr {round($x * $dbu) / double($dbu)}]
    set y [expr {round($y * $dbu) / double($dbu)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus LOCKED
  }

  # check the result: inside the core, on the grid, no overlap with halos
  set boxes {}
  foreach placement $placements {
    set inst [$block findInst [lindex $placement 0]]
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      utl::error FLW 907 "[$inst getName] lies outside the core"
    }
    if {($lx - [$core xMin]) % $site_width != 0 || $ly % $m4_pitch != 0} {
      utl::error FLW 908 "[$inst getName] is off the macro grid at ([microns $lx], [microns $ly])"
    }
    foreach other $boxes {
      lassign $other other_name olx oly oux ouy
      set keep [expr {round(2 * $halo * $dbu)}]
      set gap_x [expr {max($olx - $ux, $lx - $oux)}]
      set gap_y [expr {max($oly - $uy, $ly - $ouy)}]
      set stacked [expr {$lx == $olx && $gap_y >= 0}]
      if {$gap_x < $keep && $gap_y < $keep && !$stacked} {
        utl::error FLW 909 "[$inst getName] and $other_name are closer than their halos"
      }
    }
    lappend boxes [list [$inst getName] $lx $ly $ux $uy]
  }
  utl::info FLW 911 [format "tct macros: %d placed, table columns at x %.2f and %.2f from y %.2f, template channels %.2f um" \
    [llength $placements] $west_x $east_x $table_y $template_channel]

  # One M7 track in three is kept free across the whole block for chip routes.
  # Each blockage is half a wire wide on the track centre. That closes the
  # track to the router, while pdngen still accepts a strap on the next track,
  # which it refuses beside a blockage of full wire width.
  set m7 [$tech findLayer M7]
  set pattern [[$block findTrackGrid $m7] getGridPatternX 0]
  lassign $pattern origin count step
  set half [expr {[$m7 getWidth] / 4}]
  set die [$block getDieArea]
  set reserved 0
  for {set track 1} {$track < $count} {incr track 3} {
    set x [expr {$origin + $track * $step}]
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  utl::info FLW 912 "tct: $reserved of $count M7 tracks reserved for chip routes"
}
