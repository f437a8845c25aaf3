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
    # On run c12's second round the only end below the margin was uplink_data[0], and
    # the resizer failed on the net from its output register to the pad: buffer removal
    # crashed the session with signal 11 (in stitchTrees), after which the Makefile runs
    # the step again with ECO_SKIP_BUFFER_REMOVAL set, and buffering stopped with
    # RSZ-0074, after which the repair runs again with the uplink outputs left out.
    set setup_options {}
    if {[info exists ::env(ECO_SKIP_BUFFER_REMOVAL)]} {
      lappend setup_options -skip_buffer_removal
    }
    if {[catch {repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose {*}$setup_options} message]} {
      puts "Setup repair stopped: $message"
      puts "Setup repair again with the uplink outputs left out"
      set uplink_outputs [get_ports {uplink_data[*] uplink_valid}]
      set_false_path -to $uplink_outputs
      repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose {*}$setup_options
      unset_path_exceptions -to $uplink_outputs
    }
  }
  skew {
    # Useful skew at the setup misses that sizing left
    # Each failing endpoint register gets delay cells in front of its clock pin, one at
    # a time, while its launch side keeps 0.1 ns of setup slack and its data input 0.05
    # ns of hold slack at both corners. On run c2a the eviction flag missed by 0.749 ns
    # with 5.2 ns to spare after it, because legalization in the calibration channel
    # undid each round's sizing.
    set uplink_outputs [get_ports {uplink_data[*] uplink_valid}]
    set_false_path -to $uplink_outputs
    # Endpoints by name first, since the paths don't outlive a netlist edit
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
      if {[get_property $path slack] >= 0} break
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set skewed 0
    foreach endpoint $endpoints {
      set data_pin [get_pins $endpoint]
      set register [get_cells -of_objects $data_pin]
      set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
      set output_pins [get_pins -of_objects $register -filter "direction == output"]
      if {[llength $clock_pin] != 1 || [llength $output_pins] == 0} continue
      for {set count 0} {$count < 4} {incr count} {
        set setup [get_property $data_pin slack_max]
        if {$setup >= 0.05} break
        set launch [get_property [lindex $output_pins 0] slack_max]
        set hold [get_property $data_pin slack_min]
        if {$launch < -$setup + 0.1 || $hold < 0.3} break
        set name [string map {. _ / _ \\ {} [ _ ] _ $ _} [get_full_name $register]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
          -buffer_name skew_${name}_$count -net_name skew_net_${name}_$count
        incr skewed
      }
      puts [format "Skew %s: setup %.3f, launch %.3f, hold %.3f ns" [get_full_name $register] \
        [get_property $data_pin slack_max] [get_property [lindex $output_pins 0] slack_max] \
        [get_property $data_pin slack_min]]
    }
    puts "Delay cells at clock pins: $skewed"
    unset_path_exceptions -to $uplink_outputs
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
