Falakro-SEB interface
=====================

This document gives everything that can be seen at the pins of the chip and
through its registers, with enough detail to verify the design from it. The
units behind the pins, their pipelines and the reasons for the numbers are in
the specification. All times in the data path are in units of 50 ps, and all
arithmetic on times is modulo 2^24 unless a rule says otherwise.

Chip ports
----------

The chip top is ``seb_chip``. Every signal port below sits on a pad of the
64-pad ring, in the order given in the specification's floorplan section.
The core ``seb_core`` has the same ports without the pads and without
``monitor``.

=========================  =====  ================  ==========================  =============================================================
Port                       Dir    Bits              Clock                       Function
=========================  =====  ================  ==========================  =============================================================
``core_clk``               in     1                 (clock)                     core clock, 133 MHz in function, 20 MHz in shift
``rst_n``                  in     1                 asynchronous                chip reset, active low
``test_mode``              in     1                 static                      0 in function, 1 in scan shift and capture
``scan_en``                in     1                 ``core_clk``                scan shift enable, 0 in function
``link_clk[7:0]``          in     8                 (clocks)                    forwarded 50 MHz clock of each front-end link
``link_data[7:0]``         in     8                 ``link_clk[i]`` DDR         serial hit words; ``link_data[2:0]`` are scan inputs in shift
``downlink_clk``           in     1                 (clock)                     forwarded 50 MHz downlink clock
``downlink_data[1:0]`` in  2      ``downlink_clk``  packet bits, two per clock
``downlink_valid``         in     1                 ``downlink_clk``            high for the 32 clocks of each packet
``uplink_pause``           in     1                 asynchronous                back end asks the framer to stop after the current frame
``uplink_clk``             out    1                 ``core_clk`` / 2            forwarded uplink clock, 66.7 MHz
``uplink_data[11:0]``      out    12                ``uplink_clk``              frame words; ``uplink_data[2:0]`` are scan outputs in shift
``uplink_valid``           out    1                 ``uplink_clk``              high for every word of a frame
``error_irq``              out    1                 asynchronous level          any unmasked interrupt status bit
``monitor[1:0]``           inout  2                 analog                      reserved for the process monitor, core side open
=========================  =====  ================  ==========================  =============================================================

Front-end links
---------------

Each link carries 40-bit words at 100 Mbit/s, two bits per ``link_clk``
period. The bit sampled on the rising edge comes first, then the bit sampled
on the falling edge. Words are sent most significant bit first.

=======  =======  =======================
Bits     Field    Meaning
=======  =======  =======================
[39:34]  channel  ASIC channel, 0 to 63
[33:10]  time     hit time in 50 ps units
[9:0]    energy   raw energy, 0 to 1022
=======  =======  =======================

The idle comma is ``40'hBC5A5A5BFF``. Its energy field is 1023, which no hit
uses. The sender puts at least one comma into every eight words.

The receiver starts in search. In search it compares the last 40 bits
received with the comma after every bit, and the first match sets the word
boundary and makes the link aligned. While aligned, each whole word is
classified:

* the comma: ignored;
* energy 1023 but not the comma: an invalid word, dropped, sets the link's
  sticky invalid-word flag;
* any other word: a hit, written to the link FIFO, or dropped with the
  sticky overflow flag set when the FIFO is full.

Sixteen whole words in a row without a comma end the alignment. The sixteenth
word is still classified. The link returns to search and sets its sticky
alignment-loss flag. The crystal number
of a hit is ``link * 64 + channel``.

Downlink packets
----------------

A packet is 64 bits long and is sent while ``downlink_valid`` is high, two
bits per ``downlink_clk`` rising edge, most significant bits first, with
``downlink_data[1]`` carrying the earlier bit of each pair. ``downlink_valid``
must be low for at least one clock between packets. A run of
``downlink_valid`` that is not exactly 32 clocks long is dropped and counted
as a bad packet, whatever its length and however soon it follows the run
before it. It is counted at most 12 core cycles after it ends, and after every
read that ended before it has sampled its register, so a read of
``BAD_PACKETS`` that ends before the run does not include it.

=======  =======  ================================================================
Bits     Field    Meaning
=======  =======  ================================================================
[63:60]  type     1 register write, 2 register read, 3 table write, 4 time sync
[59:52]  tag      copied into the answer of a read
[51:50]  table    table write: 0 ``cal_e``, 1 ``cal_t``, 2 ``walk``
[49:48]  halves   table write: bit 48 writes data[15:0], bit 49 writes data[31:16]
[47:40]  address  register address, or table word address
[39:32]  check    exclusive OR of the other seven bytes of the packet
[31:0]   data     write data; time sync: the new local time in data[23:0]
=======  =======  ================================================================

