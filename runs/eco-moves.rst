Runs K10 to K16: base cells kept in place, and repair on the extraction
======================================================================

These runs take the energy floor ECO on run c3's routed database, which the
base stages of run c7 repeat exactly, after runs K1 to K9 (record
``eco-region``). Release 1.0 left the ECO level with two misses. One bit of
the answer register, ``answer_value[11]``, missed setup by 0.822 ns at the
slow corner, and the ECO moved 8 base cells against the ``cells_moved`` goal
of none. The moved cells were base cells that the repair rounds had resized
and that legalization then moved, since their new size did not fit in place.

The runs' folders under ``build/flow`` are c3q_eco (K10), c3s_eco to c3v_eco
(K11 to K14) and c3y_eco (K15). K15's scripts are those of commit 33f48e2.
Runs K11 to K15 ran the insert step and the repair rounds at six threads,
the count that ``make signoff`` gives the ECO level. K13 to K15 took run K12's
insert-step database and ran only the rounds, since the insert step was the
same for them. The sign-off command ran on the final databases of K10, K11
and K15 with the groups lock, design, size, antenna, parasitics, electrical,
slack, corners, frozen, goals, routing and placement, and not with drc, lvs,
bench, coverage, mutants, gatesim, equiv and the rest.

Repair on the extraction (run K10)
----------------------------------

