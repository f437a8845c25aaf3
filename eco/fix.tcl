# Timing repair of the ECO's routed database on its own extraction
#
# The repair rounds judge global routes, and the detailed router may route a changed net
# longer than its global route promised. On run K6 the net from a NAND4 of the read
# multiplexer to its resized load strayed 114 um beyond its pins, and answer_value[11]
# missed setup by 0.864 ns in sign-off. This step reads the extraction of the rerouted
# database and repairs the ECO's cells and the nets they touch, with the base cells held
# as in the rounds. The reroute step then routes the nets that it changed.

source [file join [file dirname [info script]] .. flow eco load.tcl]
set eco_dir [file dirname [info script]]
source [file join $eco_dir repair.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ECO cells and ends of the insert step
source $::env(ECO_STATE)
set ::created {}
foreach name $created_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend ::created $inst
  }
}
set ::touched_nets [dict create]
foreach inst $::created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
set_ends $changed_end_names
puts "ECO cells: [llength $::created], touched nets: [dict size $::touched_nets]"
report_ends "on the extraction"

# Wire length, slew and capacitance on the extraction
# The resizer's timing repair crashed (signal 11) in its first iteration on run K6's
# extraction, with the base cells held, so this step buffers instead. The resizer
# measures wire length between the pins, not along the routes, and the net that missed
# on run K6 spans 290 um between its pins, so the ECO's nets are buffered beyond 200 um
# here. Repair buffers and resized cells join the ECO cells and are legalized with the
# base cells locked. The incremental global route gives the new nets the guides that
# the reroute needs: without it run K8 left the 96 new buffers' nets open.
set eco_wire_length 200
global_route -start_incremental
repair_eco none 1
global_route -end_incremental -allow_congestion
report_ends "after repair on the extraction"

write_state $::env(ECO_STATE_OUT)
write_db $::env(ECO_OUT)