A packet with another type, a wrong check byte, or a table write to table 3 is
dropped and counted in ``BAD_PACKETS``. Fields that a type does not use are ignored but
still enter the check byte. The walk table is 16 bits wide and takes
data[15:0] when bit 48 is set.

Packets take effect once each, in the order received, whatever the cluster
rate. The end of a packet is the ``downlink_clk`` rising edge that captures
its last bit pair. A register write, table write or time sync takes effect at
most 12 core cycles after the end of its packet. A register read samples the
register at most 12 core cycles after the end of its packet and queues an
answer. A walk table write is used by every cluster that reads the table after
it has taken effect, and while clusters close in every cycle the walk stage
delays them by up to about 20 core cycles to write the table.

At most four answers wait for the uplink. A read that arrives while four are
waiting is discarded and counted in ``READS_DROPPED``, so the decoder never waits for the uplink and a time sync
is never held behind reads.

Uplink frames
-------------

``uplink_clk`` toggles on every rising edge of ``core_clk`` from the release
of the core reset. Data and valid change on the ``core_clk`` edge at which
``uplink_clk`` falls, and the back end samples them on the rising edge of
``uplink_clk``. One 12-bit word is sent per ``uplink_clk`` period.

A frame is a header word followed by its payload words. ``uplink_valid`` is
high for every word of a frame and low for at least one word between frames,
so a frame boundary can be found after any disturbance. The count in the
header is fixed before the header is sent and every frame is sent whole.

=======  ========  =======================================================================
Bits     Field     Meaning
=======  ========  =======================================================================
[11:10]  type      0 cluster frame, 1 read answer
[9:6]    sequence  frame number, counts every frame modulo 16, 0 after a pipeline reset
[5:3]    zero      always 0
[2:0]    count     cluster frame: number of clusters less one (1 to 8 clusters); answer: 0
=======  ========  =======================================================================

Each cluster and each answer is 48 bits, sent as four words, bits [47:36]
first and bits [11:0] last.

=======  =============  ==================================================
Bits     Cluster field  Meaning
=======  =============  ==================================================
[47:39]  crystal        crystal number of the primary hit
[38:27]  energy         sum of the calibrated energies, saturating at 4095
[26:3]   time           primary's calibrated time less the walk correction
[2:0]    multiplicity   number of hits, saturating at 7
=======  =============  ==================================================

=======  ============  =========================
Bits     Answer field  Meaning
=======  ============  =========================
[47:40]  tag           the read packet's tag
[39:32]  address       the register address read
[31:0]   data          the register value
=======  ============  =========================

Between frames the framer chooses, in this order: nothing while pause is
asserted; an answer if one waits; a cluster frame holding
``min(8, clusters in the output FIFO)`` clusters if the FIFO is not empty.
A cluster that closes while the output FIFO holds 256 clusters is dropped and
counted in ``CLUSTERS_DROPPED``. The pipeline is never stalled by the uplink.

``uplink_pause`` is synchronized to ``core_clk``. The frame in progress when
pause is seen is finished, and no new frame starts until pause has been seen
low. The back end must accept up to 40 words after it raises pause.

Reset
-----

``rst_n`` clears every register of the chip except the table contents. It
must be held low for at least 200 ns with every clock running. Its
release is synchronized into each clock domain. After release the chip needs
16 ``core_clk`` cycles before it accepts a packet start. A packet that is
partly received when ``rst_n`` releases is dropped without being counted, and
a packet must not start before those 16 cycles have passed. Each link ignores
the bits it receives before the synchronized release of its reset and finds
a comma whose first bit arrives 16 or more of its own clock cycles after
``rst_n`` rises. After a link soft reset the same holds, counted from the end
of that reset. Asserting ``rst_n`` during a table write either completes the
write or leaves the table word unchanged, so a reset never writes a word that
no packet carried.

Three kinds of soft reset are started by writing ones to ``SOFT_RESET``. Each
is held for 32 core cycles by a counter in the core clock domain and then
released through the reset synchronizer of its domain, so nothing has to be
written to end it.

==========  =======================================  ==================================
Soft reset  Clears                                   Keeps
==========  =======================================  ==================================
link ``i``  link ``i`` receiver, alignment, sticky   registers, tables, counters, other
            flags, both sides of its link FIFO       links, the pipeline
