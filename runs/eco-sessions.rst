Energy floor ECO on run c3's database
=====================================

The ECO's insert step ran eleven times on run c3's routed database, the base
that signs off, in the folder ``build/flow/c3_eco``. Each run adds the same
423 cells of the ECO netlist and removes 119. Slack is that of the ECO's
changed and new register ends on the global routes at the slow corner, where
the base's worst path over the chip reads +0.206 ns after extraction.

Cause
-----

The scripts of run H (commit 6324252) read -0.926 ns here, where they had read
+0.181 ns on run c2a's database. Their repair stopped in both rounds::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_core.u_cmd_decoder.packet_held\[45\]$_DFFE_PN0P_/Q' and net 'u_core.answer_data\[37\]'
    at grid (1386000, 1681200): found route to 7 pins, expected 8
    ECO repair of setup stopped: RSZ-0074

``answer_data[37]`` gained a load in the ECO and kept its base guides. A pin
connected again under ``global_route -start_incremental`` did not make the
router route it again, and the net's guides ended 30 um short of the new
load. Run c3's database also holds about 6,000 nets whose guides miss a pin,
left by the base's three repair rounds on the routed database.

Once such nets were made again so that the router took them (run I2), the
incremental route sent them round the north strip beside the register block.
A NOR3 at x = 1,114 um reached its patch gate at x = 1,311 um by way of
x = 504 um, and the changed ends read -17.2 ns. A full route of every net in
the same session (I3 to I9) gave short routes first, but each later route in
that session, incremental or full, sent nets of 200 to 450 um up to 800 um
further than their pins' box::

    ECO nets straying furthest beyond their pins, after repair
      eco_22376: 804 um beyond a pin box of 219 um
      eco_patch_49: 707 um beyond a pin box of 315 um

A fresh session that read the written database and routed it in full gave
``eco_22376`` a route within its pins' box, with no overflow. So the step now
writes the placed database and runs each repair round, and the last route, in
a session of its own (eco/route.tcl), each from a full route with every wire
destroyed. The last session puts the base's guides back on the 31,654 nets
whose pins and cells the ECO left in place and whose guides reach all their
pins, so that the detailed router follows the base's routes there.

The worst path of the session runs then ended in the read multiplexer of the
register block. The old cone's removal takes the base's wire buffers on these
450 um paths with it, and a NOR3 of the multiplexer drove 0.12 pF to its
patch gate for 1.9 ns. Buffering the ECO's nets beyond 150 um on the
placement estimate (``repair_design -max_wire_length 150``) and a third round
took the ends to -0.187 ns.

Runs
----

====  ==========================================================  ========  ========  ========
Run   Change                                                      Round 1   Round 2   Last
====  ==========================================================  ========  ========  ========
I1    scripts of run H                                            -2.578    -1.835    -0.926
I2    touched base nets made again for the incremental route      -17.201   -5.902    -5.933
I3    full route in the session, base guides put back             -2.322    -2.337    -2.351
I4    slew repair also on touched nets whose loads are free       -1.924    -2.487    -2.650
I9    wire buffering beyond 150 um, still in one session          -1.787    -0.749    -13.139
I10   rounds and last route in sessions of their own              -2.383    -0.390    -0.804
I11   I10 with wire buffering beyond 150 um and a third round     -1.787    -0.885    -0.187
====  ==========================================================  ========  ========  ========

Runs I5 to I8 repeated I4 with a report of the longest detours, with the
placement estimate at the start of the session (no change), and with a full
route after each round (worse, -4.630 ns in round 2). Run I11's third round
started at -0.696 ns. Its last route leaves three ends short: -0.187,
-0.050 and -0.028 ns, all ``answer_value`` bits of the register read. Hold is
+0.620 ns slow and +0.120 ns fast.

Detailed route
--------------

``make eco-reroute RUN=c3 THREADS=6`` took run I11's database, in which no
signal net has a wire. The antenna step on the global routes found 38
violations and left 18, and the detailed router then built every route from
the guides, along the base's on 31,654 nets. Its passes read:

=====  ===============  ==================  ============================
Pass   ECO, base guides  ECO, new guides     Base (run c4, eight threads)
=====  ===============  ==================  ============================
0      25,308           21,589              18,638
1      12,869           9,597               6,536
2      10,884           not reached         6,180
3      2,861                                264
4      2,113                                0
5      1,707
6      1,151
7      1,036
8      602
9      557
=====  ===============  ==================  ============================

The base's own route reached no violation in five passes. The ECO's stopped
at its tenth pass, the limit it shares with the base's repair rounds, with
557 violations, and the reroute went on to its antenna rounds, which were
still running when this record was written. So the ECO database is not
routed clean.

The mix of guides is one cause. The base's guides take no account of the
ECO's nets, where the new routes of the north strip do. A trial took run
I11's third-round database through the last route without putting the base's
guides back, so that every net kept the full route's guides, and rerouted it
at six threads beside the first. Its first two passes ended with 21,589 and
9,597 violations, 15 and 25 percent fewer than with the base's guides, and
the trial was stopped with the session. Neither way reaches the base's pace, and the
ECO's 962 added cells in the full north strip are the likely rest.

The cells against run c3's routed database, from eco/cells.tcl on run I11's
insert database: 962 added (423 of the ECO netlist, 539 repair buffers), 119
removed, 47 resized and 39 moved.

What stays open
---------------

The detailed route did not end clean, and the final stage, the ECO level's
sign-off and its hand-off views and port timing did not run. The insert step's
repair adds 422 buffers on the placement estimate and 117 more in its rounds,
and it resizes base cells that the legalization then moves. These 39 moves
count against the ``cells_moved`` goal of the ECO level, and the list of
``[frozen]`` exceptions in signoff/seb_eco.toml is still run G's on run c2a.
Why the router's later routes in one session stray was not found. The
session split avoids it and was not traced into the router.
