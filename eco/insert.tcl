# Changed registers and their fan-in cones from the ECO netlist into the routed database

source [file join [file dirname [info script]] .. flow eco load.tcl]
set eco_dir [file dirname [info script]]
source [file join $eco_dir repair.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set list_file [open $::env(ECO_CELLS) w]
guard_diodes

# Both synthesized netlists
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_SYNTH)
set base_block [[$base_db getChip] getBlock]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_SYNTH)
set eco_block [[$eco_db getChip] getBlock]

proc is_buffer {master} {
  return [string match sg13g2_buf_* [$master getName]]
}

proc is_tie {master} {
  return [string match sg13g2_tie* [$master getName]]
}

# Cone signatures
# A net's signature names its driver's function and output pin and the signatures of
# the driver's inputs, down to the cones' leaves, which are named by instance and pin.
# Buffers pass their input's signature, and drive strength is left out, so equal
# signatures in the two netlists mean equal logic, and a cone that yosys maps the same
# way in both gets the same signature.
set ::keys [dict create]
set ::net_signatures [dict create]
set ::leaf_names [dict create]
interp recursionlimit {} 20000

proc signature {net} {
  if {$net eq "NULL"} {
    return -1
  }
  if {[dict exists $::net_signatures $net]} {
    return [dict get $::net_signatures $net]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set key "open"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set key "port [$bterm getName]"
      }
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_leaf $master]} {
      set name [$inst getName]
      if {[dict exists $::leaf_names $name]} {
        set name [dict get $::leaf_names $name]
      }
      set key "leaf $name $pin"
    } elseif {[is_buffer $master]} {
      set id [signature [[$inst findITerm A] getNet]]
      dict set ::net_signatures $net $id
      return $id
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm isInputSignal] == 0} continue
        lappend inputs [list [[$iterm getMTerm] getName] [signature [$iterm getNet]]]
      }
      set function [regsub {_[0-9]+$} [$master getName] ""]
      # Inputs of symmetric gates in any order
      if {[regexp {^sg13g2_(n?and|n?or|xn?or)[234]$} $function]} {
        set inputs [lsort -integer [lmap input $inputs {lindex $input 1}]]
      }
      set key "$function $pin $inputs"
    }
  }
  if {![dict exists $::keys $key]} {
    dict set ::keys $key [dict size $::keys]
  }
  set id [dict get $::keys $key]
  dict set ::net_signatures $net $id
  return $id
}

# Cell functions from the slow Liberty, as Tcl expressions on the inputs
set ::functions [dict create]
set file [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
  if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    set function [string map {! ~ * & + |} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
    if {$function eq "1"} {
      set function {$::mask}
    }
    dict set ::functions $cell $pin $function
  }
}
close $file

# Simulated values
# Both netlists are simulated on the same 2,048 random patterns, each cone leaf taking
# the pattern of its name. An input pin whose values differ has changed. One whose values
# agree while its structure differs is taken as unchanged, since ABC maps logic that it
# did not change in other ways from run to run, and is counted below.
proc patterns {count} {
  set ::pattern_words [expr {$count / 32}]
  set ::mask [expr {2 ** $count - 1}]
  set ::net_values [dict create]
  set ::leaf_values [dict create]
}
patterns 2048
expr {srand(1)}

proc leaf_value {name} {
  if {![dict exists $::leaf_values $name]} {
    set hex 0x
    for {set word 0} {$word < $::pattern_words} {incr word} {
      append hex [format %08x [expr {int(rand() * 2 ** 32)}]]
    }
    dict set ::leaf_values $name [expr {$hex & $::mask}]
  }
  return [dict get $::leaf_values $name]
}

proc value {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::net_values $net]} {
    return [dict get $::net_values $net]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set name "open [$net getName]"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set name "port [$bterm getName]"
      }
    }
    set result [leaf_value $name]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_leaf $master]} {
      set name [$inst getName]
      if {[dict exists $::leaf_names $name]} {
        set name [dict get $::leaf_names $name]
      }
      set result [leaf_value "$name $pin"]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![$iterm isInputSignal]} continue
        set in([[$iterm getMTerm] getName]) [value [$iterm getNet]]
      }
      set result [expr {[expr [dict get $::functions [$master getName] $pin]] & $::mask}]
    }
  }
  dict set ::net_values $net $result
  return $result
}

# Input pins of each cone end, by instance name and pin, with their values
proc input_values {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![$iterm isInputSignal]} continue
    dict set pins [[$iterm getMTerm] getName] [value [$iterm getNet]]
  }
  return $pins
}

proc endpoints {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    if {![is_leaf [$inst getMaster]]} continue
    set name [$inst getName]
    if {[dict exists $::leaf_names $name]} {
      set name [dict get $::leaf_names $name]
    }
    dict set result $name [input_values $inst]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      dict set result "port [$bterm getName]" [dict create port [value [$bterm getNet]]]
    }
  }
  return $result
}

set start [clock seconds]
set ::leaf_names [dict create]
set base_endpoints [endpoints $base_block]
set eco_endpoints [endpoints $eco_block]

