# SECOND REPAIR
# The flow's repair at global route is followed by incremental routing, which can send nets that it has
# already judged round the traceback banks. Every net is measured again on the final global routes and
# repaired once more, so that detailed routing starts from timing judged on the routes it will follow.
estimate_parasitics -global_routing
puts "Before the second repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Design repair runs again after timing repair, because hold buffers on SRAM inputs can leave a slow edge
global_route -start_incremental
repair_design_helper
repair_timing_helper
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_second_repair.rpt

estimate_parasitics -global_routing
puts "After the second repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
