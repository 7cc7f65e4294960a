# Timing repair on the global routes, in the global routing step's own session (POST_GLOBAL_ROUTE_TCL), where the
# router's state is still held, so that the incremental routing reroutes only the nets that the repair changed.
# The flow's own repair after global routing (repair_design, then repair_timing) is left out by
# SKIP_INCREMENTAL_REPAIR: its design repair reached 8,000 of 62,849 nets in 12 minutes (athi_ll route 2).
# Timing repair alone took 15 minutes on the global routes of athi_ll route 3, from -89.5 ps of setup to 0.0;
# the top has no routed-database ECO before its detailed routing, which takes hours, so hold is repaired here too.
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
puts "before repair on the global routes:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
log_cmd repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
log_cmd estimate_parasitics -global_routing
puts "after repair on the global routes:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
