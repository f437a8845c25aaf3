Runs f12 to f14: detailed routing on the new placement
======================================================

Run f12 is run f11 with the counter events registered (record
``f6-reorder-regions``). Its global route after the clock tree ended at 71
gcell edges of overflow, and detailed routing started from there. The router
left 30,133 violations after its first pass and 16,021 after its second,
nearly all on Metal2::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   4858      0     91      0    299      0    222
    Short                0     76  11185     89   2498     13   1002     11   1012

The router's report after the second pass (run f13, the same placement) places
them in the rows that placement and repair had packed hardest. With the cell area counted in 150 um tiles, the
gap beside ``u_cal_e`` and the occupancy box held 66 to 72% of each tile, the
clusterer's east part 81 to 87%, and the link strips and the north block 60 to
70%. The worst tile, in the gap at the height of ``u_cal_e``, held 1,449
markers. Most are Metal2 shorts smaller than 0.3 um a side, where a pin's via
meets a neighbor's wire.

SRAM clocks
-----------

Run f12 also read -0.122 ns of hold at the fast corner on the walk table's
address after its clock tree, and the repair gave up on it. The walk table's
clock pin had joined the nearest register leaf with room, 1,570 um away, so
its clock came 0.74 ns after its address registers' and the 0.96 ns hold time
of the SRAM left no window. ``flow/cts.tcl`` now gives each SRAM clock pin a
copy of the nearest register leaf's driver, beside the pin. Run f13 is f12
with that change.

==========================================  ==========  ==========
After the clock tree, placement parasitics  run f12     run f13
==========================================  ==========  ==========
setup WNS, slow corner                      -0.020 ns   -0.014 ns
hold WNS, fast corner                       -0.122 ns   +0.018 ns
SRAM clock arrival spread, fast corner      0.610 ns    0.434 ns
global-route overflow                       71          68
==========================================  ==========  ==========

Attempts at routing
-------------------

Detailed routing of f13 went as f12's did, 29,622 violations after the first
pass and 15,792 after the second, and the third pass stood at 15,251 at 80%
when it was stopped. Three attempts followed.

Run f13b is f13 with a Metal2 reserve of 0.45 in global routing, so fewer
wires start on Metal2. Global routing then ended at 863, in the gap beside
``u_cal_e`` and across the macro itself, but detailed routing left fewer
violations: 28,760 after the first pass, 12,812 after the second, 12,167 after
the third, and 9,787 at 40% of the fourth, where it was stopped. It was then
started again with the router cut after five passes, so that it writes a
database that can go on to the GDS and the sign-off run.

Run f14 is f13 with one site of padding on each side of every cell in global
and detailed placement. The densest tiles fell to 68 to 71%, but the padded
cells no longer fit beside their units, and framer and reorder logic spilled
into the link strips again. The placed probe read 1,697 and the global route
after the clock tree 1,046, most of it in the west pad ring as in run f4, so
f14 was not routed. Its clock tree also showed a fault of the setup repair,
which had strung 81 small buffers in chains on a few counter paths and left
-0.668 ns. Taking those chains out of the f14 database gave -0.080 ns, and
``flow/cts.tcl`` now removes such chains after its repair.

==========================  =========  =========  =========  =========
Run                         f12        f13        f13b       f14
==========================  =========  =========  =========  =========
Metal2 reserve              0.3        0.3        0.45       0.3
cell padding (sites)        0          0          0          1
global-route overflow       71         68         863        1,046
violations after pass 1     30,133     29,622     28,760     not run
violations after pass 2     16,021     15,792     12,812     not run
violations after pass 3     stopped    stopped    12,167     not run
==========================  =========  =========  =========  =========

The routing does not converge on this placement in the time a session
allows, because the densest rows leave too little room for Metal2 pin access.
The next placement has to lower the peak density in the clusterer, the
occupancy and the gap without pushing logic into the link strips, for
instance by holding the framer and the reorder control in planned regions as
well before padding the cells.
