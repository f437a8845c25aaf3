# Deliberate test bug: two signal pads of the west edge trade places
#
# Reads FAULT_ODB and writes FAULT_OUT. Each pad moves with its bond pad and port shape,
# so the ring stays consistent and only the order on the edge is wrong.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set first_port {link_clk[1]}
set second_port {link_data[1]}

# Pad cell and bond pad of a port
proc port_pads {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "No port $port."
  }
  set pad ""
  set bond ""
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "COVER"} {
      set bond $inst
    } elseif {[$inst isPad]} {
      set pad $inst
    }
  }
  if {$pad eq "" || $bond eq ""} {
    utl::error FLW 962 "Port $port has no pad cell or no bond pad."
  }
  return [list $bterm $pad $bond]
}

lassign [port_pads $first_port] first_bterm first_pad first_bond
lassign [port_pads $second_port] second_bterm second_pad second_bond

# Pad cells and bond pads swapped
# The database refuses to move a FIRM instance, so each one is released, moved and
# fixed again.
foreach pair [list [list $first_pad $second_pad] [list $first_bond $second_bond]] {
  lassign $pair one other
  set one_location [$one getLocation]
  set other_location [$other getLocation]
  foreach inst $pair location [list $other_location $one_location] {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
}

# Port shapes redrawn on the moved bond pads
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [list $first_bterm $second_bterm] bond [list $first_bond $second_bond] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set box [$bond getBBox]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}
puts "Swapped [$first_pad getName] and [$second_pad getName]"

write_db $::env(FAULT_OUT)
