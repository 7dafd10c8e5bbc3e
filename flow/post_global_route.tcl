# the timing repair after the design repair also sizes cells down for area, which can leave a
# driver too weak for its load (one net reached 123 ps against 120 at SS), so the design repair
# runs once more and the nets that it changes are routed again
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