# Registers under other names
# Yosys names registers that it merges, such as a pointer bit and its Gray code bit, and
# unnamed ones by a number, differently in each run. A register of the ECO netlist whose
# name the base lacks is paired with a missing base register, numbered ones in the order
# of their numbers and named ones by scope, bit and cell, and the pairs are simulated
# together under the base's names. A pair whose inputs then differ is dropped, and the
# rest are simulated again until all agree.
proc missing_names {from in} {
  set names {}
  foreach name [dict keys $from] {
    if {![dict exists $in $name] && ![string match "port *" $name]} {
      lappend names $name
    }
  }
  return $names
}

proc pairing_key {name} {
  if {[regexp {^_[0-9]+_$} $name]} {
    return numbered
  }
  regexp {^(.*)\.[^.]*?((\\\[[0-9]+\\\])?\$.*)?$} $name -> scope bit
  return "$scope $bit"
}

set missing [missing_names $base_endpoints $eco_endpoints]
set extra [missing_names $eco_endpoints $base_endpoints]
set ::aliases [dict create]
set groups [dict create]
foreach name [lsort -dictionary $missing] {
  dict lappend groups [pairing_key $name] $name
}
foreach name [lsort -dictionary $extra] {
  set key [pairing_key $name]
  if {[dict exists $groups $key] && [llength [dict get $groups $key]]} {
    set base_names [dict get $groups $key]
    dict set ::aliases $name [lindex $base_names 0]
    dict set groups $key [lrange $base_names 1 end]
  }
}

while {[dict size $::aliases]} {
  set ::net_values [dict create]
  set ::leaf_names [dict create]
  set base_endpoints [endpoints $base_block]
  set ::leaf_names $::aliases
  set eco_endpoints [endpoints $eco_block]
  set dropped 0
  dict for {eco_name base_name} $::aliases {
    if {[dict get $eco_endpoints $base_name] ne [dict get $base_endpoints $base_name]} {
      dict unset ::aliases $eco_name
      incr dropped
    }
  }
  if {!$dropped} break
}
dict for {eco_name base_name} $::aliases {
  puts "ECO register $eco_name is $base_name of the base"
}
puts "ECO netlist simulated against the base's in [expr {[clock seconds] - $start}] s"

# Nets of the base netlist by signature, each at the cell that makes it
set ::leaf_names [dict create]
set base_nets [dict create]
foreach net [$base_block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} continue
  set id [signature $net]
  if {![dict exists $base_nets $id]} {
    dict set base_nets $id $net
  }
}
set ::leaf_names $::aliases

# Changed and new ends
# A changed end has an input pin whose signature differs from the base's. The clock pin
# is left to the clock step below, and scan pins of the base are not in either netlist.
set changed_pins {}
set new_registers {}
set simulated_only 0
set eco_names [dict create]
dict for {eco_name base_name} $::aliases {
  dict set eco_names $base_name $eco_name
}
proc eco_inst_name {name} {
  if {[dict exists $::eco_names $name]} {
    return [dict get $::eco_names $name]
  }
  return $name
}
dict for {name pins} $eco_endpoints {
  if {![dict exists $base_endpoints $name]} {
    if {[string match "port *" $name]} {
      utl::error FLW 960 "Output $name is not in the base netlist."
    }
    lappend new_registers $name
    continue
  }
  set base_pins [dict get $base_endpoints $name]
  dict for {pin id} $pins {
    if {$pin eq "CLK"} {
      if {$id != [dict get $base_pins $pin]} {
        utl::error FLW 961 "Clock of $name differs from the base's."
      }
      continue
    }
    if {![dict exists $base_pins $pin] || $id != [dict get $base_pins $pin]} {
      lappend changed_pins [list $name $pin]
    } elseif {![string match "port *" $name]
              && [signature [[[$eco_block findInst [eco_inst_name $name]] findITerm $pin] getNet]]
              != [signature [[[$base_block findInst $name] findITerm $pin] getNet]]} {
      incr simulated_only
    }
  }
}
set gone_registers {}
dict for {name pins} $base_endpoints {
  if {![dict exists $eco_endpoints $name]} {
    lappend gone_registers $name
  }
}
puts "ECO netlist: [llength $new_registers] new cone ends, [llength $changed_pins] changed input pins,\
  [llength $gone_registers] ends of the base missing, $simulated_only input pins of other structure\
  equal in simulation"
foreach name $gone_registers {
  puts "  missing from the ECO netlist, kept: $name"
}
foreach entry $changed_pins {
  puts "  changed: [join $entry /]"
}
foreach name $new_registers {
  puts "  new: $name"
}

# Listed registers
# The RTL patch's author lists the registers that the revision adds or whose input logic
# it changes, by patterns on their names without escapes. Each listed existing register
# is rebuilt from the ECO netlist even where simulation found no difference, a listed
# pattern that matches nothing stops the ECO, and a changed or new register that the
# list lacks is named in the log.
set listed [dict create]
set file [open $::env(ECO_REGISTERS)]
foreach pattern [split [read $file] "\n"] {
  set pattern [string trim $pattern]
  if {$pattern ne "" && [string index $pattern 0] ne "#"} {
    dict set listed $pattern 0
  }
}
close $file

proc listed_pattern {name} {
  set plain [string map {\\ ""} $name]
  dict for {pattern count} $::listed {
    if {[string match $pattern $plain]} {
      dict incr ::listed $pattern
      return 1
    }
  }
  return 0
}

