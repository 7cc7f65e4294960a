# Timing repair on the global routes, in the global routing step's own session (POST_GLOBAL_ROUTE_TCL), where the
# router's state is still held, so that the incremental routing reroutes only the nets that the repair changed.
# The flow's own repair after global routing (repair_design, then repair_timing) is left out by
# SKIP_INCREMENTAL_REPAIR: its design repair reached 8,000 of 62,849 nets in 12 minutes (athi_ll route 2).
# Timing repair alone took 15 minutes on the global routes of athi_ll route 3, from -89.5 ps of setup to 0.0;
# the top has no routed-database ECO before its detailed routing, which takes hours, so hold is repaired here too.
log_cmd global_route -start_incremental
# Port budgets count from the register nearest the mean clock arrival, which the global routes move: the
# constraints are read again here, as sign-off reads them on its own parasitics. In athi_ll clock tree 2 the
# repair, with the constraints as read after the tree on placement wires, left hold at +1.8 ps; its database,
# read in a session of its own with the constraints read again on the global routes, showed -13.0 ps on the
# mesh inputs of the injection queue. Run again with the constraints read here: setup +10.3 ps, hold +4.4 ps.
set ::clock_tree_built 1
read_sdc $::env(ATHI_SDC)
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
