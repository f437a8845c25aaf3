# Global routing stage with the overflow left in the pad ring
# The flow's own stage routes again after each repair without -allow_congestion and
# stops there, so the routing is run here and the repairs after it are skipped.

read_db $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [info script]] global_route.tcl]

pin_access
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
