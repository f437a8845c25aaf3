Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second reading of the plan added
cases R13 to R15, the placed and routed trials added R16 and R17, the
testbench added R25, and a reading of the RTL's resets, crossings and
interrupts added R27 to R31. The
plan of the energy floor revision was reviewed the same way against the
requirements, the specification and the change, which added R18 to R24, and
its trial insertion on a routed base added R26. Each
row gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. A test
named here is listed in the testbench plan. Whether it passes is recorded in
the README and in runs/, not here.

=======  ===========================================================  ========  ===========================================================  ==============================================
Finding  Failing case                                                 Severity  Fix                                                          Covered by
=======  ===========================================================  ========  ===========================================================  ==============================================
R1       Window 12.8 ns, hit A in slot s at fine time 200, neighbor   serious   Clusters close on the released-through time that the         bench run ``clusters`` (pair across a slot
         B 3.3 ns later in slot s+1. A drain time taken from slot               sorter carries beside its records, advanced after a          boundary at the full window, traffic stopped
         reads passes A's deadline before B arrives, so two singles             slot's last record or an empty slot.                         with clusters open); clusterer unit test
         leave. A time taken from the last record never closes the
         last clusters when traffic stops.
R2       Scatter hits A (300), B (60), C (150) back to back. Sums     serious   Sums, primary comparison and multiplicity read the cluster   bench run ``clusters`` (two and three
         precomputed a stage early give 450 with primary B, and a               registers in the join cycle.                                 back-to-back hits, reopened cluster);
         reopened cluster shows its previous occupant's sum.                                                                                 clusterer unit test at one hit per cycle
R3       A cluster fills all 48 bits of four words. With one header   serious   Header with type and a count of 1 to 8, frames closed        bench runs ``config`` and ``workload``, read
         per eight clusters an answer in a part-filled frame is read            early when the FIFO is empty or an answer waits, each        by the bench's own frame parser
         as a cluster, and an answer waiting for a full frame waits             answer a frame of its own.
         forever once traffic ends.
R4       A opens at t with energy 150, B joins at t+8 with 300. The   minor     Each cluster keeps the primary's time. The workload has no   bench run ``clusters`` (later larger hit
         output time must be (t+8) less walk(B), but only t was                 cluster reaching 7 and fails if one does.                    becomes primary); the workload's multiplicity
         kept. The 3-bit multiplicity undercounts a cluster of                                                                               check
         eight in the hit balance.
R5       A step of 150 units at 133.000 MHz runs 0.25% slow and eats  serious   24.16 local time with a programmable increment, a 0.2 us     Murphi models of the slot protocol; bench run
         the early guard in well under a millisecond. A first sync              drift allowance, a 2 ms longest sync interval, and a         ``reorder`` (increment 100 ppm off, large sync
         after reset moves the drain point by any amount.                       small or large step rule for syncs.                          step in mid-traffic)
R6       A packet sets the downlink soft reset and the packet that    serious   Soft resets are write-one pulses held 32 core cycles by a    bench run ``resets`` (each soft reset alone in
         would clear it never arrives. The same lock-up happens if              core counter. The decoder and registers are outside the      mid-traffic, then an access in the first
         the decoder is inside the pipeline reset.                              pipeline reset.                                              allowed cycle)
R7       Six hits along a row within 10 ns. With four stored          serious   Seven stored member positions per cluster.                   bench run ``clusters`` (seven-hit chain);
         members, the sixth neighbors only the unstored fifth and                                                                            clusterer unit test
         opens a second cluster.
R8       A falling-edge capture flop after a rising-edge flop in a    minor     Falling-edge flops first in each chain, then rising-edge     scan shift simulation through every chain
         scan chain takes the same bit in one shift cycle, so the               flops, each group by placement.
         chain is one cycle short per junction.
R9       The east FIFO pair needed 454 um where 450 were free, and    serious   All six two-port macros in one west column with channels     floorplan and placement check in CI; global
         a 34 um corridor had to carry 176 nets with 142 tracks.                opening east; calibration pair and walk table in the east.   routing without overflow
R10      The 100 um west link strip held 75% of its area in link      serious   A 170 um strip, and link 4 in the northwest corner.          placement density by region; link clock
         receivers at synthesis, about 90% after scan and buffers.                                                                           insertion delays after the clock tree
R11      Subtracting the keep-out gave a 1,540 um core that the       serious   Utilization counts the whole core, keep-out included.        the utilization script on the first floorplan
         whole-core measure reads as 51.2%, not 54%.
