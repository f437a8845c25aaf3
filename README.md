# Falakro-SEB

Falakro-SEB is the concentrator of a PET detector module. It receives hit
words from eight 64-channel readout ASICs over DDR links, calibrates each hit,
puts the hits of all links back into time order, groups hits of neighboring
crystals inside a short window into clusters, corrects each cluster's time for
walk, and sends 48-bit clusters to the back end over a 12-bit uplink. A
two-bit downlink carries configuration packets in, and read answers travel
back on the uplink. The chip is built flat in IHP SG13G2 with a 64-pad ring,
nine SRAM macros and a 133 MHz core clock.

![Routed base chip, run c14](runs/c14-routed.png)

The picture shows c14's final base database: the pad ring, the west column of
six two-port macros with the link strips beside it, the calibration pair
against the east edge, the walk table, and the empty keep-out at the
northeast corner. The signal routing (magenta) is densest in the channels
between the macro pairs and over the clusterer east of the column.

## Release 1.2

Release 1.2 is commit 3d70f64. Both levels are signed off. Run c14 built them
with `make signoff RUN=c14 THREADS=8` in a fresh clone of commit 691ea92 with
an empty build folder, from synthesis through the repair rounds on the routed
database and the energy floor ECO. The base's sign-off target, which runs the finish
stage again, and the ECO level's sign-off command and own checks then ran in
a fresh clone of 3d70f64 on the same build folder. Between the two commits
only documents, the recorded figures and the ECO's frozen list changed
(runs/c14-pin-room.rst). Later commits change only documents, run records
and the pending list.

| Level | Verdict of the sign-off command in run c14 |
|---|---|
| Base chip, `seb` | `SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels` |
| Energy floor revision, `seb_eco` | `SIGNOFF PASS seb_eco: 31 passed; not applicable: rebuilt, levels, faults` |

The project's own checks passed on both final databases: the scan shift
simulation, the pad list, the hand-off views and the board-side port timing,
and on the base also the four-state reset check, the clock report and the
floorplan check.

This release carries six mends of the RTL and flow since release 1.1, each
with a bench case or check that failed before it and passes now (design
review R25 and R27 to R32):

| Fault | Mend | Test |
|---|---|---|
| Hits that reached a link FIFO during a pipeline soft reset were read and lost, and a hit taken just before it went uncounted | the merge reads no FIFO until the cycle after its reset ends, and the pipeline's count events are on the core reset | bench group `resets`, 41 resets with a hit 0 to 40 cycles after the packet |
| A walk table write behind a full walk queue held the decoder, and packets were lost, acted on twice or mixed | a one-word write buffer with a bypass, a drain hold while the queue stays full, and an acknowledged packet crossing | bench group `config`, the backlog released by `TIME_INCREMENT` 0xFFFFFF with six walk writes and two reads |
| A downlink run of the wrong length right after a packet was dropped uncounted | such a run flips a toggle of its own, which the decoder counts in `BAD_PACKETS` after the packet before it | bench group `config`, short runs at each spacing after a packet |
| `IRQ_STATUS` bits 7 and 8 ignored a second event on a link whose sticky flag was set | an event toggle per link and event, synchronized into the core | bench group `edges`, a second alignment loss and a second overflow |
| A chip reset in a table write could write a word that no packet carried | the registers in front of the table macros' write pins clear on a clock edge | `make table-write-reset`, with its planted fault |
| The ECO level's frozen-placement exceptions came from the judged database | a committed list of the old input cones by register, and a repair that locks every base cell | the sign-off command's frozen group on the ECO level |

