# Falakro-SEB chip, as implemented

include = "signoff/seb.limits.toml"
design = "design.json"

# Flow run folder under build/flow, and its last database
[vars]
run = "base"
stage = "6_final"

[files]
synth = "build/flow/$run/results/ihp-sg13g2/seb/base/1_2_yosys.v"
odb = "build/flow/$run/results/ihp-sg13g2/seb/base/$stage.odb"
gds = "build/flow/$run/results/ihp-sg13g2/seb/base/6_final_sealed.gds"

# Pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_s14_error_irq/pad", "u_pad_e*/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty limit of 2.1 pF, inside its delay tables"

# Process monitor pads
[[timing.analog_port]]
name = ["monitor"]
reason = "reserved for the process monitor added at chip assembly; the pads' core side is open"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["link_data[0]", "link_data[1]", "link_data[2]", "uplink_data[0]", "uplink_data[1]", "uplink_data[2]"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; the chains enter on link_data[2:0] and leave on uplink_data[2:0]"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released through the reset synchronizer of each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives the reset as a timed input"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.link_soft_reset", "u_core.u_regs.downlink_soft_reset"]
modes = ["func"]
reason = "soft reset levels from the core registers, joined with the chip reset at the reset synchronizer of the link or downlink domain"

[[crossing]]
scheme = "synchroniser"
from = ["uplink_pause"]
reason = "outside pin, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_link_fifo.wr_gray", "u_core.g_link[*].u_link_fifo.wr_pointer", "u_core.g_link[*].u_link_fifo.rd_gray"]
reason = "Gray-coded link FIFO pointers; synthesis shares the top pointer bit with the Gray code's, which is the same bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_link_rx.aligned", "u_core.g_link[*].u_link_rx.lost_sticky", "u_core.g_link[*].u_link_rx.invalid_sticky", "u_core.g_link[*].u_link_rx.overflow_sticky"]
reason = "link status levels, read by the core through synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_link_rx.lost_toggle", "u_core.g_link[*].u_link_rx.overflow_toggle"]
reason = "link event toggles, which change at most once a 40-bit word, into two-flop synchronizers of the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_downlink_rx.packet_toggle"]
reason = "packet handshake toggle from the downlink domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cmd_decoder.packet_taken"]
reason = "packet handshake toggle from the core back to the downlink receiver"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_downlink_rx.bad_run_toggle"]
reason = "toggle of the downlink runs of the wrong length, which changes at most once in two downlink clocks"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_link[*].u_link_fifo.g_word[*].stored"]
reason = "link FIFO words, read only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_downlink_rx.packet_data"]
reason = "held packet, which the receiver keeps until the synchronized taken toggle shows that the core has captured it, taken by the core only after the synchronized packet toggle changes"

# Faults of the project's own tests
[[fault]]
name = "highest_index_winner"
patch = "tests/faults/highest_index_winner.patch"
command = "make unit"
says = "FAIL lowest index wins"

[[fault]]
name = "counter_late_carry"
patch = "tests/faults/counter_late_carry.patch"
command = "make -f flow/tests.mk counter"
says = "mismatches, first at cycle"

[[fault]]
name = "irq_without_reset"
patch = "tests/faults/irq_without_reset.patch"
command = "make reset-x"
says = "control outputs unknown after reset"

[[fault]]
name = "table_write_async_slot"
patch = "tests/faults/table_write_async_slot.patch"
command = "make -f flow/tests.mk table-write-reset"
says = "FAIL  u_cal_e.A_WEN    u_core.u_calib.write_slot"

[[fault]]
name = "scan_falling_after_rising"
build = "FAULT_ODB=build/flow/$run/results/ihp-sg13g2/seb/base/3_place.odb openroad -no_init -exit tests/faults/scan_falling_after_rising.tcl"
needs = ["build/flow/$run/results/ihp-sg13g2/seb/base/3_place.odb"]
command = "make scan-shift RUN=$run"
says = "FAIL  chain"

[[fault]]
name = "pad_swap"
build = "FAULT_ODB=build/flow/$run/results/ihp-sg13g2/seb/base/3_place.odb FAULT_OUT=build/flow/$run/results/ihp-sg13g2/seb/base/3_place.odb openroad -no_init -exit tests/faults/pad_swap.tcl"
needs = ["build/flow/$run/results/ihp-sg13g2/seb/base/3_place.odb"]
command = "make pad-list RUN=$run STAGE=3_place"
says = "Pad ring check failed"
