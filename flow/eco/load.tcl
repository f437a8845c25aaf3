# Routed database with the Liberty of the given corners and the given constraints

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  if {$corner eq "slow"} {
    set cell_corner slow_1p08V_125C
    set pad_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  } else {
    set cell_corner fast_1p32V_m40C
    set pad_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
  foreach sram $srams {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
}

read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. extraction_rc.tcl]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*}]
set block [ord::get_db_block]

# Filler out, so that repair cells find room
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Parasitics of the routed database
# On run s1n the global-route estimate passed hold at u_cal_e A_DIN by 0.07 ns, where
# the sign-off extraction missed it by 0.114 ns, so the repair steps on the routed
# database read the extraction of each corner. Nets that a step changes are then
# estimated from their placement. The global routes can't serve for those, because the
# antenna diodes added after detailed routing have no global route, and repair_design
# stopped on such a net (RSZ-0074). Without an extraction, as at the global routing
# stage, the global routes' estimate serves, scaled to the sign-off extraction.
# The ECO's route sessions start from placement parasitics, since the insertion's new
# nets have no global routes yet (EST-0005), and route every net before any timing.
if {$::env(ECO_STEP) eq "route"} {
  estimate_parasitics -placement
} elseif {[info exists ::env(ECO_SPEF_DIR)]} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  estimate_parasitics -global_routing
}

puts "ECO step $::env(ECO_STEP), corners $corners, [file tail $::env(ECO_SDC)]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
