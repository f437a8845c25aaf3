Falakro-SEB integration notes
=============================

Falakro-SEB is delivered as a complete pad-limited chip, ``seb_chip``, with
its 64-pad ring, seal ring and fill. These notes give chip assembly and the
board designer what they need beyond the interface document. The pad order
and the board-side slacks are from run c14, release 1.2, on the final
databases of the base chip and of the energy floor revision, the pad list
check's and the port timing target's on their extracted parasitics. The notes on
the hand-off views describe their first build on run f18. None of the figures
is an estimate.

Pads by edge
------------

Pads are listed west and east from south to north, south and north from west
to east. Each pad instance is named ``u_pad_<edge><position>_<signal>``, for
example ``u_pad_e07_uplink_clk``. The pad list check that ``make pad-list``
runs finds every pad of both of run c14's final databases in this order, on
its port's net and with its port's direction. The ECO changes no pad.

=====  ============================================================================================
Edge   Pads, positions 00 to 15
=====  ============================================================================================
west   VDD, link_clk[0], link_data[0], link_clk[1], link_data[1], IOVSS, VSS, link_clk[2],
       link_data[2], IOVDD, link_clk[3], link_data[3], VDD, link_clk[4], link_data[4], VSS
south  VSS, link_clk[5], link_data[5], link_clk[6], link_data[6], link_clk[7], link_data[7], IOVDD,
       core_clk, VDD, rst_n, test_mode, scan_en, IOVSS, error_irq, uplink_pause
east   uplink_data[0] to [5], uplink_valid, uplink_clk, uplink_data[6] to [11], IOVDD, IOVSS
north  VDD, VSS, IOVDD, downlink_data[0], downlink_clk, downlink_data[1], downlink_valid, IOVSS,
       VDD, VSS, IOVDD, VDD, IOVSS, VSS, monitor[0], monitor[1]
=====  ============================================================================================

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and the two
monitor pads ``sg13g2_IOPadAnalog``. The monitor pads' core side is left open
for the process monitor and trim fuses that chip assembly places in the
350 x 350 um keep-out at the northeast corner of the core. The keep-out has no
rows, cells, macros or Metal1 to Metal5 shapes, and only the TopMetal1 and
TopMetal2 straps of the power grid cross it.

The east signal pads stand at an 85 um pitch from the southeast corner, so
all of them lie south of the keep-out and the two east supply pads sit beside
it.

Board-side timing
-----------------

The chip expects the board conditions of the interface document, 10 pF on
every output and inputs driven like a ``sg13g2_buf_8``. The requirements below
are those of the function-mode and shift-mode constraints. The reset length
and the words after a pause request are the interface document's, under Reset
and Uplink frames.

================  ===========================================  =============================================================
Interface         Ports                                        Requirement on the board
================  ===========================================  =============================================================
front-end links   ``link_clk[7:0]``, ``link_data[7:0]``        20 ns clock, data changes 1.0 to 4.5 ns after each edge of the
                                                               link's own clock
downlink          ``downlink_clk``, ``downlink_data[1:0]``,    20 ns clock, data changes 2.0 to 9.0 ns after the rising edge
                  ``downlink_valid``
uplink            ``uplink_clk``, ``uplink_data[11:0]``,       the back end samples on the rising edge of the 15 ns
                  ``uplink_valid``                             ``uplink_clk`` with 6 ns setup and 2 ns hold
core clock        ``core_clk``                                 7.5 ns period in function mode, 50 ns in shift mode
reset             ``rst_n``                                    asynchronous, low for at least 200 ns with every clock running
pause             ``uplink_pause``                             asynchronous, the back end takes up to 40 words after raising
                                                               it
interrupt         ``error_irq``                                asynchronous level
scan, shift mode  ``link_data[2:0]``, ``scan_en`` and          inputs change 0 to 10 ns after the rising ``core_clk``, outputs
                  ``rst_n`` in, ``uplink_data[2:0]`` out       are read with 10 ns setup and no hold
================  ===========================================  =============================================================

The chip captures link data on the opposite edge of the same forwarded clock
and downlink data on the next rising edge. Uplink data changes 7.5 ns before
each rising ``uplink_clk``. The reset is released through the synchronizer of
each clock domain, the pause request enters through a synchronizer, and the
interrupt is driven from a register.

The slack of each interface is given below in nanoseconds, in function mode
except for the rows of shift mode. On an input, the setup slack is how much
later and the hold slack how much earlier than the window above the data may
change. On the uplink the slack is the margin over the back end's 6 ns and
2 ns. The constraints bound the reset, the pause request and the interrupt in
function mode by a maximum delay of 7.5 ns alone, so they have no hold check
there. The core clock row holds every path that ``core_clk`` captures.

=======================  =========  =========  =========  ===========  ===========  ===========
\                        \          Base, run c14         ECO, run c14_eco          \
-----------------------  ---------  --------------------  ------------------------  -----------
Interface                Check      Slow       Fast       Slow         Fast         Source
=======================  =========  =========  =========  ===========  ===========  ===========
front-end links          setup      0.744      3.463      0.744        3.463        port timing
front-end links          hold       0.129      0.602      0.129        0.602        port timing
downlink                 setup      4.388      8.354      4.348        8.347        port timing
downlink                 hold       4.193      2.865      4.194        2.865        port timing
uplink                   setup      0.225      0.839      0.225        0.839        port timing
uplink                   hold       4.470      4.814      4.470        4.814        port timing
core clock               setup      0.210      4.443      0.000        4.441        port timing
core clock               hold       0.272      0.063      0.248        0.066        port timing
reset                    recovery   0.496      4.883      0.471        4.872        port timing
reset                    removal    not timed  not timed  not timed    not timed    constraints
pause                    max delay  1.676      5.217      1.676        5.217        port timing
pause                    hold       not timed  not timed  not timed    not timed    constraints
interrupt                max delay  1.596      4.965      1.578        4.958        port timing
interrupt                hold       not timed  not timed  not timed    not timed    constraints
scan in, shift mode      setup      15.267     15.096     15.267       15.096       port timing
scan in, shift mode      hold       0.950      0.338      0.950        0.338        port timing
scan enable, shift mode  setup      9.897      13.158     9.897        13.157       port timing
scan enable, shift mode  hold       1.171      0.309      1.173        0.309        port timing
scan out, shift mode     setup      30.818     35.975     30.818       35.970       port timing
scan out, shift mode     hold       7.498      2.935      7.498        2.935        port timing
reset, shift mode        recovery   7.728      12.338     7.681        12.318       port timing
reset, shift mode        removal    1.742      0.437      1.752        0.439        port timing
=======================  =========  =========  =========  ===========  ===========  ===========

