# Falakro-SEB

Falakro-SEB is the concentrator of a PET detector module. It receives hit
words from eight 64-channel readout ASICs over DDR links, calibrates each hit,
puts the hits of all links back into time order, groups hits of neighboring
crystals inside a short window into clusters, corrects each cluster's time for
walk, and sends 48-bit clusters to the back end over a 12-bit uplink. A
two-bit downlink carries configuration packets in, and read answers travel
back on the uplink. The chip is built flat in IHP SG13G2 with a 64-pad ring,
nine SRAM macros and a 133 MHz core clock.

![Routed chip, run c3](runs/c3-routed.png)

The picture shows the final database of run c3, which run c4 repeats: the
pad ring, the west column of six two-port macros with the link strips beside
it, the calibration pair against the east edge, the walk table, and the empty
keep-out at the northeast corner. The signal routing (magenta) is densest in
the channels between the macro pairs and over the clusterer east of the
column.

## Status

The RTL of commit 1b1e490, which later commits leave unchanged, synthesizes
to 25,967 standard cells of 561,063 um2 (without the 9,266 buffers that the
floorplan step removes). The outline stays as frozen at RTL freeze, a core
of 1,542.24 x 1,542.24 um and a die of 2,268.00 x 2,268.00 um, and the
netlist fills the core to 53.2%.

The base chip (level `seb`) is signed off. Run c4 is `make signoff RUN=c4
THREADS=8` from a clean clone of commit f12f196, uninterrupted from synthesis
through the scripted repairs on the routed database to the sealed GDS, and
its sign-off step gave `SIGNOFF PASS seb: 31 passed; not applicable: frozen,
rebuilt, levels` (runs/c4-clean-run.rst). Every stage repeated run c3's
figures, and the project's own checks passed except the floorplan check's
SRAM pin distance, a pending item. The target then went on to the energy
floor ECO with scripts that this work has since replaced, and that part was
stopped, so the target itself did not reach its last line.

The energy floor revision (level `seb_eco`) is not signed off, and release
1.0 is not named, since no single `make signoff` has yet built and signed off
both levels. On run c3's database the ECO's insert step, as committed,
leaves its changed ends at -0.177 ns on the global routes, `answer_value`
bits of the register read short (run W7, runs/eco-routes.rst). Its last route
session now puts the base's wires back on the nets that the ECO left as they
were, which halved the detailed router's violations in its first passes, but
the route still converges far more slowly than the base's, in one 200 um
square of the north strip where the ECO's cells crowd. The ECO level has no
clean database for the sign-off command yet.

The figures in the table are run c4's.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | met, WNS +0.206 ns, TNS 0 | `signoff`, run c4 |
| Setup, typical and fast corners | no negative slack | +0.636 ns typical, +0.840 ns fast | `signoff`, run c4 |
| Hold, every corner, both modes | no negative slack | met, smallest +0.054 ns (fast), +0.124 ns (slow) | `signoff`, run c4 |
| Uplink output setup and hold | 6 ns and 2 ns at the board | met, smallest setup slack +0.228 ns on `uplink_data[1]`, hold +4.503 ns (slow) | `make port-timing`, run c4 |
| Link and downlink inputs | 1.0 to 4.5 ns and 2 to 9 ns | met, smallest slack +0.124 ns (link hold, slow) | `make port-timing`, run c4 |
| Shift mode | timed at 20 MHz | met, setup +9.648 ns, hold +0.054 ns | `signoff`, run c4 |
| core_clk tree | 2.25 ns latest, 0.25 ns skew (specification) | 2.377 to 3.497 ns, 1.119 ns skew, slow corner; the two latest are clusterer registers that the useful-skew step delays on purpose | `make clock-report`, run c4 |
| Hits lost, sustained workload | 0 | 0 | `signoff` bench, run c4 |
| Sustained throughput | at least 12.8 Mhits/s | 12.8 Mhits/s | `signoff` bench, run c4 |
| Mutants, coverage | as the command's bars | passed | `signoff`, run c4 |
| Gate-level simulation, equivalence | pass | passed | `signoff`, run c4 |
| Static IR drop | 3% per rail | passed | `signoff`, run c4 |
| Cells | about 30,000, ceiling 60,000 | 25,967 at synthesis (delay mapping) | run c4 |
| Starting utilization | 54% over the whole core | 53.2% in the frozen outline | run c4 |
| Keep-out, pads, macros, scan chains, SRAM pins | as planned | 17 of 18 floorplan checks pass; SRAM pins fail at 192.4 um of 100 | final database of run c4 |
| Global routing overflow | none | 0 | run c4 |
| Detailed routing violations | none | 0, routing group passed | `signoff`, run c4 |
| Antennas | none | none | `signoff`, run c4 |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met | `signoff`, run c4 |
| Clock pin slew | 150 ps at the typical corner | passed | `signoff`, run c4 |
| DRC, density | kit rules, no waiver | passed; 848 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted by the command; density passed (Activ 39.62%) | `signoff` and `make finish`, run c4 |
| LVS | clean | passed, 27 of 27 items | `signoff`, run c4 |
| Die area | at most 5,143,824 um2 (locked goal) | 2,268.00 x 2,268.00 um, goals passed | `signoff`, run c4 |
| Scan shift of the final netlist | every chain flushes | all checks pass, 2,278 flip-flops a chain | run c4 |
| Four-state reset check | no unknown control output | passed, 530 checks | run c4 |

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
| `make signoff RUN=NAME THREADS=8` | everything from a clean checkout to the sealed GDS, the scripted repairs on the routed database included, then the `signoff` command, the scan shift simulation of the final netlist, the four-state reset check, skew and insertion delay per clock and corner, the floorplan check, the pad list by edge, the hand-off views and the board-side port timing. The energy floor ECO starts from the base's routed database beside the base's finish and sign-off, with its own sign-off and checks |
| `make handoff RUN=NAME` | the hand-off views of the final database: sealed GDS, LEF, netlist with and without supply pins, SPEF and a Liberty model at each corner, SDC of each mode |
| `make port-timing RUN=NAME` | the worst setup and hold slack of each board interface per mode and corner |
| `make eco RUN=NAME` | the energy floor revision as an ECO on a routed base run, into `build/flow/NAME_eco`: synthesis of the patched copy, insertion and placement repair, three repair rounds and the last route on full global routes, detailed routing and the final stage (not yet complete, see below) |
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

