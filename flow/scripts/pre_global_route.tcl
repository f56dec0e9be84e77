# Global route repair settings

# In route-w3-4 the one hold miss at sign-off (-1.0 ps, fast corner) had been repaired to
# +10 ps on global-route wires and lost 11 ps to the routed wires. The repair after global
# routing therefore keeps 15 ps of hold margin. The tree stage stays at 10 ps, because at
# 20 ps its repair gave up (route-w3-3).
set ::env(HOLD_SLACK_MARGIN) 15

# In route-w3-5 setup was +0.05 ps on global-route wires and -8.6 ps on the routed ones,
# on a command read path that hold repair had given three delay cells. Repair here aims
# 15 ps above zero, and hold repair adds no cell that takes a path below that.
set ::env(SETUP_SLACK_MARGIN) 15

# In route-w3-5 a reset fan-out net of 86 loads (net9454) had 356 ps of slew on its routed
# wires, against the 320 ps limit, though its estimate here was inside the 10% margin. Its
# loads span 30 um from one BUFx10, and the wire's own resistance made the slew. Nets of
# more than 64 loads are split into trees, and slew repair keeps 20% of the limit free.
set_max_fanout 64 [current_design]
set ::env(SLEW_MARGIN) 20

# The plan keeps 13 ps of hold at every SRAM input on the routed wires. In route-w3-10 the
# repair here took the worst of them to the 15 ps margin and the routed wires left +0.1 ps,
# so the SRAM clock pins get 13 ps more hold uncertainty than the constraints' 8 ps for
# this repair and the stages after it. Sign-off reads its own constraints. On release
# 1.0's tree this stopped on an SRAM clocked 50 to 80 ps late (grt-w3-7); with the SRAM
# clocks brought to the mean after the port balance it took the worst SRAM input from
# +2.5 to +8.0 ps at global route (grt-w3-8, grt-w3-10).
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_clock_pins [get_pins "[$inst getName]/clk"] }
}
set_clock_uncertainty -hold 21 $sram_clock_pins
# An uncertainty set on a pin replaces the clock's at that pin for both checks, so the
# constraints' 28 ps of setup uncertainty is set there again: without it the repair and
# the threshold swap after routing read the SRAM input setup 28 ps too well, and route-w3-11
# missed setup at sign-off by 4.9 ps on a u_stats SRAM write-data input where the flow had
# read +12.4 ps.
set_clock_uncertainty -setup 28 $sram_clock_pins