Slow is the corner slow_1p08V_125C and fast the corner fast_1p32V_m40C. The
figures are from ``make port-timing RUN=c14``, which times each interface
from or to its ports on the final database, one corner a session, here with
the hand-off SPEF of each corner (the same extraction rules and corner
scaling as the sign-off command). On run f18 the same target gave every
figure within 1 ps of the command's own endpoint slacks, and on run c4 its
core clock figures equal the command's worst slacks (+0.206 ns slow setup,
+0.054 ns fast hold). On run c14 its worst figures equal the command's as
well (+0.210 ns slow setup, +0.054 ns fast hold in shift mode, and the links'
+0.129 ns, which is the worst slow hold). The ECO columns are from the same
target on the ECO level's final database of the same run, ``make port-timing
RUN=c14_eco``.

No path misses on either database. The thinnest board margin is the
uplink's setup at the slow corner, +0.225 ns on ``uplink_data[0]`` before and
after the ECO. Inside the chip the ECO database meets setup at the slow
corner by less than a picosecond, from the decoder's ``packet_held[44]`` to
bit 23 of its answer register, which the energy floor's count joins.

Hand-off views
--------------

``make handoff RUN=<run>`` writes the hand-off views of a run's final database
into the folder ``HANDOFF_OUT``, by default the run's ``handoff`` folder. Each
kind of view and each corner is written in an OpenROAD session of its own, and
the target fails if any file is missing or empty. In run c14, release 1.2,
the sign-off targets wrote the views of both databases, the base chip's into
``build/flow/c14/handoff`` and the energy floor revision's into
``build/flow/c14_eco/handoff``, each with every file of the table below.

=================================  ===========================================================================
File                               Content
=================================  ===========================================================================
``seb_chip.gds``                   layout with the kit's seal ring and density fill, the run's sealed GDS
``seb_chip.lef``                   abstract with the pins on the bond pads' Metal5 port shapes
``seb_chip.v``                     netlist without supply pins, without fillers, corners and bond pads
``seb_chip.pg.v``                  the same netlist with supply pins
``seb_chip_<corner>.spef``         parasitics at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
``seb_chip_<corner>.lib``          function-mode interface timing model at each of the three corners
``seb_chip_func.sdc``              function-mode constraints with propagated clocks
``seb_chip_shift.sdc``             shift-mode constraints with propagated clocks
=================================  ===========================================================================

The parasitics are extracted with the platform's OpenRCX rules and the
technology LEF's cut resistances, and every capacitance is then scaled by 1.12
at the slow corner and by 0.88 at the fast one. The sign-off command extracts
the same way. On run f18 each file matches the command's SPEF of its corner in
every net's total capacitance to within 0.001%, and the typical file is the
flow's own final SPEF. Each timing model is written with only its corner's
Liberty loaded, from the function-mode constraints and that corner's SPEF. The
board drivers of those constraints are left out, so that each input takes an
ideal edge and the integrator's own drivers are not counted twice. On run c8's
final database this took the fast model's delay from core_clk to error_irq from
2.96 ns to 2.90 ns at 1 pF. The
four supply ports appear in the models as plain inputs. The abstract's
obstructions cover the whole core, the keep-out included, which the database
blocks on Metal1 to Metal5, so parts that chip assembly adds there go into the
GDS.

On run f18 the target took 4 min 24 s with four threads.

=================================  ===========  ================
File                               Bytes        Session (s)
=================================  ===========  ================
``seb_chip.gds``                   110,310,550  copied
``seb_chip.lef``                   433,653      21
``seb_chip.v``                     6,595,347    5, both netlists
``seb_chip.pg.v``                  7,955,320
``seb_chip_slow_1p08V_125C.spef``  53,684,036   42
``seb_chip_typ_1p20V_25C.spef``    53,692,821   45
``seb_chip_fast_1p32V_m40C.spef``  53,720,114   47
``seb_chip_slow_1p08V_125C.lib``   41,393       32
``seb_chip_typ_1p20V_25C.lib``     41,388       34
``seb_chip_fast_1p32V_m40C.lib``   41,391       33
``seb_chip_func.sdc``              17,980       3
``seb_chip_shift.sdc``             12,886       2
=================================  ===========  ================

Read back with the slow Liberty, the netlist without supply pins, the
function-mode SDC and the slow SPEF of run f18 give the command's slow
figures, a worst setup slack of -1.279 ns over a total of -46.543 ns, a worst
hold slack of -0.004 ns and an uplink setup slack of 0.254 ns. The fast model's
delays are the fast corner's, 1.147 ns of minimum ``core_clk`` insertion
against 2.666 ns in the slow model. The sealed GDS is the one on which
``make finish`` found no density marker (Runs f17 and f18, Run f18). The
models were not compared path by path with the flat timing, and the GDS, LEF
and netlists were not run through DRC or LVS here.