| Target | Specification | Base, run c14 | Revision, run c14_eco |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | met, WNS +0.210 ns at `u_hit_merge.hit_time[21]`, TNS 0 | met, WNS +0.000 ns (0.4 ps) at `u_cmd_decoder.answer_value[23]`, TNS 0 |
| Setup, typical and fast corners | no negative slack | +0.632 ns typical, +0.839 ns fast | +0.632 ns typical, +0.839 ns fast |
| Hold, every corner, both modes | no negative slack | met, smallest +0.054 ns (fast, shift mode), +0.063 ns (fast, function mode) | met, smallest +0.049 ns (fast, shift mode), +0.066 ns (fast, function mode) |
| Uplink output setup and hold | 6 ns and 2 ns at the board | met, setup +0.225 ns on `uplink_data[0]`, hold +4.470 ns (slow) | met, the same figures |
| Link and downlink inputs | 1.0 to 4.5 ns and 2 to 9 ns | met, smallest slack +0.129 ns (link hold, slow) | met, the same figure |
| Shift mode | timed at 20 MHz | met, setup +7.728 ns, hold +0.054 ns | met, setup +7.681 ns, hold +0.049 ns |
| core_clk tree | 2.25 ns latest, 0.25 ns skew (specification) | missed, 2.429 to 3.226 ns and 0.798 ns skew at the slow corner (the project's clock report) | not run on this level |
| Hits lost, sustained workload | 0 | 0 | 0 |
| Sustained throughput | at least 12.8 Mhits/s | 12.8 Mhits/s | 12.8 Mhits/s |
| Mutants, coverage | as the command's bars | passed, 29 of 30 general and 14 of 20 control mutants caught | passed, the same counts |
| Gate-level simulation, equivalence, crossings | pass | passed | passed |
| Static IR drop | 3% per rail | 1.50% | 1.53% |
| Cells | about 30,000, ceiling 60,000 | 26,318 (the command's count) | 26,911; 515 added, 96 removed and 2 resized against the base |
| Cells moved by the ECO | none (goal of this level) | not applicable | none, goal met |
| Keep-out, pads, macros, scan chains, SRAM pins | as planned | 18 of 18 floorplan checks pass, farthest cell 61.6 um from its SRAM pin | outline, pins, pin order and macros as in the base (frozen group passed); floorplan check not run |
| Global routing overflow | none | 0 | not reported by the ECO's incremental routing |
| Detailed routing violations, antennas | none | 0, routing and antenna groups passed | 0, routing and antenna groups passed |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met, 19 of 19 items | met, 19 of 19 items |
| DRC, density | kit rules, no waiver | passed; 848 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted by the command | passed; the same 848 markers, noted and not counted |
| LVS | clean | passed, 27 of 27 items | passed, 27 of 27 items |
| Die area | at most 5,143,824 um2 (locked goal) | 2,268.00 x 2,268.00 um, goals passed | the same die |
| Scan shift of the final netlist | every chain flushes | 12 of 12 checks, 2,317 or 2,318 flip-flops a chain | 12 of 12 checks, the same chains |
| Four-state reset check | no unknown control output | passed, 530 checks | not run on this level |

The one open item is the core_clk tree's own budget, which stands in
signoff/pending with its figures. The registers west of the macro column are
fed across the macros, and the latest of them, a link FIFO's read pointer,
sets the spread (runs/ct-clock-trees.rst). Setup and hold are met with it at
every corner. One control mutant that survives on this RTL, the decoder's
capture condition inverted, is one we believe no legal input can detect, and
that belief rests on reasoning, not on a proof (runs/c14-pin-room.rst).

Release 1.1 was commit 3111b58 (run c8, runs/c8-release.rst), with the base
signed off and the revision open on setup. Release 1.0 was commit 7808702
(run c7, runs/c7-release.rst).

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design, and OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi
models need the Debian package `rumur`. Only a `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the clusterer unit test, the four-state reset check and the table write reset check, beside the flow through placement, the floorplan check and its broken-database test, the scan shift simulation, and `signoff --early` on the placed database |
| `make place RUN=NAME THREADS=8` | synthesis, outline, floorplan, power grid, scan stitching, placement and setup repair into `build/flow/NAME` |
| `make cts`, `make global-route`, `make route`, `make finish` with `RUN=NAME` | clock tree and global routing, each followed by shift-mode hold repair, then detailed routing with antenna repair and filler, then the final database, the flow's GDS, seal ring, fill and the kit's density rules |
| `make eco-route RUN=NAME` | the scripted repairs on the routed database in three rounds, each on a fresh extraction (slew and setup, useful skew, hold, shift-mode hold), then antenna diodes, detailed routes of the nets on new, resized and moved cells and the filler again, into `5_route.odb`, and last `make eco-drc` |
| `make eco-drc RUN=NAME` | where the last round's detailed routing left violations, routes every net that the router's report names again, with antenna repair and filler |
| `make signoff RUN=NAME THREADS=8` | everything from a clean checkout to the sealed GDS, the scripted repairs on the routed database included, then the `signoff` command, the scan shift simulation of the final netlist, the four-state reset check, skew and insertion delay per clock and corner, the floorplan check, the pad list by edge, the hand-off views and the board-side port timing. The energy floor ECO starts from the base's routed database beside the base's finish and sign-off, with its own sign-off and checks |
| `make handoff RUN=NAME` | the hand-off views of the final database: sealed GDS, LEF, netlist with and without supply pins, SPEF and a Liberty model at each corner, SDC of each mode |
| `make port-timing RUN=NAME` | the worst setup and hold slack of each board interface per mode and corner |
| `make eco RUN=NAME` | the energy floor revision as an ECO on a routed base run, into `build/flow/NAME_eco`: synthesis of the patched copy, insertion and placement repair, three repair rounds and the last route on full global routes, detailed routing, repair on the extraction (`make eco-fix`), a second such pass where the first one's routes still miss (`make eco-fix ECO_FIX_PASS=2`) and the final stage |
| `make eco-except RUN=NAME` | copies the [frozen] exceptions that the ECO insertion of run NAME wrote, the old input cones by register, into the committed `eco/frozen_except.toml` |
| `make pad-list RUN=NAME` | the pad list by edge for the hand-off, checked against the planned ring |
| `make timing RUN=NAME` | slow-corner timing of the placed database in both modes |
| `make check-floorplan RUN=NAME` | the project's own check of utilization, keep-out, pads, macros, scan chains, supplies and layers |
| `make scan-shift RUN=NAME` | shifts a pattern through every scan chain of the placed netlist (or of `SCAN_ODB`) in Icarus and counts the cycles |
| `make reset-x` | the four-state check that no control output is unknown after reset |
| `make unit` | the clusterer unit test at one record per cycle and the event counter's test |
| `make table-write-reset` | the check that no register with an asynchronous reset drives the write enable, address, data or mask pins of the three table macros, then the same check on a planted fault, which it must catch |
| `make -f flow/model.mk model` | the two Murphi models of the reorder slot protocol |
| `python3 model/seb_model.py --self-test` | the reference model's own cases |

`build/` is a working folder and is never committed. CI runs `.ci/run`, which
calls `make ci`.

## Documents

The specification (doc/specification.rst) describes the units, the time base
and the drain rules, the clusterer, the clocks, resets and modes, the
floorplan, the clock trees and their budget, the interface timing budgets, the
power grid and the energy floor revision. The integration notes
(doc/integration.rst) give the pad list by edge, the board-side timing and the
hand-off views. The interface
document (doc/interface.rst) gives the ports, link words, packets, frames,
registers and the outcome wherever requests meet. The design review
(doc/design_review.rst) lists the faults found in the plan, their fixes and
the tests that cover them. runs/ holds the table of flow runs and a record of
each run that decided something. The trial patches there are outside the
build and CI: `k18-base-buffers.patch`, `k19-fanout-trees.patch` and
`k21-ladders.patch` apply to commit 5c81265, `k23-hold-cells.patch` to commit
38c81e9, and `pl2-pin-cells.patch` to commit afa06fa.