set changed_names [lsort -unique [lmap entry $changed_pins {lindex $entry 0}]]
foreach name [dict keys $base_endpoints] {
  if {[string match "port *" $name]} continue
  set found [listed_pattern $name]
  if {$found && $name ni $changed_names} {
    puts "  listed, equal in simulation, rebuilt: $name"
    set eco_inst [$eco_block findInst [eco_inst_name $name]]
    foreach iterm [$eco_inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || ![$iterm isInputSignal] || $pin eq "CLK"} continue
      if {[signature [$iterm getNet]] != [signature [[[$base_block findInst $name] findITerm $pin] getNet]]} {
        lappend changed_pins [list $name $pin]
      }
    }
  } elseif {!$found && $name in $changed_names} {
    puts "  changed, not listed: $name"
  }
}
foreach name $new_registers {
  if {![listed_pattern $name]} {
    puts "  new, not listed: $name"
  }
}
dict for {pattern count} $listed {
  if {$count == 0} {
    utl::error FLW 962 "Listed register pattern $pattern matches no register."
  }
  puts "Listed $pattern: $count registers"
}

# Base net of an ECO net
# A net of the ECO netlist with a signature of the base netlist is taken from the routed
# database, at the same cell and pin. The result is empty where the routed database has
# no such cell.
proc base_net {eco_net} {
  set id [signature $eco_net]
  if {![dict exists $::base_nets $id]} {
    return ""
  }
  return [routed_base_net [dict get $::base_nets $id]]
}

# Net of the routed database for a net of the base netlist
# The floorplan removes the buffers of synthesis, so a buffered net is taken at its
# source. The driver must keep its function: the resizer changes only the drive strength.
proc routed_base_net {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      set routed [$::block findBTerm [$bterm getName]]
      if {$routed ne "NULL" && [$routed getNet] ne "NULL"} {
        return [$routed getNet]
      }
    }
    return ""
  }
  set inst [$::block findInst [[$driver getInst] getName]]
  if {$inst eq "NULL"} {
    return ""
  }
  set function [regsub {_[0-9]+$} [[[$driver getInst] getMaster] getName] ""]
  if {![regexp "^${function}(_\\d+)?\$" [[$inst getMaster] getName]]
      && !([is_leaf [$inst getMaster]] && [is_leaf [[$driver getInst] getMaster]])} {
    return ""
  }
  set iterm [$inst findITerm [[$driver getMTerm] getName]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# Cells of the ECO netlist in the routed database
# New registers keep their names. Other new cells take eco_ and their name in the ECO
# netlist. Each input comes from the base where the base has the same logic, else from
# a new cell, so logic that the base already has is not built twice.
set ::created {}
set ::copies [dict create]
set ::base_loads {}
set ::touched_nets [dict create]

proc eco_name {name} {
  return eco_[string trim $name _]
}

proc copy_inst {eco_inst} {
  if {[dict exists $::copies $eco_inst]} {
    return [dict get $::copies $eco_inst]
  }
  set master [[ord::get_db] findMaster [[$eco_inst getMaster] getName]]
  if {[is_leaf $master]} {
    set name [$eco_inst getName]
  } else {
    set name [eco_name [$eco_inst getName]]
  }
  set inst [odb::dbInst_create $::block $master $name]
  dict set ::copies $eco_inst $inst
  lappend ::created $inst
  foreach iterm [$eco_inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set net [odb::dbNet_create $::block [eco_name [[$iterm getNet] getName]]]
    [$inst findITerm [[$iterm getMTerm] getName]] connect $net
    touch $net
  }
  foreach iterm [$eco_inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[is_leaf $master] && $pin eq "CLK"} continue
    connect_input [$inst findITerm $pin] [$iterm getNet]
  }
  return $inst
}

proc routed_net {eco_net} {
  set net [base_net $eco_net]
  if {$net ne ""} {
    return [list base $net]
  }
  set driver [$eco_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 963 "ECO net [$eco_net getName] has no driver and no base net."
  }
  set eco_inst [$driver getInst]
  if {[is_buffer [$eco_inst getMaster]]} {
    return [routed_net [[$eco_inst findITerm A] getNet]]
  }
  if {[is_leaf [$eco_inst getMaster]] && [$::block findInst [$eco_inst getName]] ne "NULL"
      && ![dict exists $::copies $eco_inst]} {
    utl::error FLW 964 "Output of [$eco_inst getName] has no base net."
  }
  set inst [copy_inst $eco_inst]
  return [list new [[$inst findITerm [[$driver getMTerm] getName]] getNet]]
}

# Constants get a tie cell of their own beside the pin, as the base's tie repair gives.
proc connect_input {iterm eco_net} {
  lassign [routed_net $eco_net] kind net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_tie [[$driver getInst] getMaster]]} {
    set tie_master [[$driver getInst] getMaster]
    set tie [odb::dbInst_create $::block $tie_master eco_tie_[llength $::created]]
    lappend ::created $tie
    set net [odb::dbNet_create $::block [$tie getName]_out]
    foreach tie_iterm [$tie getITerms] {
      if {[$tie_iterm getIoType] eq "OUTPUT"} {
        $tie_iterm connect $net
      }
    }
    set kind new
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  if {$kind eq "base"} {
    lappend ::base_loads $iterm
  }
}

