# Global route repair settings

# In route-w3-4 the one hold miss at sign-off (-1.0 ps, fast corner) had been repaired to
# +10 ps on global-route wires and lost 11 ps to the routed wires. The repair after global
# routing therefore keeps 15 ps of hold margin. The tree stage stays at 10 ps, because at
# 20 ps its repair gave up (route-w3-3).
set ::env(HOLD_SLACK_MARGIN) 15
