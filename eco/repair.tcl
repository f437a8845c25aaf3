# ECO cells, their legalization and their timing repair, sourced by eco/insert.tcl and
# eco/route.tcl

# Registers, latches, clock gates, macros and pads end the cones
proc is_leaf {master} {
  if {[$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)} [$master getName]]
}

proc touch {net} {
  dict set ::touched_nets $net 1
}

# Base cells that repair resized in place, and those held at their size
set ::base_resized [dict create]
set ::base_held [dict create]

# Antenna diodes follow the gates they guard
# The resizer moves loads below its new buffers and leaves antenna diodes on the net
# where they were. On run c8's ECO two diodes of the decoder's address stayed on a
# buf_1's net after their gates had gone below a new buffer, one of them 245 um away,
# and that net's 115 fF cost the worst path 0.63 ns. Each diode is tied to the nearest
# gate input of its net when first seen, and goes with that input to whatever net it is
# on after an edit. Diodes are told by name.
set ::diode_guards [dict create]

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc guard_diodes {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![is_diode $inst] || [dict exists $::diode_guards $name]} continue
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set guard {}
    set nearest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} continue
      lassign [$iterm getAvgXY] found gate_x gate_y
      if {!$found} continue
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {![llength $guard] || $distance < $nearest} {
        set guard [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set nearest $distance
      }
    }
    if {[llength $guard]} {
      dict set ::diode_guards $name $guard
    }
  }
}

proc follow_diodes {} {
  set moved 0
  dict for {name guard} $::diode_guards {
    set inst [$::block findInst $name]
    lassign $guard gate_name pin
    set gate [$::block findInst $gate_name]
    if {$inst eq "NULL" || $gate eq "NULL"} continue
    set gate_net [[$gate findITerm $pin] getNet]
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$gate_net eq "NULL" || $gate_net eq $net} continue
    $diode disconnect
    $diode connect $gate_net
    if {$net ne "NULL"} {
      touch $net
    }
    touch $gate_net
    incr moved
  }
  puts "Antenna diodes moved to their gate's net: $moved"
}

# Chains of four or more setup repair buffers in series go again
# In run K13's first round the setup repair strung 22 buffers in series between the
# decoder's address and the loads that the base's counters share with it, which then
# missed setup by 3.2 ns. Without buffering (run K14) it found no move for the read
# multiplexer's 290 um net of the base into the patch of answer_value[11].
proc remove_chains {masters} {
  set buffers [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $masters [$inst getName]] && [string match rebuffer* [$inst getName]]} {
      dict set buffers $inst 1
    }
  }
  set next [dict create]
  set has_previous [dict create]
  dict for {inst flag} $buffers {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [dict exists $buffers [lindex $loads 0]]} {
      dict set next $inst [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set names {}
  set chains 0
  dict for {inst flag} $buffers {
    if {[dict exists $has_previous $inst] || ![dict exists $next $inst]} continue
    set chain [list $inst]
    while {[dict exists $next [lindex $chain end]] && [llength $chain] <= [dict size $buffers]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] < 4} continue
    incr chains
    puts "  buffer chain of [llength $chain] removed: [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    foreach member $chain {
      lappend names [$member getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return $chains
}

# Resized base cells that overlap a base cell or leave the core take their old size back
# Only the ECO's own cells may give way to a resized base cell, since legalization moves
# them and never a base cell. Every base cell, resized or not, is an obstacle.
proc restore_misfits {masters created_names} {
  set db [ord::get_db]
  set core [$::block getCoreArea]
  set candidates {}
  set obstacles {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict exists $created_names $name] && ![dict exists $::base_resized $name]} continue
    set box [$inst getBBox]
    lappend obstacles [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
      lappend candidates $inst
    }
  }
  set misfits {}
  foreach inst $candidates {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set fits [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]}]
    foreach obstacle $obstacles {
      lassign $obstacle other ox0 oy0 ox1 oy1
      if {$other eq $inst} continue
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      lappend misfits $inst
    }
  }
  foreach inst $misfits {
    set name [$inst getName]
    puts "  [$inst getName]: [[$inst getMaster] getName] does not fit in place, back to [dict get $masters $name]"
    $inst swapMaster [$db findMaster [dict get $masters $name]]
  }
  return $misfits
}

