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
