Run c3: the whole flow with three ECO rounds and useful skew
============================================================

Run c3 is ``make signoff RUN=c3 THREADS=8`` in a fresh clone of commit
afa06fa, with an empty build folder. It is the first uninterrupted run of one
commit through the scripted repairs on the routed database in three rounds,
each on a fresh extraction, with the useful-skew step of commit 790a030.
Synthesis, placement, the clock tree and the global-route stage repeat run
c2's figures: -0.171 ns after the tree, -1.421 ns (TNS -3.236 ns) at the end
of the global-route stage, and detailed routing with no violation and no
antenna.

ECO stage
---------

Each round reads its input's extraction at the slow and fast corners. The
first round's setup step started at the same endpoint as on run c2::

    ECO step setup, corners slow, func.sdc
    worst slack max -1.626
    worst slack min -0.114
           0* |  ...  |   -1.626 |  ...  | u_core.u_clusterer.evicted$_DFF_PN0_/D

Sizing took it to +0.217 ns before legalization. The skew step then delayed
the clock of the two clusterer registers that legalization had left short,
and the hold steps added eight buffers in function mode and two in shift
mode::

    Skew u_core.u_clusterer.evicted$_DFF_PN0_: setup 0.036, launch 4.580, hold 0.186 ns
    Skew u_core.u_clusterer.cluster_closed[3]$_DFFE_PN0P_: setup 0.211, launch 0.213, hold 0.199 ns

The second round's extraction read -0.120 ns on the eviction flag, one
endpoint, where run c2's second round had read -0.749 ns on three. Its
sizing closed it, and the third round started with the setup met:

=====  ================  ========  =========  =============  ====  =======
Round  Start setup (ns)  TNS (ns)  Slow hold  Cells changed  Nets  Minutes
=====  ================  ========  =========  =============  ====  =======
1      -1.626            -3.570    -0.114     385            623   83
2      -0.120            -0.120    +0.124     66             128   42
3      +0.194            0.000     +0.124     1              2     15
=====  ================  ========  =========  =============  ====  =======

Every reroute ended with no routing violation and, after one or two antenna
rounds, no antenna violation. The skew and hold steps print slack with both
corners loaded, where the forwarded uplink clock mixes the corners' latencies
(-4.2 ns setup, -7.4 ns hold on the uplink outputs). Those lines are not the
design's figures, and the next round's extraction, one corner at a time, is.

Sign-off
--------

The command's verdict on the final database is given below with the run of
the command that made it. Its timing reports, one corner a session on its
own extraction, read:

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

The five worst setup paths at the slow corner in function mode::

    +0.206  u_core.u_calib.product_time[0]  ->  u_core.u_calib.cal_time[11]
    +0.224  u_core.u_cmd_decoder.packet_held[42]  ->  u_core.u_cmd_decoder.answer_value[30]
    +0.228  u_core.u_calib.word_crystal[0]  ->  u_core.u_calib.product_high[13]
    +0.228  u_core.u_uplink_tx.data_out[1]  ->  uplink_data[1] (output setup)
    +0.238  u_core.u_cmd_decoder.packet_held[42]  ->  u_core.u_cmd_decoder.answer_value[2]

The smallest hold slack is +0.054 ns at the fast corner, on ``u_rob0``
A_ADDR[6] from ``stage2_time[14]``.

The command's verdict at the end of ``make signoff``::

    FAIL  slack        42 of 43 items passed, 259 s
            fail pending/*: nothing fails under the pending row seb:slack: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.20582, recorded as -0.749 (within 0.15)
    SIGNOFF FAIL seb (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, levels

Both failures were the project's own bookkeeping from run c2a, not the
design. The pending row for slow setup is removed, and ``signoff run
--only slack --record`` on c3's final database passed 42 of 42 slack items
and wrote c3's setup and hold slack into runs/signoff.csv. The command then
ran in full again on the same database from a clean clone of the commit that
holds both changes (run c3b, below).

Run c3b
-------

Run c3b is ``signoff run signoff/seb.toml -D run=c3 --out build/signoff/c3b
-j 8`` in a clean clone of commit a8af209, on run c3's final database. It
took 80 minutes, drc 3,922 s of them, and every group passed::

    PASS  slack        42 of 42 items passed, 145 s
    PASS  lvs          27 of 27 items passed, 1351 s
    PASS  drc          3 of 3 items passed, 3922 s
    PASS  faults       5 of 5 items passed, 449 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels

The design and database are those of run c3. Only the pending list and the
recorded figures differ from the commit that ``make signoff`` ran, so the
pass comes from the command's second run and not from the target's own.

Own checks
----------

==================================  =======================================================================
Check                               Result on the final database
==================================  =======================================================================
Scan shift, ``make scan-shift``     all 12 checks pass, 2,278 flip-flops in each of three chains
Four-state reset, ``make reset-x``  530 passed, 0 failed
Floorplan check                     17 of 18 pass; macro_pins fails at 192.4 um of 100 um
Pad list, ``make pad-list``         16 pads an edge, order as planned on all four edges
Hand-off views, ``make handoff``    all 12 views written (GDS, LEF, two netlists, 3 SPEF, 3 Liberty, 2 SDC)
Port timing, ``make port-timing``   every interface met; thinnest uplink setup +0.228 ns (slow)
Clock report                        core_clk 2.377 to 3.497 ns, 1.119 ns skew (slow)
Density, ``make finish``            passed, Activ 39.62%
==================================  =======================================================================

The clock report's latest arrivals are the two clusterer registers whose
clock the skew step delayed. In the command's own report the registers of
``core_clk`` are clocked at 2.583 to 3.402 ns at the slow corner, and without
those two at 2.583 to 3.043 ns. The tree misses the specification's budget of
2.25 ns and 0.25 ns, a pending item.

What was not run
----------------

After the base's checks the target went on to the energy floor ECO with the
scripts of commit afa06fa. Those scripts had been superseded by the ECO
trials on run c2a's database (record ``eco-reroute``), whose reroute still
stops, so the ECO part of run c3 was stopped in its synthesis and the ECO
level has no verdict from this run. ``make signoff`` therefore did not reach
its final line.