# Cells that the ECO did not add, locked for the repair
# The resizer's buffer removal, and its rebuffering, which takes a net's buffers out
# before it buffers the net again, leave fixed cells alone (canRemoveBuffer), and
# sizing reaches them all the same. On run ci's placed database with 372 buffers put
# on its worst paths, buffer removal took 81 cells where they were placed and none
# where they were locked, and a repair of the default moves resized the same 342 cells
# and added the same 518 buffers either way. So only the ECO's own cells can go. The
# database refuses to move a locked cell (ODB-0359), so where a resize on the routes
# would push a base cell off a macro or out of its row (legalCellPos), that repair
# step stops instead, as it always could in eco/fix.tcl, whose base cells come locked
# from the last route.
proc lock_for_repair {created_names} {
  set places [dict create]
  set ::repair_locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $created_names $name] && ![dict exists $::base_resized $name]} continue
    dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::repair_locked $name
    }
  }
  return $places
}

proc unlock_after_repair {} {
  foreach name $::repair_locked {
    [$::block findInst $name] setPlacementStatus PLACED
  }
  set ::repair_locked {}
}

# Every cell that the ECO did not add stays, in its place (Energy floor revision)
proc check_kept {places title} {
  set missing {}
  set moved {}
  dict for {name place} $places {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $missing] || [llength $moved]} {
    utl::error FLW 976 "$title removed [llength $missing] and moved [llength $moved] cells that the ECO did not\
      add: [lrange [concat $missing $moved] 0 19]"
  }
}

