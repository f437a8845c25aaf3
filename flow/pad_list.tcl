# Pad list for the hand-off, checked against the planned ring
#
# Writes the table to PAD_LIST_OUT only when every edge holds its sixteen pads in the
# planned order and every port has a pad. Any problem is reported and ends the run with
# an error.

read_db $::env(PAD_LIST_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set out $::env(PAD_LIST_OUT)
file delete -force $out

set problems {}
proc problem {message} {
  lappend ::problems $message
  utl::warn FLW 951 $message
}

# Planned order from the pad ring script
# The edges list is read as the Tcl command that sets it, so its layout in the file
# does not matter.
set ring_script [file join [file dirname [file normalize [info script]]] pad_ring.tcl]
set channel [open $ring_script]
set command ""
while {[gets $channel line] >= 0} {
  if {$command eq "" && ![regexp {^\s*set\s+edges\s} $line]} continue
  append command $line "\n"
  if {[info complete $command]} break
}
close $channel
if {$command eq "" || ![info complete $command] || [llength $command] != 3} {
  utl::error FLW 953 "No complete edges list in $ring_script."
}
set planned [lindex $command 2]
set edges {west south east north}
foreach edge $edges {
  if {![dict exists $planned $edge]} {
    utl::error FLW 954 "The edges list in $ring_script has no $edge edge."
  }
}

# Bond pads
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}

# Pad cells by edge
# Corners and I/O fillers are pads to the database too, and are left out by their
# spacer type. A pad's bond pad is the cover cell that touches it with its center
# inside the pad's span along the edge.
set directions {PAD_INPUT input PAD_OUTPUT output PAD_INOUT analog PAD_POWER supply}
foreach edge $edges {
  set along($edge) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPad] || [[$inst getMaster] getType] eq "PAD_SPACER"} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [dict create \
    west [expr {$center_x - [$die xMin]}] \
    east [expr {[$die xMax] - $center_x}] \
    south [expr {$center_y - [$die yMin]}] \
    north [expr {[$die yMax] - $center_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  set vertical [expr {$edge in {west east}}]

  set found {}
  foreach bond $bond_pads {
    set bond_box [$bond getBBox]
    set touches [expr {[$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin] \
      && [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin]}]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]
    if {$vertical} {
      set inside [expr {$bond_y > [$box yMin] && $bond_y < [$box yMax]}]
    } else {
      set inside [expr {$bond_x > [$box xMin] && $bond_x < [$box xMax]}]
    }
    if {$touches && $inside} {
      lappend found [list $bond $bond_x $bond_y]
    }
  }
  if {[llength $found] != 1} {
    problem "[$inst getName] has [llength $found] bond pads in front of it, 1 expected."
    set name ?
    set bond_x $center_x
    set bond_y $center_y
  } else {
    lassign [lindex $found 0] bond bond_x bond_y
    set bond_net [[lindex [$bond getITerms] 0] getNet]
    set name [expr {$bond_net eq "NULL" ? "?" : [$bond_net getName]}]
  }

  # Signal pads carry their port's net on the pad pin as well.
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && ([$pad_pin getNet] eq "NULL" || [[$pad_pin getNet] getName] ne $name)} {
    problem "[$inst getName] pad pin is not on its bond pad's net $name."
  }

  set direction [dict get $directions [$master getType]]
  if {$direction eq "analog" && [$inst findITerm c2p] ne "NULL"} {
    set direction bidirectional
  }
  set coordinate [expr {$vertical ? $center_y : $center_x}]
  lappend along($edge) [list $coordinate $name [$inst getName] [$master getName] \
    [expr {($bond_x - [$die xMin]) / $dbu}] [expr {($bond_y - [$die yMin]) / $dbu}] $direction]
}

# Ports without a pad, or on a pad of the other direction
set port_directions {INPUT input OUTPUT output INOUT analog}
set pad_names {}
foreach edge $edges {
  foreach pad $along($edge) {
    dict set pad_names [lindex $pad 1] [lindex $pad 6]
  }
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![dict exists $pad_names $port]} {
    problem "Port $port has no pad."
    continue
  }
  set pad_direction [dict get $pad_names $port]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set port_direction supply
  } else {
    set port_direction [dict get $port_directions [$bterm getIoType]]
  }
  if {$pad_direction ne $port_direction} {
    problem "Port $port is $port_direction but its pad is $pad_direction."
  }
}

# Count and order on each edge
# West and east count from south to north, south and north from west to east.
set pads_per_edge 16
set rows {}
foreach edge $edges {
  set pads [lsort -real -index 0 $along($edge)]
  set names [lmap pad $pads {lindex $pad 1}]
  set plan [dict get $planned $edge]
  set count [llength $pads]
  if {$count != $pads_per_edge} {
    problem "The $edge edge holds $count pads, $pads_per_edge expected."
  }
  set misplaced 0
  for {set index 0} {$index < max($count, [llength $plan])} {incr index} {
    set held [lindex $names $index]
    set wanted [lindex $plan $index]
    if {$held ne $wanted} {
      incr misplaced
      problem "The $edge edge holds [expr {$held eq {} ? {nothing} : $held}] at position [expr {$index + 1}],\
        the plan has [expr {$wanted eq {} ? {nothing} : $wanted}]."
    }
  }
  set supplies [llength [lsearch -all -index 6 $pads supply]]
  set first [expr {$count ? [lindex $pads 0 0] / $dbu : 0.0}]
  set last [expr {$count ? [lindex $pads end 0] / $dbu : 0.0}]
  puts [format "Edge %-5s  %2d pads, %2d signal, %d supply, %s %.1f to %.1f um, %s" \
    $edge $count [expr {$count - $supplies}] $supplies [expr {$edge in {west east} ? "y" : "x"}] \
    $first $last [expr {$misplaced ? "$misplaced positions off the plan" : "order as planned"}]]

  set position 0
  foreach pad $pads {
    incr position
    lassign $pad coordinate name instance master bond_x bond_y direction
    lappend rows [list $edge $position $name $instance $master \
      [format %.3f $bond_x] [format %.3f $bond_y] $direction]
  }
}

if {[llength $problems]} {
  utl::error FLW 952 "Pad ring check failed with [llength $problems] problems, no pad list written."
}

# Pad table
set header {Edge Position Name Instance Master {Bond x (um)} {Bond y (um)} Direction}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
  return [string trimright [join [lmap cell $cells width $widths {format %-*s $width $cell}] "  "]]
}

set title "Pads of [$block getName]"
set channel [open $out w]
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
puts $channel "Bond pad centers are in micrometres from the lower left die corner, read from\
  [file tail $::env(PAD_LIST_ODB)]."
puts $channel "Positions count from south to north on the west and east edges and from west to"
puts $channel "east on the south and north edges."
puts $channel ""
puts $channel $rule
puts $channel [table_line $header $widths]
puts $channel $rule
foreach row $rows {
  puts $channel [table_line $row $widths]
}
puts $channel $rule
close $channel
puts "Pad list of [llength $rows] pads written to $out"
