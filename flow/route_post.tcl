# ============================================================================
# route_post.tcl : timing summary after global route repair
# ============================================================================

# Printed here because the stage report is skipped on long runs.
puts "route_post: worst over both corners"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
report_tns -min -digits 2
