# Liberty interface timing model of the chip at one corner, in function mode
# Only the corner's own Liberty is loaded. On run f18 a session holding the slow and
# fast corners wrote a fast model with the slow corner's operating conditions and a
# core_clk to error_irq delay of 6.74 ns at 1 pF, against 2.84 ns from the fast corner
# alone.

set corner $::env(CORNER)
source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(HANDOFF_ODB)

# Constraints without the board drivers
# write_timing_model adds the clock port's driving cell to every arc, and the board's
# own driver would then be counted twice. The model's inputs therefore take ideal edges.
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set driver_lines [lsearch -all -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {[llength $driver_lines] != 1} {
  utl::error FLW 974 "Expected one set_driving_cell line in $::env(HANDOFF_SDC), found [llength $driver_lines]."
}
if {[string index [string trimright [lindex $sdc_lines $driver_lines]] end] eq "\\"} {
  utl::error FLW 975 "The set_driving_cell line in $::env(HANDOFF_SDC) continues on the next line."
}
set model_sdc [file tempfile model_sdc_path seb_model.sdc]
puts $model_sdc [join [lreplace $sdc_lines $driver_lines $driver_lines] "\n"]
close $model_sdc
read_sdc $model_sdc_path
file delete $model_sdc_path

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name seb_chip_$corner -cell_name seb_chip $::env(HANDOFF_LIB)
puts "Liberty $corner: $::env(HANDOFF_LIB)"
