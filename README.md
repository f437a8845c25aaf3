# Falakro-SEB

Falakro-SEB is the concentrator of a PET detector module. It receives hit
words from eight 64-channel readout ASICs over DDR links, calibrates each hit,
puts the hits of all links back into time order, groups hits of neighboring
crystals inside a short window into clusters, corrects each cluster's time for
walk, and sends 48-bit clusters to the back end over a 12-bit uplink. A
two-bit downlink carries configuration packets in, and read answers travel
back on the uplink. The chip is built flat in IHP SG13G2 with a 64-pad ring,
nine SRAM macros and a 133 MHz core clock.

![Chip after the clock tree, run f4](runs/f4-clock-tree.png)

The picture shows the database of run f4 after the clock tree: the pad ring,
the west column of six two-port macros, the calibration pair in the southeast,
and the walk table beside the empty keep-out at the northeast corner. At this
scale the standard cells do not show.

## Status

The chip is not signed off. The RTL, the testbench and the flow through global
routing are in place. The placement now holds the link receivers, the
downlink and register block, the uplink output stage and the clusterer in
their planned regions (runs/f4-placement-regions.rst), which cut the routing
demand by a quarter. Global routing of run f4 still ends with 4,564 gcell
edges of overflow, nearly all in the pad ring beside the link strips and the
calibration pair, where the router has no capacity. Detailed routing from
there left 19,177 violations after three passes of 10 to 16 minutes and was
not carried further, so no routed database, GDS or complete `signoff` run
exists yet. RTL freeze is not declared.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | WNS -0.155 ns, TNS -0.225 ns after the clock tree | run f4, commit 36424e3 |
| Hold, fast corner | no negative slack | +0.051 ns after the clock tree | run f4, commit 36424e3 |
| Uplink output setup | 6 ns at the board | -0.052 ns on `uplink_data[1]` after the clock tree | run f4, commit 36424e3 |
| Hits lost, sustained workload | 0 | 0 | `signoff --only bench`, commit a8f5ba5 |
| Sustained throughput | at least 12.8 Mhits/s | 12.8 Mhits/s | `signoff --only bench`, commit a8f5ba5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 15 of 20 | `signoff --only mutants`, record bench-mutants-2 |
| Coverage | 90% of lines and branches | 99.8% and 99.5% | `signoff --only coverage`, commit 50570ca |
| Cells | about 30,000, ceiling 60,000 | 32,406 at synthesis | run f4 |
| Starting utilization | 54% over the whole core | 53.1% (core 1,542.24 um, die 2,268.00 um) | run f4 |
| Keep-out, pad sides, macro orientation, scan chains | as planned | all 16 floorplan checks pass | `make check-floorplan`, run f4 |
| Global routing overflow | none | 4,564 gcell edges | run f4, record f4-placement-regions |
| Detailed routing violations | none | 19,177 after three passes | run f4, record f4-placement-regions |
| Setup and hold in every mode and corner, extracted | no negative slack | not run on a routed database | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Two coverage items are not reached by any bench run: the clamp of a window
written above 256 in the clusterer, and the saturation of the downlink's idle
run counter.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design, and OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi
models need the Debian package `rumur`. Only a `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the clusterer unit test, the four-state reset check, the flow through placement, the floorplan check and its broken-database test, the scan shift simulation, and `signoff --early` on the placed database |
| `make place RUN=NAME THREADS=8` | synthesis, outline, floorplan, power grid, scan stitching, placement and setup repair into `build/flow/NAME` |
| `make cts`, `make global-route`, `make route`, `make finish` with `RUN=NAME` | clock tree, global routing, detailed routing with filler, then the final database, the flow's GDS, seal ring, fill and the kit's density rules |
| `make signoff RUN=NAME THREADS=8` | everything from a clean checkout to the sealed GDS, then the `signoff` command, the scan shift simulation of the final netlist, the four-state reset check, skew and insertion delay per clock and corner, the floorplan check and the pad list by edge |
| `make pad-list RUN=NAME` | the pad list by edge for the hand-off, checked against the planned ring |
| `make timing RUN=NAME` | slow-corner timing of the placed database in both modes |
| `make check-floorplan RUN=NAME` | the project's own check of utilization, keep-out, pads, macros, scan chains, supplies and layers |
| `make scan-shift RUN=NAME` | shifts a pattern through every scan chain of the placed netlist in Icarus and counts the cycles |
| `make reset-x` | the four-state check that no control output is unknown after reset |
| `make unit` | the clusterer unit test at one record per cycle |
| `make -f flow/model.mk model` | the two Murphi models of the reorder slot protocol |
| `python3 model/seb_model.py --self-test` | the reference model's own cases |

`build/` is a working folder and is never committed. CI runs `.ci/run`, which
calls `make ci`.

## Documents

The specification (doc/specification.rst) describes the units, the time base
and the drain rules, the clusterer, the clocks, resets and modes, the
floorplan, the interface timing budgets and the power grid. The interface
document (doc/interface.rst) gives the ports, link words, packets, frames,
registers and the outcome wherever requests meet. The design review
(doc/design_review.rst) lists the faults found in the plan, their fixes and
the tests that cover them. runs/ holds the table of flow runs and a record of
each run that decided something.

## Open items

Open items with their figures stand in signoff/pending. The main one is
routing: the next placement has to empty the pad-ring side of the link strips
and the east end of the calibration channel, where global routing leaves its
overflow and detailed routing stalls. After that come the routed database, the
sealed GDS (`make finish`, whose seal ring and fill passed the kit's density
rules on a streamed placed database), the complete sign-off in both modes and
all three corners, gate-level simulation, static IR drop, the uplink and link
input timing on extracted parasitics, and RTL freeze.
