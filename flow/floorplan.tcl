# Macros, keep-out and the energy floor region

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_side [expr {double([$core dx]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]

# Place one macro, found by its master and instance name, with its lower left corner at
# x, y in core coordinates, moved up and right onto the placement grid. Returns the
# snapped y, so that stacked channels keep at least their width.
proc place_sram {master name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*.$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master named $name, found [llength $found]."
  }
  set inst [lindex $found 0]
  set x [expr {[$core xMin] + int(ceil($x * $dbu / [$site getWidth])) * [$site getWidth]}]
  set y [expr {[$core yMin] + int(ceil($y * $dbu / [$site getHeight])) * [$site getHeight]}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-10s %-34s %9.2f %9.2f %s" $name $master \
    [expr {double($x - [$core xMin]) / $dbu}] [expr {double($y - [$core yMin]) / $dbu}] $orient]
  return [expr {double($y - [$core yMin]) / $dbu}]
}

# Positions follow the floorplan table for a 1,500 um core and move with the core side
# where they are tied to the east or north edge. Every macro's pins lie on its bottom
# edge, so R0 faces them south and MX faces them north.
set rob RM_IHPSG13_2P_256x32_c2_bm_bist
set cal RM_IHPSG13_1P_256x32_c2_bm_bist
set walk RM_IHPSG13_1P_256x16_c2_bm_bist
set rob_height 136.97
set cal_height 118.78
set channel 100.0
set pair_gap 40.0

# West column of the two-port macros, every channel opening east
# From the south: reorder banks 0 and 1, banks 2 and 3, then the output FIFO pair, each
# pair facing its 100 um channel, with 40 um between pairs. The column starts at 140 um,
# not the plan's 120 um, so that the south strip holds three link receivers at about
# half density.
set column_x 190.0
set y 140.0
foreach {lower upper} {u_rob0 u_rob1 u_rob2 u_rob3 u_fifo_lo u_fifo_hi} {
  set y [place_sram $rob $lower $column_x $y MX]
  set y [place_sram $rob $upper $column_x [expr {$y + $rob_height + $channel}] R0]
  set y [expr {$y + $rob_height + $pair_gap}]
}
set fifo_mouth_x [expr {$column_x + 702.83}]
set fifo_mouth_y [expr {$y - $pair_gap - $rob_height - $channel / 2}]

# Calibration pair in the southeast, facing the channel that holds calib
# The pair sits against the east edge, 113 um east of the plan's place, so that the gap
# between it and the macro column is 170 um wide instead of 60 um. Every net from the
# south strip and the calibration channel to the reorder and the east half crosses
# that gap (design review R17).
set cal_width 416.64
set cal_x [expr {$core_side - $cal_width - 20.0}]
set y [place_sram $cal u_cal_t $cal_x 60.0 MX]
place_sram $cal u_cal_e $cal_x [expr {$y + $cal_height + $channel}] R0

# Walk table north of the clusterer, its pins facing south, and west of the keep-out
set walk_x [expr {$core_side - 350.0}]
set walk_y [expr {$core_side - 570.0}]
place_sram $walk u_walk $walk_x $walk_y R0

# Keep-out
# No cells, rows or Metal1 to Metal5 shapes lie inside, only the TopMetal1 and TopMetal2
# straps of the grid, for the process monitor and fuses added at chip assembly.
lassign $::keepout x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Low-density region for the energy floor
# About 15,000 um2 between the walk table and the mouth of the FIFO channel is kept at a
# quarter of the usual density, so the later ECO finds room beside both.
set region_width 150.0
set region_height 100.0
set region_x [expr {($fifo_mouth_x + $walk_x) / 2 - $region_width / 2}]
set region_y [expr {($fifo_mouth_y + $walk_y + 118.78 / 2) / 2 - $region_height / 2}]
set region [odb::dbBlockage_create $block \
  [expr {[$core xMin] + round($region_x * $dbu)}] \
  [expr {[$core yMin] + round($region_y * $dbu)}] \
  [expr {[$core xMin] + round(($region_x + $region_width) * $dbu)}] \
  [expr {[$core yMin] + round(($region_y + $region_height) * $dbu)}]]
$region setMaxDensity 25
puts [format "Energy floor region %.0f %.0f to %.0f %.0f, %.0f um2" $region_x $region_y \
  [expr {$region_x + $region_width}] [expr {$region_y + $region_height}] \
  [expr {$region_width * $region_height}]]
