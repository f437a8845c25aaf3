Run f13b: first sign-off run on a routed, sealed and filled GDS
================================================================

Run f13b took run f13's clock tree (commit 8624af3), routed it globally with
a Metal2 reserve of 0.45 (overflow 863) and in detail with the router cut
after five passes (commit 3a467a1), and went on through ``make finish`` to the
sealed and filled GDS. The seal and fill step first stopped on fill cells that
had found no room and stood as extra top cells, and it now drops them
(commit 4a82ff4). The command was then run on the whole chip::

    signoff run signoff/seb.toml -D run=f13b --record --out build/signoff/seb -j 12

Detailed routing
----------------

The router's count fell in its fourth pass, which it had not reached in the
earlier runs, and the fifth left 2,095::

    Number of violations = 28760.
    Number of violations = 12812.
    Number of violations = 12167.
    Number of violations = 2899.
    Number of violations = 2279.
    Number of violations = 2095.

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      0      0     38      0
    Metal Spacing       60      0    310      0     82
    Short              113    143   1241      1    107

The sign-off's routing check places most of what is left over ``u_cal_e``:
Metal4 shorts between signal nets and the macro's supply pins at y 640 to 760
um (die coordinates), where global routing had left its overflow across the
macro. The next run must keep nets off the calibration pair, for instance by a
Metal4 routing blockage over both macros, rather than give the router more
passes.

What the command found
----------------------

===========  ======================================================================
Group        Result on run f13b
===========  ======================================================================
passed       lock, design, bench, coverage, mutants, size, structure, equiv,
             gatesim, crossings, placement, macros, grid, parasitics, power, ir,
             corners, sdc, constrained, exceptions, rtl
routing      2,095 rule violations, 285 shorts between nets
antenna      78 nets over the ratio, worst 480.85 of 200 on Metal4
slack        slow setup -4.936 ns, 1,895 endpoints (``stage2_time[9]`` to
             ``u_rob3`` A_WEN); ``uplink_data[1]`` -0.186 ns; fast hold -0.258 ns
             (``cmd_decoder`` to ``u_cal_e`` A_DIN); shift-mode hold -3.446 ns on
             the link inputs; reset recovery and removal up to -2.166 ns
clocks       clock slew up to 381 ps at the typical corner
electrical   slew and capacitance over Liberty's limits on 1,256 pins, fanout 19
             on one shift-mode net
===========  ======================================================================

The rtl group passed. LVS found 28 shorts in the layout extracted from the
GDS, one of them VDD to VSS at a link clock-gate buffer. The groups drc, goals
and record had not ended when this record was written.

The project's own checks on the final database: the floorplan check passes
(16 checks), the pad list by edge matches the planned ring, and the kit's
density rules hold on every layer with one marker of rule M2Fil.h. The scan
shift simulation of the final netlist fails 6 of its 12 checks (chain 2
shifts 2,210 cycles for 2,260 flip-flops), though it passes on the placed
netlist. The clock report with extracted parasitics gives ``uplink_data[1]``
-0.121 ns at the slow corner and core clock arrivals from 0.020 to 3.747 ns.

Not diagnosed: the 4.9 ns setup miss on the reorder bank enables, the clock
arrivals near zero and the scan shift failure after the clock tree. All three
appeared only on the routed database and may share a cause in the routing
shorts or in unextracted nets.
