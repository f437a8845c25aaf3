Energy floor ECO on run c2a's database
======================================

The ECO's insert and reroute steps (``make eco RUN=c2a``) ran on run c2a's
routed database, the base that run c3 repeats up to its ECO stage. Runs A to
H share the folder ``build/flow/c2a_eco`` at four threads. Each run adds 423
cells and removes 116 at insertion. Slack is that of the ECO's changed and
new register ends after the insert step's repair, on the global-route
estimate (slow setup, slow hold, fast setup, fast hold).

Placement of the new cells
--------------------------

Run A, the scripts of commit afa06fa, repeated trial h1 on this base. Its
legalization moved a cell 276 um from its seed and the new paths read
-0.577 ns. Three causes were found in the paths and seeds.

The compare reads the walk queue's pointer and count and the clusterer's
close outputs, which lie about 650 um south of the reserved region. Seeded
in the region, it spread 250 um across it and its path ran there and back
(-0.46 ns on the write pointer). It is now seeded within 20 um of those
registers, and the specification's Placement and clock section says so. The
floor register alone stays in the region.

A new cell was drawn by every cell on its input nets, so the floor
register's read gate stood 370 um south of the read multiplexer that it
feeds. Seeds now follow only the drivers of a cell's inputs and the loads of
its outputs, a copy of a base cell starts where that cell stood, and a patch
gate starts between the drivers of its inputs.

The 35 counter flip-flops, each 27 sites wide, start together in the
register block, where few gaps that wide exist, and still move up to 225 um.
Their logic is now placed again around them once they are legalized.

Routing of the touched nets
---------------------------

With the neighbours' wires lent to a full global route and taken back
after it (runs A and h1), the detailed router's first pass ended with
14,349 violations, mostly shorts on Metal2 to Metal5, since the new nets'
guides ran over wires that stayed. Without lent wires (run B) the kept
wires blocked the north strip, 730 nets took 274 mm of global routes and the
new paths read -8.2 ns. Runs F and G route the touched nets incrementally
among the guides of the nets that keep their wires, and run G makes the new
nets again while the incremental router listens, since it otherwise skipped
them (EST-0005 in run F's reroute). Run H keeps the base's layer adjustments
in that route, where run G had set them to 0.

=====  ===============================================  ========================================  ==========
Run    Change                                           ECO ends (ns)                             Reroute
=====  ===============================================  ========================================  ==========
A      scripts of afa06fa                               -0.577 / +0.615 / +4.511 / +0.197         14,349 after pass 1, stopped
B      no lent wires                                    -2.948 (slow setup, stopped)              not run
C      neighbours routed again, compare beside queue    -0.332 / +0.638 / +4.588 / +0.203         not run
D      seeds from drivers and loads only                -0.344 / +0.560 / +4.599 / +0.182         not run
E      two repair rounds at 0.2 ns margin               +0.071 / +0.560 / +4.691 / +0.182         DRT-1231 at 8 pins in pass 1
G      incremental routes of the touched nets           +0.031 / +0.559 / +4.659 / +0.148         see below
H      G with the base's layer adjustments              +0.181 / +0.558 / +4.696 / +0.147         see below
=====  ===============================================  ========================================  ==========

Run G's reroute ended its first pass with 9,580 violations and stopped in
the second with the pin that trial h1 had met::

    [INFO DRT-0199]   Number of violations = 9580.
    [ERROR DRT-1231] Pin _31876_/Y does not have access point

The reroute now catches DRT-1231, destroys the wires of the nets it names
and routes again, at most three times. It was seen to run once without the
error, twice on two named pins, and to raise the error again on an unknown
pin and on pins without wires, with a stub router on c2a's database. In the
same session the second router run counted the first run's markers as well:
its passes read 19,111, 14,706 and 14,382 violations, and run G was stopped
halfway through the fourth pass at 13,738. Run H's first pass read 9,308,
so the layer adjustments were not the cause, and the router stopped at the
same pin again. H's retry was still running when this record was written.

What is open
------------

The ECO database does not route, so eco-finish, the ECO level's sign-off
and the extraction of the new paths did not run. Run G's ECO netlist has a
net of fanout 32 (``eco_48626``, 3.3 ns slew) that the insert step does not
repair, which the electrical group would fail. The ``[frozen]`` table's
``except`` list in signoff/seb_eco.toml comes from run G's insertion
database, 444 cells added, 119 removed, 4 moved and 8 resized against
c2a's ``5_route.odb``, and its ``cells_moved`` goal of 0 would fail on the
four base cells that repair resized and legalization moved.

