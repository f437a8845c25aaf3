# Falakro-SEB chip with the energy floor revision, made as an ECO on the base's routed
# database (Energy floor revision)

# The [frozen] table's exceptions are the committed list of the base run (see Base
# layout kept).
include = ["signoff/seb_eco.limits.toml", "eco/frozen_except.toml"]
design = "build/flow/$run_eco/design.json"

# Base run folder under build/flow, its ECO run, and the ECO's last database
[vars]
run = "base"
run_eco = "base_eco"
stage = "6_final"

[files]
synth = "build/flow/$run_eco/results/ihp-sg13g2/seb/base/1_2_yosys.v"
odb = "build/flow/$run_eco/results/ihp-sg13g2/seb/base/$stage.odb"
gds = "build/flow/$run_eco/results/ihp-sg13g2/seb/base/6_final_sealed.gds"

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
reason = "scan flip-flops and chains are added after synthesis; the chains enter on link_data[2:0] and leave on uplink_data[2:0]; the revision's 48 flip-flops stay off them"

# Crossings, as in the base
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

# Base layout kept
# The ECO starts from the base's routed database, and every existing cell keeps its
# place and orientation (Energy floor revision). Its added cells are no placement
# change, and a base cell that its timing repair resizes keeps its place, or goes back
# to its old size where the new one does not fit. The only removals are the cells of the
# changed registers' old input cones, which eco/frozen_except.toml lists by register,
# each with its reason. That file is committed: the insertion step (eco/insert.tcl)
# writes the list from the base's routed database, and make eco-except RUN=NAME copies
# it, so it names the base run it belongs to. The include above adds it to this table,
# and any other cell that the ECO removes or moves fails the placement item. The timing
# repair locks the base cells, so that it removes and moves none, and stops where one
# has gone or moved. Antenna diodes stand in the list as comments, since the placement
# item left them out of its comparison on run c8_eco. The cells_moved goal below holds
# the moves at none.
[frozen]
start = "build/flow/$run/results/ihp-sg13g2/seb/base/5_route.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the energy floor revision replaces the input cones of 37 registers and adds 48 flip-flops; the outline, pads, pin order, macros and every other cell stay"

# Size of the ECO
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
max = 0