R12      At a 90 um pitch the last east pad ends beside the           minor     East pitch of 80 to 85 um, no macro on the east edge, 16 mA  pad-side check in CI; uplink output slack in
         keep-out, and pads facing an east FIFO pair detour 400 to              outputs with the registers centered on the ``uplink_clk``    the first full sign-off run
         500 um to their registers.                                             pad.
R13      The back end pauses 25 us at full rate. If a full FIFO       serious   A cluster that meets a full output FIFO is dropped and       bench run ``uplink`` (pause longer than 20 us
         stalled the pipeline, the drain would stop at slot S while             counted, the drain never waits for the uplink, and the       at full rate, counters, frame integrity);
         the local time runs on, and hits for slot S+256 would be               early rule compares a hit with the actual drain point.       Murphi pipeline model
         appended to S and released 3.28 us wrong.
R14      A frame announced eight clusters and was cut by a pipeline   serious   ``uplink_valid`` is high through a frame and low at least    bench runs ``resets`` and ``uplink`` (frame
         reset after ten words, so the back end took the next                   one word between frames, pause acts only between frames,     parser resynchronizes on valid only)
         header as cluster data. A frame closed early for an answer             and the count is fixed before the header.
         after its header said eight does the same.
R15      Tagged reads sent during a 20 us pause, then a time sync.    serious   At most four answers wait. A further read is discarded and   bench run ``config`` (reads beyond four with
         A decoder that waits for answer room holds the sync 20 us,             counted, so the decoder never waits for the uplink.          pause held)
         and every hit is then early until the next sync.
R16      Links 5 to 7 need about 20,000 um2 each after scan. The      serious   The macro column starts at 140 um, so the south strip is     placement log of the register strips (links
         south strip of the plan, 100 um high up to the calibration             120 um high and each third holds its link at about half      5 to 7 each in 39,217 um2 of rows); link
         pair's halo, gives each a 32,400 um2 third, 62% full before            density. The column still ends 200 um below the core's       clock insertion delays after the clock tree
         buffers and gates.                                                     north edge.
R17      The plan's calibration pair leaves 60 um of rows between     serious   The pair stands against the core's east edge with its        global-route probe of the placed database
         its halo and the macro column's. Every net from the south              20 um halo, 113 um east of the plan, so the gap between      (run f11, 359 gcell edges after five passes,
         strip and the calibration channel to the reorder and the               it and the column is 173 um of rows. The reorder             against 1,362 in run f6 with the plan's
         east half crosses there. In run f6, 450 to 530 nets crossed            occupancy starts at the gap's north end, beside the          position)
         the gap at the height of ``u_cal_e``, and global routing               first reorder channel's mouth.
         left its overflow in the gap and over the macro.
R18      Floor 4095 during the ``uplink`` run's 26 us pause. The      minor     The specification no longer lists ``IRQ_STATUS`` and         bench run ``floor`` (pause with a floor set)
         base fills the FIFO at 20 us and sets ``IRQ_STATUS`` bit 3,            ``error_irq`` as unchanged, and says that near a walk
         the revision drops most clusters and never does. With                  table write a kept cluster may read either word.
         queue [D, K] and a walk write granted after D's read, K
         gets the new word in the base and the old one when D is
         dropped. The plan listed both as unchanged.
R19      Floor 4095, ten drops, floor written back to 0, then a read  minor     Floor 0 gives the base's register reads from reset or a      bench run ``floor`` (starts at floor 0, clears
         of 0x31 returns 10 where the base returns 0. The plan                  ``COUNTER_CLEAR`` on, while no floor above 0 has been        before returning to 0)
         claimed floor 0 always reads as the base.                              written since.
R20      Floor 256 under the sustained workload. ``hits_lost``, hits  minor     The workload runs again at floor 256, and the hits of the    bench run ``floor`` (workload at floor 256)
         sent less the multiplicities received, comes to about 150              clusters that the model drops count as accounted.
         of 640 and fails its goal, and the plan ran the workload
         only at floor 0.
R21      Floor 0 with a sum of floor - 1, and floor 4095 with a sum   minor     The cases are listed per floor: 1 with sums 0 to 2, 0x800    bench run ``floor``
         of floor + 1. Neither sum exists, so the plan's cases could            with 0x7FF to 0x801, 4095 with 4094, 4095 and saturated,
         not be written.                                                        and one random floor.
R22      The plan said the other routes of the base are kept. The     minor     The specification says the ECO database's timing, routing    ``signoff`` on the ECO database, every group
         ECO's detailed route may move neighboring wires and, where             and antennas are measured again in full.
         a pin has no access point, reroute untouched nets.
