Runs K17 to K23: antenna diodes, base buffers, fanout trees, margin and hold
============================================================================

These runs take the energy floor ECO on run c3's routed database, which the
base stages of runs c7 and c8 repeat exactly, after release 1.1 (record
``c8-release``). Release 1.1 left the ECO level with one miss: 15 bits of the
decoder's answer register missed setup by up to 0.254 ns at the slow corner.
The worst path there ran through the base buffer ``fanout17857``, a buf_1
that drove 115 fF for 0.63 ns. The same path met setup by +0.224 ns in the
base.

Every run here ran the insert step, the repair rounds and the reroute at six
threads, the count that ``make signoff`` gives the ECO level. The folders
under ``build/flow`` are c3z_eco (K17), c3zb_eco (K18), c3zc_eco (K19),
c3zd_eco (K20), c3ze_eco (K21), c3zf_eco (K22) and c3zg_eco (K23). K17 ran
the scripts of commit 5c81265 and K22 those of commit 38c81e9.
K18, K19 and K21 ran that commit with the working-tree changes that
``runs/k18-base-buffers.patch``, ``runs/k19-fanout-trees.patch`` and
``runs/k21-ladders.patch`` hold (the first two also carry an unused switch of
the repair on the extraction).

Stale antenna diodes (run K17)
------------------------------

In run c8's final database ``fanout17857`` drove one repair buffer and three
antenna diodes. The diodes had guarded the base gates that the rounds' setup
repair had moved below that buffer, and one of them stood 245 um away, so the
router took the net there. Commit 5c81265 ties each diode to the nearest gate
input of its net when first seen and reconnects it to that input's net after
the insert step and after each repair. In K17 this moved one diode in the
first round and one in the third, and the rounds then went another way:

=============================================  ==========  ==========
Changed ends, slow corner                      c8          K17
=============================================  ==========  ==========
First round's start, global routes             -0.310 ns   -0.310 ns
Second round's start                           -0.293 ns   -0.158 ns
Third round's start                            -0.153 ns   -0.247 ns
Last route session, global routes              -0.131 ns   -0.003 ns
Extraction of the detailed route               -0.254 ns   -0.154 ns
After the repair on the extraction (estimate)  kept out    +0.071 ns
=============================================  ==========  ==========

The repair on the extraction put two buffers on the net from the base NOR2
``_53544_`` to the patch gate of ``answer_value[11]``, whose old cone had held
the base's buffer on that wire, and was kept. The sign-off command, run with
every group but drc, lvs, coverage, mutants and gatesim on K17's final
database, found::

    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.033629 ns (at least 0),
            u_core.u_cmd_decoder.packet_held[44]$_DFFE_PN0P_/Q to
            u_core.u_cmd_decoder.answer_value[9]$_DFFE_PN0P_/D; 2 of 14195 endpoints miss
    PASS  goals        4 of 4 items passed
    SIGNOFF PARTIAL seb_eco (not signed off): 24 passed; open: slack

Hold was met by +0.0004 ns at the fast corner, and no base cell moved. The
failing path now runs through the read select of the new registers, which
the insert step's slew repair buffered as a ladder of six buffers in series
for its 31 loads::

     4   60.1398    0.2005    0.3411    5.3692 ^ fanout17935/X (sg13g2_buf_2)
     8   77.2982    0.1481    0.3111    5.6803 ^ fanout17934/X (sg13g2_buf_4)
     6   67.6563    0.2243    0.3285    6.0088 ^ fanout17933/X (sg13g2_buf_2)
     6   51.1601    0.1726    0.3269    6.3357 ^ fanout17932/X (sg13g2_buf_2)
     4   29.3880    0.1943    0.2949    6.6306 ^ fanout17931/X (sg13g2_buf_1)
     8   51.7915    0.3337    0.3984    7.0290 ^ fanout17930/X (sg13g2_buf_1)

Runs K18 to K21
---------------

K18 removed, after each repair pass, every repair buffer tree below a base
driver whose loads were all base cells, and held that driver. It removed
such trees below ``fanout17857``, ``_40125_`` and ``_31864_``. K19 did the
same and also gave every ECO net of more than 8 loads a tree before the
insert step's repair: its loads halved across the longer side of their box
until each group held at most 8, and a buffer at each group's centre. K20
took K17's reroute and rebuilt the select's ladder as such a tree in the
repair on the extraction. K21 rebuilt the ladders after the insert step's
repair instead, which also took away the wire buffers on two outputs of the
new floor register, four on each in chains three deep.

=============================================  ==========  ==========  ==========  ==========
Changed ends, slow corner                      K18         K19         K20         K21
=============================================  ==========  ==========  ==========  ==========
Last route session, global routes              -0.108 ns   -0.071 ns   as K17      +0.141 ns
Extraction of the detailed route               -0.136 ns   -0.187 ns   -0.154 ns   -0.100 ns
After the repair on the extraction (estimate)  stopped     -0.253 ns   -0.130 ns   -0.232 ns
Repair on the extraction kept                  no          no          yes         no
=============================================  ==========  ==========  ==========  ==========

