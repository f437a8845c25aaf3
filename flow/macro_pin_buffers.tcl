# Buffers at SRAM input pins whose driver lies away from the pin
# An input net that reaches several macros or cells can't have its driver beside every
# pin. On run f18 the drain address drove the read address pins of all four reorder
# banks from one cell, at 0.709 ns of slew where the macros allow 0.595 ns. Each such
# pin gets a buffer of its own in the rows in front of it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {60 * $dbu}]
set offset [expr {24 * $dbu}]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set inserted 0

# Macro boxes with their halo
# Global placement leaves some cells over a macro, which legalization then moves to
# the nearest free row, often beside the macro. On run c12 the timing-driven
# placement's buffer on u_fifo_lo's A_DIN[1] stood over the macro 35 um from the pin
# and ended 102.6 um from it on its west side.
set halo [expr {20 * $dbu}]
set macro_boxes {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc over_macro {inst boxes} {
  set box [$inst getBBox]
  foreach macro_box $boxes {
    lassign $macro_box x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isBlock] || [[$driver_inst getMaster] isPad]} continue
    if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} continue

    # Driver distance from the pin
    set pin_box [$iterm getBBox]
    lassign [$driver_inst getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - [$pin_box xCenter]) + abs($driver_y - [$pin_box yCenter])}]
    if {$distance <= $reach && ![over_macro $driver_inst $macro_boxes]} continue

    # Buffer in front of the pin, outside the halo
    if {2 * [$pin_box yCenter] < [$macro_box yMin] + [$macro_box yMax]} {
      set y [expr {[$macro_box yMin] - $offset}]
    } else {
      set y [expr {[$macro_box yMax] + $offset}]
    }
    set name [string map {. _ / _ \\ {} [ _ ] _} [$macro getName]_[[$iterm getMTerm] getName]]
    set buffer [odb::dbInst_create $block $buffer_master pinbuf_$name]
    set output [odb::dbNet_create $block pinbuf_net_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    $buffer setLocation [$pin_box xCenter] $y
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}
puts "Buffers at SRAM input pins: $inserted"
