Runs K1 to K4: the ECO's registers in the reserved region
=========================================================

These runs take the energy floor ECO on run c3's routed database, whose base
stages run c4 repeated exactly, after runs W1 to W7 (record ``eco-routes``),
whose detailed routes kept about 3,000 violations in one 200 um square of the
north strip, at the corner of the read multiplexer above the output FIFO's
upper macro.

Cause
-----

Two things put the ECO's cells into that corner. The drop counter's 36
flip-flops were seeded beside the read multiplexer, found no room there, and
were legalized up to 226 um away, so their read paths came back to the
corner buffered. And synthesis of the patched RTL folded the floor registers'
read term into the multiplexer's inner gates, so the patches of the answer
register's 32 bits joined the base multiplexer one to three gates deep, and
their copies and new nets were routed again in the corner. Run W7 put 210
ECO cells of 2,480 um2 into the square.

Fix
---

Three changes went in together (commit fd56498):

* The RTL patch keeps the read term ``floor_rdata`` whole through synthesis,
  so that the ECO netlist has it as a net of its own, which a patch can join.
* A patch with fewer copied base cells wins over one with fewer cells.
* All 48 new registers, not only the floor register, are seeded in the
  reserved region, which the base leaves empty, and their logic follows them.

Run K1 (``make eco-copy eco-synth eco-insert eco-reroute RUN=c3k THREADS=6``,
reroute at seven threads) put 93 ECO cells of 824 um2 into the square and 115
of 2,997 um2 into the region. The detailed router ended clean in its sixth
pass after 11 minutes, and one antenna round with one diode followed::

    [INFO DRT-0199]   Number of violations = 4800.
    [INFO DRT-0199]   Number of violations = 2209.
    [INFO DRT-0199]   Number of violations = 2120.
    [INFO DRT-0199]   Number of violations = 171.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off command on run K1's final database (``signoff run
signoff/seb_eco.toml -D run=c3k -D run_eco=c3k_eco``) and the ECO level's
own checks brought up four faults.

