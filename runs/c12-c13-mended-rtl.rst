Runs c12 and c13: the mended RTL laid out again
===============================================

Commit 9137e77 changes the RTL for five faults (design review R25 and R27
to R30), and commit 45ce719 the ECO's frozen exceptions and repair (R31), so
both levels are laid out again by ``make signoff`` in fresh clones with empty
build folders, at eight threads.

Link strip overflow at the floorplan
------------------------------------

Run c12 first started at commit 570ab00 and stopped in the floorplan's tap
cell step::

    Strip link0     253 registers,    15724 um2 in    52677 um2 of rows, spread 3.25
    [ERROR FLW-0934] The strip of link1 has no room left for u_core.g_link\[1\].u_link_rx.pair_count\[4\]$_DFF_PN0_.

Each link receiver has two more registers, its event toggles. The strip
script spreads a unit's registers over its rows at 97% of the ratio of row
length to cell width and keeps 3% for the unused ends of the rows, which was
not enough in link 1's strip of shorter rows. Commit d4ebb4a narrows the
spread by 2% until every register fits, so strips that fitted keep their
places. c12 then started again at commit 628aa3e and was brought forward
to 17e8a1a and 45ce719 before its ECO level began. None of those commits
changes a file that the base stages read. Link 1's strip then reads spread
3.02.

SRAM pin distance at placement
------------------------------

The floorplan check of c12's placed database, which CI runs on its own
placement, failed one item::

    FAIL  macro_pins             733 pins, farthest cell 102.6 um; {u_fifo_lo/A_DIN[1] place13247 102.6 um}
    CHECK FAIL (1 of 18 checks)

The timing-driven global placement had put the buffer ``place13247`` on the
net of ``u_fifo_lo``'s ``A_DIN[1]`` over the macro, 35 um from the pin, so the
pin buffer step, which buffers only drivers more than 60 um away, left it.
Legalization then moved it to the first free row west of the macro, 102.6 um
from the pin. Commit 1fcd5d8 gives a pin buffer to every driver that stands
over a macro or its halo as well. Run c13, a fresh clone of 1fcd5d8, placed
364 pin buffers against c12's 324, and its placed database passes all 18
checks. On a copy of that database the rest of CI's flow half passed too: the
check on the broken database, the scan shift simulation (12 checks, chains of
2,316, 2,316 and 2,317 flip-flops) and the sign-off command's early groups.

==================  ===============  ===============
Placed database     c12 (628aa3e)    c13 (1fcd5d8)
==================  ===============  ===============
SRAM input buffers  324              364
macro_pins          102.6 um, fails  passes
floorplan check     17 of 18         18 of 18
==================  ===============  ===============

Resizer crash in the base's second repair round
-----------------------------------------------

Run c12's base routed clean (5,983 violations at 80% of the first pass, 0
after the fifth) and its first repair round took the slow corner from
-0.104 ns to +0.072 ns on the extraction. In the second round the setup
step's only end below the 0.2 ns margin was ``uplink_data[0]``, and the
session died::

    0*  |  0 | 0 | 0 | 0 | 0 | +0.0% | 0.072 | 0.0 | 0.0 | 1 | uplink_data[0]
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)
    make[2]: *** [Makefile:99: eco-round] Error 139

The same step with ``-skip_buffer_removal`` stopped on the same net instead::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _35031_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core.u_uplink_tx.data_out\[0\]$_DFFE_PN0P_/Q' ...

Both are faults of the resizer on the net from an uplink output register to
its pad. Commit e3338aa runs the setup step again without buffer removal
when it exits on signal 11, and commit 441167a catches the stop and repairs
again with the uplink outputs left out, as the skew and hold steps already
do. On c12's round-2 input, at four threads, the step then completed. c12
itself was not resumed, since its placement is not that of the commit under
test, and c13 carries both commits from its first repair round on.

Run c13 up to the repair rounds
-------------------------------

Run c13 is ``make signoff RUN=c13 THREADS=8`` in a fresh clone of commit
1fcd5d8, started at 20:11. It was brought forward to e3338aa and 441167a
while its base was in detailed routing, before its first repair round, so
its rounds ran with both changes. Its detailed routing ended clean (19,290
violations after the first pass, 0 after the last). The worst path on the
global routes ran from ``u_regs.control[8]``, the calibration enable, into
calib's multiplier, with the launch clock in the north strip 1.2 ns later than
the capture clock::

    3.988 ^ u_core.u_regs.control[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    10.859 ^ u_core.u_calib.product_high[13]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    -1.040   slack (VIOLATED)

Slow corner, function mode, setup slack of the round's setup step on the
extraction, before and after its repair:

=================  ===============  ===============
Step               c12              c13
=================  ===============  ===============
global routes      -0.220 ns        -1.040 ns
round 1 setup      -0.104, +0.146   -1.225, +0.121
round 2 setup      +0.072, crashed  -0.443, +0.219
=================  ===============  ===============

The setup step did not crash in c13's second round, and its shift-mode hold
ended at +0.059 ns. The third round had not finished, and the base's finish
and sign-off and the ECO level had not started, when the session ended, so c13 gives no sign-off
figure, no frozen list and no ECO result.
