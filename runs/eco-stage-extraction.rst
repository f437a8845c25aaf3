ECO stage on the extraction
===========================

On run s1n the sign-off command found two classes that the flow had passed
on its own figures: hold at ``u_cal_e`` A_DIN (-0.114 ns slow, -0.053 ns
fast) and setup on the clusterer's eviction path (-1.626 ns). Both had met
at global routing, on the estimate. The scripted repairs on the routed
database also worked on that estimate, so they did not see them either, and
run s1e ended at -0.301 ns with the hold misses unchanged.

Runs s1x, s1y, s1z and s1w take run s1's routed database (``5_3_fillcell``)
and run ``make eco-route`` on it with the scripts of the commit named, to
try the stage before a clean run reaches it. Run c1 is a clean run that was
stopped after the clock tree.

Extraction in the repair steps
------------------------------

The stage now extracts its input at the slow and fast corners with the kit's
OpenRCX rules and the command's corner scaling (``flow/handoff/spef.tcl``),
and each repair step reads that SPEF. The first step then starts exactly at
the command's figures for s1n::

    ECO step setup, corners slow, func.sdc
    worst slack max -1.626
    worst slack min -0.114

Hold repair at both corners inserted six buffers and ended at +0.054 ns
(margin 0.05 ns). On run s1y's final routes the project's clock report, with
a fresh extraction at each corner, reads +0.054 ns fast hold and +0.124 ns
slow hold, so the hold class closes in one round.

Nets that a step changes must be estimated, and the global routes can't
serve: the antenna diodes added after detailed routing have no global route,
and ``repair_design`` stopped on such a net (run s1x)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place11119/X' and net 'net11118' at grid (579600, 442800): found route
    to 5 pins, expected 6

Changed nets are therefore estimated from their placement. With that,
``repair_design`` at a 20% margin buffered the 16 nets over their slew limit,
the calibration pair's bit-mask bytes among them (0.78 ns of 0.595 ns at
``u_cal_t`` A_BM[24..28] before).

Cells that the reroute must touch
---------------------------------

The reroute destroys the wires of nets on new, resized and moved cells. It
compared each cell with a list of locations written before the stage, and
that list was read back as Tcl words, so every register name with a
backslash differed. On run s1x 7,896 cells counted as moved and 16,417 nets
were routed again. Written as Tcl lists, with the master, the same step on
run s1y found 24 cells and 46 nets.

Legalization in the calibration channel
---------------------------------------

The channel between the two calibration macros holds their pin cells, the
calibration pipeline and part of the clusterer, at 78% of its rows after
placement. Legalizing a resized cell there moves a neighbor, and the nearest
free sites lie along the east edge beside ``u_cal_t``, 200 um away.

========  ======================================  ========================  ==================
Run       Legalization after the repair           Moves                     Setup after
========  ======================================  ========================  ==================
s1y       unchanged cells locked                  24 cells                  -0.465 ns
s1z       unchanged cells locked, 0.2 ns margin   27 cells, up to 212 um    -0.908 ns
s1w       neighbors free, 0.2 ns margin           359 cells, up to 205 um   see below
========  ======================================  ========================  ==================

Setup after is the slow-corner WNS on a fresh extraction of the stage's
output (s1y from the project's clock report, s1z from the next round's first
step). In each case the repair itself ended above zero (+0.052 ns on s1y,
+0.217 ns on s1z), so the loss comes from the moved cells and the new
routes, which no estimate in the session sees. Reading s1w's legalized
database again gave -0.503 ns, a second repair in the same session reached
+0.209 ns, and its legalization again moved a cell 197 um.

Neighbors are left free now, and the stage runs in three rounds, each from
the extraction of its input, so that each round repairs what the one before
moved.

Pin buffers and the channel (run c1)
------------------------------------

Run c1 (commit 3922d1d) also put a buffer at every SRAM input pin on a shared
net. The channel's rows went from 78% to 82% at placement and 90% after the
clock tree, and legalization after the tree's repair moved clusterer cells
from the channel to the east edge::

    _38022_ sg13g2_nor2_1   from (1842, 597) to (1901, 793)
    _38027_ sg13g2_nor2_1   from (1890, 597) to (1903, 366)

Setup after the tree read -2.672 ns where run s1 read -0.171 ns, and the
run was stopped before detailed routing. The pin buffers keep run s1's rule
since commit 857c5e2, and the bit-mask slew is left to the ECO stage's
``repair_design``.

Relieving the channel (run q3)
------------------------------

Run q3 placed run s1's design with the channel's rows under a placement
blockage. (The placement trials of this work ran in folders p1 to p3, renamed
q1 to q3 since earlier runs carry those names. Commit 3922d1d's message calls
q2 run p2.) With a maximum density of 65% the legalization after placement
failed (DPL-0036 on ``u_core.u_calib.product_skew[1]``), since the legalizer
treats the partial blockage as a hard one. With a soft blockage the channel
held 65% after the tree, but the logic pushed out of it lengthened the
reorder's paths:

==================  ===============  ===============
After the tree      run s1           run q3
==================  ===============  ===============
slow setup WNS      -0.171 ns        -0.422 ns
slow setup TNS      -0.563 ns        -53.944 ns
channel rows        not read         65%
==================  ===============  ===============

The blockage was not taken into the flow. Fewer tie cells in front of the
macros' test pins, which take part of the channel, were not tried.
