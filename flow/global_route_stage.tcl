# Global routing stage with the overflow left in the pad ring
# The flow's own stage routes again after each repair without -allow_congestion and
# stops there, so the routing is run here and the repairs after it are skipped.

read_db $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [info script]] global_route.tcl]

pin_access
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Antenna diodes
# The repair routes the nets it changes again, so it also runs with the congestion left.
repair_antennas sg13g2_antennanp -iterations 3 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