* The patch gates and tie cells named their output nets after themselves, and
  Verilog keeps nets and cells in one name space, so yosys and iverilog
  stopped on the netlist of the final database (``Cannot add cell
  `\eco_patch_1' because a signal with the same name was already created``).
  Nine groups of the command stopped with them (rtl, equiv, structure,
  crossings, power, ir, frozen, gatesim and, through the nets' names,
  parasitics), and so did the scan shift simulation. The nets now take the
  cell's name and ``_out``.
* Of the 48 new flip-flops only 17 found a core_clk leaf with room within the
  clock reach of 150 um, so 31 went onto four copies of a leaf driver, which
  the specification does not allow. Within 250 um (run K3) 34 found room. The
  reach is now 400 um, and run K4 put all 48 on existing leaves.
* The new flip-flops' resets all went below the reset tree's buffer nearest to
  the region, which then drove 41 pins against Liberty's fanout limit of 8.
  A new load now goes below the nearest buffer of its net's tree that has
  room, and the loads without room share an ECO buffer, whose net the repair
  splits.
* The repair rounds set every end but the ECO's false, so their setup repair
  grew a chain of 44 buffers on the decoder's address net, which the base
  counters share, and 629 endpoints missed setup at the slow corner, by up to
  8.733 ns (``packet_held[42]`` to ``g_counter[16]`` bit 31). Setup repair
  now sees every end, and only hold repair is held to the ECO's ends (run
  K5).

The command's other groups passed on run K1, lvs, routing, antenna, bench,
coverage, mutants and placement among them. Its drc group had not ended
when this record was written.

Trials taken out
----------------

Runs K2 and K3 gave a resized base cell its new size only where it fits in
its place, and its old size back elsewhere, as run W4 had on run I11's
placement. The changed ends read -0.671, -0.783 and -1.647 ns at the starts
of K2's three repair rounds, against -0.671, -0.519 and -0.473 ns for K1, and
K3 ended at -0.721 ns on the global routes. Both were stopped, and the change
stays out.

Seat of the patch gates
-----------------------

With setup repair seeing every end, run K5 ended at -0.301 ns on the global
routes, on ``answer_value[29]``: a NAND4 of the read multiplexer drove 73 fF
with 1.32 ns of slew to its patch gate, which stood between the drivers of
its inputs, far from the NAND4, since the floor term now comes from the
region. A patch gate now stands beside the driver of the base net that it
joins, so that the long nets are the ECO's own, which the repair buffers
(run K6, -0.078 ns).

Results
-------

Runs K4 to K6 ran at six threads, the count that ``make signoff`` gives the
ECO level, so their placements are those that a clean run makes on the same
base database. The square is the one of 200 um where run W6's violations
lay, and the ECO cells are counted in the insert step's database.

=========================================  =========  =========  =========  =========
Figure                                     W7         K1         K4         K6
=========================================  =========  =========  =========  =========
ECO cells in the 200 um square             210        93         83         88
ECO cells in the reserved region           26         115        115        116
Changed ends, slow setup, global routes    -0.177 ns  +0.059 ns  +0.115 ns  -0.078 ns
Changed ends, fast hold, global routes     +0.191 ns  +0.231 ns  +0.237 ns  +0.118 ns
New flip-flops on copied leaf drivers      1 copy     4 copies   none       none
Detailed route, passes to clean            stopped    6          6          5
=========================================  =========  =========  =========  =========

Runs K1 and K4 still set every other end false for setup repair, so their
slack at the changed ends says nothing about the base's ends, which run K1's
sign-off found 8.733 ns short.

Sign-off of run K6
------------------

Run K6 (commit 542e4ed) is the ECO that ``make signoff`` builds on this base
database, at the same six threads. Its route ended clean in five passes
(4,859, 1,976, 1,960, 126 and 0 violations). The sign-off command ran on its
final database with every group but drc, lvs, mutants, coverage and gatesim,
and with ``--record``, which wrote the ECO level's figures into
runs/signoff.csv (commit 7808702). Every group that ran passed except two::

    FAIL  slack        41 of 42 items passed, 166 s
            fail setup/func/slow_1p08V_125C: -0.86414 ns (at least 0), u_core.u_cmd_decoder.packet_held[44]$_DFFE_PN0P_/Q to u_core.u_cmd_decoder.answer_value[11]$_DFFE_PN0P_/D; 1 of 14195 endpoints miss, by 0.8641 ns in all
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_moved: 8 (at most 0)
            note: cells_added = 529, with no bound
            note: cells_removed = 117, with no bound

The one path that misses runs through a NAND4 of the read multiplexer,
``_53538_``, which drives 139.5 fF with 2.48 ns of slew. Its load, the NOR2
``_53544_``, stands 290 um away, as in the base, where the same net met
timing on its base route. Repair resized the NOR2 and swapped its inputs, so
the net was routed again, and its global route strayed 114 um beyond its pins
in the crowded north strip. The repair rounds judge the global routes, where
this end did not stand out, and no step after the detailed route repairs.

The base's own repair round on the routed database (``make eco-round``) was
tried on run K6's database as run K7. It stopped in its first step's
legalization (DPL-0033, three overlaps), since the ECO leaves the base cells
locked, which that round's legalization expects to move.

Repair on the extraction (run K8)
---------------------------------

Run K8 took a copy of run K6's routed database through ``make eco-fix``
(commit 392fcbc), which reads the extraction of the detailed routes, repairs
the ECO's cells and the nets they touch on it, and routes the changed nets
again. The resizer's timing repair crashed (signal 11) in its first iteration
there, twice, once on the uplink outputs that this constraint file times
against an ideal clock and once on ``answer_value[11]`` alone, so the step
buffers the ECO's nets beyond 200 um of pin-to-pin length instead. It added
96 buffers, and the changed ends read +0.352 ns on the extraction and the
changed nets' estimates, against -0.864 ns. The reroute ended clean in seven
passes and one antenna round.

The sign-off command on its final database then found every timing item met,
so that the new pending row ``seb_eco:slack`` had nothing under it, but also
96 open nets, the new buffers' nets (``wire18104/X on Metal1 ... does not
reach wire16573/A``), and their missing parasitics. The step wrote its
database without global routes for the new nets, so the reroute had no guides
for them. Run K8's database is therefore no candidate, and ``make eco-fix``
stays out of ``make eco``. The base's repair steps open an incremental global
route before they change the netlist and close it after, which the step
lacked.

Run K9 repeated run K8 on another copy of run K6's database with that
incremental global route around the repair (eco/fix.tcl after commit
10dd5f4). The repair was the same, 96 buffers and +0.352 ns, and the reroute
now routed the new nets: 2,478, 993, 874, 165, 77, 47, 2 and 2 violations
after its first eight passes at eight threads. It was stopped in its ninth
pass to end the session, so its final database and its sign-off were not
made.

What is left
------------

The ECO level lacks a working repair step on the extraction of its detailed
routes, which would catch a net such as ``_26255_`` that the reroute
lengthened. The
moved cells are base cells that the repair rounds resized and the
legalization then moved, and the command counts 8 of them against the ECO
level's ``cells_moved`` goal of none. Giving such a cell its old size back
where it does not fit (runs W4, K2 and K3) cost 0.8 to 1.5 ns at the changed
ends each time, so it stays out.