# Wide simulation of the changed cones
# On 2,048 random patterns a register read at one address comes about twice, and on run
# e18 five bits of answer_value came out equal in the simulation above. The cones of the
# changed pins are simulated again on 65,536 patterns, where such a read comes about
# fifty times, and the patches below are judged on these values.
set start [clock seconds]
patterns 65536
expr {srand(2)}
set ::leaf_names [dict create]
foreach entry $changed_pins {
  lassign $entry name pin
  value [[[$base_block findInst $name] findITerm $pin] getNet]
}
set ::leaf_names $::aliases
foreach entry $changed_pins {
  lassign $entry name pin
  value [[[$eco_block findInst [eco_inst_name $name]] findITerm $pin] getNet]
}
set ::leaf_names [dict create]
puts "Changed cones simulated on 65,536 patterns in [expr {[clock seconds] - $start}] s"

# Patches of changed pins
# Yosys maps a changed read multiplexer with its terms grouped anew, so few of its nets
# have a match in the base and a rebuild takes the whole multiplexer. A changed pin is
# patched instead where one gate can join a net of its base cone, within three levels,
# with a net of the ECO cone that depends on the new registers: the gate goes between
# that base net and the pin, the base cells on that path are copied, and the ECO net is
# built from the ECO netlist. Each patch is judged on the wide simulation, and the
# routed database is simulated against the ECO netlist after all edits.
set ::new_leaves [dict create]
foreach name $new_registers {
  dict set ::new_leaves $name 1
}
set ::new_dependent [dict create]
set ::patch_gates {
  {sg13g2_and2_1 A B {$vb & $vt}}
  {sg13g2_nor2b_1 B_N A {$vb & ~$vt}}
  {sg13g2_or2_1 A B {$vb | $vt}}
  {sg13g2_nand2b_1 A_N B {$vb | ~$vt}}
}
set ::pair_gates {
  {sg13g2_and3_1 A {B C} {$vb & $vt & $vu}}
  {sg13g2_or3_1 A {B C} {$vb | $vt | $vu}}
}

proc source_net {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc new_dependent {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::new_dependent $net]} {
    return [dict get $::new_dependent $net]
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_leaf [$inst getMaster]]} {
      set result [dict exists $::new_leaves [$inst getName]]
    } else {
      foreach iterm [signal_inputs $inst] {
        if {[new_dependent [$iterm getNet]]} {
          set result 1
        }
      }
    }
  }
  dict set ::new_dependent $net $result
  return $result
}

# Cells that building an ECO net takes
proc cone_cells {net} {
  if {$net eq "NULL" || [dict exists $::cost_seen $net]} return
  dict set ::cost_seen $net 1
  set net [source_net $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {[is_leaf [$inst getMaster]] || [dict exists $::copies $inst] || [base_net $net] ne ""} return
  dict set ::cost_cells $inst 1
  foreach iterm [signal_inputs $inst] {
    cone_cells [$iterm getNet]
  }
}

proc build_cost {net} {
  set ::cost_seen [dict create]
  set ::cost_cells [dict create]
  cone_cells $net
  return [dict size $::cost_cells]
}

proc collect_divisors {net} {
  set net [source_net $net]
  if {[dict exists $::divisor_nets $net] || ![new_dependent $net]} return
  dict set ::divisor_nets $net 1
  set inst [[$net getFirstOutput] getInst]
  if {[is_leaf [$inst getMaster]]} return
  foreach iterm [signal_inputs $inst] {
    collect_divisors [$iterm getNet]
  }
}

# Base nets within the given depth of a pin, nearest first
proc base_cone {net depth} {
  set net [source_net $net]
  set ::cone_set [dict create $net 0]
  set front [list $net]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [is_leaf [[$driver getInst] getMaster]]} continue
      foreach iterm [signal_inputs [$driver getInst]] {
        set input [source_net [$iterm getNet]]
        if {![dict exists $::cone_set $input]} {
          dict set ::cone_set $input $level
          lappend next $input
        }
      }
    }
    set front $next
  }
  return [dict keys $::cone_set]
}

proc reaches {net} {
  if {[dict exists $::reach $net]} {
    return [dict get $::reach $net]
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$net eq $::patch_b} {
    set result 1
  } elseif {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
    set result [reaches [[[$driver getInst] findITerm A] getNet]]
  } elseif {$driver ne "NULL" && [dict exists $::cone_set $net] && ![is_leaf [[$driver getInst] getMaster]]} {
    foreach iterm [signal_inputs [$driver getInst]] {
      if {[reaches [$iterm getNet]]} {
        set result 1
      }
    }
  }
  dict set ::reach $net $result
  return $result
}

proc patched_value {net} {
  if {[dict exists $::patched $net]} {
    return [dict get $::patched $net]
  }
  if {![reaches $net]} {
    return [value $net]
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if {[is_buffer [$inst getMaster]]} {
    set result [patched_value [[$inst findITerm A] getNet]]
  } else {
    foreach iterm [signal_inputs $inst] {
      set in([[$iterm getMTerm] getName]) [patched_value [$iterm getNet]]
    }
    set function [dict get $::functions [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    set result [expr {[expr $function] & $::mask}]
  }
  dict set ::patched $net $result
  return $result
}

proc is_tie_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [is_tie [[$driver getInst] getMaster]]}]
}

