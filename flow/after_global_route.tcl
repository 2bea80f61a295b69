# SLEW AND LOAD AFTER TIMING REPAIR
# Hold repair at global route follows the flow's last repair of slew and
# load, and one of its delay cells was left driving a 717 um wire. Slew and
# load are repaired again with the same margins, and the nets that changed
# are routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# FINAL GLOBAL ROUTE
# The incremental routes after the repairs can leave an edge over the
# adjusted capacity that the first route had cleared. With
# GLOBAL_ROUTE_AGAIN = 1 every net is routed again on the repaired netlist.
# Its overflow is the log's last congestion report.
if {[info exists ::env(GLOBAL_ROUTE_AGAIN)] && $::env(GLOBAL_ROUTE_AGAIN) == 1} {
  global_route -congestion_iterations 30 -verbose
}
write_guides [file join $::env(RESULTS_DIR) route.guide]

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_fanout -max_capacitance -violators
