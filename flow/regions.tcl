# Registers of the pad-bound units and the core pipeline, held in their planned regions
#
# Left alone, the placer pulls the link receivers, the downlink and register block and
# the uplink output stage toward the middle of the core by their wide buses, packs
# the clusterer tightly against the east edge, and fills the free rows of the link
# strips with the reorder occupancy and the merge, whose buses then run the length of
# the strip. Their registers are therefore spread evenly over their regions and held
# there during global placement, and their gates follow by connectivity.
# flow/release_registers.tcl frees them again afterwards.
# Placement fences are not used, because this version of the global placer counts
# the rows outside a fence against its area and diverges.

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_side [expr {double([$core dx]) / $dbu}]

# Unit of a named cell
proc pad_unit {name} {
  if {[regexp {^u_core\.g_link\\?\[(\d)\\?\]\.} $name -> link]} {
    return link$link
  }
  foreach prefix {u_core.u_downlink_rx. u_core.u_cmd_decoder. u_core.u_regs.
                  u_core.u_downlink_rst_sync. u_core.u_downlink_clk_mux.} {
    if {[string first $prefix $name] == 0} {
      return north
    }
  }
  if {[string first u_core.u_uplink_tx. $name] == 0} {
    return uplink
  }
  foreach {prefix label} {u_core.u_clusterer. clusterer u_core.u_reorder.occupancy occupancy
                          u_core.u_hit_merge. merge u_core.u_calib. calib u_core.u_walk_corr. walk} {
    if {[string first $prefix $name] == 0} {
      return $label
    }
  }
  return ""
}

# Macro edges in core coordinates
proc macro_box {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$name.*" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
        [expr {[$box xMax] - [$core xMin]}] [expr {[$box yMax] - [$core yMin]}]] \
        {expr {double($value) / [$block getDbUnitsPerMicron]}}]
    }
  }
  utl::error FLW 931 "No macro named $name."
}
set halo 20.0
lassign [macro_box u_rob0] column_x column_bottom
lassign [macro_box u_fifo_hi] - - column_east column_top
lassign [macro_box u_cal_t] cal_x cal_bottom cal_east cal_channel_bottom
lassign [macro_box u_cal_e] - cal_channel_top - cal_top
lassign [macro_box u_rob3] - - - reorder_top
lassign [macro_box u_walk] walk_x walk_bottom

# Strips in core coordinates
# The west strip runs from the macro column's south halo to its north halo and is cut
# into four equal slices for links 0 to 3. The merge takes the southwest corner, where
# the buses of links 0 to 4 come down the strip, and links 5 to 7 share the rest of the
# south strip in equal thirds up to the calibration pair's halo. Link 4 takes the
# northwest corner, and the downlink and register block the north strip up to the
# keep-out, with a step south beside the column's northeast corner.
set strip_top [expr {$column_top + $halo}]
set strip_bottom [expr {$column_bottom - $halo}]
set west_width [expr {$column_x - $halo}]
set slice [expr {($strip_top - $strip_bottom) / 4}]
set merge_width 150.0
set south_width [expr {($cal_x - $halo - $merge_width) / 3}]
set link4_width 250.0
set keepout_x [expr {double([lindex $::keepout 0] - [$core xMin]) / $dbu}]
set step_east [expr {$column_east + $halo}]

set boxes {}
for {set link 0} {$link < 4} {incr link} {
  lappend boxes link$link [list 0 [expr {$strip_bottom + $link * $slice}] \
    $west_width [expr {$strip_bottom + ($link + 1) * $slice}]]
}
for {set link 5} {$link < 8} {incr link} {
  lappend boxes link$link [list [expr {$merge_width + ($link - 5) * $south_width}] 0 \
    [expr {$merge_width + ($link - 4) * $south_width}] $strip_bottom]
}
lappend boxes merge [list 0 0 $merge_width $strip_bottom]
lappend boxes link4 [list 0 $strip_top $link4_width $core_side]
lappend boxes north [list $link4_width $strip_top $keepout_x $core_side]
lappend boxes north [list $step_east [expr {$strip_top - 100.0}] $keepout_x $strip_top]

# Uplink output registers at the east edge, centered on the uplink_clk pad
foreach iterm [[[$block findBTerm uplink_clk] getNet] getITerms] {
  if {[[$iterm getInst] isPad]} {
    set pad_box [[$iterm getInst] getBBox]
  }
}
set pad_y [expr {double(([$pad_box yMin] + [$pad_box yMax]) / 2 - [$core yMin]) / $dbu}]
lappend boxes uplink [list [expr {$core_side - 40.0}] [expr {$pad_y - 60.0}] $core_side \
  [expr {$pad_y + 60.0}]]

# Calibration west of its pair, below u_cal_t and in the middle of the pair's channel
# The rows next to each macro's pins are left to the cells at the pins. On run c13
# the channel was 80% full after placement and 90% after the clock tree, and
# legalization pushed pin drivers and later antenna diodes up to 290 um away.
set pin_band 15.0
lappend boxes calib [list $step_east $strip_bottom [expr {$cal_x - $halo}] $cal_channel_top]
lappend boxes calib [list [expr {$cal_x - $halo}] 0 $core_side [expr {$cal_bottom - $halo}]]
lappend boxes calib [list $cal_x [expr {$cal_channel_bottom + $halo + $pin_band}] $cal_east \
  [expr {$cal_channel_top - $halo - $pin_band}]]

