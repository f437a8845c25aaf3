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

# Changed and new register ends
set end_names {}
foreach entry $changed_pins {
  lassign $entry name pin
  lappend end_names $name/$pin
}
foreach name $new_registers {
  lappend end_names $name/D
}
set_ends $end_names

# Repair on the placement estimate
# repair_design stops with EST-0104 on the global-route parasitics while the incremental
# routing is open, so slew and capacitance are repaired here. The global routes and the
# repair on them follow in sessions of their own (eco/route.tcl).
estimate_parasitics -placement
report_ends "before repair"
repair_eco 0.0 1

foreach inst $::created {
  puts $list_file "placed [$inst getName] [[$inst getMaster] getName]"
}
close $list_file
write_state $::env(ECO_STATE)
write_db $::env(ECO_OUT)
