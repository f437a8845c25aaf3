# Routing tracks and layer capacity

# Tracks on the cells' grid
# The platform's tracks miss the 0.48 um sites and the 3.78 um rows on some layers. These
# pitches match both, so pins sit on tracks and routing takes less time.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Layer capacity
# Metal2 and Metal3 keep the most room for pin access. A reserve of half of Metal2 left
# the link strips short of vertical tracks, and the router then ran their nets through
# the pad ring (runs/f6-reorder-regions.rst). At 0.3 the detailed router found Metal2
# too crowded for pin access, and 0.45 left it a fifth fewer violations after two passes
# for some overflow beside u_cal_e (runs/f13-detailed-routing.rst).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Clock nets without their non-default rule
# With overflow left in the pad ring, the router drops one clock net's double spacing
# per round and starts all its passes again, round after round. The tree's nets are
# routed at the normal rule instead.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