Runs c3 and c4 close setup at every corner. Three rounds of the scripted
repairs on the routed database, each on a fresh extraction and with the
useful-skew step, took the clusterer's eviction flag from -1.626 ns to
+0.206 ns worst slack over the chip, where run c2a's single round had left
-0.749 ns.
The floorplan check still finds the calibration bit-mask driver 160 to
192 um from its pins. The cause is the full channel in front of the
calibration pair, whose legalization after the global-route repair moves the
driver 98 um east. Holding the pin cells in that legalization (trials pl1
and pl2) shortened the distance to 111.8 um at best but doubled the TNS of
that stage, so the change was not taken (runs/pl-pin-cells.rst). The
core_clk tree misses its own budget (runs/ct-clock-trees.rst), and the
useful-skew step now delays two clusterer registers beyond it on purpose.

The bench found a design fault: walk-table writes that meet a full walk queue
wait up to 193 core cycles, and a sixth packet sent meanwhile is lost
(runs/bench-mutants-4.rst). The specification and the interface document
state the fault and the host's rule (design review R25), and the case stays
in as `make -f flow/tests.mk walk-write-loss`, which fails.

The energy floor revision has its plan, review, RTL and test patches in eco/
(the bench passes with both patches). On run c3's database the insert step
writes the placed database and routes every net in full in a session of its
own for each of three repair rounds and for the last route
(runs/eco-sessions.rst). The changed ends then read -0.187 ns on the global
routes, on three `answer_value` bits, where the old cone's removal took the
base's wire buffers on 450 um read paths. Those sessions left the database
without any wire, so the detailed router built the whole chip again. The last
session now appends the base's wire to every net that the ECO left as it was,
and the router's first four passes then read 12,676, 7,111, 6,797 and 3,442
violations, against 25,308, 12,869, 10,884 and 2,861 without them
(runs/eco-routes.rst). Its slow passes are those of the ECO's own area. The
ECO's 1,010 cells of 12,331 um2, 564 of them repair buffers and inverters,
fill the 50 um squares that hold most of them to 81 to 98 percent of their
area, against 66 to 87 percent in the base, while the reserved region holds
about 11,000 um2. Padding the ECO cells, routing the nets within
20 um of them again, and giving resized base cells their old size back were
each tried and taken out again, since they cost 1.5 to 4 ns at the changed
ends or broke the route. Buffering the ECO's nets beyond 300 um instead of
150 um (run W7) left 698 ECO cells instead of 1,010 and -0.177 ns at the
changed ends. Its cells against the base are 660 added, 119 removed, 38
resized and 36 moved, and the moves, base cells that legalization moves after
their resize, fail the ECO level's `cells_moved` goal. The ECO level is not signed
off, its I/O columns in the integration notes are empty, and the hand-off
views exist for the base only.
