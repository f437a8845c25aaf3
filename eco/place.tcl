# Placement, clock leaves and timing repair of the ECO cells, sourced by eco/insert.tcl

# Partial blockages lifted
# The detailed placer treats the reserved region's partial blockage as a full one.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    set box [$blockage getBBox]
    puts [format "Partial blockage of %.0f %% lifted at (%.1f %.1f) (%.1f %.1f)" $density \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    odb::dbBlockage_destroy $blockage
  }
}

# Legalization with every base cell locked, and the new cells in held
proc lock_base {{held {}}} {
  set ::locked {}
  set new [dict create]
  foreach inst $::created {
    if {![dict exists $held $inst]} {
      dict set new $inst 1
    }
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_base {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
}

# The five largest moves are named, with their seeds, since a long move undoes the
# timing that the seed or the repair gave.
proc legalize {title {held {}}} {
  set seeds [dict create]
  foreach inst $::created {
    dict set seeds $inst [$inst getLocation]
  }
  lock_base $held
  detailed_placement
  unlock_base
  check_placement -verbose
  set moves {}
  dict for {inst seed} $seeds {
    lassign $seed x0 y0
    lassign [$inst getLocation] x y
    lappend moves [list [expr {(abs($x - $x0) + abs($y - $y0)) / double($::units)}] $inst $x0 $y0 $x $y]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  puts [format "ECO cells legalized %s, largest move from the seed %.1f um" $title [lindex $moves 0 0]]
  foreach move [lrange $moves 0 4] {
    lassign $move distance inst x0 y0 x y
    puts [format "  %.1f um: %s %s from (%.1f %.1f) to (%.1f %.1f)" $distance [$inst getName] \
      [[$inst getMaster] getName] [expr {$x0 / double($::units)}] [expr {$y0 / double($::units)}] \
      [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
  }
}
legalize "at their seeds"

# Logic around the placed flip-flops
# A new flip-flop is 27 sites wide, and with the base cells locked the legalizer found
# room for the 35 counter bits of run c2a's ECO, seeded together in the register block,
# only up to 271 um from their seeds, while their logic stayed at the seeds. The other
# new cells are seeded again around the flip-flops where these landed, and legalized
# again with the flip-flops held.
set flops [dict create]
foreach inst $::created {
  if {[is_leaf [$inst getMaster]]} {
    dict set flops $inst 1
  }
  dict set positions $inst [$inst getLocation]
}
seed [dict merge $::copy_seats $flops]
legalize "around the placed flip-flops" $flops

# Clock leaves of core_clk
# Leaves are the nets of the core_clk buffer tree that feed only flip-flops. Each new
# flip-flop joins the nearest one with fewer than 8 sinks, since Liberty's fanout limit
# of 8 holds on clock nets. Beyond ECO_CLOCK_REACH the flip-flop takes a copy of the
# nearest leaf's driver on that driver's input net instead, as flow/cts.tcl does for the
# SRAM clock pins.
set clock_reach [expr {$::env(ECO_CLOCK_REACH) * $units}]
set pad_net [[$block findBTerm core_clk] getNet]
foreach iterm [$pad_net getITerms] {
  set pad [$iterm getInst]
  foreach pad_iterm [$pad getITerms] {
    if {[$pad_iterm getIoType] eq "OUTPUT" && [$pad_iterm getNet] ne "NULL"} {
      set clock_root [$pad_iterm getNet]
    }
  }
}
puts "core_clk tree from [$clock_root getName]"
set leaves {}
foreach net [buffer_tree $clock_root] {
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops && !$others && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
}
puts "core_clk leaves of flip-flops: [llength $leaves]"

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set clock_joins 0
set clock_copies 0
foreach inst $::created {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {[sink_count $net] >= 8} continue
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "NULL" && $best_distance <= $clock_reach} {
    $clock connect $best
    touch $best
    incr clock_joins
    puts [format "Clock of %s on %s, %d sinks, driver %.1f um away" [$inst getName] [$best getName] \
      [sink_count $best] [expr {$best_distance / double($units)}]]
    continue
  }

  # No leaf with room in reach
  # The copy goes on the parent of the nearest leaf whose parent has room. On run s1e the
  # copies for the floor drop counter filled the parent of the nearest leaf.
  set by_distance {}
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    lappend by_distance [list $net [expr {abs($dx - $x) + abs($dy - $y)}]]
  }
  set parent NULL
  foreach entry [lsort -integer -index 1 $by_distance] {
    set leaf_driver [[[lindex $entry 0] getFirstOutput] getInst]
    set candidate [[$leaf_driver findITerm A] getNet]
    if {[sink_count $candidate] < 8} {
      set parent $candidate
      break
    }
  }
  if {$parent eq "NULL"} {
    utl::error FLW 966 "No core_clk leaf with room within reach of [$inst getName], and no leaf's parent has room."
  }
  set copy [odb::dbInst_create $block [$leaf_driver getMaster] eco_clkbuf_[llength $::created]]
  set output [odb::dbNet_create $block eco_clknet_[llength $::created]]
  $output setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $output
  $clock connect $output
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend ::created $copy
  lappend leaves $output
  touch $parent
  touch $output
  incr clock_copies
  puts [format "No core_clk leaf with room within %.0f um of %s: copy of %s on %s" \
    [expr {$clock_reach / double($units)}] [$inst getName] [$leaf_driver getName] [$parent getName]]
}
puts "New flip-flops on existing leaves: $clock_joins, on copied leaf drivers: $clock_copies"
if {$clock_copies} {
  legalize "with the copied leaf drivers"
}
global_connect

# Timing repair on the ECO cells and the nets they touch
# Repair sees only the changed and new registers' inputs, every other end being set
# false for it, and the base cells off the touched nets are held, so that it changes
# only what the ECO brought. Cells on a touched net stay free, since the resizer stops
# (RSZ-3006) where it would buffer a net with a held load, and no net is held, since it
# stops (ODB-0373) where it would connect to one. Flip-flops and macros on those nets
# stay held, so that every scan flip-flop keeps its place and size.
set changed_ends {}
foreach entry $changed_pins {
  lassign $entry name pin
  lappend changed_ends [sta::find_pin $name/$pin]
}
foreach name $new_registers {
  lappend changed_ends [sta::find_pin $name/D]
}
set other_ends [all_outputs]
set ends [dict create]
foreach pin $changed_ends {
  dict set ends [get_full_name $pin] 1
}
foreach pin [all_registers -data_pins] {
  if {![dict exists $ends [get_full_name $pin]]} {
    lappend other_ends $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      lappend other_ends [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc report_ends {title} {
  puts "ECO ends $title"
  foreach corner $::corners {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $::changed_ends -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        puts "  $corner $delay: no path"
      } else {
        puts [format "  %s %s worst slack %.3f" $corner $delay [get_property $path slack]]
      }
    }
  }
}

# repair_design is left out: it works on every net, and stops (RSZ-3006) at the first
# base net with a slew miss and a held load. A repair that stops leaves what it did so
# far, and the slack below is judged as it is. Repair cells and resized cells join the
# created list and are legalized like the ECO cells. Cells are told by name, since a
# new cell can take the handle of one that repair removed.
proc repair_eco {margin args} {
  set new [dict create]
  foreach inst $::created {
    dict set new $inst 1
  }
  foreach net [dict keys $::touched_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_leaf [$inst getMaster]]} {
        dict set new $inst 1
      }
    }
  }
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set held_insts {}
  foreach inst [$::block getInsts] {
    if {![dict exists $new $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  puts "Held for repair: [llength $held_insts] cells"

  set_false_path -to $::other_ends
  foreach step {setup hold} {
    if {$step eq "setup"} {
      set failed [catch {repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose {*}$args} message]
    } else {
      set failed [catch {repair_timing -hold -hold_margin 0.05 -verbose} message]
    }
    if {$failed} {
      puts "ECO repair of $step stopped: $message"
    }
  }
  unset_path_exceptions -to $::other_ends
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }

  set created_names [dict create]
  foreach inst $::created {
    dict set created_names [$inst getName] 1
  }
  set repair_cells 0
  set resized 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend ::created $inst
      incr repair_cells
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    } elseif {[[$inst getMaster] getName] ne [dict get $masters $name] && ![dict exists $created_names $name]} {
      lappend ::created $inst
      incr resized
    }
  }
  puts "Repair cells: $repair_cells, base cells resized: $resized"
  legalize "after repair"
  global_connect
}

# Placement parasitics
# repair_design stops with EST-0104 on the global-route parasitics while the incremental
# routing is open, so the first repair estimates from placement.
estimate_parasitics -placement
report_ends "before repair"
repair_eco 0.0

# Global routes of the touched nets among the others' guides
# The detailed router keeps every wire it finds, so each net whose pins changed loses
# its old wire and is routed again. The global router then routes these nets
# incrementally, as the base's repairs on the routed database do, among the guides of
# the nets that keep their wires, with the base's layer adjustments.
# Two other ways failed on run c2a's ECO. A full global route takes the kept wires as
# blockages, with about twice the room that they use, and found the north strip beside
# the register block full: 730 nets took 274 mm of global routes, and the new paths
# read -8.2 ns. Nets with a pin within 15 um of a new cell lent their wires to it, and
# the 4,781 nets so lent then kept wires where the new nets' guides ran: the detailed
# router's first pass ended with 14,349 violations, as run h1's did with 14,263. Routed
# anew along their new guides instead, such nets stopped the detailed router in its
# first pass with DRT-1231 at 8 pins.
# With the adjustments at 0 (run G) the incremental routes promised room that the
# kept wires held, and the detailed router's first pass ended with 9,580 violations.
source [file join $eco_dir .. flow global_route.tcl]
global_route -start_incremental
set rerouted 0
set rebuilt 0
foreach net [dict keys $::touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }

  # A pin connected again marks a base net for the incremental route
  if {[llength [$net getGuides]]} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    continue
  }

  # New nets made again while the router listens
  # The router knows only the nets of the database that it read, and routed none of
  # the new nets on run c2a's ECO, so each new net is made again, pin by pin.
  set name [$net getName]
  $net rename ${name}_old
  set copy [odb::dbNet_create $::block $name]
  $copy setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $copy
  }
  odb::dbNet_destroy $net
  dict unset ::touched_nets $net
  dict set ::touched_nets $copy 1
  incr rebuilt
}
puts "Nets to route again: [dict size $::touched_nets], $rerouted with old wires, $rebuilt new"

