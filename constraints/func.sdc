# Falakro-SEB function mode

# Core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]

# Front-end link clocks
foreach link {0 1 2 3 4 5 6 7} {
  create_clock -name link_clk$link -period 20.0 [get_ports "link_clk\[$link\]"]
}

# Downlink clock
create_clock -name downlink_clk -period 20.0 [get_ports downlink_clk]

# Forwarded uplink clock, a toggle register behind its output pad
create_generated_clock -name uplink_clk -source [get_ports core_clk] -divide_by 2 \
  [get_ports uplink_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The analog pads have no timing view beyond the typical one, so they take the wider
# derate of such cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# Mode pins
# Function mode holds the test multiplexers on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low so that every scan flip-flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
# The monitor pads are analog, bidirectional and open on the core side, so they take
# neither. A board driver on them met their own 10 pF load and gave 150 ns of slew.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports -filter "direction == input"]
set_load 10.0 [get_ports -filter "direction == output"]

# Front-end links, double data rate against each link's own clock
foreach link {0 1 2 3 4 5 6 7} {
  set port [get_ports "link_data\[$link\]"]
  set_input_delay -clock link_clk$link -max 4.5 $port
  set_input_delay -clock link_clk$link -min 1.0 $port
  set_input_delay -clock link_clk$link -clock_fall -max 4.5 -add_delay $port
  set_input_delay -clock link_clk$link -clock_fall -min 1.0 -add_delay $port
}

# Downlink
set downlink_inputs [get_ports {downlink_data[*] downlink_valid}]
set_input_delay -clock downlink_clk -max 9.0 $downlink_inputs
set_input_delay -clock downlink_clk -min 2.0 $downlink_inputs

# Uplink, 6 ns setup and 2 ns hold at the back end against the forwarded clock
set uplink_outputs [get_ports {uplink_data[*] uplink_valid}]
set_output_delay -clock uplink_clk -max 6.0 $uplink_outputs
set_output_delay -clock uplink_clk -min -2.0 $uplink_outputs

# Uplink words are loaded only on the core_clk edge at which uplink_clk falls, half an
# uplink period after the rising edge that samples the previous word, so hold is checked
# one core_clk period earlier than the same-edge default.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $uplink_outputs

# Asynchronous inputs and output
# The chip reset enters every domain through a reset synchronizer: bounded to one core
# period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# The chip reset has no hold requirement against any clock.
set_false_path -hold -from [get_ports rst_n]
# The pause request enters through a two-flop synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports uplink_pause]
# The pause request has no hold requirement against core_clk.
set_false_path -hold -from [get_ports uplink_pause]
# The interrupt is a level from a register that the host reads asynchronously.
set_max_delay 7.5 -ignore_clock_latency -to [get_ports error_irq]
# The interrupt level has no hold requirement at the board.
set_false_path -hold -to [get_ports error_irq]

# Link crossings
foreach link {0 1 2 3 4 5 6 7} {
  # Gray write pointer, status flags, event toggles and words held in the link FIFO,
  # into core_clk through two-flop synchronizers: bounded to one core period.
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks link_clk$link] \
    -to [get_clocks core_clk]
  # The link clocks are asynchronous to core_clk, so this crossing has no hold relation.
  set_false_path -hold -from [get_clocks link_clk$link] -to [get_clocks core_clk]
  # Gray read pointer and the soft reset level, into the link domain through
  # synchronizers: bounded to one core period.
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_clocks link_clk$link]
  # No hold relation in this direction either.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk$link]
}

# Downlink crossing
# The held packet register and its toggle, into core_clk through a two-flop
# synchronizer: bounded to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks downlink_clk] \
  -to [get_clocks core_clk]
# The downlink clock is asynchronous to core_clk, so this crossing has no hold relation.
set_false_path -hold -from [get_clocks downlink_clk] -to [get_clocks core_clk]
# The downlink soft reset level and the decoder's taken toggle, into the downlink reset
# synchronizer and a two-flop synchronizer: bounded to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_clocks downlink_clk]
# No hold relation in this direction either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks downlink_clk]
