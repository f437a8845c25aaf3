# Falakro-SEB

Falakro-SEB is the concentrator of a PET detector module. It receives hit
words from eight 64-channel readout ASICs over DDR links, calibrates each hit,
puts the hits of all links back into time order, groups hits of neighboring
crystals inside a short window into clusters, corrects each cluster's time for
walk, and sends 48-bit clusters to the back end over a 12-bit uplink. A
two-bit downlink carries configuration packets in, and read answers travel
back on the uplink. The chip is built flat in IHP SG13G2 with a 64-pad ring,
nine SRAM macros and a 133 MHz core clock.

![Routed base chip, run c13](runs/c13-routed.png)

The picture shows c13's final base database: the pad ring, the west column of
six two-port macros with the link strips beside it, the calibration pair
against the east edge, the walk table, and the empty keep-out at the
northeast corner. The signal routing (magenta) is densest in the channels
between the macro pairs and over the clusterer east of the column.

## This commit

The RTL here carries five mends that no signed-off layout has yet, each with a
bench case or check that failed before it and passes now (design review R25
and R27 to R31):

| Fault | Mend | Test |
|---|---|---|
| Hits that reached a link FIFO during a pipeline soft reset were read and lost, and a hit taken just before it went uncounted | the merge reads no FIFO until the cycle after its reset ends, and the pipeline's count events are on the core reset | bench group `resets`, 41 resets with a hit 0 to 40 cycles after the packet |
| A walk table write behind a full walk queue held the decoder, and packets were lost, acted on twice or mixed | a one-word write buffer with a bypass, a drain hold while the queue stays full, and an acknowledged packet crossing | bench group `config`, the backlog released by `TIME_INCREMENT` 0xFFFFFF with six walk writes and two reads |
| `IRQ_STATUS` bits 7 and 8 ignored a second event on a link whose sticky flag was set | an event toggle per link and event, synchronized into the core | bench group `edges`, a second alignment loss and a second overflow |
| A chip reset in a table write could write a word that no packet carried | the registers in front of the table macros' write pins clear on a clock edge | `make table-write-reset`, with its planted fault |
| The ECO level's frozen-placement exceptions came from the judged database | a committed list of the old input cones by register, and a repair that locks every base cell | the sign-off command's frozen group on the ECO level |

Run c13 laid this RTL out with `make signoff RUN=c13 THREADS=8` in a fresh
clone of commit 1fcd5d8 (runs/c12-c13-mended-rtl.rst). The clone was brought
forward to 441167a before its repair rounds, to 5c25f83 (documents only) when
it resumed after a session stop in its second round, to d01089e before its
base's sign-off command started, and to ca0293e before its ECO level's
sign-off command started. Laying the RTL out took six fixes: link strips that narrow until the receivers' new
registers fit, a pin buffer for an SRAM input whose driver stands over a
macro, repair rounds that survive a crash and an RSZ-0074 stop of the
resizer, a route repair after the last round (`make eco-drc`, commit 54a20fb)
for wires that a pin swap had left on the wrong pins, an ECO slew repair that
no longer gives up on held loads (commit 1ec2b1e), and the decoder's taken
toggle under its netlist name in both crossing lists (commit ca0293e).

| Level | Verdict of the sign-off command in run c13 |
|---|---|
| Base chip, `seb` | `SIGNOFF FAIL seb (not signed off): 28 passed; failed: crossings, electrical, record; not applicable: frozen, rebuilt, levels` |
| Energy floor revision, `seb_eco` | `SIGNOFF FAIL seb_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults` |

The base chip of this RTL is not signed off. Setup and hold are met at every
corner in both modes, and three groups failed. The crossings group read the
decoder's taken toggle under its RTL name, which synthesis does not keep.
With the name that the netlist uses (commit ca0293e) the group passes all 15
items on c13's final database, run alone. The record group compared c13's
figures with those recorded for the RTL before the mends (cell area 882,330
against 858,864 um2, setup slack +0.045 against +0.206 ns, and the wire length,
power and excepted endpoints), and `signoff run --record` on c13's final
database has since written c13's own into runs/signoff.csv. The electrical group found one pin
over its slew limit, `u_cal_t/A_REN` at 1.407 ns against 0.595 ns at the slow
corner. The route repair had routed that net again, and the antenna repair
put its diode on the far side of the calibration macro, 145 um below the pin,
so a buf_1 drives the detour. That miss stands in signoff/pending.