# Base cells between the base net and the pin, and whether the routed database has
# every net that their copies read
proc patch_path {} {
  set cells 0
  foreach net [dict keys $::cone_set] {
    if {$net eq $::patch_b || ![reaches $net]} continue
    incr cells
    foreach iterm [signal_inputs [[$net getFirstOutput] getInst]] {
      set input [source_net [$iterm getNet]]
      if {![reaches $input] && ![is_tie_net $input] && [routed_base_net $input] eq ""} {
        return -1
      }
    }
  }
  return $cells
}

proc find_patch {base_pin_net eco_pin_net} {
  set target [value $eco_pin_net]
  set rebuild [build_cost $eco_pin_net]
  set ::divisor_nets [dict create]
  collect_divisors $eco_pin_net
  set divisors {}
  foreach net [dict keys $::divisor_nets] {
    if {$net eq [source_net $eco_pin_net]} continue
    set cost [build_cost $net]
    if {$cost < $rebuild} {
      lappend divisors [list $net $cost]
    }
  }
  set divisors [lrange [lsort -integer -index 1 $divisors] 0 23]

  # Fewest copied base cells first, then fewest cells
  # Each copy on a patch path takes its nets out of the base's routes. On run c3's ECO
  # the copies of the read multiplexer's last gates were routed again in its crowded
  # corner, so a patch nearer the pin wins even where it builds more new cells.
  set best ""
  set best_path 0
  set best_cost $rebuild
  foreach b [base_cone $base_pin_net 3] {
    if {[is_tie_net $b] || [routed_base_net $b] eq ""} continue
    set ::patch_b $b
    set ::reach [dict create]
    set path [patch_path]
    if {$path < 0 || ($best ne "" && $path > $best_path)} continue
    set limit [expr {$best ne "" && $path == $best_path ? $best_cost : $rebuild}]
    set vb [value $b]
    foreach divisor $divisors {
      lassign $divisor t cost
      if {$path + $cost + 1 >= $limit} continue
      set vt [value $t]
      foreach gate $::patch_gates {
        set ::patched [dict create $b [expr "([lindex $gate 3]) & \$::mask"]]
        if {[patched_value $base_pin_net] == $target} {
          set best [list $b [list $t] $gate]
          set best_path $path
          set best_cost [expr {$path + $cost + 1}]
          set limit $best_cost
          break
        }
      }
    }
    if {$best ne "" && $best_path == $path} continue

    # Two ECO nets, where the revision adds two terms that synthesis put in two groups
    set near [lrange $divisors 0 11]
    foreach first $near {
      lassign $first t cost
      set vt [value $t]
      foreach second $near {
        lassign $second u second_cost
        if {$u <= $t || $path + $cost + $second_cost + 1 >= $limit} continue
        set vu [value $u]
        foreach gate $::pair_gates {
          set ::patched [dict create $b [expr "([lindex $gate 3]) & \$::mask"]]
          if {[patched_value $base_pin_net] == $target} {
            set best [list $b [list $t $u] $gate]
            set best_path $path
            set best_cost [expr {$path + $cost + $second_cost + 1}]
            set limit $best_cost
            break
          }
        }
      }
    }
  }
  return [list $best $best_cost $rebuild]
}

proc connect_routed {iterm kind net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  if {$kind eq "base"} {
    lappend ::base_loads $iterm
  }
}

# The net takes the cell's name and _out, since Verilog keeps nets and cells in one name
# space: iverilog stopped on the netlist of run K1's ECO, where both were eco_patch_1.
proc new_output {inst pin} {
  set net [odb::dbNet_create $::block [$inst getName]_out]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

# Routed net of a base net outside the patch path; constants get a tie cell of their own
proc patch_boundary {net} {
  set net [source_net $net]
  if {[is_tie_net $net]} {
    set master [[ord::get_db] findMaster [[[[$net getFirstOutput] getInst] getMaster] getName]]
    set tie [odb::dbInst_create $::block $master eco_tie_[llength $::created]]
    lappend ::created $tie
    foreach iterm [$tie getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return [list new [new_output $tie [[$iterm getMTerm] getName]]]
      }
    }
  }
  return [list base [routed_base_net $net]]
}

proc patch_gate {} {
  if {[dict exists $::patch_copies $::patch_key]} {
    return [list new [dict get $::patch_copies $::patch_key]]
  }
  lassign $::patch_key b divisors gate
  lassign $gate master_name b_pin divisor_pins
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] eco_patch_[incr ::patch_count]]
  lappend ::created $inst
  dict set ::patch_gate_cells $inst 1
  set output [new_output $inst [expr {[string match sg13g2_n* $master_name] ? "Y" : "X"}]]
  dict set ::patch_copies $::patch_key $output
  lassign [patch_boundary $b] kind b_net
  connect_routed [$inst findITerm $b_pin] $kind $b_net

  # Seat beside the base net's driver
  # The base cell that drove the joined net is a small gate of the read multiplexer.
  # A patch gate between the drivers of its inputs stood far from it, since the floor
  # term comes from the reserved region, and on run K5 a NAND4 drove 73 fF to the gate
  # with 1.32 ns of slew. Beside the driver, the long nets are the ECO's own, which the
  # repair buffers.
  set b_driver [$b_net getFirstOutput]
  if {$kind eq "base" && $b_driver ne "NULL"} {
    dict set ::copy_seats $inst [[$b_driver getInst] getLocation]
  }
  foreach t $divisors t_pin $divisor_pins {
    connect_routed [$inst findITerm $t_pin] {*}[routed_net $t]
  }
  return [list new $output]
}

