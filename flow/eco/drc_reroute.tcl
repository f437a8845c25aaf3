# Routes again of the nets that a repair round's detailed routing left in violation

source [file join [file dirname [info script]] load.tcl]

# Wires of the nets in the router's report
# A repair that swaps a cell's input pins leaves the cell where it was, so the round's
# reroute keeps both nets' old wires, which now end on each other's pins. On run c13's
# third round the router kept 1,509 violations for seven passes around such cells,
# among them _34479_, whose B1 and B2 had changed places. Every net that the report
# names loses its wire and is routed again from its guides.
set block [ord::get_db_block]
set report [open $::env(DRC_IN)]
set nets [dict create]
while {[gets $report line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    dict set nets $name 1
  }
}
close $report
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Wires destroyed: $destroyed of [dict size $nets] nets"

# Detailed routing
pin_access
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter 10 -verbose 1

# Antenna repair where the new routes need it
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter 10 -verbose 1
  incr antenna_rounds
}

# Filler back in
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect

write_db $::env(ECO_OUT)
