ECO repair on the extraction: routes of the unchanged nets
==========================================================

Run c10's ECO level stopped in the reroute after its first repair on the
extraction (record ``eco-hold-access``). That reroute began at 5,657
violations, where runs K22, K24, K25 and c9 had begun at 1,983 to 2,557,
stopped on DRT-1231 at ``_53650_/A1``, and ended its second attempt at 5,663
violations in the rows where the read multiplexer meets the north strip. This
record finds the cause and tries two fixes on c10's own databases, in the
clean clone that made them, from the database of its ECO reroute
(``5_5_eco_route.odb``) at six threads.

Cause
-----

Since commit 3bf9ca1 the step cleared the access points of the 387 base cells
on the ECO's nets before the repair. Trial T1 (commit 2a0c6ee) cleared those
of the ECO's cells only. The repair was the same as c10's, 33 repair cells
and +0.089 ns on its estimate, and the reroute began at 5,695 violations and
stopped on DRT-1231 at the same pin. The access points were not the cause,
and ``_53650_`` was not among the cleared cells.

The routed databases were then compared. Before the repair every signal net
had its detailed route. After it, 207 nets had none, and 133 of them had the
same pins as before, among them base nets of the read multiplexer on cells
that the repair had neither changed nor moved, such as ``net13586`` into
``_53650_/A1``, ``_21310_``, ``_21963_`` and ``net11993``. The reroute takes the wires of the nets on new,
resized and moved cells off and routes them again, 165 nets here, but it
routes every net without a wire too, so it had to route these base nets
again all at once in the densest rows of the north strip. Their markers were
the most numerous in c10's final report (394 on ``_21310_``, 300 on
``counter_value[553]``). The global routes of those nets in the repair's
database spanned the same boxes as before it, so the guides were not the
cause.

Fix
---

The step now copies every signal net's detailed route into a child block of
the database before the repair, and gives each one back afterwards where the
net has lost its wire and has the same pins as before. Two other forms were
tried and dropped. With the wires detached during the repair (T2), the
repair's incremental global route stopped with GRT-0232. With the copies on new nets of the chip's
own block (T3, T4), the repair stopped at once with EST-0104 (inconsistent
parasitics state) and changed nothing.

Trial T5 (commit 3cdf327) made c10's repair again, with the same 33 repair
cells, the same legalization and +0.089 ns on its estimate. It gave 133
routes back, and 74 nets were left for the reroute::

    Detailed routes copied: 38359
    Repair cells: 33, base cells resized: 0
    Detailed routes given back: 133
    ECO worst setup slack before repair -0.032 ns, after 0.089 ns

The reroute began at 2,055 violations and reached 0 in its seventh pass
(2,055, 1,169, 1,116, 269, 128, 60, 0), with no DRT-1231. Its antenna round
put in two diodes and routed again. eco/cells.tcl then counted 586 cells
added, 120 removed, 5 resized and 3 moved, the 3 being the antenna diodes
that the insert step renames.

Timing of the routes
--------------------

The second pass read the extraction of T5's routes. The worst changed end was
``answer_value[11]`` at -0.120 ns, 0.209 ns below the first pass's estimate,
on the path from ``packet_held[42]`` through the read multiplexer::

    4    0.108    0.683    0.660    5.203 ^ _53470_/X (sg13g2_or2_1)
    1    0.089    1.606    1.486    7.668 v _53538_/Y (sg13g2_nand4_1)
    1    0.055    0.905    1.172    8.840 ^ _53544_/Y (sg13g2_nor2_1)
    1    0.049    0.586    0.810    9.649 v eco_patch_5/Y (sg13g2_a22oi_1)
                                    -0.120   slack (VIOLATED)

The same path read -0.032 ns on the extraction before the repair. The read
multiplexer's cells on it are the same, and the loads of the base nets along
it grew by 3 to 5 fF in the reroute. The second pass's repair went to -0.138
ns on its estimate and was kept out.

Slow base drivers
-----------------

The NAND4 ``_53538_`` and the NOR2 ``_53544_`` are base cells off the ECO's
nets, so the repair holds them and can neither size them nor buffer their
outputs. Two ways round that were tried on c10's extraction.

Trial T6 freed the ten combinational base cells on the changed ends' paths
below 0.2 ns for the repair. The repair then went from -0.032 ns down to
-0.045 ns and ended at +0.006 ns after legalization, against +0.089 ns with
the cells held, so it was stopped before its routes.

