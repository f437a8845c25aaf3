Runs f1 to f5: units held in their planned regions
==================================================

Run r1 had blamed its global-route overflow on the column of six two-port
macros. A global-route probe on the placed database of this session's first
placement (run base, commit bdda364, five congestion iterations) showed a
different cause. The placer had ignored the floorplan's regions: the link
receivers sat in the middle of the east half, 700 to 1,400 um from their pads,
the clusterer in the northwest, and the register block beside the macros.
Their wide buses then crossed the core in every direction, the routed length
was twice the placement's, and overflow covered the whole core and ran out into
the pad ring, where the router has no capacity at all::

    Metal2          247779        200352           80.86%             2 /  6 / 44159
    Metal4          605276        386888           63.92%             2 / 11 / 72584
    Total          2005522       1087034           54.20%            24 / 21 / 145196

Run f1 tried placement fences (exclusive regions) for the link receivers, the
downlink and register block and the uplink output stage. The global placer
counts the dummy cells that stand for rows outside a fence against the fence's
area, so every region read a negative utilization and the placer diverged
(``GPL-0304 RePlAce diverged at initial iteration``).

Run f2 instead spreads the registers of those units evenly over strips beside
their pads (``flow/regions.tcl``) and holds them there during global
placement only. Their gates follow by connectivity, and
``flow/release_registers.tcl`` frees the registers before detailed placement,
repair and the clock tree. The macro column moved 20 um north so that the
south strip holds links 5 to 7 at about half density (review finding R16).

==========================================  ================  ================
Figure (probe, placed database, 5 passes)   run base          run f2
==========================================  ================  ================
total demand (gcell edges)                  1,087,034         805,136
total overflow                              145,196           34,571
routed length                               9.75 m            7.00 m
placed setup WNS, slow corner               -0.029 ns (p3)    +0.007 ns
==========================================  ================  ================

Run f3 placed the same floorplan at a target density of 0.55 instead of 0.60.
The probe read 35,649 overflow and 833,300 demand, so spreading the cells only
lengthened the wires, and the setting was dropped.

The rest of f2's overflow lay in the east half, where the reorder, clusterer,
walk and framer logic packed to 65 to 79% of the rows east of the macro column,
and in the pad ring beside it. Most of it came from clusterer nets
(``member_column``, ``cluster_primary_time``), since the placer had packed the
clusterer into a 150 um band against the east edge. The full global route of
f2 with a capacity reserve of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 did
not converge in 30 passes and was stopped. Those reserves had been taken from
designs that route easily. The total demand is only 31 to 40% of the capacity,
so the reserve on Metal3 to Metal5 was cut to 0.3, 0.05 and 0.05, and Metal2,
whose crowding slows pin access most, keeps 0.5.

Run f4 also spreads the clusterer's registers over the east half between the
calibration pair and the walk table, so its gates spread with them. Run f5
added partial blockages (50%) over the link strips to keep other logic out of
them, which only moved that logic further away and was dropped.

======================================  ==========  ==========  ==========
Probe with the new reserves, 5 passes   run f2      run f4      run f5
======================================  ==========  ==========  ==========
total demand                            756,888     735,672     763,045
total overflow                          12,791      6,059       9,001
routed length                           6.49 m      6.27 m      6.52 m
placed setup WNS, slow corner           +0.007 ns   -0.017 ns   +0.001 ns
======================================  ==========  ==========  ==========

Most of f4's remaining overflow is in the west pad ring beside the link strips,
on reorder and calibration nets whose cells the placer put in the strips' free
rows, and a smaller patch at the mouth of the first reorder channel.

Global routing of run f4
------------------------

After the clock tree, f4 reads -0.155 ns of setup slack at the slow corner
(``u_regs.counter_value[255]``, the carry of a 32-bit counter) and -0.052 ns
on ``uplink_data[1]``, and +0.051 ns of hold at the fast corner. The full global
route's overflow fell from 7,481 after five passes to 5,607 after ten and then
stayed between 5,500 and 5,800 up to the twentieth pass, with 5,500 of it in
gcells of no capacity in the pad ring, beside the link strips and the
calibration pair. Each time the router dropped a clock net's double spacing
it started all its passes again, so the non-default rule is now taken off the
clock nets before routing, and global routing stops after ten passes with
``-allow_congestion``::

    Metal2          350754        150867           43.01%             1 /  6 / 989
    Metal3          573578        248982           43.41%             5 /  1 / 2625
    Metal4          701804        205587           29.29%             1 /  6 / 827
    Metal5          838558        195124           23.27%             6 /  1 / 374
    Total          2464694        800560           32.48%            13 / 14 / 4815

The flow's stage then repairs slew, capacitance and timing and routes the
changed nets again. Those incremental routes ran for over 15 minutes each on
the same overflow, and the one after power recovery stopped the stage
(``GRT-0116 Global routing finished with congestion``), since it has no
``-allow_congestion``. ``make global-route`` now runs
``flow/global_route_stage.tcl`` instead, which routes once, writes the guides
and skips the repairs, so detailed routing starts from the tree's timing. With
the clock nets at the normal rule it ended at 4,564::

    Metal2          350754        147682           42.10%             1 /  4 / 940
    Metal3          573578        243617           42.47%             5 /  1 / 2404
    Metal4          701804        208148           29.66%             1 /  7 / 814
    Metal5          838558        197363           23.54%             8 /  1 / 406
    Total          2464694        796810           32.33%            15 / 13 / 4564

Not checked: timing after global routing, and the antenna repair that the
flow's stage would have made before detailed routing.

Detailed routing of run f4
--------------------------

Detailed routing (``make detail-route RUN=f4 THREADS=14``, filler placed
first) started from that global route. Its passes took 10 to 16 minutes each
and left the violation count nearly flat::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 25210 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 19581 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 19177 violations.

At that rate the 30 passes would take about five hours and still end far
from clean, so no routed database, GDS or complete sign-off run exists yet.
The violations were not read by place and layer, since the router writes its
report only at the end. The likely cause is the same as the global-route
overflow: nets guided through the pad ring beside the link strips and the
calibration pair, where there is no free track, and the crowded east half.
The next placement has to empty those places rather than ask more of the
router: the link strips' free rows keep drawing reorder and calibration logic
whose buses cross to the east half, and the calibration pair's channel opens
toward the east edge.
