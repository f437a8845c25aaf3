# Asynchronous resets in the write cones of the table macros
#
# When rst_n falls, a register with an asynchronous reset in the fan-in of a table macro's
# write enable, address, data or bit mask can clear between two core_clk edges, and the
# macro then writes a word that no packet asked for, which zero-delay simulation cannot
# show. The chip enable pins are left out, since without a write enable they only start a
# read. A_REN is the inverse of A_WEN in the wrapper and shares its cone.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Macros and pad cells as black boxes
foreach sram $::env(TABLE_WRITE_MACROS) {
  yosys read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
yosys read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Standard cells with their functions
# Cells without a function in the Liberty, the clock gates among them, stay black boxes.
set stdcells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
yosys read_liberty -lib $stdcells
yosys read_liberty -overwrite -ignore_miss_func $stdcells

# Design, flattened
yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top seb_chip \
  {*}$::env(TABLE_WRITE_FILES)
yosys hierarchy -check -top seb_chip
yosys proc
yosys memory_collect
yosys memory_map
yosys flatten
yosys cd seb_chip

# Storage cell types after proc
set async_types {$adff $adffe $aldff $aldffe $dffsr $dffsre $adlatch $dlatchsr}
set sync_types {$dff $dffe $sdff $sdffe $sdffce $dlatch $ff}
set storage_types [lmap type [concat $async_types $sync_types] {string cat t:$type}]
yosys select -set storage {*}$storage_types

# Logic in single bits
# The cones are followed bit by bit, so that a register beside the used bits of a wide
# net or cell stays out of the cone. Storage cells keep their type and name.
yosys techmap @storage %n
yosys opt_clean
yosys splitnets
yosys select -assert-none t:\$mem*
yosys select -set known @storage t:RM_IHPSG13_* t:sg13g2_IOPad*

proc selection {args} {
  set listing [yosys tee -q -s result.string select -list {*}$args]
  set objects {}
  foreach line [split $listing "\n"] {
    if {[regexp {^seb_chip/(\S+)$} $line -> name]} {
      lappend objects $name
    }
  }
  return $objects
}

# read_slang names the cell of a register $driver$ and the signal, memory_map a word of
# an array $memory, the word and a number.
proc register_name {cell} {
  set name [string map {"\$flatten" "" "\\" "" "\$driver\$" ""} $cell]
  regsub {\$memory(.*)\$[0-9]+$} $name {\1} name
  return $name
}

set failures 0
set pins 0
set tied 0
set registers {}

proc count {number noun} {
  if {$number == 1} {
    return "1 $noun"
  }
  return "$number ${noun}s"
}

proc verdict {ok pin detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-16s %s" $pin $detail]
  } else {
    puts [format "FAIL  %-16s %s" $pin $detail]
    incr failures
  }
}

foreach instance {u_cal_e u_cal_t u_walk} {

  # Macro behind the wrapper
  set macros [selection t:RM_IHPSG13_* *.${instance}.* %i]
  if {[llength $macros] != 1} {
    verdict 0 $instance "[llength $macros] table macros found in the instance, 1 expected"
    continue
  }
  set macro [lindex $macros 0]
  set connections [yosys tee -q -s result.string dump $macro]

  foreach pin {A_WEN A_ADDR A_DIN A_BM} {
    set name $instance.$pin
    incr pins

    # Pin connection
    # The walk wrapper ties A_BM to ones. A pin tied to a constant has no cone and meets
    # the rule, so it is listed as tied.
    if {![regexp "\n *connect \\\\$pin (\[^\n\]+)" $connections -> signal]} {
      verdict 0 $name "pin not found or not connected on $macro"
      continue
    }
    if {[regexp {^[0-9]+'[01]+$} $signal]} {
      verdict 1 $name "tied to $signal"
      incr tied
      continue
    }

    # Cone up to the first storage cells
    yosys select -set pin $macro %ci1:+\[$pin\] $macro %d
    yosys select -set cone @pin %cie*
    yosys select -set edge @cone %ci1 @cone %d
    if {[llength [selection @pin]] == 0} {
      verdict 0 $name "no net found at the pin"
      continue
    }

    # Registers by type
    set cone_registers 0
    set cone_async 0
    foreach type [concat $async_types $sync_types] {
      foreach cell [selection @edge t:$type %i] {
        incr cone_registers
        dict set registers $cell $type
        if {$type in $async_types} {
          verdict 0 $name "[register_name $cell]  $type"
          incr cone_async
        }
      }
    }

    # Other cells at the edge
    foreach cell [selection @edge @known %d] {
      verdict 0 $name "$cell  of no known type at the edge of the cone"
    }
    if {$cone_registers == 0} {
      verdict 0 $name "no register in the cone"
    } elseif {$cone_async == 0} {
      verdict 1 $name "[count $cone_registers register], none with an asynchronous reset"
    }
  }
}

# Verdict
set total [dict size $registers]
if {$failures == 0} {
  puts "CHECK PASS ($pins pins, $tied of them tied, $total registers, none with an asynchronous reset)"
} else {
  puts "CHECK FAIL ([count $failures finding] on $pins pins, [count $total register])"
  exit 1
}