Commit 0902719 puts a ``sg13g2_buf_4`` after each held base driver on those
paths whose output slews beyond 0.5 ns at the slow corner, before the repair,
and the buffers join the ECO's cells. Made by the timing engine's netlist
commands (T7, T8), the buffers alone took the estimate to +0.180 ns, but
every repair step then stopped with EST-0104. ``insert_buffer`` crashed
(signal 8 in the detailed placer's ``legalCellPos``) until the detailed
placer had run once in the session. With that (T9), six drivers got a
buffer and the repair ran::

    Buffer after slow base driver _53538_/Y, slew 1.554 ns: eco_slew_buffer_218109
    Buffer after slow base driver _53544_/Y, slew 0.897 ns: eco_slew_buffer_318110
    Repair cells: 34, base cells resized: 0
    ECO worst setup slack before repair -0.032 ns, after 0.295 ns

T9's reroute began at 1,812 violations and reached 0 in its eleventh pass,
and its antenna round put in two diodes. eco/cells.tcl counted 593 cells
added, 120 removed, 5 resized and 3 moved (the renamed diodes). The second
pass read its routes at +0.073 ns at the changed ends and +0.058 ns of hold
at the ends that the ECO's nets reach, and left them as they were::

    ECO fix pass 2: worst setup slack 0.073 ns at the changed ends, worst hold slack 0.058 ns at the ends reached
    ECO repair on the extraction kept out: timing met

The worst end is now ``answer_value[29]``, on the select ladder of three
base buffers (``place11403``, ``place11400``, ``place11399``) and the ECO's
four wire buffers to ``eco_patch_51``. The estimate again read 0.22 ns
better than the routes.

Results
-------

=================================================  ==================  ==========  ==========
Figure                                             c10, first repair   T5          T9
=================================================  ==================  ==========  ==========
Nets without a detailed route after the repair     207                 74          not read
Setup at the changed ends, repair's estimate       +0.089 ns           +0.089 ns   +0.295 ns
Reroute, violations after its first pass           5,657               2,055       1,812
Reroute, DRT-1231                                  at ``_53650_/A1``   none        none
Reroute, violations at its end                     5,663               0           0
Setup at the changed ends, extraction of routes    -0.056 ns           -0.120 ns   +0.073 ns
Hold at the ends reached, extraction of routes     not read            +0.058 ns   +0.058 ns
Cells added, removed, resized, moved               not counted         586, 120,   593, 120,
                                                                       5, 3        5, 3
=================================================  ==================  ==========  ==========

The setup figures on extraction are the ECO step's own, from the project's
extraction at the slow corner, not the sign-off command's.

Sign-off of T9
--------------

After the final stage, the sign-off command ran on T9's final database with
the same groups as K25's check, ``--only lock,design,size,rtl,equiv,
structure,crossings,bench,power,ir,placement,antenna,parasitics,electrical,
slack,corners,frozen,grid,exceptions,clocks,sdc,constrained,macros,routing,
goals`` and ``--record``, at four threads::

    PASS  frozen       5 of 5 items passed, 240 s
    PASS  slack        42 of 42 items passed, 617 s
    PASS  routing      6 of 6 items passed, 728 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL seb_eco (not signed off): 25 passed; not applicable: record; not run: coverage, mutants, gatesim, drc, lvs, rebuilt, levels, faults

Setup is met by +0.073 ns at the slow corner, +0.636 ns at the typical and
+0.840 ns at the fast one, and hold by +0.054 ns at the fast corner, the
base's own figure, in both modes. The command counts 583 cells added, 117
removed, 5 resized and none moved. runs/signoff.csv holds these figures for
the ECO level, from that ``--record``.

Clean-clone run c11
-------------------

Run c11 is ``make signoff RUN=c11 THREADS=8`` in a fresh clone of commit
0f5ded5, started at 03:24. It was brought forward to 3cdf327 at 04:42, to
0902719 at 06:23 and to f363fb2 at 08:05, before its ECO level reached the
repair on the extraction. None of these commits changes a file that the base
stages read. The trials above ran beside it, and its base level took 4 hours
9 minutes against c10's 2 hours 57 minutes.

The base's routed database is c10's byte for byte. Its sign-off command
passed::

    PASS  drc          3 of 3 items passed, 6641 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels

with setup +0.206 ns, hold +0.054 ns and 859,516 um2 of cells, and the
status line reads ``make signoff, base: failed: check-floorplan``, the
pending SRAM pin distance. The scan shift simulation found 2,278 flip-flops
in each chain.

The ECO level began at 07:33. Its second repair round already differed from
c10's (the global route's via counts), so it took a path of its own. Its
extraction read -0.209 ns at the changed ends before the repair on the
extraction, against c10's -0.032 ns. That step put buffers after eight slow
base drivers, the six of T9 among them, and reached +0.213 ns on its estimate
with 30 repair cells::

    Buffer after slow base driver _53538_/Y, slew 1.547 ns: eco_slew_buffer_318113
    ECO worst setup slack before repair -0.209 ns, after 0.213 ns

Its reroute began at 1,981 violations and ended clean. The second pass then
read its routes at +0.004 ns at the changed ends and +0.059 ns of hold at
the ends reached, and left them as they were::

    ECO fix pass 2: worst setup slack 0.004 ns at the changed ends, worst hold slack 0.059 ns at the ends reached
    ECO repair on the extraction kept out: timing met

The estimate read 0.209 ns better than the routes, as in T9. The level's
final stage was running when this record was written, and its sign-off
command cannot end within the session, so c11 is no release and its ECO
level is not signed off.

What failed or went unchecked
-----------------------------

A second sign-off run on T9's database with ``--only drc,lvs,coverage,
mutants,gatesim`` at two threads passed coverage (3 items), lvs (27 of 27),
gatesim (18 of 18) and mutants (2 of 2), and its drc group had not ended
when this record was written. T9 is no clean-checkout run: it remade the ECO's repair on the extraction in
c10's clone from c10's reroute, with the scripts of commit 0902719. Which
part of the repair takes the wires off nets whose pins it leaves as they
were was not traced. K25's repair had left 151 nets without wires, and its
reroute had converged all the same. The buffers after slow drivers come from
a slew bound of 0.5 ns that was set from c10's path and tried on that path
only. T1 was stopped after its DRT-1231, and T6 to T8 once their repair's
estimate was read, before their routes ended. The base's own repair rounds on the routed database
(flow/eco) are frozen and were not changed.
