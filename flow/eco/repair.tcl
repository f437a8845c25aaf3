# One repair step of the ECO on the routed database
# Each step runs in a session of its own, with the corners and constraints it needs,
# and routes the nets it changed through incremental global routing. The detailed
# routes of the changed nets follow in flow/eco/reroute.tcl.

source [file join [file dirname [info script]] load.tcl]

global_route -start_incremental

switch $::env(ECO_STEP) {
  shift_hold {
    # Shift-mode hold on the inputs
    # The tester may change an input as early as the core_clk edge at its pad, while the
    # link and reset registers see that edge through the whole core_clk tree in shift.
    repair_timing -hold -hold_margin 0.05 -verbose
  }
  setup {
    # Slew and load at the slow corner, the SRAM pins' limits included
    # The placement estimate of a repaired net reads low against the extraction, so the
    # repair keeps 20% off each limit. On run s1 the bit-mask inputs of u_cal_t reached
    # 0.78 ns of their 0.595 ns.
    repair_design -slew_margin 20 -cap_margin 20 -verbose

    # Setup at the slow corner alone, the uplink outputs included
    # The margin covers the detailed routes of the changed nets. On run s1y a repair to
    # +0.052 ns read -0.465 ns after the reroute.
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
  }
  hold {
    # Hold at both corners, with the uplink outputs left to the single-corner steps as
    # at the clock tree
    set uplink_outputs [get_ports {uplink_data[*] uplink_valid}]
    set_false_path -to $uplink_outputs
    repair_timing -hold -hold_margin 0.05 -verbose
    unset_path_exceptions -to $uplink_outputs
  }
}

# Legalization
# Neighbors stay free to make room. With every unchanged cell locked, run s1z's
# legalization moved the 27 new and resized cells up to 212 um, and a setup repair
# to +0.217 ns read -0.908 ns after the reroute.
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
global_connect

# Slack after the step, on the changed placement
# With the extraction read, unchanged nets keep their extracted parasitics and the
# nets that the step changed keep its estimates.
if {![info exists ::env(ECO_SPEF_DIR)]} {
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

write_db $::env(ECO_OUT)
