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
