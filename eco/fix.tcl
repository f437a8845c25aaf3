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

# Worst setup slack of the changed ends at the slow corner
# Every end would not serve, since this constraint file times the uplink outputs
# against an ideal clock, at -4.196 ns on run K15's database.
proc worst_setup {} {
  set path [lindex [find_timing_paths -to $::changed_ends -path_delay max -corner slow] 0]
  return [get_property $path slack]
}
set before [worst_setup]

# A later pass only where the routes of the first still miss
# On run c9 the first pass reached -0.002 ns on its estimate, and its routes read
# -0.221 ns in sign-off. A second pass repairs on the extraction of those routes, and
# leaves a database that meets setup at the changed ends, and hold at those and at the
# other ends that the ECO's nets reach, as it is.
proc worst_hold {} {
  set pins $::changed_ends
  foreach name [dict keys [reached_ends]] {
    if {[string first / $name] < 0} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  set worst {}
  foreach path [find_timing_paths -to $pins -path_delay min -corner fast] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set pass $::env(ECO_FIX_PASS)
if {$pass > 1} {
  set hold [worst_hold]
  puts [format "ECO fix pass %d: worst setup slack %.3f ns at the changed ends, worst hold slack %.3f ns at the ends reached" \
    $pass $before $hold]
  if {$before >= 0 && $hold >= 0} {
    puts "ECO repair on the extraction kept out: timing met"
    file copy -force $::env(ECO_STATE) $::env(ECO_STATE_OUT)
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
  }
}

# Wire length, slew, capacitance and sizes on the extraction
# The resizer measures wire length between the pins, not along the routes, and the net
# that missed on run K6 spans 290 um between its pins, so the ECO's nets are buffered
# beyond 200 um here. Timing repair sizes, swaps pins and buffers: with buffer removal,
# cloning and load splitting as well it crashed (signal 11) in its first iteration on
# the extraction of runs K6 and K15, and without them it did not. The global routes of every net serve the nets
# that the repair changes (RSZ-0074 without them), and the incremental global route
# gives the new buffers' nets the guides that the reroute needs: without it run K8 left
# the 96 new buffers' nets open. Repair buffers and resized cells join the ECO cells and
# are legalized with the base cells locked.
set eco_wire_length 200

# Copies of the detailed routes
# On run c10 the repair left 207 nets without their detailed routes, 133 of them with
# their pins unchanged, in the read multiplexer's dense rows among others. The reroute
# then had to route them all again at once, began at 5,695 violations and stopped on
# DRT-1231. Each signal net's wire is copied here into a child block and given back
# after the repair where the net's pins are as before, so only the nets that the repair
# changed lose their routes. Detaching the wires instead changed the repair itself: its
# incremental global route stopped with GRT-0232. Copies on new nets of the chip's own
# block stopped the repair with EST-0104.
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set route_store [odb::dbBlock_create $block eco_route_copies]
set route_copies [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbNet_create $route_store "copy[$net getId]"]
  [odb::dbWire_create $copy] append $wire
  dict set route_copies [$net getName] [list $copy [pin_list $net]]
}
puts "Detailed routes copied: [dict size $route_copies]"

source [file join $eco_dir .. flow global_route.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
foreach corner $::corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# No access points on the ECO's cells
# The legalization after the repair may move them, and their old access points would
# then lie off their pins. Base cells keep theirs, since the routes of their other pins
# were made from them. A base cell that the repair resizes loses its access points in
# repair_eco, and its nets are routed again from the new pins below.
foreach inst $::created {
  clear_access_points $inst
}

global_route -start_incremental

# Buffers after slow base drivers
# On run c10's extraction the worst end ran through the read multiplexer's NAND4
# _53538_, whose output fell in 1.55 ns across 86 fF to its NOR2, and the NOR2 drove
# 55 fF in turn. Both are base cells off the ECO's nets, which the repair holds, so it
# could neither buffer nor size them, and its routes read -0.120 ns. Freeing the base
# cells on those paths for the repair (trial T6) left it at +0.006 ns on its estimate,
# against +0.089 ns held. Each held base driver on a path below the repair's margin
# whose output slews beyond 0.5 ns at the slow corner now gets a buffer, which joins
# the ECO's cells, before the repair runs.
set slow_drivers [dict create]
foreach path [find_timing_paths -to $::changed_ends -path_delay max -corner slow \
    -group_path_count 200 -endpoint_path_count 10 -slack_max 0.2] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    if {[get_property $pin slew_max] < 0.5} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [is_leaf [$inst getMaster]] || [lsearch -exact $::created $inst] >= 0} continue
    dict set slow_drivers [get_full_name $pin] [format %.3f [get_property $pin slew_max]]
  }
}
# The detailed placer is set up first: without it insert_buffer stopped with signal 8
# in its legalCellPos. Buffers made by the timing engine's netlist commands instead
# stopped the repair with EST-0104.
legalize "before the buffers"
set index 0
dict for {name slew} $slow_drivers {
  set net [get_nets -of_objects [sta::find_pin $name]]
  set buffer_name [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index]]
  set buffer [$block findInst $buffer_name]
  lappend ::created $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  puts "Buffer after slow base driver $name, slew $slew ns: $buffer_name"
  incr index
}

# The setup margin of 0.2 ns, as in the rounds, covers the detailed routes of the nets
# that the repair changes. On run K17 a margin of 0.1 ns stopped at +0.071 ns on this
# estimate and the new routes gave -0.034 ns in sign-off; with 0.2 ns (run K22) the
# repair went on to +0.143 ns, and its routes met setup by +0.057 ns.
repair_eco 0.2 1 -max_iterations 200 -skip_last_gasp -sequence sizeup,swap,buffer

# New global routes for the resized cells' nets
# The repair routed them while the cells still had their old access points. Each pin
# is taken off its net and put back, so that the incremental router routes the net
# again from the new master's pins.
foreach inst $::swapped_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $iterm disconnect
    $iterm connect $net
  }
}
puts "Cells resized by the repair, nets routed again: [llength $::swapped_insts]"
set routed [expr {![catch {global_route -end_incremental -allow_congestion} message]}]
if {!$routed} {
  puts "ECO incremental global route stopped: $message"
}

# Detailed routes given back
set given 0
dict for {name copied} $route_copies {
  lassign $copied copy pins
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [pin_list $net] eq $pins} {
    [odb::dbWire_create $net] append [$copy getWire]
    incr given
  }
}
odb::dbBlock_destroy $route_store
puts "Detailed routes given back: $given"

report_ends "after repair on the extraction"
set after [worst_setup]

# Repair kept only where it gains
# On run K15's extraction the buffers beyond 200 um alone lengthened the worst path
# from -0.289 to -0.459 ns, where on run K6's they took it from -0.864 to +0.124 ns in
# sign-off (run K10). A step that loses slack, or whose new nets have no global routes,
# leaves the routed database as it was.
puts [format "ECO worst setup slack before repair %.3f ns, after %.3f ns" $before $after]
set gain [expr {$after > $before}]

# A later pass that mends hold gains too, where setup stays met or gets no worse
if {$pass > 1 && $hold < 0} {
  set hold_after [worst_hold]
  puts [format "ECO worst hold slack at the ends reached before repair %.3f ns, after %.3f ns" $hold $hold_after]
  if {$hold_after > $hold && $after >= min(0, $before)} {
    set gain 1
  }
}
if {!$gain || !$routed} {
  puts "ECO repair on the extraction kept out: no gain"
  file copy -force $::env(ECO_STATE) $::env(ECO_STATE_OUT)
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

write_state $::env(ECO_STATE_OUT)
write_db $::env(ECO_OUT)