R23      Floor unknown at a scan capture. The compare's output is     minor     The compare and the gates on the queue's pointer and count   register access cases of bench run ``floor``
         unknown unless the sum is 4095, so the compare is not scan             are listed as not scan tested beside the 48 flip-flops.
         tested, yet the plan counted only the 48 flip-flops and the
         logic that feeds only them.
R24      The plan's verification named no four-state reset check,     minor     The four-state reset check, the hand-off views and the       ``make signoff`` on the ECO level
         hand-off views or board-side I/O timing for the ECO                    board-side I/O timing are built for the ECO database too.
         database.
R25      Local time held, 480 records waiting, ``DRAIN_DELAY``        serious   A walk write is acknowledged into a one-word buffer whose    bench run ``config``, six walk writes at the
         lowered, then six walk writes back to back. Clusters close             word later reads at its address use, the macro is written    full close rate
         in every cycle, each granted write leaves the walk queue               when the queue has room, and the drain is held while the
         one fuller, the fourth waits 193 cycles, and packets 5 and             queue stays full (specification, Walk correction).
         6 are lost uncounted. The plan said the queue never fills.
R26      The plan put the compare in the reserved region. The         minor     The compare stands beside those registers, and only the      ECO insert step's path report on the changed
         registers it reads and drives, the walk queue's pointer and            floor register, whose path to it holds no logic, stays in    ends (runs/eco-reroute.rst)
         count and the clusterer's close outputs, lie about 650 um              the region (specification, Placement and clock).
         south of the region on the routed base, so its path ran
         there and back and missed setup by 0.46 ns on the global
         routes of the ECO trial on run c2a.
R27      Local time standing, 1,024 lone hits in all 256 slots, then  serious   The decoder no longer waits on the walk queue (R25), and     bench run ``config``, walk writes after a
         ``TIME_INCREMENT`` 0xFFFFFF and six walk writes and two                the downlink receiver keeps a packet until the decoder's     large increment
         reads back to back. The decoder waits on the first walk                taken toggle returns (specification, Downlink and decoder).
         write, the packet crossing has no acknowledgment, and
         packets are lost, acted on twice, or mixed from two packets
         that pass the check byte.
R28      Traffic on the links, ``SOFT_RESET`` 0x200, one hit whose    serious   The merge takes no word until the cycle after its reset      bench run ``resets``, pipeline reset sweep
         word ends 0 to 40 cycles after the packet. The merge reads             ends, and the count events of the pipeline units are on the
         the link FIFOs while it is held in reset, so 27 of 150 hits            core reset (specification, Clocks, resets and modes).
         in a sweep are lost and counted nowhere. A count event
         registered in the cycle before the reset is cleared with
         the pipeline.
R29      Alignment lost on a link, bit 7 cleared, alignment found     minor     Each loss and each overflow flips a toggle in the link       bench run ``edges``, second alignment loss and
         and lost again. Bits 7 and 8 are set on the rise of the                domain, and each change of a synchronized toggle sets the    second overflow
         sticky ``LINK_STATUS`` flags, which stay set, so the second            bit.
         event raises nothing.
R30      ``rst_n`` falls in a table write. Asynchronous clears reach  serious   The registers in front of the write enable, address, data    ``make table-write-reset``
         the address, select, mask and data registers and the write             and mask pins of the three tables clear on a clock edge
         enable at different times, so a clock edge in between                  (specification, Clocks, resets and modes).
         writes a partly cleared word at a partly cleared address,
         or into the other calibration table.
R31      The energy floor revision's frozen-placement exceptions      serious   The exceptions are a committed list of the old input cones   ``signoff`` frozen group on the ECO level
         were written by the ECO run from its own database, so a                by register, and any other removal or move fails the frozen
         base cell removed or moved by the ECO's timing repair was              group (specification, Energy floor revision).
         excepted with a generic reason and nothing could fail.
R32      A register write, one low clock, then a run of one clock.    serious   A run of the wrong length flips a toggle of its own, which   bench run ``config``, short runs after a packet
         The receiver loaded its held register only while the                   the decoder counts as a bad packet, and only 32-clock runs
         decoder's taken toggle had returned, two to three clocks               use the held register (specification, Downlink and
         after the packet, so a short run that ended sooner was                 decoder).
         dropped uncounted and its assertion stopped the
         simulation.
=======  ===========================================================  ========  ===========================================================  ==============================================