In K18 the repair on the extraction stopped with GRT-0013 in the incremental
global route after it had removed a chain of 15 buffers. In K20 the first
attempt stopped with GRT-0703, since ``remove_buffers`` ran while the
incremental global route was open. The ladder is now rebuilt before the
step's global route, and the repair then found no buffer for the
``answer_value[11]`` path that K17's had found. In K21 the repair inserted 10
buffers, undid them, and read -0.232 ns on the global-route estimate of the
nets it had touched, so it was kept out and its database stayed at -0.100
ns. None of K18 to K21 beats K17, and none of their changes was committed.

Setup margin of the repair on the extraction (run K22)
------------------------------------------------------

K17's repair on the extraction had stopped at +0.071 ns on its estimate,
below its setup margin of 0.1 ns, and the routes of the nets it changed cost
the select's ladder path 0.1 ns. Run K22 took a copy of K17's reroute through
the same step with the rounds' margin of 0.2 ns (commit 38c81e9). The repair
went on to +0.143 ns in a second pass, with 31 repair cells against K17's 28,
and its reroute ended with no violation. The sign-off command, with the same
groups left out as on K17, found setup met and one hold miss::

    OPEN  slack        40 of 42 items passed
            fail hold/func/fast_1p32V_m40C: -0.000558 ns (at least 0),
            u_core.u_cmd_decoder.packet_held[41]$_DFFE_PN0P_/Q to
            u_core.u_walk_corr.u_walk.u_sram/A_ADDR[1]; 1 of 13834 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.000558 ns (at least 0), the same path
    PASS  goals        4 of 4 items passed

The hold path runs from the decoder's address register through two base
buffers and a base multiplexer to the walk table's address pin. The ECO's
hold repair sees only the changed ends, and the macros stay held in it, so
it does not reach that pin. The same path had read +0.001 ns in run c8 and
+0.0004 ns in K17.

Delay cells at the macro inputs (run K23)
-----------------------------------------

Run K23 took K22's reroute through the repair on the extraction again, with
a delay cell (sg13g2_dlygate4sd1_1) in front of each macro input that had
less than 0.03 ns of hold at the fast corner and more than 1 ns of setup at
the slow corner (``runs/k23-hold-cells.patch``). The session stopped without
a message twice: once in ``insert_buffer`` inside the incremental global
route, and once with the cell put in by hand before the global route, after
the extraction had been read again. The same search on its own, in a session
of its own on that database, ran through all 2,246 macro inputs and found
``A_ADDR[1]`` of the walk table at -0.0006 ns and no other below 0.03 ns.
What stopped the session was not found.

Clean-clone run c9
------------------

Run c9 is ``make signoff RUN=c9 THREADS=8`` in a fresh clone of commit
a1727a3, started at 14:31. The clone was brought forward to 5c81265 at 16:57,
during the base's first repair round on the routed database and before the
ECO level, and to 38c81e9 at 18:54, during the ECO's reroute and before its
repair on the extraction. No commit in between changes a file that the base
stages read, and the base's routed database is run c7's, byte for byte. The
base level gave ``SIGNOFF PASS seb: 31 passed; not applicable: frozen,
rebuilt, levels``, with setup +0.206 ns and hold +0.054 ns, and its own checks
failed only on the floorplan check's SRAM pin distance, as in c8.

The ECO level did not follow K17. Its second round moved one antenna diode
where K17's moved none, and its rounds ended at +0.033 ns on the global
routes against K17's -0.003 ns, so the rounds do not repeat exactly from run
to run at six threads. Its detailed route read -0.033 ns on the extraction,
and the repair on the extraction reached -0.002 ns on its estimate and was
kept. The sign-off command on its final database found, before its drc
group had ended::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 38392 loaded nets have no or partial parasitics
            (unrouted or open?): net14362
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.22125 ns (at least 0),
            u_core.u_cmd_decoder.packet_held[42]$_DFFE_PN0P_/Q to
            u_core.u_cmd_decoder.answer_value[9]$_DFFE_PN0P_/D; 2 of 14195 endpoints miss
    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 38462 signal nets open: net14362 (place13755/A on Metal1
            at 1310.908 1725.360 um does not reach fanout14363/X)
    FAIL  lvs          26 of 27 items passed

The reroute after the repair on the extraction left the base net
``net14362`` open at one of its loads, although the router reported no
violation. The cause was not traced. Run c9 is therefore no release.

Results
-------

===========================================  ==========  ==========  ==========
Figure                                       c8          K17         K22
===========================================  ==========  ==========  ==========
Setup slack (the command)                    -0.254 ns   -0.034 ns   +0.057 ns
Endpoints missing setup                      15          2           0
Total negative slack                         1.667 ns    0.038 ns    0
Hold slack (the command)                     +0.001 ns   +0.000 ns   -0.001 ns
Base cells moved (the command)               0           0           0
===========================================  ==========  ==========  ==========

What failed or went unchecked
-----------------------------

The sign-off command's drc, lvs, coverage, mutants and gatesim groups did not
run on K17 and K22. K18 to K21 and K23 were not taken through sign-off, and
K20 was stopped in its reroute. Run c9's ECO sign-off was read before its drc
group ended, and its open net was not traced. The repair on the extraction reads the extraction for the
nets it leaves alone and the global-route estimate for the nets it touches,
and K17's estimate of +0.071 ns came out at -0.034 ns in sign-off.
