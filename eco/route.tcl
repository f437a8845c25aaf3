# Global routes of the ECO database and timing repair on them, in a session of its own
#
# In the insert step's session the global router, run after the insertion, sent nets of
# 200 to 450 um up to 800 um round the north strip, in its incremental and in its full
# routes alike (run c3's ECO, up to -13.1 ns on the new paths). Read from a database in a
# fresh session, the same placement routed with no such detour. So each repair round on
# the global routes, and the last route, start from a written database.

source [file join [file dirname [info script]] .. flow eco load.tcl]
set eco_dir [file dirname [info script]]
source [file join $eco_dir repair.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ECO cells and ends from the step before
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

# No stale access points on the ECO's cells
# Databases of earlier runs kept them on resized base cells.
foreach inst $::created {
  clear_access_points $inst
}

# Global routes of every net
# Every wire goes, so that the router sees no old wire as a blockage. A full route with
# the kept wires as blockages sent 730 nets 274 mm on run c2a's ECO.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "Wires destroyed: $destroyed"
source [file join $eco_dir .. flow global_route.tcl]
global_route -allow_congestion -verbose

# Base's extraction for the nets that the ECO left as they were
# On the global routes' estimate alone, run K11's third round read 1,275 base ends below
# zero, down to -4.29 ns at uplink_data[1], where the base's extraction meets every end,
# and its repair spent the iterations there. So a net whose pins, cells and places equal
# the base's takes the base's extraction, and only the others are estimated from their
# global routes. Nets that the repair changes are estimated from their global routes.
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend places [list [$bterm getName]]
  }
  return [lsort $places]
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base_block [[$base_db getChip] getBlock]
set spef_dir [file join $::env(ECO_PARASITICS) $::env(ECO_ROUND)]
file mkdir $spef_dir
set estimated_nets 0
set nets_file [open $spef_dir/estimated_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set base_net [$base_block findNet [$net getName]]
  if {$base_net ne "NULL" && ![dict exists $::touched_nets $net] && [pin_places $net] eq [pin_places $base_net]} continue
  puts $nets_file [$net getName]
  incr estimated_nets
}
close $nets_file
puts "Nets estimated from the global routes: $estimated_nets"
estimate_parasitics -global_routing -spef_file $spef_dir/estimate.spef
foreach corner $::corners {
  puts [exec python3 [file join $eco_dir merge_spef.py] $::env(ECO_BASE_SPEF_DIR)/$corner.spef \
    $spef_dir/estimate_$corner.spef $spef_dir/estimated_nets.txt $spef_dir/$corner.spef]
  read_spef -corner $corner $spef_dir/$corner.spef
}
report_detours "on the global routes, $::env(ECO_ROUND)"
report_ends "on the global routes, $::env(ECO_ROUND)"

# Repair on the global routes
# On run h1 this repair ran past 220 iterations at -1.40 ns and stalled in its buffer
# removal for minutes, so it is bounded and skips the last-gasp phase. The margin of
# 0.2 ns covers the detailed routes of the changed nets, as in the base's repairs on the
# routed database.
if {$::env(ECO_ROUND) ne "final"} {
  global_route -start_incremental
  repair_eco 0.2 0 -max_iterations 200 -skip_last_gasp

  # The router's incremental end stopped once on an edge whose usage had wrapped below
  # zero (GRT-0229 in run K15's third round, after buffer chains were removed). Its
  # routes serve only the repair, since the next session routes every net again.
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    puts "ECO incremental global route stopped: $message"
  }
  write_state $::env(ECO_STATE_OUT)
  write_db $::env(ECO_OUT)
  exit
}

# Paths of the changed ends
set paths $::env(REPORTS_DIR)/5_4_eco_paths.rpt
report_checks -path_delay max -corner slow -to $::changed_ends -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -corner fast -to $::changed_ends -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $paths
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

# Base wires and guides on the nets that the ECO left as they were
# Every round above routed without wires, so a net that the ECO left as it was takes
# its detailed route back from the base's database. The detailed router keeps such
# routes in its first passes and routes only the nets without one. Without them on run
# c3's ECO it routed the whole chip again, from 25,308 violations after its first pass to
# 557 after its tenth. A net keeps the new global route where its pins or their cells'
# places or masters differ from the base's. It keeps the base's wire but the new guides
# where the base's guides miss one of its pins, as on nets that the base's own repairs
# on the routed database changed.
proc guides_cover {net} {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      return 0
    }
    set inside 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

set tech [[ord::get_db] getTech]
set kept 0
set wires 0
set base_nets 0
foreach base_net [$base_block getNets] {
  if {[$base_net isSpecial] || ![llength [$base_net getGuides]]} continue
  incr base_nets
  set net [$block findNet [$base_net getName]]
  if {$net eq "NULL" || [dict exists $::touched_nets $net]} continue
  if {[pin_places $net] ne [pin_places $base_net]} continue

  # Base wire
  # The copy gave the same DEF routes as the base on all 37,817 nets of run c3's ECO.
  if {[$base_net getWire] ne "NULL"} {
    set wire [odb::dbWire_create $net]
    $wire append [$base_net getWire]
    incr wires
  }
  if {![guides_cover $base_net]} continue

  # Base guides
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [$base_net getGuides] {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    set box [$guide getBox]
    set copy [odb::dbGuide_create $net $layer $via_layer \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
  incr kept
}
puts "Nets with the base's guides: $kept of $base_nets, with the base's wires: $wires"

# Base cells locked, resized ones too
# The reroute step legalizes its antenna diodes with the flow's detailed placement, which
# would move base cells beside them.
set created_names [dict create]
foreach inst $::created {
  if {![dict exists $::base_resized [$inst getName]]} {
    dict set created_names [$inst getName] 1
  }
}
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $created_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  incr locked
}
puts "Base cells locked: $locked"

write_state $::env(ECO_STATE_OUT)
write_db $::env(ECO_OUT)
