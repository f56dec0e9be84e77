# Hold repair after global routing, down to zero setup slack

# The stage's repair keeps 15 ps of setup margin (pre_global_route.tcl), and hold repair
# honours it, so in trial grt-w3-1 it stopped at -0.03 ps on the write data of
# u_stats.g_macro[0], whose setup and hold windows are both narrow. Hold repair runs once
# more with the setup margin at zero. Only paths that still miss hold give up setup here.
estimate_parasitics -global_routing
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