downlink    packet receiver and any partial packet,  registers, tables, counters,
            the packet crossing into the core        queued answers
pipeline    merge, calibration pipeline, reorder     registers, counters, tables, link
            buffer, local time (to 0), drain point   receivers, link FIFOs, downlink
            (to 0), clusterer, walk stage, output
            FIFO, answers, framer, frame sequence
==========  =======================================  ==================================

No port accepts a transfer while the logic behind it is in reset. Bits that
arrive on a link in reset are ignored, a packet that is partly received when
the downlink reset starts, or that starts while it lasts, is dropped without
being counted, and ``uplink_valid`` falls at the next word boundary after the
pipeline reset starts and stays low while it lasts. A hit that reaches a link
FIFO while the pipeline is in reset waits there and is taken and counted when
the reset ends. A hit or cluster that the pipeline held when its reset
started is discarded, but every counter counts an event of the last core
cycle before the reset, so a hit that the merge took then is in
``LINK_HITS``.
A soft reset ends at most 40 core cycles (300 ns) after the last bit of the
packet that started it. A packet whose first bit arrives 400 ns after the last
bit of the packet that reset the downlink is received. ``SOFT_RESET`` reads
back a one for each reset still in progress.

Registers
---------

Registers are 32 bits wide at 8-bit word addresses. Unused addresses and
unused bits read 0 and ignore writes.

=======  ====================  ====  ===========  =================================================================================
Address  Name                  Type  Reset        Function
=======  ====================  ====  ===========  =================================================================================
0x00     ``ID``                R     0x5EB00001   chip identifier
0x01     ``CONTROL``           RW    0x0000_00FF  [7:0] link enable, [8] calibration enable, [9] walk enable
0x02     ``SOFT_RESET``        W1    0            [7:0] link resets, [8] downlink, [9] pipeline
0x03     ``WINDOW``            RW    256          [8:0] cluster window in 50 ps units; above 256 acts as 256
0x04     ``TIME_INCREMENT``    RW    0x0096603E   [23:0] local time step per core cycle, 8.16 fixed point
0x05     ``DRAIN_DELAY``       RW    57000        [16:0] drain delay in 50 ps units
0x06     ``IRQ_MASK``          RW    0            interrupt enables, bits as ``IRQ_STATUS``
0x07     ``IRQ_STATUS``        W1C   0            sticky event flags, see below
0x08     ``LOCAL_TIME``        R     0            [23:0] integer part of the local time
0x09     ``LINK_STATUS``       R     0            [7:0] aligned, [15:8] alignment lost, [23:16] FIFO overflow, [31:24] invalid word
0x0A     ``FIFO_LEVEL``        R     0            [8:0] clusters in the output FIFO
0x0F     ``COUNTER_CLEAR``     W1    0            [0] clears every counter at 0x10 to 0x2F, and 0x31 in the revision
0x10+i   ``LINK_HITS[i]``      R     0            hits taken from link ``i``, i = 0 to 7
0x20     ``DROP_LATE``         R     0            hits dropped as late
0x21     ``DROP_EARLY``        R     0            hits dropped as early
0x22     ``DROP_OVERFLOW``     R     0            hits dropped as the fifth of a slot
0x23     ``DROP_SYNC``         R     0            records discarded by large time-sync steps
0x24     ``SYNC_STEPS``        R     0            large time-sync steps
0x25     ``CLUSTERS_OUT``      R     0            clusters written to the output FIFO
0x26     ``CLUSTERS_EVICTED``  R     0            clusters closed early because all were open
0x27     ``CLUSTERS_DROPPED``  R     0            clusters dropped at a full output FIFO
0x28     ``BAD_PACKETS``       R     0            downlink packets dropped
0x29     ``READS_DROPPED``     R     0            reads discarded with four answers waiting
0x30     ``ENERGY_FLOOR``      R     0            reserved in the base chip, reads 0
0x30     ``ENERGY_FLOOR``      RW    0            energy floor revision, [11:0] floor on the cluster energy sum
0x31     ``FLOOR_DROPS``       R     0            reserved in the base chip, reads 0
0x31     ``FLOOR_DROPS``       R     0            energy floor revision, clusters dropped below the floor
=======  ====================  ====  ===========  =================================================================================