| Target | Specification | Base, run c13 |
|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | met, WNS +0.045 ns at `u_clusterer.close_energy[1]`, TNS 0 |
| Setup, typical and fast corners | no negative slack | +2.509 ns typical, +3.472 ns fast |
| Hold, every corner, both modes | no negative slack | met, smallest +0.057 ns (fast, shift mode), +0.077 ns (fast, function mode) |
| Uplink output setup and hold | 6 ns and 2 ns at the board | met, setup +0.212 ns on `uplink_data[0]`, hold +4.542 ns (slow) |
| Link and downlink inputs | 1.0 to 4.5 ns and 2 to 9 ns | met, smallest slack +0.182 ns (link hold, slow) |
| Shift mode | timed at 20 MHz | met, setup +8.723 ns, hold +0.057 ns |
| core_clk tree | 2.25 ns latest, 0.25 ns skew (specification) | missed, 2.411 to 3.477 ns and 1.067 ns skew at the slow corner (the project's clock report); the latest are clusterer registers that the useful-skew step delays on purpose |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | one pin missed, `u_cal_t/A_REN` 1.407 ns against 0.595 ns (slow) |
| Clock-domain crossings | every crossing listed with its scheme | failed on c13's full run for one name, passes alone with commit ca0293e |
| Keep-out, pads, macros, scan chains, SRAM pins | as planned | 17 of 18 floorplan checks pass; SRAM pins fail at 291.8 um of 100 |
| Detailed routing violations | none | 0, routing group passed |
| DRC, LVS | kit rules, no waiver; clean | DRC passed, with 848 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted by the command; LVS passed, 27 of 27 items |
| Static IR drop | 3% per rail | passed |
| Mutants, coverage, gate-level simulation, equivalence | as the command's bars | passed |
| Scan shift of the final netlist | every chain flushes | 12 of 12 checks pass |
| Four-state reset check | no unknown control output | passed, 530 checks |

c13's energy floor revision ran on that base with the committed frozen list
(`eco/frozen_except.toml`, 97 cells of 37 registers' old cones, from c13's
own insertion), and its sign-off command passed every group but electrical,
which fails on the base's `u_cal_t/A_REN` net that the ECO keeps (1.254 ns
against 0.595 ns). The frozen group passed with that list, and no base cell
was removed or moved beyond it. The command read the pending list before the
row for that net reached the clone, so the miss counts as failed rather than
open. Its figures in runs/signoff.csv were recorded from the same database
while the command was in its drc group.

| Target | Specification | Revision, run c13_eco |
|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | met, WNS +0.025 ns at `u_cmd_decoder.answer_value[2]` |
| Setup, typical and fast corners | no negative slack | +2.509 ns typical, +3.472 ns fast |
| Hold, every corner, both modes | no negative slack | met, smallest +0.055 ns (fast, shift mode), +0.072 ns (fast, function mode) at `u_cal_t/A_DIN[3]` |
| Uplink output setup and hold | 6 ns and 2 ns at the board | met, setup +0.212 ns, hold +4.542 ns (slow) |
| Link and downlink inputs | 1.0 to 4.5 ns and 2 to 9 ns | met, smallest slack +0.181 ns (link hold, slow) |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | one pin missed, the base's `u_cal_t/A_REN`, 1.254 ns against 0.595 ns (slow) |
| Cells moved by the ECO | none (goal of this level) | none, goals passed; 532 cells added, 111 removed (the 97 listed and 14 antenna diodes), 1 resized |
| Frozen outline, pads, pin order, placement | kept, except the listed cones | frozen group passed, 5 of 5 items |
| DRC, LVS, routing, antennas, IR drop | as the base | passed |
| Scan shift, pad list | as the base | 12 of 12 checks, 64 pads in the planned order |

The figures of release 1.1 below are of the RTL before these mends.

## Release 1.1

Release 1.1 is commit 3111b58. Run c8 built it with `make signoff RUN=c8
THREADS=8` in a fresh clone with an empty build folder, from synthesis through
both levels' sign-off in one run of 5 hours 11 minutes (runs/c8-release.rst). The
clone started at commit b4d1f39 and was brought forward three times while it
ran: to 33f48e2 before its ECO level began, to 0a550db before the ECO's
repair on the extraction began, which is all that commit changes, and to
3111b58, which changes only the ECO level's recorded figures and pending
list, before its sign-off command started. No commit in between changes a
file that the base stages read, and the base's routed database is run c7's,
byte for byte. Release 1.0 was commit 7808702 (run c7, runs/c7-release.rst).

