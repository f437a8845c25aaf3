# Falakro-SEB

Falakro-SEB is the concentrator of a PET detector module. It receives hit
words from eight 64-channel readout ASICs over DDR links, calibrates each hit,
puts the hits of all links back into time order, groups hits of neighboring
crystals inside a short window into clusters, corrects each cluster's time for
walk, and sends 48-bit clusters to the back end over a 12-bit uplink. A
two-bit downlink carries configuration packets in, and read answers travel
back on the uplink. The chip is built flat in IHP SG13G2 with a 64-pad ring,
nine SRAM macros and a 133 MHz core clock.

![Routed chip, run c2a](runs/c2a-routed.png)

The picture shows the final database of run c2a: the pad ring, the west
column of six two-port macros with the link strips beside it, the
calibration pair against the east edge, the walk table, and the empty
keep-out at the northeast corner. The signal routing (magenta) is densest in
the channels between the macro pairs and over the clusterer east of the
column.

## Status

The chip is not signed off. The RTL of commit 1b1e490, which later commits
leave unchanged, synthesizes to 25,967 standard cells of 561,063 um2 (without
the 9,266 buffers that the floorplan step removes). The outline stays as
frozen at RTL freeze, a core of 1,542.24 x 1,542.24 um and a die of
2,268.00 x 2,268.00 um, and the netlist fills the core to 53.2%.

Run c2 is `make signoff` from a clean clone of commit 857c5e2. Its placement,
clock tree and routes repeat run s1's exactly. The scripted repairs on the
routed database now work on the extraction of each corner and ran from commit
72e918f, to which the clone was brought before that stage began. Their first
round was copied to run c2a and finished by hand with the target's own
commands, the sign-off command and the project's checks among them
(runs/c2-clean-run.rst). So the table comes from one clean clone, but not
from one uninterrupted `make signoff`.

