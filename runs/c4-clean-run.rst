Run c4: the base chip signed off in one make signoff
====================================================

Run c4 is ``make signoff RUN=c4 THREADS=8`` in a fresh clone of commit
f12f196, with an empty build folder. Its base stages are those of run c3, and
the commit holds the pending list and recorded figures that run c3b renewed.
It ran from synthesis through the three ECO rounds on the routed database to
the sealed GDS, then the sign-off command and the project's own checks. The
command's verdict came 4 h 26 min after the start, and the own checks ended
11 minutes later.

Flow
----

Every stage repeated run c3's figures at eight threads: -0.171 ns after the
clock tree, -1.421 ns (TNS -3.236 ns) at the end of the global-route stage,
18,638 violations after the detailed router's first pass and none at its
end. The three ECO rounds started at the same slack as run c3's::

    ECO step setup, corners slow, func.sdc
    worst slack max -1.626
    ECO step setup, corners slow, func.sdc
    worst slack max -0.120
    ECO step setup, corners slow, func.sdc
    worst slack max 0.194

They took 59, 34 and 13 minutes, against 83, 42 and 15 on run c3, which had
shared the machine with more runs.

Sign-off
--------

The command ran on the final database inside the target and took 73
minutes, drc 3,827 s of them. Every group passed::

    PASS  slack        42 of 42 items passed, 244 s
    PASS  lvs          27 of 27 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 3827 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 428 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels

This is the base level's pass in one ``make signoff`` from a clean checkout.
The command's figures in report.json equal run c3's to the last digit, for
example a setup slack of 0.205818 ns and a hold slack of 0.05425 ns, so
runs/signoff.csv stands as recorded from run c3.

The command's timing, one corner a session on its own extraction:

=====  ========  ===============  ==========  ============
Mode   Corner    Setup WNS (ns)   TNS (ns)    Hold (ns)
=====  ========  ===============  ==========  ============
func   slow      +0.206           0           +0.124
func   typ       +0.636           0           +0.123
func   fast      +0.840           0           +0.054
shift  slow      +9.648           0           +0.153
shift  typ       +11.766          0           +0.123
shift  fast      +12.872          0           +0.054
=====  ========  ===============  ==========  ============

The five worst setup paths at the slow corner in function mode, from the
command's setup report::

    +0.206  u_core.u_calib.product_time[0]  ->  u_core.u_calib.cal_time[11]
    +0.224  u_core.u_cmd_decoder.packet_held[42]  ->  u_core.u_cmd_decoder.answer_value[30]
    +0.228  u_core.u_calib.word_crystal[0]  ->  u_core.u_calib.product_high[13]
    +0.228  u_core.u_uplink_tx.data_out[1]  ->  uplink_data[1] (output setup)
    +0.238  u_core.u_cmd_decoder.packet_held[42]  ->  u_core.u_cmd_decoder.answer_value[2]

The command's clock figures put ``core_clk`` at 2.691 ns of mean insertion at
the slow corner, 1.161 ns at the fast one, with 1.109 ns of skew.

Own checks
----------

==================================  =======================================================================
Check                               Result on the final database
==================================  =======================================================================
Scan shift, ``make scan-shift``     12 passed, 0 failed, 2,278 flip-flops in each of three chains
Four-state reset, ``make reset-x``  530 passed, 0 failed
Floorplan check                     17 of 18 pass; macro_pins fails at 192.4 um of 100 um
Pad list, ``make pad-list``         16 pads an edge, order as planned on all four edges
Hand-off views, ``make handoff``    all 12 views written
Port timing, ``make port-timing``   every interface met; thinnest uplink setup +0.228 ns (slow)
Clock report                        core_clk 2.377 to 3.497 ns, 1.119 ns skew (slow), as on run c3
Density, ``make finish``            passed, Activ 39.62%
==================================  =======================================================================

The clock report and the four port timing logs are line for line those of
run c3. The floorplan check's failure is the pending item check_floorplan,
and the clock tree's miss of the specification's 2.25 ns and 0.25 ns is the
pending item clock_tree_budget.

What was not run
----------------

The target went on to the energy floor ECO with the scripts of commit
f12f196, whose insert step was replaced in this work (record
``eco-sessions``). That part was stopped, so the ECO level has no verdict
from this run, and ``make signoff`` did not reach its last line.
