Cells held at the SRAM pins after placement
===========================================

The floorplan check failed on run c2a's final database at ``macro_pins``.
The bit-mask buffer ``place13736`` of ``u_cal_e`` A_BM[16..18] stood 159.9
um from its farthest pin, against the specification's 100 um. Its place on
each of c2a's databases shows where it moved:

==============  ================  ============================
Database        place13736 (um)   Driver of its input
==============  ================  ============================
3_place         1720.8, 604.8     place13740
4_cts           1736.2, 616.1     place13740
5_1_grt         1834.1, 612.4     wire17026 (repair buffer)
5_route         1836.0, 612.4     wire17026
==============  ================  ============================

The legalization after the global-route stage's ``repair_design`` moved it
98 um east. That is the crowded channel in front of the calibration pair
again, the same cause as the setup misses on the clusterer's eviction path
(record ``eco-stage-extraction``). Two trials took run c2a's clock tree
(``4_cts.odb``) through ``make global-route`` at three threads.

Trials
------

Run pl1 locks every cell that the check measures, each load of a data output
and each driver of an input, around both legalizations of the stage. Cells
that the repair resized or created stay free. Run pl2 adds the
specification's rule for shared input nets after ``repair_design`` as well,
a buffer at each SRAM input pin whose driver lies more than 60 um away, and
then holds those buffers too. ``runs/pl2-pin-cells.patch`` is pl2's change
on commit afa06fa. Without its block "Buffers at SRAM input pins, again after
the repair" it is pl1's change.

::

    pl1  Cells at SRAM pins held for legalization: 2378 of 2439
    pl1  FAIL  macro_pins  733 pins, farthest cell 162.1 um; {u_cal_e/A_BM[19] place13735 103.8 um}
         {u_cal_t/A_BM[17] wire16674 162.1 um} {u_cal_t/A_BM[18] wire16674 150.8 um}
    pl2  Buffers at SRAM input pins: 47
    pl2  FAIL  macro_pins  733 pins, farthest cell 111.8 um;
         {u_cal_t/A_ADDR[0] grtpinbuf_u_core_u_calib_u_cal_t_u_sram_A_ADDR_0_ 107.8 um}

Results
-------

Slack is the stage's own report on the global routes. Shift hold is the
shift-mode hold step's result after the stage. The farthest cell is the
floorplan check on ``5_1_grt.odb``.

=====  ==========  ==========  ==========  ==========  =============
Run    WNS (ns)    TNS (ns)    Func hold   Shift hold  Farthest cell
=====  ==========  ==========  ==========  ==========  =============
c2     -1.421      -3.236      -0.012      +0.051      269.7 um
pl1    -1.001      -6.578      -0.033      -0.181      162.1 um
pl2    -1.770      -10.166     +0.074      -0.181      111.8 um
=====  ==========  ==========  ==========  ==========  =============

Holding the pin cells moves the displacement onto the cells around them, and
the largest move of the stage stays at 208 um in both trials. The repair's
own wire buffers on the shared bit-mask nets are new cells, so pl1 leaves
them 162 um out. The 47 pin buffers of pl2 bring the check to 111.8 um, but
they fill the channel further and double the TNS, as the buffers at every
shared pin did after placement on run c1. In both trials the shift-mode hold
step left ``u_core.u_reorder.stage1_energy[3]`` SCD at -0.181 ns without
inserting a buffer (RSZ-0064), where run c2's step closed it at +0.051 ns
with a hold buffer from the stage's own repair. The cause of that refusal
was not found.

Neither change is taken. Both trade the pin distance against the same full
channel, and the check can pass only with more room in front of the
calibration pair. The trials did not run past global routing.