| Level | Verdict of the sign-off command in run c8 |
|---|---|
| Base chip, `seb` | `SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels` |
| Energy floor revision, `seb_eco` | `SIGNOFF OPEN seb_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, faults` |

The base chip is signed off. The energy floor revision is released from run
c8's ECO database and is not signed off. It moves no base cell now, and 15
of 14,195 endpoints, all on the decoder's answer register, miss setup by up
to 0.254 ns at the slow corner, against one endpoint by 0.822 ns and 8 moved
cells in release 1.0. That miss stands in release 1.1's signoff/pending, with
the base's three open items. The netlist synthesizes to 25,967 standard cells of 561,063
um2 for the base (without the 9,266 buffers that the floorplan step removes),
in a core of 1,542.24 x 1,542.24 um and a die of 2,268.00 x 2,268.00 um,
filled to 53.2% at the start.

| Target | Specification | Base, run c8 | Revision, run c8_eco |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns (133 MHz) | met, WNS +0.206 ns, TNS 0 | missed on 15 of 14,195 endpoints, by up to 0.254 ns at `answer_value[30]`, 1.667 ns in all |
| Setup, typical and fast corners | no negative slack | +0.636 ns typical, +0.840 ns fast | +0.636 ns typical, +0.840 ns fast |
| Hold, every corner, both modes | no negative slack | met, smallest +0.054 ns (fast), +0.124 ns (slow) | met, smallest +0.001 ns (fast), +0.121 ns (slow), into the walk table's address |
| Uplink output setup and hold | 6 ns and 2 ns at the board | met, setup +0.228 ns on `uplink_data[1]`, hold +4.503 ns (slow) | met, the same figures |
| Link and downlink inputs | 1.0 to 4.5 ns and 2 to 9 ns | met, smallest slack +0.124 ns (link hold, slow) | met, smallest slack +0.124 ns (link hold, slow) |
| Shift mode | timed at 20 MHz | met, setup +9.648 ns, hold +0.054 ns | met, setup +9.642 ns, hold +0.001 ns |
| core_clk tree | 2.25 ns latest, 0.25 ns skew (specification) | 2.377 to 3.497 ns, 1.119 ns skew, slow corner; the two latest are clusterer registers that the useful-skew step delays on purpose | not run on this level |
| Hits lost, sustained workload | 0 | 0 | 0 |
| Sustained throughput | at least 12.8 Mhits/s | 12.8 Mhits/s | 12.8 Mhits/s |
| Mutants, coverage | as the command's bars | passed | passed |
| Gate-level simulation, equivalence | pass | passed | passed |
| Static IR drop | 3% per rail | passed | passed |
| Cells | about 30,000, ceiling 60,000 | 25,967 at synthesis (delay mapping) | 543 added, 117 removed and 7 resized against the base, as the command counts them |
| Cells moved by the ECO | none (goal of this level) | not applicable | none, goal met |
| Keep-out, pads, macros, scan chains, SRAM pins | as planned | 17 of 18 floorplan checks pass; SRAM pins fail at 192.4 um of 100 | outline, pins, pin order and macros as in the base (frozen group passed); floorplan check not run |
| Global routing overflow | none | 0 | 0 |
| Detailed routing violations | none | 0, routing group passed | 0, routing group passed |
| Antennas | none | none | none |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met | met |
| DRC, density | kit rules, no waiver | passed; 848 Pad.fR markers where the kit's bond pad meets its I/O cell, noted and not counted by the command | passed; the same 848 Pad.fR markers, noted and not counted |
| LVS | clean | passed, 27 of 27 items | passed, 27 of 27 items |
| Die area | at most 5,143,824 um2 (locked goal) | 2,268.00 x 2,268.00 um, goals passed | the same die |
| Scan shift of the final netlist | every chain flushes | all checks pass, 2,278 flip-flops a chain | all checks pass, 2,278 flip-flops a chain |
| Four-state reset check | no unknown control output | passed, 530 checks | not run on this level |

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

## Open items

Runs c3, c4, c7 and c8 close setup at every corner on the base chip. Three rounds of the scripted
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

The energy floor revision has its plan, review, RTL and test patches in eco/
(the bench passes with both patches), and `make eco` builds it on the base's
routed database. Its detailed route had kept about 3,000 violations in one
corner of the north strip, where the read multiplexer meets the output FIFO's
macro. The revision's registers now stand in the reserved region, and its
read term is kept whole through synthesis so that the patches join the answer
register next to its input. The route then ends clean in five or six passes
of about 15 minutes in all (runs/eco-region.rst). Run K1's sign-off brought
up four faults, which commit 542e4ed fixed: nets and cells of one name in the
netlist, flip-flops on copied clock leaf drivers, a reset buffer driving 41
pins, and base counters 8.7 ns short behind a repair chain that the rounds had
grown because they set every other end false.

