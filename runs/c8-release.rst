Run c8: release 1.1, both levels in one make signoff
====================================================

Run c8 is ``make signoff RUN=c8 THREADS=8`` in a fresh clone with an empty
build folder. It built the base chip from synthesis through the three
scripted repair rounds on the routed database to the sealed GDS, then ran the
base's finish, sign-off command and own checks beside the energy floor ECO on
the base's routed database, with the ECO level's own sign-off command and
checks, at six threads.

The clone started at commit b4d1f39 at 09:07. It was brought forward to
commit 33f48e2 at 11:37, during the base's third repair round, to commit
0a550db at 12:07, during the ECO's third repair round, and to commit 3111b58
at 12:27, during the ECO's reroute. The ECO level began at 11:46 with
33f48e2's scripts. Commit 0a550db changes only the ECO's repair on the
extraction, eco/fix.tcl and its make target, which began after it at 12:49.
Commit 3111b58 changes only the ECO level's recorded figures and pending
list, which the ECO level's sign-off command read at its start. None of these
commits changes a file that the base stages read, so the run is the one that
a clean clone of 3111b58 makes.

Base level
----------

The base's routed database and its final DEF are those of run c7, byte for
byte, and so are its port timing figures.

The sign-off command ran on the final database beside the ECO level on the
same machine, drc 4,078 s and lvs 1,576 s of it. Every group passed::

    PASS  slack        42 of 42 items passed, 242 s
    PASS  lvs          27 of 27 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 4078 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels

The target's status line for the level reads ``make signoff, base: failed:
check-floorplan``, the pending SRAM pin distance. The scan shift simulation
of the final netlist passed with 2,278 flip-flops a chain, the four-state
reset check passed 530 checks, the pad list found all 64 pads in the planned
order, the hand-off views were written, and the floorplan check failed only
its SRAM pin distance (192.4 um against 100 um), as in run c7.

ECO level
---------

The ECO's insert step, its three repair rounds and its last route session
gave run K15's figures exactly (record ``eco-moves``): -0.131 ns at the
changed ends on the last global routes, after the third round's incremental
global route had stopped with GRT-0229 as in K15. Its detailed route took a
course of its own, 5,064, 2,081, 2,068, 222, 10, 1 and 0 violations, then
146, 11, 4 and 0 in its antenna round, against K15's 5,055, 2,089, 2,090,
237, 36 and 0.

The repair on the extraction read -0.254 ns at the changed ends before it
ran. Its third pass removed a chain of 15 setup repair buffers after the last
repair, and the changed ends then read -0.595 ns, so the step kept its repair
out and the routed database stayed as the reroute had left it. eco/cells.tcl
counts 548 cells added, 120 removed and 7 resized against the base's routed
database, and no base cell moved except 3 antenna diodes that the insert step
renamed into the names of removed ones.

The ECO level's sign-off command ran on its final database from about 13:05 to
14:14, drc 4,002 s and lvs 1,668 s of it. Only the slack group did not
pass, and its miss is the pending row ``seb_eco:slack``::

    OPEN  slack        41 of 42 items passed, 271 s
            fail setup/func/slow_1p08V_125C: -0.25423 ns (at least 0), u_core.u_cmd_decoder.packet_held[42]$_DFFE_PN0P_/Q to u_core.u_cmd_decoder.answer_value[30]$_DFFE_PN0P_/D; 15 of 14195 endpoints miss, by 1.667 ns in all
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4002 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN seb_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, faults

Every other group passed, lvs (27 items), gatesim (18), equiv, frozen,
bench, mutants and coverage among them. The goals group found no moved cell
(``cells_moved`` 0), and the command counts 543 cells added, 117 removed and
7 resized. The record group compared the run's figures with run K15's, which
commit 3111b58 holds, and found them within its bounds, the setup slack
-0.254 ns against -0.289 ns. Hold is met by +0.001 ns at the fast corner, on
the path from the decoder's ``packet_held[41]`` into the walk table's
address.

The ECO level's own checks passed, and its status line reads ``make
signoff, ECO: the sign-off command and every own check passed``, since an
open verdict exits without an error. The scan shift simulation of the ECO
netlist flushed all three chains in 2,278 shift cycles each, the pad list
found the same 64 pads in the same order, the hand-off views were written,
and the port timing met every board interface (integration notes, Board-side
timing). Its core clock row there reads -0.254 ns, the same path as the
command's.

Results
-------

========================================  ==========================  ==========================
Figure                                    Base, run c8                ECO, run c8_eco
========================================  ==========================  ==========================
Sign-off verdict                          PASS, 31 groups             OPEN, slack
Setup, slow corner                        +0.206 ns                   -0.254 ns, 15 endpoints
Hold, fast corner                         +0.054 ns                   +0.001 ns
Uplink output setup, typical and fast     +0.636, +0.840 ns           +0.636, +0.840 ns
Standard-cell area                        859,516 um2                 866,142 um2
Power, the command's figure               114.74 mW                   115.24 mW
Cells added, removed, moved               none                        543, 117, 0
DRC, LVS                                  passed                      passed
Scan shift, 3 chains of 2,278             passed                      passed
``make signoff`` status line              failed: check-floorplan     every check passed
========================================  ==========================  ==========================

``make signoff`` ran from 09:07 to 14:18 and exited with an error, since the
base's status line names the floorplan check.

What was not run
----------------

The ECO level's own checks include neither the floorplan check, the
four-state reset check nor the clock report, which ran on the base only. The
ECO keeps the floorplan, pads, macros and scan chains, which the command's
frozen group checks against the base's routed database.
