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
