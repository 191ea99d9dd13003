# FINAL GLOBAL ROUTE
# The incremental routes after each repair leave a few edges a track over their adjusted capacity,
# which one full route of the repaired netlist clears. The detailed router follows these guides.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