# Reorder occupancy east of the column, from the first reorder channel's mouth beside
# u_cal_e up to the top of u_rob3
# The 768 count registers and their 256-way reads stay together here instead of
# filling the free rows of the link strips.
set occupancy_east [expr {$step_east + 240.0}]
lappend boxes occupancy [list $step_east $cal_channel_top [expr {$cal_x - $halo}] [expr {$cal_top + $halo}]]
lappend boxes occupancy [list $step_east [expr {$cal_top + $halo}] $occupancy_east $reorder_top]

# Clusterer between the occupancy, the calibration pair and the walk table
# Its one-cycle join is the densest wiring of the chip, so its registers are spread
# over the east half between the two macros instead of the tight cluster that the
# placer forms against the east edge.
lappend boxes clusterer [list $occupancy_east [expr {$cal_top + $halo}] [expr {$core_side - 50.0}] \
  [expr {$walk_bottom - $halo}]]

# Walk correction between the clusterer, u_walk and the FIFO channel mouth
# The rows of the energy floor's low-density region stay out. Left free, a third of
# these registers filled the calibration pair's channel on run c13.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set region_box [$blockage getBBox]
  }
}
set region_x1 [expr {double([$region_box xMin] - [$core xMin]) / $dbu}]
set region_x2 [expr {double([$region_box xMax] - [$core xMin]) / $dbu}]
set region_y1 [expr {double([$region_box yMin] - [$core yMin]) / $dbu}]
set region_y2 [expr {double([$region_box yMax] - [$core yMin]) / $dbu}]
set walk_west [expr {$walk_x - $halo}]
set walk_top [expr {$strip_top - 100.0}]
lappend boxes walk [list $step_east $reorder_top $region_x1 $walk_top]
lappend boxes walk [list $region_x2 $reorder_top $walk_west $walk_top]
lappend boxes walk [list $region_x1 $reorder_top $region_x2 $region_y1]
lappend boxes walk [list $region_x1 $region_y2 $region_x2 $walk_top]

# Named cells of each unit, in name order so that the bits of a register stay together
array unset cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst isFixed]} continue
  set label [pad_unit [$inst getName]]
  if {$label ne ""} {
    lappend cells($label) $inst
  }
}

# Row segments of a unit's boxes, in dbu, south to north and west to east
proc unit_segments {box_list} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set segments {}
  foreach box $box_list {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set x1 [expr {$x1 + [$core xMin]}]
    set x2 [expr {$x2 + [$core xMin]}]
    set y1 [expr {$y1 + [$core yMin]}]
    set y2 [expr {$y2 + [$core yMin]}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y1 || [$row_box yMax] > $y2} continue
      set left [expr {max($x1, [$row_box xMin])}]
      set right [expr {min($x2, [$row_box xMax])}]
      if {$right <= $left} continue
      lappend segments [list [$row_box yMin] $left $right $row]
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $segments]]
}

# Places of a strip's registers at a spread ratio, or none where they do not fit
proc strip_places {unit_cells segments ratio} {
  set places {}
  set index 0
  set position 0.0
  lassign [lindex $segments 0] y left right row
  foreach inst $unit_cells {
    set width [[$inst getMaster] getWidth]
    set site_width [[$row getSite] getWidth]
    set x [expr {$left + int(round($position / $site_width)) * $site_width}]
    while {$x + $width > $right} {
      incr index
      if {$index >= [llength $segments]} {
        return {}
      }
      set position 0.0
      lassign [lindex $segments $index] y left right row
      set x $left
    }
    lappend places [list $x $y $row]
    set position [expr {$x - $left + $width * $ratio}]
  }
  return $places
}

# Spread over the segments
# Each cell takes its width times the ratio of row length to cell width, so the
# registers cover the strip evenly and leave room between them for their gates.
set moved 0
foreach {label -} $boxes {
  if {![info exists cells($label)]} {
    utl::error FLW 932 "No cells found for $label."
  }
}
foreach label [lsort -unique [dict keys $boxes]] {
  set box_list {}
  foreach {name box} $boxes {
    if {$name eq $label} {
      lappend box_list $box
    }
  }
  set segments [unit_segments $box_list]
  set row_length 0
  foreach segment $segments {
    lassign $segment - left right
    set row_length [expr {$row_length + $right - $left}]
  }
  set cell_width 0
  set cell_area 0.0
  set named {}
  foreach inst $cells($label) {
    lappend named [list [$inst getName] $inst]
  }
  set unit_cells [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  foreach inst $unit_cells {
    set cell_width [expr {$cell_width + [[$inst getMaster] getWidth]}]
    set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  # A few percent are kept back for the unused end of each row. Where the ends of the
  # rows take more than that, the spread is narrowed by 2% until every register fits.
  set ratio [expr {0.97 * $row_length / $cell_width}]
  while {true} {
    if {$ratio < 1.5} {
      utl::error FLW 933 "The strip of $label holds its registers at a spread of only $ratio."
    }
    set places [strip_places $unit_cells $segments $ratio]
    if {[llength $places]} break
    set ratio [expr {0.98 * $ratio}]
  }

  foreach inst $unit_cells place $places {
    lassign $place x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr moved
  }
  set strip_area [expr {double($row_length) * [[[lindex $segments 0 3] getSite] getHeight]}]
  puts [format "Strip %-8s %4d registers, %8.0f um2 in %8.0f um2 of rows, spread %.2f" $label \
    [llength $unit_cells] [expr {$cell_area / $dbu / $dbu}] [expr {$strip_area / $dbu / $dbu}] $ratio]
}
puts "Registers held in their regions: $moved"