proc patch_net {net} {
  set net [source_net $net]
  if {$net eq $::patch_b} {
    return [patch_gate]
  }
  if {![reaches $net]} {
    return [patch_boundary $net]
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set key "$::patch_key $inst"
  if {[dict exists $::patch_copies $key]} {
    return [list new [dict get $::patch_copies $key]]
  }
  set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
  set routed [$::block findInst [$inst getName]]
  if {$routed ne "NULL" && [routed_base_net $net] ne ""} {
    set master [$routed getMaster]
  }
  set copy [odb::dbInst_create $::block $master eco_patch_[incr ::patch_count]]
  lappend ::created $copy
  if {$routed ne "NULL"} {
    dict set ::copy_seats $copy [$routed getLocation]
  }
  set output [new_output $copy [[$driver getMTerm] getName]]
  dict set ::patch_copies $key $output
  foreach iterm [signal_inputs $inst] {
    connect_routed [$copy findITerm [[$iterm getMTerm] getName]] {*}[patch_net [$iterm getNet]]
  }
  return [list new $output]
}

# New registers first, then the changed pins of existing ends
set old_nets {}
foreach name $new_registers {
  copy_inst [$eco_block findInst $name]
}
set ::patch_copies [dict create]
set ::copy_seats [dict create]
set ::patch_gate_cells [dict create]
set ::patch_count 0
set patched_pins 0
set start [clock seconds]
foreach entry $changed_pins {
  lassign $entry name pin
  if {[string match "port *" $name]} {
    utl::error FLW 965 "Changed output [lindex $name 1] is not supported."
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set base_pin_net [[[$base_block findInst $name] findITerm $pin] getNet]
  set eco_pin_net [[[$eco_block findInst [eco_inst_name $name]] findITerm $pin] getNet]
  lappend old_nets [$iterm getNet]
  set before [llength $::created]
  lassign [find_patch $base_pin_net $eco_pin_net] patch cost rebuild
  if {$patch eq ""} {
    connect_input $iterm $eco_pin_net
    puts "  rebuilt: $name/$pin, [expr {[llength $::created] - $before}] cells"
    continue
  }
  lassign $patch b divisors gate
  set ::patch_key $patch
  set ::patch_b $b
  base_cone $base_pin_net 3
  set ::reach [dict create]
  connect_routed $iterm {*}[patch_net $base_pin_net]
  incr patched_pins
  puts "  patched: $name/$pin, [$b getName] joined with [lmap t $divisors {$t getName}] by [lindex $gate 0],\
    [expr {[llength $::created] - $before}] cells, a rebuild $rebuild"
}
puts "ECO pins patched: $patched_pins of [llength $changed_pins] in [expr {[clock seconds] - $start}] s"
puts "ECO cells created: [llength $::created]"

# Old cones
# Cells of the old input cones that now feed nothing go, with their antenna diodes.
set removed 0
set destroyed [dict create]
set front $old_nets
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $destroyed $net]} continue
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_leaf [[$driver getInst] getMaster]]} continue
    foreach diode $diodes {
      puts $list_file "removed [$diode getName] [[$diode getMaster] getName] antenna diode of a removed net"
      dict unset ::diode_guards [$diode getName]
      odb::dbInst_destroy $diode
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
          lappend next $input
          touch $input
        }
      }
      puts $list_file "removed [$inst getName] [[$inst getMaster] getName] old input cone of a changed register"
      odb::dbInst_destroy $inst
      incr removed
    }
    dict unset ::touched_nets $net
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
  set front [lsort -unique $next]
}
foreach net [dict keys $::touched_nets] {
  if {[dict exists $destroyed $net]} {
    dict unset ::touched_nets $net
  }
}
puts "Old cone cells removed: $removed"

# Antenna diode names without gaps
# The global router names a new diode ANTENNA_ and one more than the number of diodes
# in the block. Where a removed diode leaves a gap that name is taken, the diode is not
# created, and repair_antennas crashes in setDiodeLoc (signal 11 on run e18's ECO, and
# on run s1e's database with only ANTENNA_1 removed). The highest-numbered diodes take
# the names of the removed ones; eco/cells.tcl reads the renames from the cell list.
set diode_numbers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_antenna* [[$inst getMaster] getName]]
      && [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    lappend diode_numbers [list $number $inst]
  }
}
set diode_numbers [lsort -integer -decreasing -index 0 $diode_numbers]
set count [llength $diode_numbers]
set taken [dict create]
foreach entry $diode_numbers {
  dict set taken [lindex $entry 0] 1
}
set renamed 0
foreach entry $diode_numbers {
  lassign $entry number inst
  if {$number <= $count} break
  for {set free 1} {[dict exists $taken $free]} {incr free} {}
  dict set taken $free 1
  puts $list_file "renamed ANTENNA_$free [[$inst getMaster] getName] from [$inst getName]"
  if {[dict exists $::diode_guards [$inst getName]]} {
    dict set ::diode_guards ANTENNA_$free [dict get $::diode_guards [$inst getName]]
    dict unset ::diode_guards [$inst getName]
  }
  $inst rename ANTENNA_$free
  incr renamed
}
puts "Antenna diodes renamed into gaps: $renamed"
follow_diodes