# No congestion report is asked of an incremental route: on run c2a's ECO the router
# wrote it under a garbled name in the working folder.
global_route -end_incremental -allow_congestion

# Repair on the global routes, in two rounds
# On run h1 this repair ran past 220 iterations at -1.40 ns and stalled in its buffer
# removal for minutes, so it is bounded and skips the last-gasp phase. The legalization
# after it moves its cells up to 30 um in the full north strip, and on run c2a's ECO a
# repair to -0.085 ns read -0.344 ns after it, so a second round mends what the first
# one's legalization undid. The margin of 0.2 ns covers the detailed routes of the
# changed nets, as in the base's repairs on the routed database.
foreach round {1 2} {
  estimate_parasitics -global_routing
  report_ends "on the global routes, round $round"
  global_route -start_incremental
  repair_eco 0.2 -max_iterations 200 -skip_last_gasp
  global_route -end_incremental -allow_congestion
}

# Slack after the step, on the new global routes
estimate_parasitics -global_routing
report_ends "after repair"
set paths $::env(REPORTS_DIR)/5_4_eco_paths.rpt
report_checks -path_delay max -corner slow -to $::changed_ends -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -corner fast -to $::changed_ends -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $paths
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

foreach inst $::created {
  puts $list_file "placed [$inst getName] [[$inst getMaster] getName]"
}
close $list_file
write_db $::env(ECO_OUT)