Run K10 took a copy of run K6's routed database through ``make eco-fix`` as
commit b4d1f39 had it, which buffers the ECO's nets beyond 200 um on the
extraction of their detailed routes inside an incremental global route. Run
K9 had been stopped at 2 violations. K10's reroute ended clean in its ninth
pass at seven threads (2,478, 993, 874, 165, 77, 47, 2, 2 and 0 violations).
The sign-off command then found every timing item met::

    PASS  slack        42 of 43 items passed
            pending/*: nothing fails under the pending row seb_eco:slack: remove the row
    OPEN  goals        1 of 4 items passed
            cells_moved 10 (at most 0)

The worst setup slack was +0.124 ns and hold +0.054 ns. The moves rose from 8
to 10, since the step legalized K6's resized base cells again.

Resized base cells held at their old size (run K11)
---------------------------------------------------

Runs W4, K2 and K3 had given a resized base cell its old size back where the
new size did not fit, and lost 0.8 to 1.5 ns at the changed ends each time,
since the repair never learned of it. In run K11 the repair checks each base
cell that it resized against the base cells around it. Only the ECO's own
cells may give way, because legalization moves them and never a base cell. A
cell that does not fit takes its old size back and is held, and the repair
runs again, at most three times in a round. The held cells stay held in the
later rounds, and the base cells that kept their new size are locked in
place.

The command counted no moved cell on K11's final database (``cells_moved``
0). Its setup slack was -4.282 ns, on ``answer_queue`` bit 34 from the
decoder's ``packet_held[42]``, and 62 endpoints missed. These paths were not
read further. The repair rounds' logs showed why the repair could not serve.
On the global routes' estimate 1,275 ends read below zero at the start of the
third round, down to -4.29 ns at ``uplink_data[1]``, where the base's
extraction meets every end. The repair spent its iterations there.

Ends and parasitics of the repair (runs K12 and K13)
----------------------------------------------------

Run K12 gave setup repair only the ends that the ECO's nets reach: ends with
a touched net in their fan-in, and the data pins of registers on a touched
clock leaf. 3,612 of 31,796 other ends were reached in the first round. K12
ended at -0.885 ns on the global routes of its last round, against -0.322 ns
for K11.

Run K13 gave every net that the ECO left as it was the base's extraction, and
estimated only the rest, 668 nets in the first round, from their global
routes (``eco/merge_spef.py``). The first round then started at -0.310 ns
with 7 ends below zero, against -1.245 ns and 1,275 ends. Its setup repair
strung 22 buffers in series, ``rebuffer18038`` to ``rebuffer18059``, between
the decoder's address and the base counters' loads on the same net, and
counter 16's bit 31 missed by 3.193 ns at the start of the second round. K13
was stopped in its third round.

Buffering in the setup repair (runs K14 and K15)
------------------------------------------------

Run K14 took buffering out of the setup repair. The rounds then found no
move for the read multiplexer's NAND4 ``_53538_``, which drives 85 fF over
290 um of the base's net to the NOR2 ``_53544_``, held at its old size, and
the last round ended at -0.305 ns on the global routes.

Run K15 kept buffering and removes each chain of four or more setup repair
buffers in series after every repair pass, before the resized cells are
checked. Chains of 22 and 7 buffers went in the first three rounds. Its
third round stopped in the router's incremental end (GRT-0229, an edge whose
usage had wrapped below zero), which the round now reports and passes, since
the next session routes every net again. The last round ended at -0.131 ns
on the global routes. The reroute ended clean in its sixth pass, and one
antenna round followed (5,055, 2,089, 2,090, 237, 36 and 0 violations, then
175, 9, 8 and 0). eco/cells.tcl counted 548 cells added, 120 removed and 7
resized, and no base cell moved except 3 antenna diodes renamed into the names
of removed ones.

The sign-off command on K15's final database, without ``make eco-fix``,
counted no moved cell and found 18 endpoints short of setup::

    OPEN  slack        41 of 42 items passed
            setup/func/slow_1p08V_125C: -0.28897 ns (at least 0), u_core.u_cmd_decoder.packet_held[42]$_DFFE_PN0P_/Q to u_core.u_cmd_decoder.answer_value[30]$_DFFE_PN0P_/D; 18 of 14195 endpoints miss, by 2.268 ns in all
    OPEN  goals        2 of 4 items passed

The path runs through three base cells that the repair could not change: the
buffer ``fanout17857``, a buf_1 that drives 117 fF and whose buf_4 did not
fit in its place, the NOR2 ``_47865_`` with 74 fF, and the base's buffer tree
below it. Hold was met by +0.002 ns at the fast corner. The ECO added 543
cells, removed 117 and resized 7 (the command's counts).

Repair on K15's extraction
--------------------------

On the extraction of K15's detailed routes the changed ends read -0.289 ns,
as in sign-off. Each variant of ``make eco-fix`` below ran on that database
and was judged on its own estimate, without a new route:

=============================================================  ===========
Repair on the extraction                                       Changed ends
=============================================================  ===========
buffers beyond 200 um only (K10's step)                        -0.459 ns
the above, and timing repair by sizing and pin swaps           -0.360 ns
timing repair by sizing and pin swaps only                     -0.275 ns
buffers beyond 200 um, and sizing, pin swaps and buffering     -0.209 ns
full move list                                                 crashed
=============================================================  ===========

The resizer crashed (signal 11) in its first iteration with buffer removal,
cloning and load splitting in its move list, as on run K6's extraction. The
step now buffers beyond 200 um and sizes, swaps pins and buffers, and keeps
its repair only where the changed ends' worst setup slack gains. The worst
slack over every end does not serve as that measure, since the route step's
constraint file times the uplink outputs against an ideal clock, at -4.196 ns
on K15's database.

Release run c8 and run K16
--------------------------

Run c8 (record ``c8-release``) repeated K15 up to the last global routes, and
its detailed route read -0.254 ns at the changed ends on the extraction. Its
repair on the extraction reached -0.138 and -0.160 ns after its first two
passes, but each pass rebuilt a chain of setup repair buffers on the same
net, and the third pass's chain of 15 was removed after the last repair, so
the changed ends read -0.595 ns and the step kept its repair out. Run K16
took c8's routed database through the same step with one more setup repair
by sizing alone after the third pass. The changed ends then read -0.450 ns,
still below the -0.254 ns before the repair, so that change stays out.

Results
-------

=============================================  ==========  ==========  ==========  ==========  ==========
Figure                                         K6          K11         K12         K14         K15
=============================================  ==========  ==========  ==========  ==========  ==========
Changed ends, first round's start, slow        -1.245 ns   -1.245 ns   -1.245 ns   -0.310 ns   -0.310 ns
Changed ends, global routes after the rounds   -0.078 ns   -0.322 ns   -0.885 ns   -0.305 ns   -0.131 ns
Changed ends, extraction of the detailed route not read    not read    not run     not run     -0.289 ns
Base cells moved (the command)                 8           0           not run     not run     0
Setup slack (the command)                      -0.864 ns   -4.282 ns   not run     not run     -0.289 ns
=============================================  ==========  ==========  ==========  ==========  ==========

What failed or went unchecked
-----------------------------

K11's 62 missing endpoints were not traced. K13 and K14 were stopped before
their detailed routes. The sign-off command's drc, lvs, bench, coverage,
mutants, gatesim and equiv groups did not run on any of these databases.