# Changed and new ends of the routed database against the ECO netlist
# Both are simulated on the wide patterns, the routed database with its own cells:
# repair buffers, resized and copied cells and the patches.
set start [clock seconds]
set checked {}
foreach entry $changed_pins {
  lappend checked $entry
}
foreach name $new_registers {
  lappend checked [list $name D]
}
set mismatches 0
foreach entry $checked {
  lassign $entry name pin
  set ::leaf_names $::aliases
  set eco_value [value [[[$eco_block findInst [eco_inst_name $name]] findITerm $pin] getNet]]
  set ::leaf_names [dict create]
  if {[value [[[$block findInst $name] findITerm $pin] getNet]] != $eco_value} {
    puts "  differs from the ECO netlist: $name/$pin"
    incr mismatches
  }
}
if {$mismatches} {
  utl::error FLW 967 "$mismatches changed or new ends of the routed database differ from the ECO netlist."
}
puts "ECO ends of the routed database equal to the ECO netlist on 65,536 patterns:\
  [llength $checked] of [llength $checked], in [expr {[clock seconds] - $start}] s"

# Seed positions
# Each new cell starts at the mean position of the cells it connects to, placed ones
# fixed, in repeated passes, which draws each cone between its leaves and its register.
# An output net of more than 10 pins is left out, so that a wide net does not pull its
# driver to the middle of its loads. A copy of a base cell on a patch path stands
# where that cell stood, since the old cone's removal frees its place, and a patch gate
# stands beside the driver of the base net that it joins (see patch_gate). On the ECO
# of run c2a a patch gate drawn toward its load left a NAND4 of the read multiplexer
# driving 0.058 pF, for 0.9 ns.
set positions [dict create]
set core [$block getCoreArea]
foreach inst $::created {
  dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
dict for {inst seat} $::copy_seats {
  dict set positions $inst $seat
}

# Cells of the reserved region and of the compare
# The new registers in the input logic of the ends that ECO_REGION_ENDS names, the floor
# register, go into the region under the partial blockage (specification, Placement and
# clock), their seeds 5 um inside its edges. The gates between them and the ends, the
# compare, stand beside the ends, their seeds within 20 um of the ends' box. On the ECO
# of run c2a the queue's pointer and count and the clusterer's close outputs that the
# compare reads lie 650 um south of the region, and a compare seeded in the region
# spread 250 um across it: its path ran 650 um there and back, and missed setup by
# 0.46 ns on the global routes. The patch gates and the new cells that read the ends'
# own outputs keep seeds of their own beside the registers they change: on run h1 the
# rebuilt write pointer's last gate stood in the region and drove the register 600 um
# away, and the resizer does not buffer a net with a held load.
set region {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    set box [$blockage getBBox]
    set margin [expr {5 * $units}]
    set region [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
}
set region_cells [dict create]
set compare_cells [dict create]
if {[llength $region] && [info exists ::env(ECO_REGION_ENDS)]} {
  set created_set [dict create]
  foreach inst $::created {
    dict set created_set $inst 1
  }
  set front {}
  set end_outputs {}
  set end_boxes {}
  foreach entry $changed_pins {
    lassign $entry name pin
    foreach pattern $::env(ECO_REGION_ENDS) {
      if {[string match $pattern [string map {\\ ""} $name]]} {
        set end [$block findInst $name]
        lappend front [[$end findITerm $pin] getNet]
        lappend end_boxes [$end getBBox]
        foreach iterm [$end getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend end_outputs [$iterm getNet]
          }
        }
      }
    }
  }

  # New cells that read the ends' outputs
  set beside [dict create]
  while {[llength $end_outputs]} {
    set next {}
    foreach net $end_outputs {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![dict exists $created_set $inst]
            || [dict exists $beside $inst] || [is_leaf [$inst getMaster]]} continue
        dict set beside $inst 1
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set end_outputs $next
  }
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $created_set [$driver getInst]]} continue
      set inst [$driver getInst]
      set own_seed [expr {[string match eco_patch_* [$inst getName]] || [dict exists $beside $inst]}]
      if {!$own_seed && [is_leaf [$inst getMaster]]} {
        dict set region_cells $inst 1
      } elseif {!$own_seed} {
        dict set compare_cells $inst 1
      }
      if {[is_leaf [$inst getMaster]]} continue
      foreach iterm [signal_inputs $inst] {
        lappend next [$iterm getNet]
      }
    }
    set front $next
  }

  # Registers of the register block
  # The drop counter and the other new registers that ECO_REGION_REGISTERS names join
  # the floor register in the region, which the base leaves empty. On run c3's ECO they
  # were seeded beside the read multiplexer, legalized up to 226 um away for want of
  # room, and their buffered read paths crowded the multiplexer's corner, where the
  # detailed router kept 3,037 violations in one 200 um square.
  if {[info exists ::env(ECO_REGION_REGISTERS)]} {
    foreach name $new_registers {
      foreach pattern $::env(ECO_REGION_REGISTERS) {
        if {[string match $pattern [string map {\\ ""} $name]]} {
          dict set region_cells [$block findInst $name] 1
        }
      }
    }
  }
  lassign $region x0 y0 x1 y1
  foreach inst [dict keys $region_cells] {
    dict set positions $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }

  # Box of the ends, 20 um wider on each side
  if {[llength $end_boxes]} {
    set reach [expr {20 * $units}]
    set end_box [list [expr {[tcl::mathfunc::min {*}[lmap box $end_boxes {$box xMin}]] - $reach}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $end_boxes {$box yMin}]] - $reach}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $end_boxes {$box xMax}]] + $reach}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $end_boxes {$box yMax}]] + $reach}]]
    lassign $end_box x0 y0 x1 y1
    foreach inst [dict keys $compare_cells] {
      dict set positions $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  puts "ECO cells seeded in the reserved region: [dict size $region_cells], beside the region's ends:\
    [dict size $compare_cells]"
}