Counters are 32 bits and wrap. Each counts its event one core cycle after
the event, because the events are registered at the register block.
``DROP_SYNC`` adds its amount two cycles after the event, since its upper
half takes the carry of its lower half from a flag computed a cycle ahead. A link
whose enable bit is 0 still receives and aligns, but its hits are discarded
at the merge and not counted.
``LINK_STATUS`` bits come from the link clock domains through synchronizers,
so a flag is seen up to four core cycles after its cause. ``LOCAL_TIME``
reads the value when the read is sampled. The framer reads a cluster for its
frame at most four core cycles before the cluster's first word is sent, and
``FIFO_LEVEL`` drops by one in that cycle.

``IRQ_STATUS`` bits: [0] late drop, [1] early drop, [2] overflow drop,
[3] cluster dropped at the FIFO, [4] large sync step, [5] bad packet,
[6] read dropped, [7] alignment lost on any link, [8] link FIFO overflow on
any link. Bits 7 and 8 are set by every alignment loss and every overflow,
also while the link's sticky ``LINK_STATUS`` flag is already set, one core
cycle after the ``LINK_STATUS`` flag can first be read, which is up to five
core cycles after the link clock edge that follows the word's last bit. A link soft reset sets neither. ``error_irq`` is high while
``IRQ_STATUS & IRQ_MASK`` is not zero, and is driven from a register.

The rows marked as the energy floor revision hold only for the revision, which
the specification describes under Energy floor revision. In the revision a
cluster is below the floor when its energy sum, cluster bits [38:27], is
strictly less than ``ENERGY_FLOOR[11:0]``. Such a cluster is dropped before
the walk correction, is not written to the output FIFO, and is counted in
``FLOOR_DROPS`` and in neither ``CLUSTERS_OUT`` nor ``CLUSTERS_DROPPED``. A
floor of 0, the reset value, drops nothing, and with it the revision behaves
as the base chip from reset or from a ``COUNTER_CLEAR`` on, as long as no
floor above 0 has been written since. ``FLOOR_DROPS`` counts one core cycle after the drop, like
the other counters, and sets no ``IRQ_STATUS`` bit. A pipeline soft reset
keeps both registers.

Calibration and walk tables
---------------------------

=========  =====  =======================================================================================================
Table      Words  Word layout
=========  =====  =======================================================================================================
``cal_e``  256    word ``c / 2``: [15:0] crystal ``c`` with c even, [31:16] c odd; each half is {gain[15:8], offset[7:0]}
``cal_t``  256    word ``c / 2``: [15:0] crystal ``c`` with c even, [31:16] c odd; each half is the time skew
``walk``   256    word ``b``: the walk correction for primary energy bits [11:4] equal to ``b``
=========  =====  =======================================================================================================

With calibration enabled, a hit's calibrated energy is
``clamp(((energy * gain) >> 6) + offset, 0, 4095)`` with gain unsigned
(64 is unity) and offset signed, and its calibrated time is
``time + skew`` with skew signed. With calibration disabled, energy and time
pass unchanged. With walk enabled, a cluster's time is the primary's
calibrated time less the signed walk word. With walk disabled the correction
is 0.

Tables are not reset and are not readable. Their content before the first
write is undefined, so the tables must be written before their enable bit is
set.

Where requests meet
-------------------

=====================================  =============================================================================================================================================================================================
Requests                               Outcome
=====================================  =============================================================================================================================================================================================
table write and a hit or cluster read  a hit gets the old or the new calibration word and a cluster the old or the new walk word; hits of one crystal change over once in link order, clusters of one bin in uplink order
register write and a hardware update   ``COUNTER_CLEAR`` wins over a count in the same cycle; a hardware set of an ``IRQ_STATUS`` bit wins over its clear
register read and a counter update     the answer holds the value before or after the update; the order is free
two clusters matching one hit          the match with the lowest cluster register index wins, see the specification
time sync and the drain                see the specification: small steps move only the local time, large steps flush the buffer
answers and clusters on the uplink     answers go first at the next frame boundary; a frame is never cut
pause and a frame                      the frame in progress ends whole; pause acts only between frames
soft reset and a packet                see Reset
``ENERGY_FLOOR`` write and a cluster   energy floor revision: a cluster is judged once, as it enters the walk stage; before the end of the write packet it meets the old floor, over 12 core cycles after it the new, in between either
floor drop and a read or a clear       energy floor revision: as for the other counters, a read returns ``FLOOR_DROPS`` before or after the count, the order is free, and ``COUNTER_CLEAR`` wins over a count in the same cycle
=====================================  =============================================================================================================================================================================================

For a table write, a hit whose word ends on its link before the packet's first
bit and a cluster sent on the uplink before the packet's end get the old word,
and a hit, or a cluster with a hit, whose word ends more than 12 core cycles
after the packet's end gets the new one.
