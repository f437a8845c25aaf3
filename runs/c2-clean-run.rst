Run c2: the whole flow with the ECO stage on the extraction
===========================================================

Run c2 is ``make signoff RUN=c2 THREADS=8`` in a fresh clone of commit
857c5e2, with an empty build folder. Placement, the clock tree, global and
detailed routing repeat run s1's exactly: the tree's report reads -0.171 ns
slow setup and the global-route stage's final report -1.421 ns, as on s1,
and detailed routing ends with no violation and no antenna.

Before the target reached the scripted repairs on the routed database, the
clone was brought to commit 72e918f. Its changes touch only that stage
(legalization with neighbors free, 0a1fdc5, and a third round, 72e918f), so
the stage ran as committed there. The one earlier use of its repair script,
the shift-mode hold step of global routing, had run with 857c5e2's locked
legalization. Run c2 is therefore not one uninterrupted run of one commit.

The stage's first round went as follows (slow corner, func mode, on the
extraction of its input)::

    ECO step setup, corners slow, func.sdc
    worst slack max -1.637
    worst slack min -0.128
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 18 nets.
    max displacement          200.3 u
    ECO cells new, resized or moved: 286, nets routed again: 451

Hold repair inserted five buffers and ended at +0.057 ns, and the reroute
ended with no routing violation and no antenna after three antenna rounds.
The second round's first step read the result on a fresh extraction:
-0.749 ns setup, +0.128 ns slow hold. Its repair reached +0.205 ns and its
legalization again moved a cell 197 um, and the third round's first step read
-0.524 ns (TNS -1.397 ns). The rounds gain about 0.2 ns each and do not close
the path (record ``eco-stage-extraction``).

Run c2a
-------

Because three rounds would not have left time for the sign-off command in
this session, the first round's output was copied to run c2a as its
``5_route.odb``, and ``make finish``, the command and the project's own
checks ran there by hand, with the target's commands, from the clone at
commit 72e918f (script ``make signoff`` runs after ``eco-route``).

The command's verdict on run c2a (folder ``build/signoff/c2a``)::

    SIGNOFF FAIL seb (not signed off): 28 passed; failed: electrical, record;
    open: slack; not applicable: frozen, rebuilt, levels

The electrical group failed only on its pending row, which had nothing left
under it (``nothing fails under the pending row seb:electrical: remove the
row``), and the record group on run s1n's recorded slacks. The row was
removed, and ``signoff run --only slack --record`` on run c2a renewed the
slacks in runs/signoff.csv. drc passed in 3,425 s, lvs 27 of 27 items, and
the goals 3 of 3.

==============================  ==============================  ==============================
Item                            run s1n                         run c2a
==============================  ==============================  ==============================
slow setup, func                -1.626 ns, 8 endpoints          -0.749 ns, 3 endpoints
slow setup TNS                  -3.57 ns                        -1.822 ns
hold, func, slow / typ / fast   -0.114 / -0.071 / -0.053 ns     +0.128 / +0.127 / +0.050 ns
hold, shift, slow / fast        -0.114 / -0.053 ns              +0.154 / +0.050 ns
slew over Liberty's limit       6 pins (u_cal_t A_BM)           none, electrical passes
antennas                        none                            none
uplink output setup, slow       +0.217 ns                       +0.192 ns
core_clk latency, slow          2.377 to 3.108 ns               2.383 to 3.106 ns, 0.723 skew
floorplan check, SRAM pins      269.7 um of 100                 192.4 um of 100
==============================  ==============================  ==============================

The hold figures are the command's worst slacks per mode and corner, the
uplink and latency figures ``make port-timing`` (with the command's SPEF) and
``make clock-report``. The scan shift simulation of the final netlist passes
12 of 12 checks, the four-state reset check 530 of 530, and the pad list
matches the planned ring. The kit's density rules pass after ``make finish``
(Activ 39.63%, Metal1 40.72%). ``make handoff RUN=c2a`` wrote all twelve
hand-off views (sealed GDS, LEF, both netlists, SPEF and Liberty at three
corners, SDC of both modes), and the floorplan check fails only on the SRAM
pin distance.

Cause of the remaining setup miss
---------------------------------

The failing paths run from the clusterer's registers, north of ``u_cal_e``,
down into the channel between the calibration macros and back, through
single-strength gates on 70 to 120 fF nets. Each round's repair sizes them
up, and legalization in the full channel moves one of them to the free rows
along the east edge, 200 um away. The clusterer's registers stand at y 782
to 1,270 um and the channel's rows at y 562 to 623 um, so the path's gates
should not be in the channel at all. A placement that keeps the clusterer's
logic out of the channel, without pushing the calibration logic away (run
q3 tried a soft blockage and lost 53 ns of TNS in the reorder), is the next
step.

What was not run
----------------

The ECO level (``signoff/seb_eco.toml``) did not run on this base. Run c2's
own ``make signoff`` continued with the third round and was left to run; its
figures are not part of this record. The useful-skew step was tried on c2a's
routed database only (run c2b, -0.189 ns after its reroute, before the hold
repair that follows it in the flow).