The command's verdict on run c2a is `SIGNOFF FAIL seb (not signed off): 28
passed; failed: electrical, record; open: slack`. The electrical group failed
only because its pending row was still listed with nothing left under it, so
the row is gone. The record group failed on run s1n's recorded slacks, which
`signoff run --only slack --record` on run c2a renewed in runs/signoff.csv.
Setup at the slow corner is then the one open class.

The figures in the table are run c2a's unless the row says otherwise.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | WNS -0.749 ns, TNS -1.82 ns, 3 endpoints, the clusterer's eviction flag, `cluster_closed[3]` and `cal_time[13]` | `signoff`, run c2a |
| Setup, typical and fast corners | no negative slack | +0.614 ns typical, +0.830 ns fast | `signoff`, run c2a |
| Hold, every corner, both modes | no negative slack | met, smallest +0.050 ns (fast), +0.128 ns (slow) | `signoff`, run c2a |
| Uplink output setup and hold | 6 ns and 2 ns at the board | met, smallest setup slack +0.192 ns on `uplink_data[1]`, hold +4.495 ns (slow) | `make port-timing`, run c2a |
| Link and downlink inputs | 1.0 to 4.5 ns and 2 to 9 ns | met, smallest slack +0.128 ns (link hold, slow) | `make port-timing`, run c2a |
| Shift mode | timed at 20 MHz | met, setup +9.632 ns, hold +0.050 ns | `signoff`, run c2a |
| core_clk tree | 2.25 ns latest, 0.25 ns skew (specification) | 2.383 to 3.106 ns, 0.723 ns skew, slow corner | `make clock-report`, run c2a |
| Hits lost, sustained workload | 0 | 0 | `signoff` bench, run c2a |
| Sustained throughput | at least 12.8 Mhits/s | 12.8 Mhits/s | `signoff` bench, run c2a |
| Mutants, coverage | as the command's bars | passed; 29 of 30 general and 15 of 20 control mutants caught | `signoff`, run c2a; runs/bench-mutants-4.rst |
| Gate-level simulation, equivalence | pass | passed | `signoff`, run c2a |
| Static IR drop | 3% per rail | passed | `signoff`, run c2a |
| Cells | about 30,000, ceiling 60,000 | 25,967 at synthesis (delay mapping) | run c2 |
| Starting utilization | 54% over the whole core | 53.2% in the frozen outline | run c2 |
| Keep-out, pads, macros, scan chains, SRAM pins | as planned | 17 of 18 floorplan checks pass; SRAM pins fail at 192.4 um of 100 | final database of run c2a |
| Global routing overflow | none | 0 | run c2 |
| Detailed routing violations | none | 0, routing group passed | `signoff`, run c2a |
| Antennas | none | none | `signoff`, run c2a |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met | `signoff`, run c2a |
| Clock pin slew | 150 ps at the typical corner | passed | `signoff`, run c2a |
| DRC, density | kit rules, no waiver | passed; 848 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted by the command; density passed (Activ 39.63%) | `signoff` and `make finish`, run c2a |
| LVS | clean | passed, 27 of 27 items | `signoff`, run c2a |
| Die area | at most 5,143,824 um2 (locked goal) | 2,268.00 x 2,268.00 um, goals passed | `signoff`, run c2a |
| Scan shift of the final netlist | every chain flushes | all checks pass, 2,278 flip-flops a chain | run c2a |
| Four-state reset check | no unknown control output | passed | run c2a |

The open items with their figures stand in signoff/pending.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design, and OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi
models need the Debian package `rumur`. Only a `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the clusterer unit test and the four-state reset check, beside the flow through placement, the floorplan check and its broken-database test, the scan shift simulation, and `signoff --early` on the placed database |
| `make place RUN=NAME THREADS=8` | synthesis, outline, floorplan, power grid, scan stitching, placement and setup repair into `build/flow/NAME` |
| `make cts`, `make global-route`, `make route`, `make finish` with `RUN=NAME` | clock tree and global routing, each followed by shift-mode hold repair, then detailed routing with antenna repair and filler, then the final database, the flow's GDS, seal ring, fill and the kit's density rules |
| `make eco-route RUN=NAME` | the scripted repairs on the routed database in three rounds, each on a fresh extraction (slew and setup, useful skew, hold, shift-mode hold), then antenna diodes, detailed routes of the nets on new, resized and moved cells and the filler again, into `5_route.odb` |
| `make signoff RUN=NAME THREADS=8` | everything from a clean checkout to the sealed GDS, the scripted repairs on the routed database included, then the `signoff` command, the scan shift simulation of the final netlist, the four-state reset check, skew and insertion delay per clock and corner, the floorplan check, the pad list by edge, the hand-off views, the board-side port timing, and the energy floor ECO with its own sign-off |
| `make handoff RUN=NAME` | the hand-off views of the final database: sealed GDS, LEF, netlist with and without supply pins, SPEF and a Liberty model at each corner, SDC of each mode |
| `make port-timing RUN=NAME` | the worst setup and hold slack of each board interface per mode and corner |
| `make eco RUN=NAME` | the energy floor revision as an ECO on a routed base run, into `build/flow/NAME_eco` (not yet complete, see below) |
| `make pad-list RUN=NAME` | the pad list by edge for the hand-off, checked against the planned ring |
| `make timing RUN=NAME` | slow-corner timing of the placed database in both modes |
| `make check-floorplan RUN=NAME` | the project's own check of utilization, keep-out, pads, macros, scan chains, supplies and layers |
| `make scan-shift RUN=NAME` | shifts a pattern through every scan chain of the placed netlist (or of `SCAN_ODB`) in Icarus and counts the cycles |
| `make reset-x` | the four-state check that no control output is unknown after reset |
| `make unit` | the clusterer unit test at one record per cycle and the event counter's test |
| `make -f flow/tests.mk walk-write-loss` | six walk writes against a full walk queue, a case that fails on the current design (see below) |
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
each run that decided something.

## Open items

Run c2a leaves one group of the command open, slack, whose figure stands in
signoff/pending. The scripted repairs on the routed database now read the
extraction, which closed hold at every corner and the slew at the
calibration pair's bit-mask inputs. Setup still misses by 0.749 ns on the
clusterer's eviction flag. Its gates stand in the full channel between the
calibration macros, and each repair round's legalization moves a resized
gate 200 um out of it (runs/eco-stage-extraction.rst). A useful-skew step
that delays the clock of such registers (commit 790a030) took the same
database to -0.189 ns in a trial (run c2b) and is not yet part of a complete
run. The floorplan check still finds the calibration bit-mask driver 160 to
192 um from its pins. The core_clk tree misses its own budget
(runs/ct-clock-trees.rst).

The bench found a design fault: walk-table writes that meet a full walk queue
wait up to 193 core cycles, and a sixth packet sent meanwhile is lost
(runs/bench-mutants-4.rst). The specification and the interface document
state the fault and the host's rule (design review R25), and the case stays
in as `make -f flow/tests.mk walk-write-loss`, which fails.

The energy floor revision has its plan, review, RTL and test patches in eco/
(the bench passes with both patches). On run s1e's database (trial h1) its
insert step now creates 423 cells and removes 116, patching the changed
read-multiplexer pins, and global routing ends without overflow. Its
detailed reroute stops with DRT-1231 (a pin without access point), and the
new registers' paths read -1.75 ns on the global-route estimate. The ECO
level is not signed off, and the hand-off views exist for the base only.
