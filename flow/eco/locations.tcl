# Cell locations, masters and pin nets of the routed database before the ECO steps, for
# flow/eco/reroute.tcl

read_db $::env(ECO_BASE)
set out [open $::env(ECO_LOCATIONS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  # Written as a Tcl list, since register names hold backslashes and brackets
  puts $out [list [$inst getName] $x $y [$inst getOrient] [[$inst getMaster] getName] $pins]
}
close $out
