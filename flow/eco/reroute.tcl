# Antenna diodes, detailed routes of the changed nets and filler after the ECO repairs

source [file join [file dirname [info script]] load.tcl]

# Antenna diodes on the detailed routes
global_route -start_incremental
repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# Wires of the nets on new, resized, moved and rewired cells
# Their old wires end beside pins that have left or changed, and on run s1 the router
# stopped on such a pin (DRT-1231, no access point), so those nets are routed again
# from their guides. A cell whose pins changed nets counts too: a pin swap or a removed
# buffer leaves the cell in place, and on run c13's third round the kept wires of six
# swapped cells ended on each other's pins, where the router held 1,509 violations.
set base_location [dict create]
set locations [open $::env(ECO_LOCATIONS)]
while {[gets $locations line] >= 0} {
  lassign $line name x y orient master pins
  dict set base_location $name [list $x $y $orient $master $pins]
}
close $locations
set moved 0
set rerouted [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  if {[dict exists $base_location $name] &&
      [dict get $base_location $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO cells new, resized, moved or rewired: $moved, nets routed again: [dict size $rerouted]"

# Detailed routing of what the repairs changed
# The router keeps the routes of unchanged nets. The access points of moved and new
# cells are found again first, or the router stops on their pins.
pin_access
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 10 -verbose 1]

# Routing again where a kept wire's pin has no access point
# The router can stop with DRT-1231 at pins of nets that kept their wires, beside new
# cells (on runs h1 and c2a_eco at _31876_/Y, a NOR2 in the north strip). Those nets'
# wires go too and the router runs again, at most three times. Without the error it
# runs once. The second run keeps the first one's markers in its counts: on run c2a_eco
# its first pass reported 19,111 violations where the first run's had 9,580.
proc route_eco {} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231" || $attempt > 3} {
      error $message
    }
    set nets [dict create]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        dict set nets [$iterm getNet] $pin
      }
    }
    if {![dict size $nets]} {
      error $message
    }
    dict for {net pin} $nets {
      odb::dbWire_destroy [$net getWire]
      puts "DRT-1231 at $pin: wire of [$net getName] destroyed"
    }
    puts "Detailed routing again, attempt [expr {$attempt + 1}]"
  }
}
route_eco

# Antenna repair on the detailed routes, in up to three rounds
# Run s1's reroute left 12 nets over the antenna ratio with the repair before
# routing alone, so diodes follow the detailed routes as in the flow's own stage.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp
  route_eco
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Filler back in
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect

write_db $::env(ECO_OUT)
