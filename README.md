# Falakro-SEB

Falakro-SEB is the concentrator of a PET detector module. It receives hit
words from eight 64-channel readout ASICs over DDR links, calibrates each hit,
puts the hits of all links back into time order, groups hits of neighboring
crystals inside a short window into clusters, corrects each cluster's time for
walk, and sends 48-bit clusters to the back end over a 12-bit uplink. A
two-bit downlink carries configuration packets in, and read answers travel
back on the uplink. The chip is built flat in IHP SG13G2 with a 64-pad ring,
nine SRAM macros and a 133 MHz core clock.

![Routed chip, run f13b](runs/f13b-routed.png)

The picture shows the routed database of run f13b: the pad ring, the west
column of six two-port macros with the link strips beside it, the
calibration pair against the east edge, the walk table, and the empty
keep-out at the northeast corner. The routing (magenta) is densest over the
clusterer and the reorder occupancy east of the column.

## Status

The chip is not signed off. RTL freeze is declared: the RTL of commit a4d2f36
synthesizes to 31,918 standard cells of 555,682 um2 (without the 8,518
buffers that the floorplan step removes), which with the 704,704 um2 of
macros fixes the core at 1,542.24 x 1,542.24 um (53.0% starting utilization,
the 30.24 um grid step nearest to 54%) and the die at 2,268.00 x 2,268.00 um.
Later RTL changes need a reason from a report, a review or a failing test.

Run f13b is the first run that reached a routed, sealed and filled GDS and a
complete `signoff` run (runs/f13b-first-signoff.rst). The placement holds the
link receivers, the merge, the calibration, the reorder occupancy, the
clusterer, the north block and the uplink outputs in planned regions, and the
calibration pair stands against the east edge (runs/f6-reorder-regions.rst,
design review R17). Global routing then ends at 68 to 863 gcell edges of
overflow, depending on the Metal2 reserve, instead of 4,564. Detailed routing
was cut after five passes with 2,095 violations, most of them Metal4 shorts
over `u_cal_e` (runs/f13-detailed-routing.rst). The timing of the routed
database misses badly on the reorder bank enables, which is not yet
diagnosed.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | WNS -4.936 ns extracted (-0.014 ns after the clock tree) | run f13b, commit 3a467a1 |
| Hold, every corner | no negative slack | -0.258 ns at the fast corner, extracted | run f13b, commit 3a467a1 |
| Uplink output setup | 6 ns at the board | -0.186 ns on `uplink_data[1]`, extracted | run f13b, commit 3a467a1 |
| Shift mode | timed at 20 MHz | hold -3.446 ns on link inputs, extracted | run f13b, commit 3a467a1 |
| Hits lost, sustained workload | 0 | 0 | `signoff` run f13b |
| Sustained throughput | at least 12.8 Mhits/s | 12.8 Mhits/s | `signoff` run f13b |
| Mutants, coverage | as the command's bars | passed | `signoff` run f13b |
| Gate-level simulation, equivalence | pass | passed | `signoff` run f13b |
| Static IR drop | 3% per rail | passed | `signoff` run f13b |
| Cells | about 30,000, ceiling 60,000 | 31,918 at synthesis | RTL freeze, commit a4d2f36 |
| Starting utilization | 54% over the whole core | 53.0% (core 1,542.24 um, die 2,268.00 um) | RTL freeze |
| Keep-out, pad sides, macro orientation, scan chains | as planned | all 16 floorplan checks pass | final database of run f13b |
| Global routing overflow | none | 863 gcell edges | run f13b |
| Detailed routing violations | none | 2,095 after five passes, 285 shorts | run f13b |
| Antennas | none | 78 nets | run f13b |
| Density | kit rules | every layer within limits, one M2Fil.h marker | run f13b |
| Scan shift of the final netlist | every chain flushes | 6 of 12 checks fail | run f13b |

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

The next placement has to keep nets off the calibration pair and lower the
peak density in the clusterer and the reorder occupancy without pushing logic
into the link strips. After that come the remaining routing violations, the
timing of the routed database in both modes, the antennas, and the scan shift
of the final netlist. signoff/pending lists every open item with its figure.
