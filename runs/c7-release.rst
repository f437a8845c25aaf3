Run c7: release 1.0, both levels in one make signoff
====================================================

Run c7 is ``make signoff RUN=c7 THREADS=8`` in a fresh clone with an empty
build folder. It built the base chip from synthesis through the three
scripted repair rounds on the routed database to the sealed GDS, then ran the
base's finish, sign-off command and own checks beside the energy floor ECO on
the base's routed database, with the ECO level's own sign-off command and
checks, at six threads.

The clone started at commit e008fb4 at 03:11. It was brought forward to
commit 542e4ed at 05:22, during the base's second repair round, and to
commit 7808702 at 06:26, during the ECO's insert step. The ECO level began at
06:00 with 542e4ed's scripts. Commit 7808702 adds only the ECO level's
recorded figures in runs/signoff.csv, which the ECO level's sign-off command
read at its end. None of the files that these commits change is read by the
base stages, so the run is the one that a clean clone of 7808702 makes, and
release 1.0 is that commit.

Base level
----------

Every base stage repeated run c4's figures, and the final database gives the
same layout picture as run c3's, byte for byte. The routed database was
complete at 06:00 and the sealed GDS at 06:06.

The sign-off command ran on the final database from about 06:10 to 07:41,
drc 4,157 s and lvs 1,404 s of it, beside the ECO level on the same machine.
Every group passed::

    PASS  slack        42 of 42 items passed, 267 s
    PASS  lvs          27 of 27 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 4157 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels

The target's status line for the level reads ``make signoff, base: failed:
check-floorplan``, the pending SRAM pin distance.

The project's own checks gave the same results as on run c4: the scan shift
simulation of the final netlist passed 12 checks with 2,278 flip-flops a
chain, the four-state reset check 530, the pad list found all 64 pads in the
planned order, the hand-off views were written, and the floorplan check
failed only its SRAM pin distance (192.4 um against 100 um), a pending item.

ECO level
---------

The ECO's insert step, its three repair rounds and its last route session
gave run K6's figures exactly (record ``eco-region``): 370 cells from the ECO
netlist, 48 new flip-flops all on existing clock leaves, and -0.078 ns at the
changed ends on the last global routes. Its detailed route took a different
course from run K6's, 4,821, 2,012, 1,966, 113 and 0 violations against
4,859, 1,976, 1,960, 126 and 0, though both ran at six threads on the same
database. The final database was complete at about 07:05.

The ECO level's sign-off command ran on its final database from about 07:05
to 08:18, drc 4,110 s of it. Two groups failed::

    FAIL  slack        41 of 42 items passed, 206 s
            fail setup/func/slow_1p08V_125C: -0.82222 ns (at least 0), u_core.u_cmd_decoder.packet_held[44]$_DFFE_PN0P_/Q to u_core.u_cmd_decoder.answer_value[11]$_DFFE_PN0P_/D; 1 of 14195 endpoints miss, by 0.8222 ns in all
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_moved: 8 (at most 0)
            note: cells_added = 529, with no bound
            note: cells_removed = 117, with no bound
    PASS  drc          3 of 3 items passed, 4110 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL seb_eco (not signed off): 29 passed; failed: slack, goals; not applicable: rebuilt, levels, faults

Every other group passed, lvs (27 items), gatesim (18), equiv, frozen,
bench, mutants and coverage among them. The record group compared the run's
figures with run K6's, which commit 7808702 holds, and found them within its
bounds, the setup slack -0.822 ns against -0.864 ns. The path that misses is
run K6's (record ``eco-region``). The project's cell list, eco/cells.tcl on
the routed database against the base's, counts 533 cells added, 120 removed,
12 resized and 11 moved, where the command counts 529, 117 and 8. The list's
extra cells are the antenna diodes that the insert step renamed into the
names of removed ones, which it counts on both sides, and the moved base
cells are those of the list's resized ones that legalization moved.

The ECO level's own checks passed: the scan shift simulation of the ECO
netlist flushed all three chains in 2,278 shift cycles each (12 checks), the
pad list found the same 64 pads in the same order, the hand-off views were
written, and the port timing met every board interface (integration notes,
Board-side timing). Its core clock row there reads -0.822 ns, the same path
as the command's.

Results
-------

========================================  ==========================  ==========================
Figure                                    Base, run c7                ECO, run c7_eco
========================================  ==========================  ==========================
Sign-off verdict                          PASS, 31 groups             FAIL, slack and goals
Setup, slow corner                        +0.206 ns                   -0.822 ns, 1 endpoint
Hold, fast corner                         +0.054 ns                   +0.054 ns
Uplink output setup, typical and fast     +0.636, +0.840 ns           +0.636, +0.840 ns
Standard-cell area                        859,520 um2                 865,930 um2
Power, the command's figure               114.69 mW                   115.25 mW
Cells added, removed, moved               none                        529, 117, 8
DRC, LVS                                  passed                      passed
Scan shift, 3 chains of 2,278             passed                      passed
``make signoff`` status line              failed: check-floorplan     failed: signoff-eco
========================================  ==========================  ==========================

``make signoff`` ran from 03:11 to 08:18 and exited with an error, since both
status lines name a failure.

What was not run
----------------

The ECO level's own checks include neither the floorplan check, the
four-state reset check nor the clock report, which ran on the base only. The
ECO keeps the floorplan, pads, macros and scan chains, which the command's
frozen group checks against the base's routed database.