# Legalization with every base cell locked, and the new cells in held
proc lock_base {{held {}}} {
  set ::locked {}
  set new [dict create]
  foreach inst $::created {
    if {![dict exists $held $inst] && ![dict exists $::base_resized [$inst getName]]} {
      dict set new $inst 1
    }
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_base {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
}

# The five largest moves are named, with their seeds, since a long move undoes the
# timing that the seed or the repair gave.
proc legalize {title {held {}}} {
  set seeds [dict create]
  foreach inst $::created {
    dict set seeds $inst [$inst getLocation]
  }
  lock_base $held
  detailed_placement
  unlock_base
  check_placement -verbose
  set moves {}
  dict for {inst seed} $seeds {
    lassign $seed x0 y0
    lassign [$inst getLocation] x y
    lappend moves [list [expr {(abs($x - $x0) + abs($y - $y0)) / double($::units)}] $inst $x0 $y0 $x $y]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  puts [format "ECO cells legalized %s, largest move from the seed %.1f um" $title [lindex $moves 0 0]]
  foreach move [lrange $moves 0 4] {
    lassign $move distance inst x0 y0 x y
    puts [format "  %.1f um: %s %s from (%.1f %.1f) to (%.1f %.1f)" $distance [$inst getName] \
      [[$inst getMaster] getName] [expr {$x0 / double($::units)}] [expr {$y0 / double($::units)}] \
      [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
  }
}

# Access points of a cell whose master changed
# A resized cell keeps the access points of its old master, and the global router
# takes its pins from them. On run c9's ECO the base buffer place13755 went from
# buf_1 to buf_2, whose input and output pins stand the other way round, so both of
# its nets got guides in the wrong gcell, and the detailed router left net14362 open
# at place13755/A with no violation reported. Without access points the router takes
# the pins' shapes, and the reroute step's pin access finds new ones.
proc clear_access_points {inst} {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# Changed and new register ends, and every other end
proc set_ends {pin_names} {
  set ::changed_ends {}
  set ends [dict create]
  foreach name $pin_names {
    lappend ::changed_ends [sta::find_pin $name]
    dict set ends $name 1
  }
  set ::other_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![dict exists $ends [get_full_name $pin]]} {
      lappend ::other_ends $pin
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        lappend ::other_ends [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

# Ends that the ECO's nets reach
# An end is reached where a touched net lies in its fan-in, or behind the clock pin of a
# register on a touched clock leaf, whose launch and capture then move. A register or
# macro reached at any other input ends the walk there. Pads pass it on to their ports.
# Ends are named as the timer names them, without the database's escapes.
proc reached_ends {} {
  set ends [dict create]
  set seen [dict create]
  set queue [dict keys $::touched_nets]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen $net] || [$net isSpecial]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name [string map {\\ {}} [$inst getName]]
      set through 1
      if {[$master getType] eq "CORE" || [$master isBlock]} {
        if {[is_leaf $master]} {
          set through [regexp {^(CLK|[AB]_CLK|GATE_?N?)$} $pin]
          if {$through} {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal]} {
                dict set ends $name/[[$other getMTerm] getName] 1
              }
            }
          } else {
            dict set ends $name/$pin 1
          }
        }
      }
      if {!$through} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $ends
}

# Touched nets whose global routes stray furthest beyond their pins
proc report_detours {title} {
  set detours {}
  foreach net [dict keys $::touched_nets] {
    set guides [$net getGuides]
    if {![llength $guides] || [$net getITermCount] < 2} continue
    set pin_x {}
    set pin_y {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend pin_x $x
      lappend pin_y $y
    }
    set guide_x {}
    set guide_y {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend guide_x [$box xMin] [$box xMax]
      lappend guide_y [$box yMin] [$box yMax]
    }
    set pins [expr {[tcl::mathfunc::max {*}$pin_x] - [tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_y] - [tcl::mathfunc::min {*}$pin_y]}]
    set routes [expr {[tcl::mathfunc::max {*}$guide_x] - [tcl::mathfunc::min {*}$guide_x] + [tcl::mathfunc::max {*}$guide_y] - [tcl::mathfunc::min {*}$guide_y]}]
    lappend detours [list [expr {($routes - $pins) / double($::units)}] [$net getName] [expr {$pins / double($::units)}]]
  }
  set detours [lsort -real -decreasing -index 0 $detours]
  puts "ECO nets straying furthest beyond their pins, $title"
  foreach detour [lrange $detours 0 4] {
    lassign $detour extra name pins
    puts [format "  %s: %.0f um beyond a pin box of %.0f um" $name $extra $pins]
  }
}

# Worst slack at the ends, and the worst setup path into the step's path report
proc report_ends {title} {
  puts "ECO ends $title"
  foreach corner $::corners {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $::changed_ends -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        puts "  $corner $delay: no path"
      } else {
        puts [format "  %s %s worst slack %.3f" $corner $delay [get_property $path slack]]
      }
    }
  }
  set paths [open $::env(ECO_PATHS) a]
  puts $paths "ECO ends $title"
  close $paths
  report_checks -path_delay max -corner slow -to $::changed_ends -fields {slew cap fanout} -digits 3 \
    >> $::env(ECO_PATHS)
}

# Timing repair on the ECO cells and the nets they touch
# The base cells off the touched nets are held, so that repair changes only what the
# ECO brought. Cells on a touched net stay free, since the resizer stops (RSZ-3006)
# where it would buffer a net with a held load, and no net is held for timing repair,
# since it stops (ODB-0373) where it would connect to one. Flip-flops and macros on
# those nets stay held, so that every scan flip-flop keeps its place and size. A repair
# that stops leaves what it did so far, and the slack is judged as it is. Repair cells
# and resized cells join the created list and are legalized like the ECO cells. Cells
# are told by name, since a new cell can take the handle of one that repair removed.
set eco_wire_length 300
if {[info exists ::env(ECO_WIRE_LENGTH)]} {
  set eco_wire_length $::env(ECO_WIRE_LENGTH)
}
proc repair_eco {margin slew args} {
  guard_diodes
  set new [dict create]
  foreach inst $::created {
    dict set new $inst 1
  }
  foreach net [dict keys $::touched_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_leaf [$inst getMaster]]} {
        dict set new $inst 1
      }
    }
  }
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set created_names [dict create]
  foreach inst $::created {
    dict set created_names [$inst getName] 1
  }
  set held_insts {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_held [$inst getName]]} {
      dict unset new $inst
    }
    # Antenna diodes stay free, since a held diode stops the slew repair (RSZ-3006) on
    # every ECO net that it guards. follow_diodes takes them back to their gates' nets.
    if {![dict exists $new $inst] && ![$inst isDoNotTouch] && ![is_diode $inst]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  puts "Held for repair: [llength $held_insts] cells"
  set places [lock_for_repair $created_names]
  puts "Locked for repair: [llength $::repair_locked] of the [dict size $places] cells that the ECO did not add"

  # Setup repair sees the ends that the ECO's nets reach, hold repair only the ECO's.
  # With every other end set false for setup too, run K1's repair grew a chain of 44
  # buffers on a net that the decoder's address shares with the base counters, which
  # then missed setup by 8.7 ns. Seeing every end, the repair spent its iterations on
  # the 1,275 base ends that the global routes' estimate reads below zero (down to
  # -4.29 ns at uplink_data[1] in run K11's third round), which it could not change, and
  # left the changed ends at -0.32 ns.
  set_false_path -hold -to $::other_ends
  set reached [reached_ends]
  set unreached {}
  set hold_unreached {}
  set reached_leaves [dict create]
  foreach end $::other_ends {
    set name [get_full_name $end]
    if {![dict exists $reached $name]} {
      lappend unreached $end
      lappend hold_unreached $end
    } elseif {[string first / $name] < 0} {
      lappend hold_unreached $end
    } else {
      dict set reached_leaves [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
  }
  puts "Ends that the ECO's nets reach: [expr {[llength $::other_ends] - [llength $unreached]}] of [llength $::other_ends] other ends"
  if {[llength $unreached]} {
    set_false_path -setup -to $unreached
  }

  # A resized base cell keeps its new size only where it fits in its place, since
  # legalization would move it otherwise. Giving such cells their old size back alone
  # cost 0.8 to 1.5 ns at the changed ends (runs W4, K2 and K3), so they are held at
  # their old size and the repair runs again, at most three times, to find another fix.
  for {set pass 1} {$pass <= 3} {incr pass} {
    # Slew and capacitance on the ECO's own nets
    # repair_design works on every net, so the nets off the ECO are held for it: only nets
    # that an ECO cell drives stay free, and touched nets whose loads are all free. On run
    # c3's ECO a new net had 35 loads (2.73 ns of slew against a limit of 2.51 ns), and
    # the old cone's removal had taken a repair buffer, so that a NOR3 of the read
    # multiplexer drove 0.15 pF to its patch gate. A net that stops the repair (RSZ-3006
    # at a held load, RSZ-0074 where its global route misses a pin) is held as well and
    # the repair runs again, up to 40 times, since each of the 32 patch nets into the held
    # answer register stops it once. On trial t13 five attempts ran out on those nets, the
    # repair never reached the ECO's long nets, and an o21ai_1 drove 0.18 pF over 420 um
    # into the walk queue's write pointer, with 2.65 ns of slew. It
    # runs on the placement estimate, since it stops with EST-0104 on the global routes
    # while the incremental routing is open. The old cone's removal also takes the base's
    # wire buffers on the long read paths of the register block, and the patch gates that
    # replace them drove up to 0.14 pF over 450 um, so the ECO's nets are buffered beyond
    # 300 um: on run c3's ECO the first round then started at -1.78 ns, against -2.38 ns
    # without it. Buffering beyond 150 um started there too but added 422 buffers against
    # 156, and left 1,010 ECO cells against 698. Its route kept 3,037 of its 3,077
    # violations after five passes in one 200 um square of the north strip.
    if {$slew} {
      set drivers [dict create]
      foreach inst $::created {
        dict set drivers $inst 1
      }
      set held_nets {}
      foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $drivers [$driver getInst]]} continue
        if {[dict exists $::touched_nets $net]} {
          set loads_free 1
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![dict exists $new [$iterm getInst]]} {
              set loads_free 0
              break
            }
          }
          if {$loads_free} continue
        }
        $net setDoNotTouch 1
        lappend held_nets $net
      }
      for {set attempt 1} {$attempt <= 40} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {repair_design -max_wire_length $::eco_wire_length -verbose} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
          break
        }
        puts "ECO repair of slew stopped: $message"
        if {![regexp {insert buffer before loads for net (\S+)} $text -> name]
            && ![regexp {RSZ-0074\].* and net '([^']+)'} $text -> name]} {
          break
        }
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          set net [$::block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          break
        }
        $net setDoNotTouch 1
        lappend held_nets $net
      }
      foreach net $held_nets {
        $net setDoNotTouch 0
      }
    }

    # A margin of none skips timing repair, leaving slew, capacitance and wire length.
    set steps [expr {$margin eq "none" ? {} : {setup hold}}]
    foreach step $steps {
      if {$step eq "setup"} {
        set failed [catch {repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose {*}$args} message]
      } else {
        set failed [catch {repair_timing -hold -hold_margin 0.05 -verbose} message]
      }
      if {$failed} {
        puts "ECO repair of $step stopped: $message"
      }
    }

    # Hold at the other ends that the ECO's nets reach
    # Setup repair speeds up base paths that share a touched net. On run K22 it had
    # sized the base buffer fanout14363 up from buf_2 to buf_8, and the walk table's
    # A_ADDR[1] behind it missed hold by 0.0006 ns in sign-off, out of sight of the hold
    # repair above. These ends get hold repair at 0.03 ns, with their registers and
    # macros free for it, since hold repair only inserts buffers before them. Output
    # ports stay out, since this constraint file times them against an ideal clock.
    if {[llength $steps] && [dict size $reached_leaves]} {
      unset_path_exceptions -hold -to $::other_ends
      if {[llength $hold_unreached]} {
        set_false_path -hold -to $hold_unreached
      }
      set freed {}
      foreach inst $held_insts {
        if {[dict exists $reached_leaves [$inst getName]] || [dict exists $reached_leaves [string map {\\ {}} [$inst getName]]]} {
          $inst setDoNotTouch 0
          lappend freed $inst
        }
      }
      puts "Hold repair at the reached ends, with [llength $freed] of their registers and macros freed"
      if {[catch {repair_timing -hold -hold_margin 0.03 -verbose} message]} {
        puts "ECO repair of hold at the reached ends stopped: $message"
      }
      foreach inst $freed {
        $inst setDoNotTouch 1
      }
      if {[llength $hold_unreached]} {
        unset_path_exceptions -hold -to $hold_unreached
      }
      set_false_path -hold -to $::other_ends
    }

    set chains [remove_chains $masters]
    check_kept $places "Repair pass $pass"
    set misfits [restore_misfits $masters $created_names]
    if {![llength $misfits] && !$chains} {
      break
    }
    foreach inst $misfits {
      dict set ::base_held [$inst getName] 1
      dict unset new $inst
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
      }
    }
    puts "Repair pass $pass: buffer chains removed $chains, resized base cells held at their old size [llength $misfits]"
  }
  unset_path_exceptions -hold -to $::other_ends
  if {[llength $unreached]} {
    unset_path_exceptions -setup -to $unreached
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  unlock_after_repair

  set repair_cells 0
  set resized 0
  set ::swapped 0
  set ::swapped_insts {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
      clear_access_points $inst
      incr ::swapped
      lappend ::swapped_insts $inst
    }
    if {![dict exists $masters $name]} {
      lappend ::created $inst
      incr repair_cells
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    } elseif {[[$inst getMaster] getName] ne [dict get $masters $name] && ![dict exists $created_names $name]} {
      lappend ::created $inst
      dict set ::base_resized $name 1
      incr resized
    }
  }
  puts "Repair cells: $repair_cells, base cells resized: $resized"
  follow_diodes
  legalize "after repair"
  global_connect
}

# ECO cells and ends for the next session
proc write_state {file} {
  set state [open $file w]
  puts $state "# ECO cells and changed ends, written by eco/repair.tcl"
  puts $state [list set created_names [lmap inst $::created {$inst getName}]]
  puts $state [list set changed_end_names [lmap pin $::changed_ends {get_full_name $pin}]]
  puts $state [list set ::base_resized $::base_resized]
  puts $state [list set ::base_held $::base_held]
  puts $state [list set ::diode_guards $::diode_guards]
  close $state
}
