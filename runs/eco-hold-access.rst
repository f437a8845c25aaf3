Runs K24 to K26: stale access points, hold at the reached ends, second pass
===========================================================================

These runs follow the record ``eco-diodes``. Run K22 had met setup on the
energy floor ECO and missed hold by 0.0006 ns at the walk table's
``A_ADDR[1]``, and clean-clone run c9 had left the base net ``net14362``
open after its reroute. The folders under ``build/flow`` are c3zi_eco (K24),
c3zj_eco (K25) and c9k_eco (K26). K25 ran every ECO step at six threads, K24
its steps at four and K26 at two.

Stale access points (run c9, check K26)
---------------------------------------

In run c9 the third repair round sized the base buffer ``place13755`` up from
sg13g2_buf_1 to sg13g2_buf_2. The two masters put their input and output pins
the other way round. The instance kept the access points of its old master
(input at 0.48 um, where buf_2's input shape spans 1.755 to 2.140 um), and
the global router takes a pin's place from them. The cell stands across a
gcell edge, so the last global route gave ``net14362`` its Metal1 guide in
the gcell west of the input pin and ``net13754`` its Metal1 guide in the
gcell east of the output pin. The detailed router then left ``net14362`` open
at ``place13755/A`` and reported no violation, although the reroute step's
own pin access had found new points for the cell by then.

Commit 85fa84d clears the access points of every cell whose master the
repair changes, and of every ECO cell before each session's global route.
K26 ran the last route session again on c9's third-round database with that
commit. Its guides for ``net14362`` now hold Metal1 and Metal2 in the gcell
of the input pin (1,310.4 to 1,317.6 um), and those of ``net13754`` hold
Metal1 in the gcell of the output pin, and the changed ends read +0.085 ns
on its global routes, where c9's own last route session had read +0.033 ns.
K26 was not routed in detail.

Hold at the reached ends (run K24)
----------------------------------

The hold repair of the ECO saw only the changed ends, while the setup repair
saw every end that the ECO's nets reach. In K22 the setup repair had sized
the base buffer ``fanout14363`` up from buf_2 to buf_8, and the walk table's
address pin behind it lost its hold margin. The same commit gives those
reached ends a hold repair at 0.03 ns, with their registers and macros free
for it, and keeps the output ports out, since the flow's constraints time them
against an ideal clock. K24 took K22's copy of K17's reroute through the
repair on the extraction with it::

    Hold repair at the reached ends, with 2342 of their registers and macros freed
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.001 |  -0.001 | u_core.u_walk_corr.u_walk.u_sram/A_ADDR[1]
        final |       0 |       1 |            0 |    +0.0% |   0.058 |   0.000 | u_core.u_walk_corr.u_walk.u_sram/A_REN
    ECO worst setup slack before repair -0.154 ns, after 0.144 ns

The sign-off command, run with every group but drc, lvs, coverage, mutants
and gatesim, found hold met and one setup miss::

    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.006413 ns (at least 0),
            u_core.u_cmd_decoder.packet_held[44]$_DFFE_PN0P_/Q to
            u_core.u_cmd_decoder.answer_value[11]$_DFFE_PN0P_/D; 1 of 14195 endpoints miss

The path runs through the base NAND4 ``_53538_`` (84 fF, 1.42 ns) and the base
NOR2 ``_53544_`` (56 fF, 1.15 ns) into the patch gate of ``answer_value[11]``.
Its design group failed only because K24's folder was copied from K22's and
names K22's design files, and the groups that read them failed with it.

Second pass on the extraction (runs K24 and K25)
------------------------------------------------

Commit 4ccb055 adds a second repair on the extraction, on the routes of the
first, run only where setup at the changed ends or hold at the ends reached
still misses. On K25's routes it found setup +0.113 ns and hold +0.059 ns at
the ends reached and left the database as it was.

On K24's routes the second pass resized four cells, and that commit then
routed every net again in the same session, so that no net kept guides made
from an old master's access points. Judged after those routes the estimate
read -0.274 ns, and the pass was kept out. Judged before them it read +0.089
ns and was kept, and the sign-off command then found the database worse::

    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.43691 ns (at least 0),
            u_core.u_cmd_decoder.packet_held[42]$_DFFE_PN0P_/Q to
            u_core.u_cmd_decoder.answer_value[10]$_DFFE_PN0P_/D; 7 of 14195 endpoints miss

On that path the ECO NOR2 ``eco_32013`` drove 66 fF against 45 fF after the
first pass, and the AOI22 ``eco_32020`` 110 fF against 52 fF. Global routes
made in the session of an edit had strayed before, in the insert step's
session (eco/route.tcl). Commit 3bf9ca1 drops the routes of every net and
clears the access points of the cells that the repair may resize before it
starts, so that the nets it changes are routed from the pins' shapes and the
others keep their routes. The second pass with that commit on K24's routes
reached +0.113 ns on its estimate with 25 repair cells, and sign-off found::

    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.024174 ns (at least 0),
            u_core.u_cmd_decoder.packet_held[40]$_DFFE_PN0P_/Q to
            u_core.u_cmd_decoder.answer_value[9]$_DFFE_PN0P_/D; 1 of 14195 endpoints miss

That path runs through the select's ladder of six buffers again, and then
through the ECO AOI22 ``eco_32024``, which drives 84 fF for 0.87 ns. The
second pass thus gained nothing on K24: its estimate, like the first pass's,
read 0.14 ns better than the routes it led to.

The whole ECO with the new scripts (run K25)
--------------------------------------------

K25 took the ECO from run c3's routed database, which run c7's base stages
repeat exactly, through every step with the scripts of commits 85fa84d and
4ccb055 as they stood while it ran. Its insert step ran before the change
that keeps the output ports out of the hold repair at the reached ends, and
its repair on the extraction resized no cell, so the place of the fresh
global routes did not come into play. Its rounds read the same figures as
K17's, and its reroute went another way:

=============================================  ==========  ==========
Changed ends, slow corner                      K17         K25
=============================================  ==========  ==========
First round's start, global routes             -0.310 ns   -0.310 ns
Second round's start                           -0.158 ns   -0.158 ns
Third round's start                            -0.247 ns   -0.247 ns
Last route session, global routes              -0.003 ns   -0.003 ns
Extraction of the detailed route               -0.154 ns   -0.181 ns
After the repair on the extraction (estimate)  +0.071 ns   +0.079 ns
=============================================  ==========  ==========

The repair on the extraction put 32 repair cells in, one of them a hold
buffer before ``A_ADDR[1]``, which had read +0.003 ns. The sign-off command, with
the same groups left out as on K24, found::

    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row seb_eco:slack: remove the row
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL seb_eco (not signed off): 24 passed; failed: slack; not run: coverage,
    mutants, gatesim, drc, lvs, rebuilt, levels, faults, record

The row went out of signoff/pending with this record.

Clean-clone run c10
-------------------

Run c10 is ``make signoff RUN=c10 THREADS=8`` in a fresh clone of commit
f3b3d39, started at 20:58 and brought forward to 81a77b1 before its ECO
level began at 23:55. No commit in between changes a file that the base
stages read. The base level gave ``SIGNOFF PASS seb: 31 passed; not
applicable: frozen, rebuilt, levels``, with setup +0.206 ns and hold +0.054
ns, and its own checks failed only on the floorplan check's SRAM pin
distance, as in runs c8 and c9.

The ECO level's rounds followed run c9's rather than K25's, and its last
route session read +0.085 ns, as K26 had. The extraction of its reroute read
-0.032 ns, and the repair on the extraction reached +0.089 ns on its estimate
with 33 repair cells. The reroute after it started at 5,657 violations,
against 1,983 to 2,557 in K22, K24, K25 and c9, and stopped in its second
pass on a pin without access point::

    [ERROR DRT-1231] Pin _53650_/A1 does not have access point
    DRT-1231 at _53650_/A1: wire of net13586 destroyed
    Detailed routing again, attempt 2

``_53650_`` is a base AOI22 of the read multiplexer, with two new repair
buffers in the row below it. The second attempt started at 11,192
violations, which count the first attempt's markers too, and ended its ten
passes at 5,663, most of them shorts and spacing on Metal2 and Metal3
between x 1,100 and 1,300 um and y 1,700 and 1,800 um, where the read
multiplexer meets the north strip. Whether those markers stand in the
routed database was not checked. The second pass read -0.056 ns on the
extraction of that database, reached +0.146 ns on its estimate, and was
routing again when this record was written, and the session ends before
the ECO level's sign-off.

Results
-------

=============================================  ==========  ==========  ==========
Figure (the command)                           K22         K24         K25
=============================================  ==========  ==========  ==========
Setup slack, slow corner, function mode        +0.057 ns   -0.006 ns   +0.113 ns
Endpoints missing setup                        0           1           0
Hold slack, fast corner                        -0.001 ns   +0.054 ns   +0.054 ns
Setup slack, typical corner                    +0.636 ns   +0.636 ns   +0.636 ns
Setup slack, fast corner                       +0.840 ns   +0.840 ns   +0.840 ns
Cells added                                    559         560         560
Cells removed, resized, moved                  117, 4, 0   117, 4, 0   117, 4, 0
=============================================  ==========  ==========  ==========

The hold figure of K24 and K25 is the base's own, +0.054 ns at the fast
corner in both modes.

What failed or went unchecked
-----------------------------

The drc, lvs, coverage, mutants and gatesim groups did not run on K24 and
K25. The second pass has been tried on K24's routes only, where it lost
0.018 ns, and ``make signoff`` runs it wherever the first pass misses.
K26 checked only the guides, not a detailed route, and no run yet shows c9's
open net closed in sign-off. The hold repair at the reached ends stopped
with RSZ-3009 in K25's second and third rounds, where the end's driver had
only held base loads, and it did its work in the repair on the extraction.
K25 is not a clean-checkout run, and the ECO rounds do not repeat exactly
from run to run: run c9 left K17's path at its insert step with the same
scripts.
