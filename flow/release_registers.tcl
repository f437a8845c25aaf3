# Registers free again after global placement
# flow/regions.tcl held the pad-bound units' registers in their strips. Detailed
# placement, repair and the clock tree may move them from here on.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Registers released: $released"
