Falakro-SEB specification
=========================

Falakro-SEB is the concentrator of a PET detector module. It takes hit words
from eight 64-channel readout ASICs, calibrates each hit, puts the hits of all
links back into time order, groups hits of neighboring crystals that fall
inside a short window into clusters, corrects each cluster's time for walk,
and sends 48-bit clusters to the back end over a 12-bit uplink. A downlink
carries configuration packets in, and read answers leave on the uplink
between clusters. The chip is built flat in IHP SG13G2, with a 64-pad ring,
nine SRAM macros and a 133 MHz core clock (7.5 ns).

What is seen at the pins and through the registers is given in the interface
document. This document explains how the units produce it, and derives the
main sizes, margins and budgets. Times are in units of 50 ps unless a unit is
given, and time arithmetic is modulo 2^24.

Data flow
---------

A hit word arrives on a DDR link pad, is deserialized and aligned in its link
clock domain, and crosses into the core clock domain through a four-word
asynchronous FIFO. From there everything runs on ``core_clk``.

==================  =============  =============================================================  ===============================
Unit                Domain         Function                                                       Latency
==================  =============  =============================================================  ===============================
``link_rx`` (x8)    ``link_clk*``  DDR capture, deserializer, comma search, word classification   1 link cycle after the last bit
``link_fifo`` (x8)  both           4 x 40-bit asynchronous FIFO, Gray pointers                    3 core cycles
``hit_merge``       core           round robin over the eight FIFOs, one hit per cycle            1 cycle
``calib``           core           table reads at ``crystal[8:1]``, multiply and add              4 cycles
``reorder``         core           local time, slot occupancy, bank writes, drain, in-slot sort   see below
``clusterer``       core           open clusters, one-cycle join, close on released-through time  3 cycles
``walk_corr``       core           walk table read at the primary's energy bits [11:4]            4 cycles
``uplink_framer``   core           256-cluster output FIFO, answer queue, frame building          2 cycles
``uplink_tx``       core           word registers, forwarded clock, scan output multiplexer       1 cycle
``downlink_rx``     downlink       2-bit deserializer, packet length check, packet crossing       1 downlink cycle
``cmd_decoder``     core           packet check, register and table writes, time sync, reads      2 cycles
``regs``            core           configuration, status, counters, interrupt, soft resets        1 cycle
==================  =============  =============================================================  ===============================

Rates
~~~~~

Eight links at 1.6 Mhits/s give 12.8 Mhits/s, one hit per 10.4 core cycles.
A link carries a 40-bit word every 400 ns, so hits fill 64% of its word
slots and commas the rest. The merge takes one hit per cycle, so it drains a
link FIFO at least every eight cycles (60 ns), far faster than a word arrives,
and four words of FIFO cover the synchronizer latency and a calibration
table write with room to spare.

The uplink carries one 12-bit word per 15 ns. A cluster is four words. With
frames of eight clusters, a header and a one-word gap, a frame takes 34 words
for eight clusters, so 12.8 M clusters/s (every hit a single) need
12.8 / 8 x 34 = 54.4 M words/s, 82% of the 66.7 M words/s available. Short
frames occur only when the FIFO holds fewer than eight clusters, which means
the uplink is keeping up.

The output FIFO holds 256 clusters. At the worst rate of 12.8 M clusters/s it
fills in 20 us, which is the longest pause it rides out without loss.

Crystal geometry
~~~~~~~~~~~~~~~~

The crystal number is ``link * 64 + channel``. Link ``L`` covers rows
``8 * (L / 4)`` to ``8 * (L / 4) + 7`` and columns ``8 * (L % 4)`` to
``8 * (L % 4) + 7`` of the 16 x 32 array, and channel ``c`` sits at row
``c / 8`` and column ``c % 8`` inside that block. Neighbor tests use the
global row (4 bits) and column (5 bits), so a cluster can span two ASICs.
For example crystal 71 (link 1, channel 7) is at row 0, column 15, and
crystal 128 (link 2, channel 0) at row 0, column 16: they are neighbors.

Calibration
-----------

``calib`` reads ``cal_e`` and ``cal_t`` at ``crystal[8:1]`` in the cycle
after the merge, registers the read data at the macro pins, selects the half
for ``crystal[0]``, multiplies the raw energy by the 8-bit gain, adds the
offset and the skew, and clamps the energy to 0 to 4095. With calibration
disabled the tables are still read, but the identity (gain 64, offset 0,
skew 0) is applied. A table write from the decoder takes one cycle of the
single-port macro. In that cycle ``calib`` asserts ``hold`` to the merge,
which takes no hit, and the link FIFOs absorb the pause.

Time base and reorder buffer
----------------------------

Local time
~~~~~~~~~~

The local time ``L`` is a 24-bit integer with a 16-bit fraction. It advances
each core cycle by ``TIME_INCREMENT`` (8.16 fixed point). At a 133.000 MHz
oscillator the step is 150.376 units, 0x0096603E, the reset value. At
133.33 MHz it is 150.0. A time-sync packet loads the integer part with its
data and clears the fraction.

The 16-bit fraction matters. A step of 150 where 150.376 is right runs 0.25%
slow and eats the 0.41 us early guard (below) in 165 us. With the fraction
the residual error is under 1 ppm, and the drift between syncs is the
oscillator's own.

Slots
~~~~~

The buffer has 256 slots of 256 units (12.8 ns). The slot number of a hit is
``S = time[23:8]``, a 16-bit number, and the slot index is ``S[7:0]``. Bank
``k`` (``u_rob0`` to ``u_rob3``) holds the ``k``-th record written into each
slot. A record is 32 bits:

=======  ========================
Bits     Field
=======  ========================
[31:23]  crystal
[22:11]  calibrated energy
[10:3]   time[7:0], the fine time
[2:0]    0
=======  ========================

Time bits [23:8] are not stored. They are known from the drain point when the
slot is read, because a record is written only within 256 slots ahead of the
drain point (the early rule). A 3-bit occupancy count per slot is held in
flip-flops.

Drain point
~~~~~~~~~~~

The drain point ``P`` is the 16-bit number of the next slot to be drained.
After a reset, ``L`` and ``P`` are 0. Slot ``P`` is drained in a cycle in
which

* ``L - DRAIN_DELAY - 256 * (P + 1)``, as a signed 24-bit number, is not
  negative, and
* the sorter can take a slot.

Draining reads index ``P[7:0]`` of all four banks on port B in one cycle,
takes the slot's occupancy and clears it, and increments ``P``. At most one
slot is drained per cycle. An empty slot is passed in one cycle.

``DRAIN_DELAY`` is the disorder bound plus a pipeline margin plus a drift
allowance:

