# opu_top global route, in place of the ORFS stage
# ORFS's stage stops on the congestion that the top leaves beside its box input
# pins (GRT-0116), both in its first route and in the incremental route that
# closes its power recovery, which takes no -allow_congestion; and a database
# written on that failure holds no routes. This session does what the stage
# does for the top (whose timing repair at this stage is left out, as in
# SKIP_INCREMENTAL_REPAIR) and keeps the routes with the congestion that is
# left, for the detailed router to take (run record: Top clock tree, second
# design). ASAP7 has no antenna rules, so no antenna repair is made.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(OPU_FLOW_DIR)/global_route_pre.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(OPU_FLOW_DIR)/global_route.tcl

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
