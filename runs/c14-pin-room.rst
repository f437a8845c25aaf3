Run c14: room at the SRAM pins of the calibration pair
======================================================

Run c13 failed the base's electrical group on one pin, ``u_cal_t/A_REN`` at
1.407 ns of slew against 0.595 ns, and its floorplan check read 291.8 um from
an SRAM pin to the farthest cell on its net, against 100 um. Both came from the
channel between ``u_cal_t`` and ``u_cal_e``. It was 80% full after placement
and 90% after the clock tree, so every legalization pushed cells out of it.
The pin drivers, which placement leaves in front of their pins, moved east
along the channel and then around ``u_cal_t``:

==============  =================  ==========================================
Database        ``place13909``     Farthest cell from an SRAM pin (c13)
==============  =================  ==========================================
3_place         1828.8, 597.2      within 100 um
4_cts           1870.6, 597.2      164.7 um, 12 cells over 100 um
5_1_grt         1900.8, 381.8      323.8 um, 24 cells over 100 um
6_final         1900.8, 381.8      291.8 um, 26 cells over 100 um
==============  =================  ==========================================

The last antenna round of c13 then found no free site near ``A_REN`` and put
its diode 145 um away on the far side of the macro, which made the slew miss.

A count of the channel's cells on c13's placed database showed who filled it:

=========================================  ===========
Cells in the channel's rows, 25,190 um2    c13 (um2)
=========================================  ===========
calibration registers and tie cells        12,039
unnamed logic                              3,438
walk correction queue registers            2,223
pin buffers of shared SRAM inputs          1,553
placement repair buffers                   838
=========================================  ===========

The calibration registers were spread over the whole channel, and a third of
the walk correction's registers, which no region held, had drifted into it and
into the rows below ``u_cal_t``.

Fix
---

Commit 691ea92 spreads the calibration registers west of the pair, below
``u_cal_t`` and only in the middle rows of the channel, so the rows next to
the pins stay for the pin cells. The walk correction's 582 registers get a
strip of their own between the top of the reorder column, ``u_walk`` and the
FIFO channel mouth, around the energy floor's low-density region, which the
plan gives as their place. Trial t14 took three versions to get there, each
judged on its placed database. Putting the walk registers into the clusterer's
strip took the clusterer's spread from 2.39 to 1.70, and that version was
stopped at the floorplan. Moving only the calibration registers brought the
channel to 74.4%, but the walk correction's queue registers took the freed rows
(5,080 um2 of them, against 2,223 on c13). The third version is the commit,
and t14's clock tree database matched c14's below.

