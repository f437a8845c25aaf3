Runs f6 to f11: the link strips and the gap beside the calibration pair
=======================================================================

Run f4 left 6,059 gcell edges of overflow in a five-pass global-route probe
of its placed database, nearly all in the west pad ring. Most of it was on
Metal3 and Metal5, in the zero-capacity gcells of the pad cells, because the
router left the link strips sideways and ran their nets north and south
through the pad ring. The strips had run out of vertical tracks. A cut across
the west strip at 537 um (core coordinates) was crossed by 494 nets whose pins
all lie in the strip, against about 570 vertical tracks on Metal2 and Metal4
after the reserve. Only about 250 of them belonged to the links. The rest came from
units that the placer had put into the strip's free rows: 139 from the reorder
occupancy, 76 from the merge, and some from the calibration and the reorder.

The same probe on f4 with the Metal2 reserve cut from 0.5 to 0.3 read 1,381,
so the vertical tracks of the strip were the binding resource.

Run f6 holds three more units in planned regions (``flow/regions.tcl``): the
merge in the southwest corner, where the buses of links 0 to 4 arrive, the
calibration registers in the pair's channel and west of the pair, and the 768
occupancy registers in a box east of the column between the reorder channel
mouths. The strips then held only their links, and the west pad ring was
clear. What remained sat in the 60 um of rows between the column's halo and
the calibration pair, where 450 to 530 nets crossed at the height of
``u_cal_e``: occupancy predecodes from the write stage in the first reorder
channel, reorder control, and walk-correction logic that the placer had
spread into the calibration channel. The router also ran some of them over
``u_cal_e`` itself, which has no vertical capacity.

Three attempts followed. Run f7 moved the column 20 um east to widen the
strips, which narrowed that gap and read worse. Run f8 kept the calibration
registers out of the gap and held the walk correction beside the walk table,
and the occupancy logic then spilled into the gap instead. Run f10 moved the
calibration pair against the east edge, 113 um east of the plan, which makes
the gap 173 um of rows (review finding R17), but still held the calibration
registers in the gap up to the top of ``u_cal_e``. Run f11 keeps the pair
there, holds the calibration registers below the channel's top, and lets
the occupancy box start in the gap beside ``u_cal_e``, at the mouth of the
first reorder channel where its write stage sits. The Metal2 reserve is 0.3
from f6 on.

=====  ========================================================  =========  ===========
Run    Change (probe of the placed database, five passes)         Overflow   Wirelength
=====  ========================================================  =========  ===========
f4     strips for the links, the north block and the clusterer    6,059      6.27 m
f4     the same, Metal2 reserve 0.3                               1,381      6.02 m
f6     merge, calibration and occupancy held                      1,362      5.73 m
f7     f6 with the column 20 um further east                      2,080      6.01 m
f8     f6 with the gap kept free and the walk correction held     2,341      5.70 m
f10    calibration pair against the east edge                     3,019      5.61 m
f11    f10 with the occupancy in the gap's upper part             359        5.46 m
=====  ========================================================  =========  ===========

The full global route of f11 after its clock tree (ten passes) ends at 91::

    Metal2          498379        151210           30.34%             0 /  3 / 29
    Metal3          573591        206587           36.02%             3 /  0 / 19
    Metal4          701837        158762           22.62%             1 /  4 / 30
    Metal5          838558        159030           18.96%             3 /  1 / 13
    Total          2612365        675589           25.86%             7 /  8 / 91

The same stage on f6 ended at 1,132. The antenna repair that now follows
global routing left no violation on either.

Timing after the clock tree
---------------------------

Runs f10 and f11 also carry a change to the event counters in ``regs``. In
f4 and f6 the carry of a 32-bit counter missed the core clock by 0.13 ns after
placement, so the upper half now takes its carry from an AND of the lower
half's bits. After placement f11 met setup by 0.013 ns. After its clock tree
the slow corner read -1.469 ns on ``counter_value`` of the link 6 counter::

    u_core.u_hit_merge.link_hit[6]$_DFF_PN0_/CLK           3.100
    place17324/X (sg13g2_buf_16)                           3.742
    ...
    rebuffer19783/X (sg13g2_buf_1)                         5.518
    ... 40 further buf_1 ...
    rebuffer19742/X (sg13g2_buf_1)                        10.556
    u_core.u_regs.counter_value[356]$_DFFE_PN0P_/D        11.102

The link hit events now leave the merge in the southwest corner and reach the
counters in the north strip about 1,500 um away, with the counter's enable
logic still behind them. The repair after the tree rebuffered that wire with a
chain of small buffers that detailed placement then scattered. The counters
in ``regs`` now register their events first, as the discarded-record count
already did, so the long wire ends in a register and every counter counts
one cycle after its event. Run f12 carries that change.

Not checked: f6 to f11 were placed from the working tree between commits
20b160f and 5bcf16c. Run f11's scripts are those of commit 5bcf16c apart from comments. Detailed
routing of f6 was stopped in its first pass when f11's global route was
ready.
