# -----------------------------------------------------------------------------
# post_global_route.tcl    Slew and load limits after hold repair
# -----------------------------------------------------------------------------

# Hold repair after global routing puts its buffers in front of loads without
# checking their slew: one drove thirteen write-mask pins of a reorder macro
# and reached 0.42 ns at SS against the limit of 0.32. The limits are repaired
# once more, hold is repaired again for what that sped up, the limits a last
# time, and the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -hold
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limits.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
