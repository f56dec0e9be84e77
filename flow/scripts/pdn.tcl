# Power grid of tct: rails, M5/M6 mesh, M7 ladder and M8/M9 straps on the bump grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# follow-pin rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 mesh, which also crosses the macros
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 ladder takes single tracks between the reserved ones, since a wider
# strap would need spacing that reaches into them. The reserved tracks are read
# back from the blockages that the floorplan laid down. Stripe offsets count
# from the core origin to the centre of the first strap.
set m7 [$tech findLayer M7]
set m7_step [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 2]
set reserved_x {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $reserved_x] == 0} {
  utl::error FLW 930 "no reserved M7 tracks found; the floorplan must lay them down first"
}
set first_reserved [tcl::mathfunc::min {*}$reserved_x]
set ladder_width 0.032
# VDD and VSS ladders alternate every 24 tracks, a multiple of three
set ladder_pitch [expr {48 * $m7_step / double($dbu)}]
set ladder_x [expr {($first_reserved + $m7_step) / double($dbu)}]
while {$ladder_x - $ladder_width / 2 < $core_lx} {
  set ladder_x [expr {$ladder_x + 3 * $m7_step / double($dbu)}]
}
add_pdn_stripe -grid core -layer M7 -width $ladder_width -pitch $ladder_pitch \
  -spacing [expr {$ladder_pitch / 2 - $ladder_width}] -offset [expr {$ladder_x - $core_lx}]

# Bumps are 16 um pads, each rail every 50 um, VSS offset by half a pitch in
# both directions. Every pad gets four M9 and four M8 straps under it.
set bump_pitch 50.0
set strap_width 1.6
set strap_centres {-6.0 -2.0 2.0 6.0}
set m9_pitch [expr {[[$tech findLayer M9] getPitch] / double($dbu)}]
set m8_pitch [expr {[[$tech findLayer M8] getPitch] / double($dbu)}]
set centre_x [expr {$core_lx + round(($core_ux - $core_lx) / 2.0 / $m9_pitch) * $m9_pitch}]
set centre_y [expr {$core_ly + round(($core_uy - $core_ly) / 2.0 / $m8_pitch) * $m8_pitch}]
set reach [expr {[lindex $strap_centres end] + $strap_width / 2}]

# Bump columns (M9) and rows (M8) are numbered from the core centre, and the
# even ones are VDD. pdngen rounds stripe offsets to the layer pitch, so the
# centre is put on that pitch.
proc bump_lines {centre low high pitch reach} {
  set lines {}
  set half [expr {$pitch / 2.0}]
  set first [expr {int(ceil(($low + $reach - $centre) / $half))}]
  for {set index $first} {$centre + $index * $half + $reach <= $high} {incr index} {
    lappend lines [list $index [expr {$centre + $index * $half}]]
  }
  return $lines
}
set columns [bump_lines $centre_x $core_lx $core_ux $bump_pitch $reach]
set rows [bump_lines $centre_y $core_ly $core_uy $bump_pitch $reach]

# Each net gets its own stripes, ended at its last bump line, so that no
# strap is laid outside a pad.
foreach {layer lines origin} [list M9 $columns $core_lx M8 $rows $core_ly] {
  foreach net {VDD VSS} parity {0 1} {
    set own {}
    foreach line $lines {
      if {[lindex $line 0] % 2 == $parity} { lappend own [lindex $line 1] }
    }
    foreach centre $strap_centres {
      add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $bump_pitch -nets $net \
        -offset [expr {[lindex $own 0] + $centre - $origin}] -number_of_straps [llength $own]
    }
  }
}

# connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, reached from the M5 straps over them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -orient {R0 MY} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Feed points for the static drop analysis: each pad as points on the M9
# straps under it, where they cross its M8 straps.
set sources {VDD {} VSS {}}
foreach column $columns {
  lassign $column column_index x
  foreach row $rows {
    lassign $row row_index y
    if {($column_index - $row_index) % 2 != 0} { continue }
    set net [expr {$column_index % 2 == 0 ? "VDD" : "VSS"}]
    foreach dx $strap_centres {
      foreach dy $strap_centres {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
}
set bump_file [file join $::env(RESULTS_DIR) power_sources.toml]
set stream [open $bump_file w]
puts $stream "# Generated by flow/scripts/pdn.tcl: the bump feed points of the power grid, 16 points a pad"
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $stream
utl::info FLW 931 [format "tct bumps: %d VDD and %d VSS pads, %d columns, %d rows, sources in %s" \
  [expr {[llength [dict get $sources VDD]] / 16}] [expr {[llength [dict get $sources VSS]] / 16}] \
  [llength $columns] [llength $rows] $bump_file]