===============  ======  ====================================================================================================================
Part             Units   Reason
===============  ======  ====================================================================================================================
disorder bound   50,000  2.5 us, the largest age of a hit when its word ends on the pad
pipeline margin  3,000   150 ns from the pad to the bank write: link FIFO and synchronizer, 8 cycles of round robin, calibration, write stage
drift allowance  4,000   0.2 us, oscillator drift of 100 ppm over a 2 ms sync interval
total            57,000  2.85 us, the reset value of ``DRAIN_DELAY``
===============  ======  ====================================================================================================================

The buffer spans 256 slots, 65,536 units or 3.28 us. Measured from the local
time, a slot is drained 57,000 units after its end, so the early side keeps
65,536 - 57,000 - 256 = 8,280 units (0.41 us) as guard, which covers the same
drift in the other direction. The longest sync interval is therefore 2 ms at
100 ppm between the oscillator and the back end's time, or 4 ms at 50 ppm.

Write rules
~~~~~~~~~~~

A calibrated hit with slot number ``H`` is judged in the cycle of its bank
write. ``P0`` is the drain point at the start of that cycle and ``P1`` the
drain point after any drain of that cycle (``P0 + 1`` or ``P0``).

=====================================  =================================================  ==========================
Condition (16-bit signed differences)  Meaning                                            Action
=====================================  =================================================  ==========================
``H - P1 < 0``                         its slot was drained or is being drained           dropped, ``DROP_LATE``
``H - P0 >= 256``                      its slot index would alias a slot not yet drained  dropped, ``DROP_EARLY``
occupancy of ``H`` is 4                a fifth hit in one slot                            dropped, ``DROP_OVERFLOW``
otherwise                              written to bank ``occupancy`` at index ``H[7:0]``  occupancy + 1
=====================================  =================================================  ==========================

A hit whose slot is drained in the same cycle is late. The early test uses
the drain point before the drain, so in a drain cycle the buffer accepts
hits up to 255 slots ahead. With ``P1`` in both tests a hit for slot
``P0 + 256`` would be written at index ``P0[7:0]`` in the cycle in which port
B reads it, which the Murphi models of the slot protocol found. Together the
two tests keep the rule that a bank never reads and writes one address in the
same cycle, and an assertion in the RTL checks it. Because the early test is
made against the actual drain point and not the local time, a drain that has
fallen behind never lets a hit alias an undrained slot. A hit more than
32,768 slots from ``P`` is dropped, but may be counted as late instead of
early or the other way round.

The difference ``H - P`` is formed one stage before the bank write, with
flags for a drain point up to two higher, and the occupancy is read straight
from the flip-flops in the write cycle, so no bypass is needed.

Sorter and released-through time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank outputs are registered at the macro pins in the cycle after the read.
In the next cycle the up to four records of the slot are sorted by fine time
(equal fine times keep bank order) and then released one per cycle to the
clusterer, with full time ``{S, fine}``. The sorter takes the next slot when
its last record is being released, so a slot of ``k`` records takes
``max(k, 1)`` cycles.

The sorter carries the released-through time ``RT`` beside its records.
``RT`` is ``256 * (S + 1)`` once the last record of slot ``S`` has left the
sorter, or once empty slot ``S`` has passed it. Every hit with a time below
``RT`` has then been released. ``RT`` reaches the clusterer one cycle after
the last record of its slot, so a record of slot ``S`` always meets an ``RT``
of at most ``256 * S``. Clusters close on ``RT``, so a cluster never
closes while a later member is still in the drain pipeline, and every cluster
closes once traffic stops, because empty slots keep being passed.

Time sync
~~~~~~~~~

A time sync loads ``L``. The step is measured on the drain target
``T = (L - DRAIN_DELAY) >> 8``, as the new target less the target just before
the load:

* If the target moves by at most 16 slots (the drift allowance) either way,
  the step is small and only ``L`` changes. A step back makes the drain wait,
  a step forward lets it catch up at one slot per cycle.
* Otherwise the step is large. The drain stops, and records already read from
  the banks are released normally. Once the read pipeline and the sorter are
  empty, every record still in the banks and every hit in the two write
  stages is discarded and their number is added to ``DROP_SYNC``, all
  occupancy counts are cleared, ``P`` is set to the target of that cycle,
  ``RT`` to ``256 * P``, the clusterer closes every open cluster, and
  ``SYNC_STEPS`` counts the step.

The step is measured against the previous target and not against ``P``,
because ``P`` can lie far from the target for reasons that have nothing to do
with the time. Just after a reset ``P`` is 0 while the target is 223 slots
back, and after a burst of full slots the drain can lag by more than 16
slots. A sync that does not move the time would then flush the buffer, which
the Murphi model of the messages showed. Safety does not depend on the step
rule, because the late and early tests always use ``P``.

The first sync after a reset is normally large. A large step costs the hits
that were in the buffer (at most 1,024) and closes the open clusters early.
``SYNC_STEPS`` counts two cycles after the load, and a second sync while a
flush is pending is not covered by the models.

Drain timing
~~~~~~~~~~~~

``L - DRAIN_DELAY`` and the due test for ``P`` and ``P + 1`` are registered,
so a drain starts one or two cycles (at most 15 ns) after the rule allows,
inside the pipeline margin. ``TIME_INCREMENT`` is registered inside the
reorder unit and acts one cycle after a write. A slot is read only when the
sorter will be free two cycles later, and the bank outputs are registered at
the macro pins in the cycle after the read. The sorter sorts in the next
cycle and releases the first record one cycle after that, three cycles after
the drain.

Murphi models
~~~~~~~~~~~~~

Two Murphi models check the slot protocol at the smallest size at which
writes, drains, wraps and syncs collide: two slots, two banks, a 3-bit slot
number, two time units a slot and three records in circulation. The model of
the messages (writes, drains, wrap, small and large syncs, flush) treats any
message that a state does not expect as an error. The model of the pipeline
follows the occupancy read-modify-write against the drain cycle by cycle,
with the write stages, the pin registers and the sorter. Both check
ownership (no bank entry read and written in one cycle, none overwritten
before it is drained), data (each record held in one place and its full time
rebuilt), order (records leave in time order and none is held below
``RT``) and deadlock (the drain always progresses while time advances).

========  =========  ===========  ====  ======
Model     States     Rules fired  Time  Result
========  =========  ===========  ====  ======
messages  333,312    7,457,472    26 s  pass
pipeline  1,084,848  25,512,864   48 s  pass
========  =========  ===========  ====  ======

