Runs W1 to W6: the ECO's detailed route
=======================================

These runs take the energy floor ECO on run c3's routed database, whose base
stages run c4 repeated exactly, from the insert step to the detailed router.
They follow run I11 (record ``eco-sessions``), whose route ended its ten
passes with 557 violations.

Cause
-----

Each repair round and the last route of the insert step destroy every wire,
so that the global router sees no old wire as a blockage, and write their
database that way. The insert step's output therefore had no signal wire at
all (38,779 nets with guides, none with a wire), and the reroute step's
detailed router built every route of the chip again. Its first pass took
16 minutes at six threads, as long as a full route, and ended at 25,308
violations, more than the base's own full route (18,638).

Fix
---

The last route session now reads the base's routed database beside the ECO's
and appends the base's wire to each net whose pins, cells, places, orientations
and masters are those of the base: 37,460 of 37,933 nets on run c3's ECO. The
copy gave the same DEF routes as the base on all 37,817 nets of a test copy.
The detailed router keeps such routes in its first three passes and routes
only the nets without one, and from its fourth pass on it may rip up any net at
a violation. The same session now locks the base cells, since the reroute
step legalizes its antenna diodes with the flow's detailed placement, which
would otherwise move base cells beside them.

Run W1 is that database (run I11's placement) through ``make eco-reroute
RUN=c3 THREADS=8``:

=====  ==================  ==================
Pass   I11, no wires       W1, base wires
=====  ==================  ==================
0      25,308              12,676
1      12,869              7,111
2      10,884              6,797
3      2,861               3,442
=====  ==================  ==================

Run I11 ran at six threads, W1 at eight. W1's passes took 20, 11, 9 and 26
minutes. The fourth pass used 1.7 cores on average, so a few workers in the
ECO's area set its length. The global route of the same database has no
overflow on any layer (Metal2 31%, Metal3 32% of its resources), so the
difficulty is local.

Trials that were taken out again
--------------------------------

=====  =====================================================  ======================================
Run    Change                                                  Result
=====  =====================================================  ======================================
W2     one site of padding each side of the ECO cells in       changed ends -2.491, -2.904 and -2.404
       their legalization, with W3's change                    ns at the rounds' starts, -4.423 ns at
                                                               the last route
W3     base wires kept only on nets more than 20 um from       538,431 violations halfway through the
       the ECO cells (13,264 nets routed again)                first pass, stopped
W4     a resized base cell keeps its new size only where it    -1.787, -1.443 and -2.851 ns at the
       fits in place, else takes its old size back             rounds' starts, -1.678 ns at the last
                                                               route, against -0.187 ns for I11
=====  =====================================================  ======================================

Padding moved ECO cells up to 244 um from their seeds at the first
legalization, against 226 um without it, and the repair rounds lost ground
after it. Run W4 gave 21 to 30 resized base cells per round their old size
back, and each round's gain went with them, so the 39 base cells that
legalization moves after their resize stay, and they count against the
``cells_moved`` goal. The three changes were taken out (commit fdf9070).

The ``[frozen]`` exceptions
---------------------------

eco/cells.tcl now writes the exceptions as a ``[frozen]`` table, each cell
with its reason, into the ECO run's ``eco_except.toml``, which
signoff/seb_eco.toml includes. The list in the configuration was run G's on
another base run and could not match a new ECO run. A configuration that
includes the file of run c3_eco passes ``signoff validate``.

Where the ECO's cells went
--------------------------

The ECO brings 1,010 cells of 12,331 um2 (run I11's state list): 48 new
flip-flops of 2,353 um2, and 564 buffers and inverters of 5,946 um2 that its
repair added. The region that the floorplan keeps at a quarter of the usual
density is 150 by 100 um, about 11,000 um2 of room. The cells spread over 118
squares of 50 um, mostly in the north strip. In the 13 squares with the most
ECO cells (27 to 40 each), cells cover 81 to 98 percent of the area, where the
base covered 66 to 87 percent of the same squares. These shares count each
cell in the square of its centre.

Where the violations lie
------------------------

Run W5 repeated W1 with the committed scripts (commit fdf9070) and gave the
same counts pass for pass. Run W6 is the same route stopped after its fifth
pass, with the router's marker report, at six threads. Its passes read
12,676, 7,111, 6,797, 3,442 and 3,077, the fifth taking 33 minutes, most of
them in its last tenth. Of the 3,077 markers::

    Short 2,311   Metal Spacing 699   Off Grid 20   Min Area 16   Cut Short 12
    Metal2 1,681  Metal3 695  Metal4 397  Metal5 261  Metal1 20  Via2 19

3,037 lie in the square from (1,100, 1,700) to (1,300, 1,900) um, and 1,595
of those in its northwest quarter. The square is the part of the north strip
where the ECO's cells crowd most (previous section). It lies over the
northeast corner of the output FIFO's upper macro (``u_fifo_hi``, 552 to
1,255 um wide and 1,576 to 1,713 um high), between that corner and the core's
north edge at 1,905 um. The nets with the most markers are base nets and ECO
nets alike, 48 to 72 markers each.

.. image:: eco-hotspot.png

The picture shows W6's routes from (1,000, 1,600) to (1,450, 1,950) um, drawn
by flow/layout_image.tcl with ``IMAGE_AREA``. The striped block at the lower
left is the FIFO macro. Above it the horizontal routes fill the whole band up
to the core's edge, and east of its corner the vertical routes of the strip
crowd in.

Run W6 used a working copy of flow/eco/reroute.tcl with ``-droute_end_iter 4``
and without its antenna rounds, writing its database after the router. That
copy is not in the repository, and run W5, the committed step on the same
database, gave the same counts for its first five passes.

Fewer repair buffers
--------------------

Run W7 (folder c3x_eco) is run I11's insert step with the ECO's own nets
buffered beyond 300 um instead of 150 um. Its placement repair added 156
buffers against 422, and its rounds 80 more:

============================  ==========  ==========
Figure                        I11 (150)   W7 (300)
============================  ==========  ==========
Repair cells, placement       422         156
ECO cells after the rounds    1,010       698
Area of the ECO cells (um2)   12,331      9,513
Round 1 start (ns)            -1.787      -1.777
Round 3 start (ns)            -0.696      -0.296
Last route (ns)               -0.187      -0.177
Hold, slow and fast (ns)      +0.620      +0.591
                              +0.120      +0.191
============================  ==========  ==========

The 13 squares of 50 um with the most of W7's ECO cells are covered to 81 to
105 percent, with at most 35 ECO cells each, against 40. Against run c3's
routed database, eco/cells.tcl on W7's insert database counts 660 cells added
(375 of the ECO netlist's cones, 48 registers, one copied clock leaf driver
and 236 repair buffers), 119 removed, 38 resized and 36 moved. The moves are
base cells that repair resized and legalization moved, and they fail the
``cells_moved`` goal. Buffering beyond 300 um is now the default (commit
00ee15c).

W7's detailed route ran at twelve threads. Its first pass stopped at 90
percent with 7,376 violations, where W1 stood at 8,409, on a scan flip-flop's
pin without an access point (DRT-1231 on ``u_regs`` counter value 13 of
counter 2). The reroute step then destroyed that net's wire and started the
router again, as it does for this error, and the second start counts the
first one's markers too. After the second start the router read 18,277
violations at the end of its first pass and 24,177 at 90 percent of its second,
and the run was stopped there. So W7 gives no measure of the route's
convergence with fewer buffers, and the retry after DRT-1231 itself leaves the
router worse off than a single start.

Open
----

The detailed route of the ECO still converges far more slowly than the
base's, in one square of the north strip. No ECO database was routed clean, so the ECO's final
stage, sign-off and own checks did not run on a real ECO database. A stand-in
ECO run (run zz_eco, run c3's own routed database in the ECO's place) went
through ``make eco-finish`` and the ECO level's scan shift, pad list, hand-off
and port-timing targets without an error.