# Seeds in 40 passes
# A cell is drawn by the drivers of its inputs and the loads of its outputs, not by the
# other loads of its input nets. On the ECO of run c2a the floor register's read gate,
# drawn by the compare's loads on the same net, stood 370 um south of the gate of the
# read multiplexer that it feeds, and the path to answer_value ran there and back. The
# cells in fixed keep their positions.
proc seed {fixed} {
  upvar #0 positions positions region_cells region_cells compare_cells compare_cells
  for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $::created {
      if {[dict exists $fixed $inst]} continue
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        if {$output && [dict exists $::patch_gate_cells $inst]} continue
        set others {}
        foreach other [$net getITerms] {
          if {$output || [$other getIoType] eq "OUTPUT"} {
            lappend others $other
          }
        }
        if {$output && [llength $others] > 10} continue
        foreach other $others {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $positions $neighbour]} {
            lassign [dict get $positions $neighbour] nx ny
          } else {
            lassign [$neighbour getLocation] nx ny
          }
          set x [expr {$x + $nx}]
          set y [expr {$y + $ny}]
          incr count
        }
      }
      if {$count} {
        set x [expr {int($x / $count)}]
        set y [expr {int($y / $count)}]
        if {[dict exists $region_cells $inst]} {
          lassign $::region x0 y0 x1 y1
          set x [expr {min(max($x, $x0), $x1)}]
          set y [expr {min(max($y, $y0), $y1)}]
        } elseif {[dict exists $compare_cells $inst]} {
          lassign $::end_box x0 y0 x1 y1
          set x [expr {min(max($x, $x0), $x1)}]
          set y [expr {min(max($y, $y0), $y1)}]
        }
        dict set positions $inst [list $x $y]
      }
    }
  }
  dict for {inst position} $positions {
    if {[dict exists $fixed $inst]} continue
    $inst setLocation {*}$position
    $inst setPlacementStatus PLACED
  }
}
seed $::copy_seats
dict for {inst seat} $::copy_seats {
  $inst setLocation {*}$seat
  $inst setPlacementStatus PLACED
}

# Buffered base nets
# A base net that repair or the reset tree has buffered is taken downstream of the
# buffer whose driver lies nearest to the new load.
proc buffer_tree {net} {
  set nets [list $net]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![is_buffer [$inst getMaster]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
          lappend next $output
        }
      }
    }
    set front $next
  }
  return $nets
}

# Loads on base nets, within the fanout limit
# Each new load goes below the base buffer whose driver lies nearest, among the nets of
# the buffer tree that have room under Liberty's fanout limit of 8. The loads for which
# no net of the tree has room share an ECO buffer on the tree net with the most room,
# and the repair below splits that buffer's net further. On run K1 every new flip-flop's
# reset went below the reset tree's buffer nearest to the region, which then drove 41
# pins.
set max_fanout 8
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set moved_loads 0
set shared_loads [dict create]
foreach iterm $::base_loads {
  set root [$iterm getNet]
  if {[$root getSigType] eq "CLOCK"} continue
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance -1
  foreach net [buffer_tree $root] {
    set limit [expr {$net eq $root ? $max_fanout + 1 : $max_fanout}]
    if {[load_count $net] >= $limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set distance [expr {2 ** 40}]
    } else {
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    dict lappend shared_loads $root $iterm
  } elseif {$best ne $root} {
    $iterm disconnect
    $iterm connect $best
    touch $best
    incr moved_loads
  }
}
puts "Loads moved below base buffers: $moved_loads"

# ECO buffers for the loads without room
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {root loads} $shared_loads {
  foreach iterm $loads {
    $iterm disconnect
  }
  set source ""
  foreach net [buffer_tree $root] {
    if {$source eq "" || [load_count $net] < [load_count $source]} {
      set source $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_fanout_[llength $::created]]
  lappend ::created $buffer
  [$buffer findITerm A] connect $source
  touch $source
  set output [odb::dbNet_create $block [$buffer getName]_out]
  [$buffer findITerm X] connect $output
  set x 0
  set y 0
  foreach iterm $loads {
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  touch $output
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  puts "Loads of [$root getName] on ECO buffer [$buffer getName]: [llength $loads], its input on\
    [$source getName] with [load_count $source] loads"
}

source [file join $eco_dir place.tcl]