A first model of the messages with four slots had not finished after five
minutes and was cut down to two. The models leave out the fraction of the
local time (time moves zero or one unit a cycle), record payloads other than
the fine time, the clusterer, the drop counters other than the running count
of held records, the one or two cycles of the registered due test, and a
second sync while a flush is pending. Loosening the sorter's room rule by one
record makes the pipeline model fail, so the rule is as loose as it can be.
The two faults found above became bench cases: hits at the early edge of the
window in drain cycles, and syncs that do not move the time, just after a
reset and while the drain lags.

Clusterer
---------

The clusterer holds ``NUM_CLUSTERS`` cluster registers, six in this chip (a
parameter of ``seb_chip``, chosen by trial synthesis). Each holds
a valid bit, the open time, the deadline (open time plus the window), the
primary's crystal, energy and time, the energy sum (12 bits, saturating),
the multiplicity (3 bits, saturating at 7) and up to seven member positions.

Join
~~~~

In one cycle, each released record is tested against every open cluster. It
matches a cluster when

* its time is at most the cluster's deadline, and
* its row and its column each differ by at most one from those of some stored
  member (the member's own crystal included).

Of the matching clusters the one with the lowest register index wins. The hit
joins it: the sum adds the hit's energy, the multiplicity counts it, its
position is stored if fewer than seven are stored, and it becomes the primary
if its energy is strictly larger than the primary's. An eighth or later hit
adds its energy and can become primary, but its position is not stored.

A hit that matches no cluster opens the free register with the lowest index,
with the hit as primary and only member, open time and primary time equal to
its time, and deadline ``time + WINDOW``. If no register is free, the cluster
that opened first (lowest index among equal open times) is closed and counted
as evicted, and the hit opens in its register in the same cycle.

Sums, primary comparison and multiplicity read the cluster registers as they
are in the join cycle, so back-to-back hits of one cluster each see the
previous hit's update. For example hits A (energy 300), B (60) and C (150) of
one event in three consecutive cycles give sum 510 with primary A.

The clusterer registers each record, tests it against every stored member
and deadline in a match stage, and joins or opens in the following cycle. The
match stage sees the cluster registers one join old, so the join cycle
corrects its result with the join in flight: a register opened by the
previous record is tested against that record alone, and a member stored by
the previous record is added to the test.

Close
~~~~~

A cluster closes once ``RT - deadline``, as a signed 24-bit number, is
positive: no hit up to its deadline can still arrive. Closed clusters leave
one per cycle, evictions first, then by lowest index. A closing cluster's
window has passed, so it cannot match a later hit. A flush from a large sync
step closes every open cluster. In one cycle a record joins or opens first
and the close test follows.

A closed cluster keeps its register until it leaves. Closed clusters leave
one a cycle, and a cycle in which a cluster is evicted carries the evicted
one, so the last of ``k`` clusters that close together leaves at least ``k``
cycles after they close. A record that finds no free register takes the
register of the cluster that opened first. If that cluster has already
closed, or closes in that cycle, it leaves as a normal close and is not
counted as evicted.

Because ``RT`` trails the last record of its slot by a cycle, a cluster whose
deadline lies in the slot of the record that needs its register is still
open then. With six registers, when the last record of a slot takes the
register of the oldest cluster and that cluster's deadline lies in the same
slot, the cluster is evicted and counted in ``CLUSTERS_EVICTED``. With the
full window and lone hits at fine times 10, 20, 30 and 40, four hits in slot
``s`` and three in slot ``s + 1`` count one eviction, and four and four count
two.

With a window of at most 256 units, records in time order and four records a
slot, at most eight clusters are open at once, because a cluster closes once
the slot holding its deadline has been released, and it opened in that slot
or the one before. With six registers a dense burst can therefore fill every
register, and the cluster that opened first is then evicted. Its hits still
leave in a cluster, so none is lost, but the event is split. At the sustained
rate two slots hold 0.33 hits on average, so this is rare. Eight registers
would rule it out for about 2,600 more cells.

Walk correction
---------------

``walk_corr`` takes closed clusters into a four-entry queue, reads ``u_walk``
at the primary's energy bits [11:4], registers the word at the macro pins, and
subtracts it, sign-extended, from the primary's time.

A walk table write is acknowledged at once and taken into a one-word buffer,
so the decoder never waits on the walk queue. From the next cycle on, a read
at the buffered address uses the buffered word in place of the macro's. The
match is registered beside the read and applied after the macro output
register, so the write takes effect at once and the macro pins keep their
direct register. The buffer writes the macro in the next cycle in which the
queue has room, and the queue absorbs that cycle. The queue stays full only
while clusters close in every cycle, which happens when a register setting
such as a lowered ``DRAIN_DELAY`` or a large ``TIME_INCREMENT`` releases a
backlog of records at one a cycle. While a write waits on a full queue the
walk stage holds the reorder drain. The slots already read, the sorter and
the clusterer's closed registers then empty within about 20 cycles, a cycle
without a close frees an entry, and the word is written. Clusters are only
delayed. Writes arrive at most once per packet time (33 downlink clocks, 88
core cycles), so the buffer is always empty when the next one comes, which
an assertion checks.

The buffer is on the core reset, so a pipeline reset does not lose a write
that was acknowledged, and the macro is written after the reset ends. The
energy floor revision compares each cluster with a floor at the queue's entry
(see Energy floor revision).

Uplink
------

The framer writes each corrected cluster into the output FIFO (two 256 x 32
two-port macros, 48 bits used), or drops and counts it when 256 clusters are
held. Between frames it picks a frame as the interface document says, fixes
the count, and sends header and payload at one word per two core cycles.
Answers wait in a four-entry flip-flop queue beside the FIFO.

``uplink_tx`` keeps the forwarded clock toggle, the data and the valid
registers together at the east edge. In shift mode (``test_mode`` high) the
scan chain outputs replace ``uplink_data[2:0]``.

Downlink and decoder
--------------------

``downlink_rx`` shifts in two bits per clock while ``downlink_valid`` is high
and counts the clocks of each run. When a run of exactly 32 clocks ends, it
hands the packet to the core through a held 64-bit register and a toggle that
is synchronized into the core domain. The decoder returns the toggle that it
has taken through a synchronizer in the downlink domain, and the receiver
loads its register only while the two toggles agree, so a packet is never
overwritten before the core has taken it. The decoder is busy for at most four
cycles a packet, and packets of 32 clocks end at least 33 clocks (88 core
cycles) apart, so the register is always free when the next packet ends, and
an assertion in the receiver checks it.

A run of any other length carries no data to the core. The receiver flips a
second toggle, ``bad_run_toggle``, which the decoder synchronizes and counts
as a bad packet two cycles later, at the same step as a packet that fails its
check. Runs end at least two downlink clocks apart (one high and one low
clock), so each level of that toggle lasts more than five core cycles and no
change is missed, however short the runs. A run that ends after a packet
reaches the decoder at least four core cycles after that packet's toggle, so
it is counted after the packet has been checked and after a read in it has
sampled its register. Assertions in the decoder check that a bad run never
arrives while a packet waits for capture and that two bad packets are never
counted in one cycle. The decoder checks type, table number and check byte,
and carries out the packet.

Clocks, resets and modes
------------------------

================  =================  =============  =============================================
Clock (SDC name)  Source             Period         Registers
================  =================  =============  =============================================
``core_clk``      pad ``core_clk``   7.5 ns, 50 ns  everything after the link and downlink FIFOs
                                     in shift
``link_clk0..7``  pads ``link_clk``  20 ns          link receiver and FIFO write side, both edges
``downlink_clk``  pad                20 ns          downlink receiver
``uplink_clk``    output port,       15 ns          timing reference of the uplink outputs
                  ``core_clk`` / 2
================  =================  =============  =============================================

Every clock domain has its own reset synchronizer. ``rst_n`` asserts every
reset at once. Each soft reset is a level held by a counter in ``regs`` for 32
core cycles and combined with ``rst_n`` at the asynchronous input of its
domain's synchronizer. ``cmd_decoder`` and ``regs`` lie outside the pipeline
reset, so a soft reset can never lock out the packets that control it.

No unit in the pipeline takes a transfer while it is in reset. The merge
reads no link FIFO until the cycle after its reset ends, because the FIFOs'
read sides are on the link resets and keep their words. A time sync waits in
the decoder until the reorder buffer takes it, a table write waits until
``calib`` or the walk buffer's macro write is out of reset, and the answer
queue shows no room, so a read is dropped and counted. From the pins none of
these can arise, since a soft reset ends at most 40 core cycles after the end
of its packet and the next packet ends at least 88 core cycles after it, but
the decoder's transfers stay safe where the timing of packets does not hold
them apart. The count events of
the pipeline units are registered on the core reset, so an event of the last
cycle before a pipeline reset is still counted.

The registers in front of the table macros' write enable, address, data and
mask pins clear synchronously, on a ``core_clk`` edge: ``calib``'s write slot,
the merge's hit fields, the decoder's held packet and table request, and the
walk stage's bins, read pointer, count, out-of-reset flag and write buffer.
Asynchronous clears reach registers through buffer trees at different times,
so a clear that reached an address register before the write enable could
write a partly cleared word. With these registers a write in progress when
``rst_n`` falls completes with its own address and data or does not start.
``make table-write-reset`` checks that no register with an asynchronous reset
lies in the fan-in of those pins. The chip enable pins are not in the rule,
since without a write enable they start only a read.

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode
``test_mode`` is 1: clock multiplexers put every link and downlink register on
``core_clk``, reset synchronizers pass ``rst_n`` straight through, and clock
gates are held open by their test enable. Three scan chains enter on
``link_data[2:0]`` and leave on ``uplink_data[2:0]``. The falling-edge DDR
capture flip-flops, which are rising-edge flip-flops behind a clock inverter,
come first in each chain.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the pad in the middle of the south edge and reaches
about 4,900 flip-flops and 15 SRAM clock pins through an H-tree whose root
stands at the core's center, with leaves of at most 8 sinks, Liberty's fanout
limit. The path from the pad to the root is shared by every register, and
clock reconvergence pessimism removal returns its derate on register paths.
Below the root two registers in different halves share nothing. With the 5%
derate taken late on the launch clock and early on the capture clock, a check
loses a tenth of the unshared insertion on top of the skew, in setup and in
hold alike.

The tree gets 5% of the period, 0.375 ns, beside the 225 ps of setup
uncertainty. Of that, 0.25 ns is skew between registers and 0.125 ns is
derate, so the unshared insertion stays under 1.25 ns. A ``buf_16`` stage
takes about 0.12 ns at the slow corner, and with a fanout of 8 the 1.3 mm
from the center to a corner needs a leaf level and four branch levels, about
1.0 ns. The shared trunk costs nothing on register paths but counts in full
where a port is timed against the pad, on the uplink and in shift mode, so it
is held to 1.0 ns, pad included. ``core_clk`` therefore reaches every
register within 2.25 ns at the slow corner. The link clocks' capture
flip-flops need a clock path under about 1 ns for their input hold, and their
other registers may spread by 0.5 ns, 5% of a half period. The downlink tree
is held to 2.0 ns and 0.5 ns of spread.

=================================  ==========  ===================  ===================
Slow corner, placement parasitics  Budget      tree builder's       buffers every
                                               defaults             400 um, no dummies
=================================  ==========  ===================  ===================
pad to tree root                   1.00 ns     0.99 ns              0.99 ns
latest register                    2.25 ns     3.26 ns              2.57 ns
unshared insertion                 1.25 ns     2.28 ns              1.58 ns
register arrival spread            0.25 ns     0.45 ns              0.56 ns
link clocks                        1.0 ns      1.22 to 2.05 ns      1.12 to 1.98 ns
downlink clock                     2.0 ns      1.48 to 1.52 ns      1.40 to 1.54 ns
clock cells and dummy loads        none set    2,446 and 556        1,522 and 0
=================================  ==========  ===================  ===================

Both trees miss the budget (runs/ct-clock-trees.rst). The remaining spread
comes from registers west of the macro column, which no branch of the lowest
level reaches, so their leaves are fed across the macros from 250 to 780 um
away. A branch of the tree of its own for the west strip is the planned fix.

Unit boundaries
---------------

Signals between units are named as below. Every unit except ``link_rx``,
``link_fifo`` (write side) and ``downlink_rx`` runs on ``core_clk``. Resets
are active low and asynchronous in assertion, except at the registers in
front of the table write pins. ``pipe_rst_n`` is the pipeline reset,
``core_rst_n`` the core reset without the pipeline soft reset, and
``count_rst_n`` the core reset at a pipeline unit's count events.

=================  =============================================================================
Unit               Ports
=================  =============================================================================
``link_rx``        clk, clk_inv, rst_n, link_data; out word_valid, word[39:0], aligned,
                   lost_sticky, invalid_sticky; in fifo_full, out overflow_sticky,
                   lost_toggle, overflow_toggle (flip on each event)
``link_fifo``      wr_clk, wr_rst_n, wr_en, wr_data[39:0], wr_full; rd_clk, rd_rst_n, rd_en,
                   rd_data[39:0] (first word shown while not empty), rd_empty
``hit_merge``      clk, rst_n (pipe), count_rst_n, link_enable[7:0], fifo_empty[7:0], fifo_data[319:0],
                   out fifo_read[7:0]; in hold; out hit_valid, hit_crystal[8:0], hit_time[23:0],
                   hit_energy[9:0], link_hit[7:0] (count pulses)
``calib``          clk, rst_n (pipe), cal_enable, hit_*; out cal_valid, cal_crystal[8:0],
                   cal_time[23:0], cal_energy[11:0]; out hold; table port
``reorder``        clk, rst_n (pipe), count_rst_n, time_increment[23:0], drain_delay[16:0],
                   sync_valid, sync_time[23:0], out sync_taken; in walk_hold, cal_*; out rec_valid, rec_crystal[8:0], rec_time[23:0],
                   rec_energy[11:0], released_time[23:0], flush, local_time[23:0],
                   drop_late, drop_early, drop_overflow, sync_step, drop_sync_valid,
                   drop_sync_count[10:0]
``clusterer``      clk, rst_n (pipe), count_rst_n, window[8:0], rec_*, released_time, flush; out close_valid,
                   close_crystal[8:0], close_energy[11:0], close_time[23:0],
                   close_multiplicity[2:0], close_primary_energy[11:0], evicted
``walk_corr``      clk, rst_n (pipe), core_rst_n, walk_enable, close_*; table port; out
                   walk_hold, cluster_valid, cluster_data[47:0]
``uplink_framer``  clk, rst_n (pipe), count_rst_n, cluster_valid, cluster_data[47:0], answer_valid,
                   answer_data[47:0], out answer_room; pause; word_strobe; out word_valid,
                   word_data[11:0], fifo_level[8:0], cluster_written, cluster_dropped
``uplink_tx``      clk, core_rst_n, pipe_rst_n, test_mode, scan_out[2:0], word_valid,
                   word_data[11:0]; out word_strobe, uplink_clk, uplink_data[11:0], uplink_valid
``downlink_rx``    clk, rst_n, downlink_data[1:0], downlink_valid; out packet_toggle,
                   packet_data[63:0], bad_run_toggle; in packet_taken (raw)
``cmd_decoder``    clk, rst_n (core), packet_toggle (raw), packet_data, bad_run_toggle (raw);
                   out packet_taken; register port; table port; out sync_valid,
                   sync_time[23:0], in sync_taken;
                   answer_valid, answer_data[47:0], in answer_room; bad_packet, read_dropped
``regs``           clk, rst_n (core), register port, configuration, counter events,
                   link status, link event toggles (raw), local_time, fifo_level; out soft
                   reset levels, error_irq
=================  =============================================================================

The register port is ``reg_write``, ``reg_read``, ``reg_addr[7:0]``,
``reg_wdata[31:0]`` and ``reg_rdata[31:0]`` (valid in the cycle of
``reg_read``, combinational from ``regs``). The table port is ``table_write``,
``table_select[1:0]``, ``table_halves[1:0]``, ``table_addr[7:0]`` and
``table_data[31:0]``, held by the decoder until ``table_ack`` from the unit
that owns the table.

Memories and wrappers
---------------------

=====================  ===============================  =======================================
Instance               Wrapper and macro                Use
=====================  ===============================  =======================================
``u_cal_e``            ``sram_1p_256x32``,              gain and offset, two crystals a word
                       RM_IHPSG13_1P_256x32_c2_bm_bist
``u_cal_t``            ``sram_1p_256x32``               time skew, two crystals a word
``u_rob0`` .. ``3``    ``sram_2p_256x32``,              one record of each slot, port A writes,
                       RM_IHPSG13_2P_256x32_c2_bm_bist  port B drains
``u_walk``             ``sram_1p_256x16``,              walk correction per energy bin
                       RM_IHPSG13_1P_256x16_c2_bm_bist
``u_fifo_lo``, ``hi``  ``sram_2p_256x32``               output FIFO, 48 of 64 bits used
=====================  ===============================  =======================================

Each wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs off, and
every read ends in a register at the macro's output pins with no logic in
between, because the macro's clock to output at the slow corner takes 5.0 to
5.6 ns of the 7.5 ns cycle. Other wrappers are ``sync_2ff`` (two-flop
synchronizer), ``reset_sync``, ``clock_gate`` (sg13g2_slgcp_1 with test
enable), ``clock_mux`` and ``clock_inverter``.

A data output of the macros may drive 64 fF and a macro input accepts
0.595 ns of slew at the slow corner (kit Liberty). The cells on each data
output and the single driver of each input pin are therefore placed in the
rows in front of the pins and held there during global placement. An input
net that also reaches other macros or cells, such as the drain address of
the four reorder banks, gets a buffer of its own at each pin whose driver
lies more than 60 um away. With about 0.23 fF per um of routed wire at the
slow corner, 100 um of wire and two register loads take half of the 64 fF,
so the placement check allows at most 100 um between a signal pin and any
cell on its net.

Floorplan
---------

The chip is a square die with 16 pads on each edge, the core in the middle and
the keep-out for the process monitor at the northeast corner of the core. The
core side follows from the starting utilization of 54%, counted as the
synthesized standard-cell area plus the macro area over the whole core,
keep-out included, which is how the sign-off figure counts a layout. Buffers
that synthesis adds for fanout are left out, because the floorplan step
removes them.

===============================  ============  ===========================================
Quantity                         Value         Source
===============================  ============  ===========================================
standard-cell area at synthesis  555,682 um2   RTL freeze, run f13, NUM_CLUSTERS 6
macro area                       704,704 um2   nine macros, kit LEF
side at 54%                      1,527.8 um    sqrt((555,682 + 704,704) / 0.54)
core side                        1,542.24 um   nearest multiple of 30.24 um, 53.0%
core to die edge                 362.88 um     ring gap, 180 um pads, bond pads, seal ring
die side                         2,268.00 um
keep-out                         350 x 350 um  northeast core corner
===============================  ============  ===========================================

The side and the core's corner are whole multiples of 30.24 um, where the
0.48 um placement site and the 3.78 um row height meet, so rows fill the core
exactly. The outline was taken again from each synthesis until RTL freeze
and is now fixed at the figures above.

The six two-port macros stand in one column on the west side, from the
south ``u_rob0`` (MX), ``u_rob1`` (R0), ``u_rob2`` (MX), ``u_rob3`` (R0),
``u_fifo_lo`` (MX) and ``u_fifo_hi`` (R0). Every macro has its pins on its
bottom edge, so each pair faces a 100 um channel of logic that opens east,
and pairs stand 40 um apart. The calibration pair ``u_cal_t`` (MX) and
``u_cal_e`` (R0) lies in the southeast around the channel that holds
``calib``, and ``u_walk`` (R0) lies west of the keep-out and north of the
clusterer. No macro is rotated by 90 degrees, and each has a 20 um halo.
The column starts 140 um above the core's south edge, 20 um higher than the
plan, so that the south strip below it holds links 5 to 7 at about half
density (review finding R16). The calibration pair stands against the east
edge, 113 um east of the plan, so that 173 um of rows lie between its halo
and the column's. Every net from the south strip and the calibration channel
to the reorder and the east half passes through that gap (review finding
R17).

The pad-bound units have strips of their own beside their pads. Links 0 to 3
take equal slices of the west strip between the column's halos, the merge
the southwest corner where their buses come down the strip, links 5 to 7
equal thirds of the rest of the south strip up to the calibration pair's
halo, link 4 the northwest corner, and the downlink receiver, command decoder
and registers the north strip up to the keep-out. The uplink output registers
sit in a 40 x 120 um box at the east edge, centered on the ``uplink_clk``
pad. Left alone, the placer pulls these units toward the middle of the core
by their wide buses, so their registers are spread evenly over their strips
and held there during global placement, and their gates follow. They are
free again for detailed placement, repair and the clock tree.

Four core units are held the same way. The calibration registers are spread
west of the pair up to the channel's height, below ``u_cal_t``, and over the
middle of the pair's channel. The 15 um of rows next to each macro's pins are
left to the cells that drive the pins, since a full channel pushes those
drivers away from their pins in every legalization. The reorder
occupancy (768 count registers with two 256-way reads) takes the gap beside
``u_cal_e`` and a 240 um wide box east of the column up to the top of
``u_rob3``, so it spans both reorder channel mouths. Left free, it filled the
spare rows of the link strips, and its buses then ran the length of the strip
and crowded out the link nets. The clusterer's registers are spread over the
east half between the occupancy, the calibration pair and the walk table,
since the placer would otherwise pack its join logic, the densest wiring of
the chip, into a narrow band against the east edge. The walk correction's
registers take the rows east of the column and west of ``u_walk``, from the
top of ``u_rob3`` to 100 um below the north strip, around the energy floor's
region described below. Left free, a third of them drifted into the
calibration channel. The other units are placed freely
between the macros.

A region of 15,000 um2 between ``u_walk`` and the mouth of the FIFO channel
carries a partial placement blockage of 25% for the summed-energy floor, which
is planned as a later change. The detailed placer treats it as a full
blockage, so the region is left free of cells. Its use is given under Energy
floor revision.

The keep-out holds no rows, cells or macros, and carries placement and
Metal1 to Metal5 routing blockages. Only the TopMetal1 and TopMetal2 straps of
the grid cross it. The east signal pads stand at an 85 um pitch from the
southeast corner, so the last uplink pad ends at 1,505 um, below the
keep-out's south edge at 1,555 um (die coordinates).

Interface timing
----------------

The budgets below are at the slow corner with the 5% derate and 225 ps of
setup uncertainty. Pad figures are from the kit's pad Liberty at 10 pF.

Front-end links
~~~~~~~~~~~~~~~

Each link bit is valid from 4.5 ns to 11.0 ns after the edge that launched it
(1.0 to 4.5 ns of input delay in a 10 ns bit time), and is captured by the
opposite edge of the same forwarded clock, 10 ns later. The capture
flip-flops sit at the end of a short tree behind the input pad, the test
multiplexer and, for the falling edge, the clock inverter. With a clock path
of ``C`` and a data path of ``D`` from the pins, setup needs
``10 + C - 4.5 - D`` to cover the uncertainty and the flip-flop's setup, and
hold needs ``11 - 10 + D - C`` to cover the hold time. The hold side is the
tight one, so the link trees must stay under about 1 ns and hold buffers go on
the data side.

Downlink
~~~~~~~~

Downlink bits are valid from 9 ns to 22 ns after a rising edge and are
captured on the next rising edge, so both setup and hold have several
nanoseconds to spare.

Uplink
~~~~~~

Data and valid leave from registers clocked by ``core_clk`` on the edge at
which the ``uplink_clk`` register falls, half an uplink period (7.5 ns)
before the rising edge at which the back end samples. Clock and data leave
through the same output pad type from registers on the same clock, so at the
board the setup time is ``7.5 - S`` and the hold time ``7.5 + S``, where ``S``
is how much later the data path is than the clock path. The back end needs
6 ns and 2 ns, so ``S`` must lie between -5.5 and +1.5 ns. Out of the 1.5 ns
come the 225 ps of uncertainty and the derate of both paths, about 0.55 ns for
two paths of about 5.5 ns, which leaves about 0.7 ns for the spread of the
register clocks and the routes to the pads. The registers therefore stand
together at the east edge and the path from each to its pad is kept short.
The hold check is moved one core cycle with a multicycle exception, because
a word never changes on the edge at which ``uplink_clk`` rises. The testbench
checks that on every edge.

Crossings
~~~~~~~~~

Every crossing and asynchronous input is bounded by ``set_max_delay`` of
7.5 ns without clock latency, with the hold check cut. Gray pointers,
synchronizer inputs and the held packet and FIFO words are covered.

Power grid
----------

The core ring lies on TopMetal1 and TopMetal2, 5 um wide, and joins the
supply pads. Straps of 2.2 um on TopMetal1 and TopMetal2 cross the whole core
every 75.6 um, Metal1 rails run in every row, and vias join the rails to
TopMetal1 where rows exist. Each macro has Metal5 straps every 20 um across
its Metal4 supply pins, joined to TopMetal1 above. Nothing below TopMetal1 is
drawn in the keep-out. The chip is one level, so the whole 3% static drop per
rail is its own. Six ``VDD`` and six ``VSS`` pads feed the core ring.

Verification
------------

The top-level testbench drives ``seb_chip`` at its pins from the interface
document alone and checks every uplink word against its own reference model
and frame parser. Each run is one plusargs entry of the design description.

========  ======================================================================================
Run       Cases
========  ======================================================================================
workload  every link at exactly 1.6 hits/us for 50 us, scatter groups of up to three hits,
          register reads between clusters; prints ``hits_lost`` and ``sustained_mhits`` and
          fails on a cluster of multiplicity 7
clusters  a pair across a slot boundary at the full window, two and three back-to-back hits,
          a later larger primary, seven-hit chains in a row and across two ASICs, a reopened
          cluster, several matching clusters, eviction, window settings, calibration clamps
reorder   late, early and fifth-in-slot drops with counters, hits at the early edge in drain
          cycles, syncs that keep the time just after reset and while the drain lags, an
          increment 100 ppm off, a large sync step in mid-traffic
config    table writes during traffic, enables, register read-back, bad packets, reads beyond
          four answers with pause held, counter clear, six walk writes at the full close rate,
          six walk writes and two reads one downlink clock apart behind a backlog that
          ``TIME_INCREMENT`` 0xFFFFFF releases, runs of 1 to 6 clocks 1 to 3 low clocks
          behind a register write and pairs of short runs one low clock apart, each
          counted once in ``BAD_PACKETS``
uplink    a pause of 26 us at full rate with the FIFO full and clusters dropped, answers
          first, short random pauses, frame integrity on every word
link      invalid words, alignment loss and recovery at another bit offset, link enables
edges     evictions with six registers against the model's count, hits at the late and early
          edges of the drain and in slot indices that are multiples of 16, exact conservation
          of every hit, each link's soft reset alone, the lost-alignment interrupt after a clear,
          a second alignment loss and a second FIFO overflow on one link setting their bits
          again, a link soft reset setting neither
resets    each soft reset alone in mid-traffic with an access in the first allowed cycle,
          ``rst_n`` at 200 ns from random states and in each cycle of a transfer between
          clocks, a short shift-mode episode, 41 pipeline resets with a hit 0 to 40 core
          cycles after the reset packet and every hit counted once in ``LINK_HITS``, and a
          time sync, a read and table writes sent into a pipeline reset
========  ======================================================================================

Beside it stand the clusterer unit test at one record per cycle, the
four-state reset check of the whole chip in Icarus, the two Murphi models,
the reference model's own cases, and the floorplan and scan check of the
placed database, and the scan shift simulation, which shifts a pattern through
each of the three chains of the placed netlist and requires exactly as many
shift cycles as the chain has flip-flops, with and without a capture cycle
first. The unit test, the four-state check, the floorplan check and the scan
shift simulation each have a planted fault that they are seen to catch.

Energy floor revision
---------------------

The energy floor revision drops every cluster whose summed energy lies below a
configurable floor before the walk-table read, and counts it. It is made as
an ECO on the routed database of the base chip described in the sections
above. The outline, the pads and the placement of the nine macros stay as in
the base, and the revision meets the same limits. The base chip reserves
addresses 0x30 and 0x31 for the floor, reads 0 at both and ignores writes to
them. The revision implements both registers and changes the base only as
this section says.

Registers
~~~~~~~~~

=======  ================  ====  =====  =========================================
Address  Name              Type  Reset  Function
=======  ================  ====  =====  =========================================
0x30     ``ENERGY_FLOOR``  RW    0      [11:0] floor on the cluster's energy sum
0x31     ``FLOOR_DROPS``   R     0      clusters dropped below the floor
=======  ================  ====  =====  =========================================

Bits 31 to 12 of ``ENERGY_FLOOR`` read 0 and ignore writes, and
``FLOOR_DROPS`` ignores writes. ``FLOOR_DROPS`` is a 32-bit counter that wraps
like the others. ``COUNTER_CLEAR`` clears it in the same cycle as the counters
at 0x10 to 0x2F. Together with ``CLUSTERS_OUT`` and ``CLUSTERS_DROPPED`` it
accounts for every cluster that reaches the walk stage, and a clear that left
one of the three out would break that balance.

Compare
~~~~~~~

A cluster is below the floor when its 12-bit energy sum, the saturated sum
that the uplink sends in cluster bits [38:27], is strictly less than
``ENERGY_FLOOR[11:0]``, both taken as unsigned numbers. A floor of 0, the
reset value, therefore drops nothing. The largest floor, 4095, keeps only
clusters whose sum has saturated, so no setting drops every cluster. The
compare acts whether walk correction and calibration are enabled or not.

The compare sits in ``walk_corr`` at the entry of the closed-cluster queue.
In the cycle in which the clusterer offers a cluster on its close outputs,
``close_energy`` is compared with the floor register. A cluster below the
floor advances neither the queue's write pointer nor its count, so it never
reaches the head of the queue, never reads the walk table, never enters the
output FIFO and is counted neither in ``CLUSTERS_OUT`` nor in
``CLUSTERS_DROPPED``. The queue entries are still written with every offered
cluster, as in the base. A dropped cluster's entry lies at the write pointer,
outside the queue, and the next kept cluster overwrites it. When the queue is
full that entry is the head, which is read in the same cycle, as when a kept
cluster arrives at a full queue in the base.

Both operands of the compare come from registers, the clusterer's close
outputs and the floor register, and its result feeds only the write pointer,
the count and the drop flag. The walk table's address and enable still come
from the read pointer and the count registers through the base logic, so the
compare adds no gate in front of the table's pins.

Kept clusters leave in their order. A dropped cluster takes no cycle of the
table port, so a kept cluster behind it can reach the output FIFO earlier than
in the base. An evicted cluster is compared like any other, so one below the
floor is counted in both ``CLUSTERS_EVICTED`` and ``FLOOR_DROPS``. A drop sets
no interrupt bit.

Count
~~~~~

``regs`` gains the output ``energy_floor[11:0]`` and the input
``floor_drop``, and ``walk_corr`` the reverse. ``walk_corr`` raises
``floor_drop`` in the cycle of the drop, and ``regs`` registers it as it does
the other counter events. ``FLOOR_DROPS`` counts one core cycle after the
drop and reads the new value from the cycle after that, so a read sampled in
cycle ``r`` includes every drop up to cycle ``r - 2`` and none from ``r - 1``
on. From the pins a read that meets a count returns the value before or
after it, and the order is free, as for the other counters.
The counter is an ``event_counter`` with a step of one, like the base's
counters, so its carries come from registered flags. ``COUNTER_CLEAR`` wins
over a count in the same cycle. The drop flag itself is not cleared, so, as
for the other counters, a drop one cycle before the clear is lost to it and a
drop in the cycle of the clear is counted after it.

Resets
~~~~~~

Both registers and the drop flag lie in ``regs`` on the core reset, so
``rst_n`` clears them to 0 and no soft reset touches them. A pipeline soft
reset keeps the floor and the count. The clusters that it discards in the
clusterer and the walk stage are counted nowhere, and the clusterer offers
none while the reset lasts. A drop in the last cycle before the reset starts
is still counted, because its flag lies outside the pipeline reset.

Floor writes
~~~~~~~~~~~~

A cluster is judged once, in the cycle in which the clusterer offers it, with
the value that the floor register holds in that cycle. A register write in
decoder cycle ``w`` sets the floor at the end of that cycle, so cycle
``w + 1`` is the first with the new value. Each cluster in the pipeline meets
the floor as follows.

=========  ===========================================================================
Floor met  Position of the cluster in cycle ``w``
=========  ===========================================================================
old        in the walk stage's queue, its read or word stage or its output register, or
           in the output FIFO, judged before the write and never judged again
old        offered on the clusterer's close outputs
new        closed and waiting to leave the clusterer, still open, or not yet joined
=========  ===========================================================================

From the pins, a register write takes effect at most 12 core cycles after the
end of its packet, the ``downlink_clk`` rising edge that captures its last bit
pair. A cluster that passes from the clusterer to the walk stage before that
edge meets the old floor, one that passes more than 12 core cycles after it
meets the new floor, and one that passes in between may
meet either. A later write never drops a kept cluster or restores a dropped
one.

Observable figures
~~~~~~~~~~~~~~~~~~

With ``ENERGY_FLOOR`` at 0 the compare is never true. The queue pointers, its
count and the table port then move as in the base, and every uplink word and
every frame is the base chip's, cycle for cycle. Register reads are the base
chip's too, 0x31 included, from reset or from a ``COUNTER_CLEAR`` on, as long
as no floor above 0 has been written since. A floor written back to 0 keeps
the count of the drops before it until the next clear.

With a floor above 0, ``CLUSTERS_OUT``, ``CLUSTERS_DROPPED``, ``FIFO_LEVEL``,
the number and length of cluster frames and the uplink load fall, and
``FLOOR_DROPS`` counts. Kept clusters keep their fields and their order. Near
a walk table write a kept cluster may read the old or the new word where the
base would have given it the other, since a dropped cluster no longer takes
its turn at the table port, and the interface document leaves that order free.
A full output FIFO is reached later or not at all, so ``IRQ_STATUS`` bit 3 and
``error_irq`` can differ from the base. ``LINK_HITS``, the counters at 0x20 to
0x24, ``CLUSTERS_EVICTED``, ``BAD_PACKETS``, ``READS_DROPPED``,
``LINK_STATUS``, ``LOCAL_TIME`` and the other ``IRQ_STATUS`` bits do not
change, because they are counted before the walk stage or outside the cluster
path. Each cluster that reaches
the walk stage is counted exactly once, in ``FLOOR_DROPS``, ``CLUSTERS_OUT``
or ``CLUSTERS_DROPPED``, unless a pipeline reset discards it first.

Of the layout figures, the cell count, the cell area, the utilization of the
routed database and the timing figures change and are measured again on the
ECO database. The outline, the pads, the macros, the scan chains and their
lengths stay as in the base database.

Scan
~~~~

The revision adds 48 flip-flops, the 12 of ``ENERGY_FLOOR``, the drop flag,
and the 32 count bits and three carry flags of the counter. They stay off the
scan chains as plain reset flip-flops (``sg13g2_dfrbp``). The three chains of
the base database are ordered by placement in bands 60 um high and balanced to
within one flip-flop, and the new flip-flops stand together in the reserved
region. Balanced chains would need 16 of them in each chain,
so splicing them in would either take some into chains whose bands lie far
from them or move the chains' boundaries, and either way change the scan
input of existing flip-flops. It would also bring the shift-mode hold repair
of the chains into the ECO and change the chain lengths that the scan shift
simulation checks.

Off the chains, every scan flip-flop keeps its place. The floorplan check must
still find every scan flip-flop on a chain with the base lengths, and the scan
shift simulation of the ECO netlist must flush all three chains in as many
shift cycles as in the base. The 48 flip-flops and the logic that feeds only
them, the floor's write path and the counter's increment, are not scan tested,
and neither is the compare, whose output is unknown at every capture while the
floor is, nor the gates by which it holds the queue's write pointer and count.
Shift data can write the floor, so their outputs reach the scan flip-flops
behind them, the queue pointer and count and the decoder's answer register,
as unknown values. They are tested instead through the registers, by writing
and reading back ``ENERGY_FLOOR``, counting drops in ``FLOOR_DROPS`` and
clearing it.

Placement and clock
~~~~~~~~~~~~~~~~~~~

The 48 new flip-flops, those of the floor register, the drop flag and the
counter, go into the reserved region of 15,000 um2 between ``u_walk`` and the
mouth of the FIFO channel (see Floorplan), which the base leaves empty, and
the counter's increment stands beside them. The compare stands beside the
walk-correction queue's pointer and count and the clusterer's close outputs,
which it reads and drives, and the floor register's path to it, which holds
no logic, carries the distance. On the routed base those registers lie about
650 um south of the region, and a compare in the region ran that distance
there and back. The read term is kept whole through synthesis, so that it
joins the decoder's answer register within one or two gates of that
register's input and the base's read multiplexer in the north strip keeps its
cells and wires. The gates that change the input of an existing register
stand beside that register. The ECO removes the region's partial blockage,
which the detailed placer treats as a full one, before it places the new
cells.

The ECO changes the input logic of 37 existing registers, the queue's write
pointer (2 bits) and count (3 bits) in ``walk_corr`` and the decoder's answer
register (32 bits). Every other existing register keeps its input logic,
and the new cells load some existing nets, among them
``close_valid``, ``close_energy``, the decoder's register port and the counter
clear. Every existing cell keeps its place and orientation. Timing repair may
give an existing cell a larger size only where that size fits in its place,
and buffers or sizes the new cells elsewhere.

Each new flip-flop joins the nearest existing leaf net of the ``core_clk``
tree that has fewer than 8 sinks, so that no clock net exceeds Liberty's
fanout limit of 8, and the tree above the leaves is kept. Most leaves around
the region are full, so some flip-flops join leaves up to 400 um away. The new and changed nets
are routed in the ECO. The detailed router may also move wires of neighboring
nets to make room, so the ECO database's timing, routing and antennas are
measured again in full rather than carried over from the base.

Verification of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench adds a run ``floor``, which starts with the floor at 0 and then
tests floor 1 with sums 0, 1 and 2, floor 0x800 with sums 0x7FF, 0x800 and
0x801, floor 4095 with sums 4094, 4095 and a saturated sum, and one random
floor. It also writes floors during traffic, drops evicted clusters, clears
the counter and resets the pipeline while drops are counted, and reads both
registers, against a reference model that drops the same clusters. The
sustained workload runs again at a floor of 256, where the hits of the
clusters that the model drops count as accounted, so that ``hits_lost`` stays
0 and the delivered rate is measured with the floor in use. Every base run
must give the base's results with the floor at 0. The floorplan check, the
scan shift simulation, the four-state reset check and the ``signoff`` command
run on the ECO database, and the hand-off views and the board-side I/O timing
are written for it as for the base.