Release 1.1 left one miss on the revision. Fifteen bits of the decoder's
answer register miss setup at the slow corner, by up to 0.254 ns and 1.667 ns
in all (run c8_eco). Seven approaches have been taken to it, each with its best
figure on a final database (runs/eco-moves.rst, runs/eco-diodes.rst,
runs/eco-hold-access.rst and runs/eco-fix-routes.rst):

| Approach | Runs | Setup, slow corner | Base cells moved |
|---|---|---|---|
| Repair rounds on global routes, resized base cells legalized | c7 (release 1.0) | -0.822 ns, 1 endpoint | 8 |
| The above, then buffering on the extraction of the detailed routes | K10 | +0.124 ns, met | 10 |
| Resized base cells held where they do not fit, rounds on the base's extraction, setup repair without buffer chains, repair on the extraction kept only where it gains | K15, c8 | -0.254 ns, 15 endpoints | 0 |
| The above, with antenna diodes that follow the gates they guard (commit 5c81265) | K17 | -0.034 ns, 2 endpoints | 0 |
| The above, with the repair on the extraction at the rounds' setup margin of 0.2 ns (commit 38c81e9) | K22 | setup met, +0.057 ns; hold missed by 0.0006 ns at one walk table address pin | 0 |
| The above, with fresh access points on resized cells and hold repair at every end that the ECO's nets reach (commit 85fa84d) | K25 | setup met, +0.113 ns; hold met, +0.054 ns | 0 |
| The above, with the detailed routes of unchanged nets kept through the repair on the extraction, and a buffer after each slow base driver on the changed ends' paths (commits 3cdf327 and 0902719) | T9, on clean-clone run c10's own reroute | setup met, +0.073 ns; hold met, +0.054 ns | 0 |

In run c8 the worst path ran through the base buffer `fanout17857`, a buf_1
that drove 115 fF because two antenna diodes had stayed on its net after the
repair had moved their gates below a new buffer, one of them 245 um away.
With the diodes following their gates (run K17) the worst path ran through
the read select of the new registers instead, a ladder of six buffers in
series. With the repair on the extraction at 0.2 ns margin (run K22) setup was
met, and hold missed at the walk table's `A_ADDR[1]` behind a base buffer
that the setup repair had sized up, out of sight of the ECO's hold repair.
That repair now also covers the other ends that the ECO's nets reach. In run
K25, the whole ECO from the base's routed database with the scripts of commit
85fa84d, the sign-off command's slack group found setup and hold met at every
corner in both modes. The same commit takes the old access points off resized
cells, whose stale pins had left one net open in clean-clone run c9, and
commit 4ccb055 adds a second repair pass on the extraction where the first
one's routes still miss, which lost 0.018 ns on K24's routes. The ECO does not repeat exactly from run to run
(clean-clone run c9 left K17's path at its insert step with the same
scripts), and K25 is not a clean-checkout run, so the revision stays unsigned
until such a run passes.

Clean-clone run c10 followed c9's path and stopped in the reroute after its
repair on the extraction, with 5,663 violations left. The repair had taken
the detailed routes off 207 nets, 133 of them with unchanged pins in the
read multiplexer's dense rows, and the reroute could not route them all
again at once. Commit 3cdf327 keeps a copy of every route through the repair
and gives back those of unchanged nets, and on c10's databases (trial T5)
the reroute then ended clean, but its routes read -0.120 ns. That path ran
through the read multiplexer's NAND4 `_53538_`, a held base cell that drove
86 fF in 1.55 ns. Commit 0902719 puts a buffer after each held base driver
that slews beyond 0.5 ns on the changed ends' paths before the repair, and
trial T9 then met setup by +0.073 ns and hold by +0.054 ns in the sign-off
command's slack group, with 583 cells added, 117 removed and none moved
(runs/eco-fix-routes.rst). The lvs, gatesim, mutants and coverage groups
passed on T9 as well, its drc group had not ended, and no clean-checkout run
has yet made the ECO to its sign-off with these commits. Clean-clone run c11
signed off the base again (`SIGNOFF PASS seb`, with c10's routed database
byte for byte). Its ECO level, with these commits, routed clean after the
repair and read +0.004 ns of setup and +0.059 ns of hold on the project's own
extraction. Its sign-off command never ran, because the session ended
first.