The same commit lets the reroute of each repair round take the cells whose
pins changed nets, so a pin swap or a removed buffer no longer leaves old
wires on the wrong pins (run c13's third round held 1,509 violations there).

Run c14 is ``make signoff RUN=c14 THREADS=8`` in a fresh clone of commit
691ea92, which also carries the downlink's bad-run mend (commit 0f948db).

Placement to global routing
---------------------------

=====================================  ===============  ===============
Slow corner, function mode             c13              c14
=====================================  ===============  ===============
channel full, placed                   80.1%            63.1%
channel full, clock tree               90.6%            69.9%
channel full, global routes            90.7%            72.5%
farthest cell from an SRAM pin, tree   164.7 um         61.6 um
farthest, global routes                323.8 um         61.6 um
setup after the tree                   -0.238 ns        -0.200 ns
TNS after the tree                     -1.859 ns        -1.095 ns
setup after global routing             -1.040 ns        -0.083 ns
TNS after global routing               -15.368 ns       -1.820 ns
global routing overflow                0                0
=====================================  ===============  ===============

The farthest cell on c14 is the driver of ``u_rob0``'s A_MEN, 61.6 um away, at
all three stages. The shift-mode hold step after global routing started at
-0.390 ns (c13: -0.969 ns) and ended at +0.009 ns.

Routing and repair
------------------

Detailed routing went from 19,656 violations after the first pass to none in
five passes, and the three antenna rounds that follow it ended clean as well
(1,188, 51 and 50 violations at their first pass). The whole stage took
65 minutes on 8 threads. The repair rounds on the routed database then closed setup:

=============================  ===================  ===================  ===================
Slow corner, fresh extraction  round 1              round 2              round 3
=============================  ===================  ===================  ===================
setup step, start to end       -0.244 to +0.227 ns  +0.135 to +0.210 ns  +0.210 ns, no change
shift-mode hold, start to end  -0.019 to +0.050 ns  +0.049 to +0.054 ns  +0.054 ns, no change
cells changed, nets routed     305, 494             63, 119              0, 0
=============================  ===================  ===================  ===================

Round 3 changed nothing, and ``make eco-drc`` found no violation to route
again. The hold and skew steps print -4.152 ns of setup and -7.420 ns of hold
with the route's SDC, as they did on c13. The sign-off command's slack group
finds no such path on the final database, so we take them as a fault of those
steps' reports and have not traced them further.

Sign-off
--------

The base level's ``make signoff-base RUN=c14 THREADS=8`` and the ECO level's
sign-off command and checks ran in a fresh clone of commit 3d70f64, on c14's
build folder, after the record runs had written both levels' figures into
runs/signoff.csv and the frozen list that c14's ECO insertion wrote (96 cells of the 37
registers' old cones) had been committed as eco/frozen_except.toml. Between 691ea92 and
3d70f64 only documents, the pending list, the recorded figures and that list
changed, and the base's stages before ``finish`` did not run again.

::

   SIGNOFF PASS seb: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff, base: the sign-off command and every own check passed
   SIGNOFF PASS seb_eco: 31 passed; not applicable: rebuilt, levels, faults
   make signoff, ECO: the sign-off command and every own check passed

The floorplan check on the base's final database passed all 18 checks::

   pass  macro_pins             733 pins, farthest cell 61.6 um;
   CHECK PASS (18 checks)

==========================================  ==================  ==================
Final databases, sign-off command           c13                 c14
==========================================  ==================  ==================
base verdict                                FAIL, 3 groups      PASS
ECO level verdict                           FAIL, electrical    PASS
``u_cal_t/A_REN`` slew, base (limit 0.595)  1.407 ns            within limit
farthest cell from an SRAM pin (100 um)     291.8 um            61.6 um
base setup, slow corner                     +0.045 ns           +0.210 ns
base hold, fast corner, shift mode          +0.057 ns           +0.054 ns
ECO setup, slow corner                      +0.025 ns           +0.000 ns
ECO hold, fast corner, shift mode           +0.055 ns           +0.049 ns
base cell area                              882,326 um2         877,324 um2
ECO cells added, removed, resized, moved    532, 111, 1, 0      515, 96, 2, 0
==========================================  ==================  ==================

The ECO level's worst setup path runs from the decoder's ``packet_held[44]``
to ``answer_value[23]`` and meets the slow corner by 0.4 ps.

What failed or went unchecked
-----------------------------

The electrical group lists no pin over its limit on either level, so the slew
of ``A_REN`` is not given as a figure here. The core_clk tree still misses the
specification's budget, at 2.429 to 3.226 ns and 0.798 ns of skew on the
base's final database (the project's clock report, slow corner), and stays in
the pending list.

The mutants group passed at its bar. Of the 20 control mutants, 14 were
caught, one fewer than on c13. The new survivor inverts the decoder's capture
condition, so that ``packet_held`` loads ``packet_data`` in every cycle but
the capture cycle. With the acknowledged packet crossing, ``packet_data``
stands still from two core cycles before the capture until the next packet
ends, at least 32 downlink clocks later, and the decoder has finished with
the held packet long before that. We know of no legal input that tells the
mutant apart. This reasoning has not been proved by a tool. The other five
control survivors are those of earlier records (link 4's reset count, the
downlink's ``valid_last``, link 6's FIFO reset and two counter carries that
show only after 65,536 events). The one general survivor is link 2's test
clock multiplexer, as before.


The README's picture, runs/c14-routed.png, was drawn from c14's base
``6_final.odb`` by ``flow/layout_image.tcl`` (``IMAGE_ODB`` and ``IMAGE_PNG``
set, ``QT_QPA_PLATFORM=offscreen``).
