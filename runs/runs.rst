Runs
====

Each row is one flow run, named by its folder under ``build/flow``. Slack is
the slow corner in function mode with placement parasitics, ideal clocks,
5% derate and 225 ps setup uncertainty, over ``core_clk`` and the link and
downlink clocks. The uplink outputs are left out before the clock tree,
because ``uplink_clk`` is then ideal at its pin (see the record of run p3).
Area is the standard-cell area of the database without the macros. Run r1's
slack is after the clock tree (slow setup, fast hold, one corner a session), and
its overflow is that of global routing.

========  =======  ==========  ========  ========  =========  ========  =======  ==========  ================================================================
Run       RTL      Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)  Change
========  =======  ==========  ========  ========  =========  ========  =======  ==========  ================================================================
base      ad11257  placed      -1.243    -727.5    -0.527     not run   not run  736,091     first placement, NUM_CLUSTERS 8
p1        781a1d0  placed      -1.154    -363.7    not read   not run   not run  713,438     reorder predecodes, NUM_CLUSTERS 6
p3        8208f8a  placed      -0.029    -0.1      +0.017     not run   not run  716,258     setup repair after placement, supplies joined
ci        878c3c0  placed      -0.029    -0.1      +0.017     not run   not run  716,258     fresh clone, database identical to p3
r1        4198edd  clock tree  -0.046    -0.046    +0.045     255,609   not run  808,000     tree met within 46 ps; global route overflows at the SRAM column
f2        50570ca  clock tree  -0.005    -0.005    +0.049     stopped   not run  not read    link and register strips beside the pads; stopped at 30 passes
f4        d9ee66a  detail rt.  -0.155    -0.225    +0.051     4,564     19,177   not read    clusterer spread, lower reserve; detailed routing stalled
f6        20b160f  detail rt.  +0.004    0.000     +0.078     1,132     stopped  814,731     occupancy, merge and calibration held; Metal2 reserve 0.3
f11       5bcf16c  detail rt.  -1.469    -10.441   +0.061     91        31,062   816,669     calibration pair at the east edge (R17); rebuffer chain on a counter
f12       a4d2f36  detail rt.  -0.020    -0.032    -0.122     71        16,021   818,260     counter events registered; walk table clock late
f13       8624af3  detail rt.  -0.014    -0.014    +0.018     68        15,792   815,921     a leaf buffer for each SRAM clock pin
f13b      3a467a1  sign-off    -4.936    -2310     -0.258     863       2,095    815,921     f13 with the Metal2 reserve at 0.45, router cut after five passes
f14       bd9cf01  clock tree  -0.668    -2.468    +0.049     1,046     not run  820,098     one site of cell padding; logic spilled into the link strips
f15a      4b5f41c  detail rt.  -0.003    -0.003    +0.043     0         0        not read    scan chains in band order; no repair after global routing
f15       c487f72  sign-off    -1.289    -11.402   -0.096     0         0        821,107     f15a with repair at global routing; router clean in five passes
f17       971ce3d  sign-off    -0.874    -20.94    -0.026     0         0        841,407     f15's placement; trunk clock registers, shift hold, calibrated RC, diodes after routing
f18       be3542f  sign-off    -1.279    -46.54    -0.045     0         0        not read    f17's tree; 0.75 ns slew repair, shift hold after routing, repair without buffering
g1        6835595  placed      +0.098    0.000     +0.017     not run   not run  732,856     counters with registered carries, area script of ABC (for comparison)
g2        6835595  placed      +0.233    0.000     +0.008     not run   not run  723,626     the same RTL with the delay script of ABC
g3        3f1173c  clock tree  -0.171    -0.563    +0.041     not run   not run  728,306     delay script, cells and buffers at the SRAM pins; tree as ct1b
g3b       3f1173c  global rt.  +0.053    0.000     +0.101     0         not run  not read    g3 with buffers every 400 um and no dummy loads in the tree
s1n       1b1e490  sign-off    -1.626    -3.57     -0.114     0         0        858,864     make signoff from a clean clone, finished without the ECO stage
s1        1b1e490  sign-off    -0.185    -0.93     -0.125     0         0        not read    s1 with the ECO stage completed by hand (commit fc82189); 12 antenna nets
s1e       1b1e490  sign-off    -0.301    -1.07     -0.126     0         0        not read    s1's ECO stage again with antenna rounds (commit 8e95541); antennas pass
c1        3922d1d  clock tree  -2.672    -9.910    +0.101     not run   not run  not read    a buffer at every shared SRAM input pin; channel full, stopped
s1y       3922d1d  ECO trial   -0.465    -0.759    +0.054     0         0        not read    s1's routed database, ECO on the extraction, unchanged cells locked
s1z       857c5e2  ECO trial   -0.908    -1.604    not read   0         0        not read    as s1y with slew repair and 0.2 ns setup margin
q3        857c5e2  clock tree  -0.422    -53.944   +0.100     not run   not run  not read    soft blockage over the calibration channel (working tree)
c2        857c5e2  ECO stage   -0.749    -1.822    +0.050     0         0        not read    make signoff from a clean clone, ECO stage from 72e918f, left running
c2a       857c5e2  sign-off    -0.749    -1.822    +0.050     0         0        not read    c2's first ECO round, finished by hand
c2b       790a030  ECO trial   -0.189    -0.189    -0.341     0         0        not read    c2a's routed database with the useful-skew step, before hold repair
c3        afa06fa  sign-off    +0.206    0.000     +0.054     0         0        859,520     make signoff from a clean clone, uninterrupted; three ECO rounds with useful skew
c3b       a8af209  sign-off    +0.206    0.000     +0.054     0         0        859,520     the command again on c3's database with c3's pending list and record: SIGNOFF PASS
pl1       afa06fa  global rt.  -1.001    -6.578    -0.033     not read  not run  not read    c2a's clock tree, cells at the SRAM pins held in legalization
pl2       afa06fa  global rt.  -1.770    -10.166   +0.074     not read  not run  not read    as pl1, with a buffer at each SRAM input pin whose driver is far
c4        f12f196  sign-off    +0.206    0.000     +0.054     0         0        859,520     make signoff from a clean clone in one go: SIGNOFF PASS seb
c3_eco    fdf9070  ECO route   -0.187    -0.265    +0.120     0         3,077    not read    run I11 with the base's wires kept on 37,460 nets (W5, W6); five passes
c3w_eco   ce7e1b0  ECO insert  -4.423    not read  +0.231     0         not run  not read    padding round the ECO cells (W2); taken out
c3x_eco   00ee15c  ECO insert  -0.177    not read  +0.191     0         stopped  not read    ECO nets buffered beyond 300 um (W7); 698 ECO cells against 1,010
c3k_eco   fd56498  sign-off    -8.733    not read  +0.054     0         0        865,850     registers in the reserved region, read term kept whole (K1); base counters short
c3f_eco   trial    ECO insert  -1.647    not read  +0.228     0         not run  not read    K1 with resized base cells kept in place or restored (K2); stopped
c3g_eco   trial    ECO insert  -0.721    not read  +0.228     0         stopped  not read    K2 with 250 um clock reach (K3); stopped
c3h_eco   trial    ECO route   +0.115    not read  +0.237     0         0        not read    K1 with nets named apart and 400 um clock reach (K4)
c3i_eco   trial    ECO insert  -0.301    not read  +0.216     0         stopped  not read    K4 with loads within fanout 8 and setup repair on every end (K5)
c3j_eco   542e4ed  ECO route   -0.078    not read  +0.118     0         0        not read    K5 with patch gates beside the base driver they join (K6)
c3n_eco   392fcbc  ECO fix     met       not read  not read   0         96 open  not read    K6 through make eco-fix (K8); new buffers' nets left open
c7        7808702  sign-off    +0.206    0.000     +0.054     0         0        859,520     release 1.0, base level of make signoff from a clean clone: SIGNOFF PASS seb
c7_eco    7808702  sign-off    -0.822    -0.822    +0.054     0         0        865,930     release 1.0, ECO level in the same run: one answer register bit short
c3q_eco   b4d1f39  sign-off    +0.124    0.000     +0.054     0         0        not read    K6 through make eco-fix with global routes (K10); 10 base cells moved
c3s_eco   trial    sign-off    -4.282    not read  +0.017     0         0        not read    resized base cells that do not fit held, repair again (K11); none moved
c3t_eco   trial    ECO insert  -0.885    not read  +0.117     0         not run  not read    K11 with setup repair on the ends the ECO reaches (K12)
c3u_eco   trial    ECO insert  -2.009    not read  +0.207     0         not run  not read    K12 with the base's extraction for unchanged nets (K13); stopped
c3v_eco   trial    ECO insert  -0.305    not read  +0.207     0         not run  not read    K13 without buffering in setup repair (K14)
c3y_eco   33f48e2  sign-off    -0.289    -2.268    +0.002     0         0        not read    K13 with buffer chains removed (K15); no base cell moved
c3z_eco   5c81265  sign-off    -0.034    -0.038    +0.000     0         0        not read    antenna diodes follow their gates (K17); no base cell moved
c3zb_eco  trial    ECO route   -0.136    not read  +0.199     0         0        not read    K17 with base-only repair buffer trees removed (K18)
c3zc_eco  trial    ECO route   -0.187    not read  +0.203     0         0        not read    K18 with fanout trees before the insert repair (K19)
c3zd_eco  trial    ECO route   -0.154    not read  +0.197     0         0        not read    K17's reroute, select ladder rebuilt in eco-fix (K20); stopped
c3ze_eco  trial    ECO route   -0.100    not read  +0.204     0         0        not read    K17 with ladders rebuilt after the insert repair (K21)
c3zf_eco  38c81e9  sign-off    +0.057    0.000     -0.001     0         0        not read    K17's reroute, repair on the extraction at 0.2 ns margin (K22)
c3zg_eco  trial    ECO route   -0.154    not read  +0.197     0         0        not read    K22 with delay cells at macro inputs short of hold (K23); stopped
c8        3111b58  sign-off    +0.206    0.000     +0.054     0         0        859,516     release 1.1, base level of make signoff from a clean clone: SIGNOFF PASS seb
c8_eco    3111b58  sign-off    -0.254    -1.667    +0.001     0         0        866,142     release 1.1, ECO level in the same run: SIGNOFF OPEN, no base cell moved
c9        38c81e9  sign-off    +0.206    0.000     +0.054     0         0        859,520     base level of make signoff from a clean clone: SIGNOFF PASS seb
c9_eco    38c81e9  sign-off    -0.221    -0.296    met        0         1 open   not read    ECO level in the same run: net14362 left open by the reroute after eco-fix
c3zi_eco  85fa84d  sign-off    -0.006    -0.006    +0.054     0         0        not read    K22's copy of K17's reroute, hold repair at the ends reached (K24)
c3zi_eco  3bf9ca1  sign-off    -0.024    -0.024    +0.054     0         0        not read    K24's routes through the second repair pass on the extraction (K24c)
c3zj_eco  85fa84d  sign-off    +0.113    0.000     +0.054     0         0        not read    whole ECO with fresh access points and hold at the ends reached (K25)
c9k_eco   85fa84d  ECO route   +0.085    not read  not read   0         not run  not read    c9's third round, last route session again: guides checked only (K26)
c10       81a77b1  sign-off    +0.206    0.000     +0.054     0         0        859,516     base level of make signoff from a clean clone: SIGNOFF PASS seb
c10_eco   81a77b1  ECO fix     -0.056    not read  +0.204     0         5,663    not read    ECO level of c10: the reroute after eco-fix stopped on DRT-1231, ran again
c10t5     3cdf327  ECO fix     -0.120    not read  +0.058     0         0        not read    c10's repair again with the base's unchanged routes given back (T5)
c10t9     0902719  sign-off    +0.073    0.000     +0.054     0         0        866,474     T5 with buffers after slow base drivers; some groups left out (T9)
c11       0f5ded5  sign-off    +0.206    0.000     +0.054     0         0        859,516     base level of make signoff from a clean clone: SIGNOFF PASS seb
c11_eco   f363fb2  ECO fix     +0.004    not read  +0.059     0         0        not read    ECO level of c11: its routes after eight slow-driver buffers and the repair; no sign-off
c12       628aa3e  ECO round   +0.146    0.000     +0.012     0         0        not read    mended RTL (9137e77), clean clone; round 2's setup step crashed in the resizer
c13       441167a  ECO round   +0.219    0.000     +0.059     0         0        not read    mended RTL with a pin buffer over macros (1fcd5d8); stopped by the session after round 2
c13       ca0293e  sign-off    +0.045    0.000     +0.057     0         0        not read    c13 resumed, round 3 and eco-drc (54a20fb); SIGNOFF FAIL seb: crossings (name), electrical (A_REN)
t13       441167a  ECO fix     -0.154    not read  +0.193     0         0        not read    ECO on c13's round-1 database; slew repair gave up after five RSZ-3006 stops
t13b      1ec2b1e  ECO fix     -0.074    not read  +0.196     0         0        not read    t13 with diodes free and up to 40 held nets in the slew repair
c13_eco   ca0293e  sign-off    +0.025    0.000     +0.055     0         0        889,138     ECO level of c13, own frozen list; SIGNOFF FAIL seb_eco: electrical (base's A_REN)
t14       0f948db  clock tree  -0.200    -1.095    +0.095     not run   not run  not read    calibration and walk registers out of the calibration channel; third version
c14       691ea92  global rt.  -0.083    -1.820    +0.009     0         not run  not read    make signoff from a clean clone; channel 72.5% full, SRAM pins within 61.6 um
c14       3d70f64  sign-off    +0.210    0.000     +0.054     0         0        877,324     c14 after three rounds; SIGNOFF PASS seb, every own check passed
c14_eco   3d70f64  sign-off    +0.000    0.000     +0.049     0         0        883,899     ECO level of c14 with its committed frozen list; SIGNOFF PASS seb_eco
========  =======  ==========  ========  ========  =========  ========  =======  ==========  ================================================================

Runs f2 to f14 give slack after the clock tree (slow setup, fast hold, placement
parasitics) and the overflow of global routing with ``-allow_congestion``. The
DRC count of a run that was stopped is the detailed router's count after its
last finished pass (f4 and f12 after the third and second, f11 after the
first, f13 after the second). Area is the standard-cell area after the clock
tree. Runs f6 and f11 were placed from the working tree between the commits
named and are described in the record ``f6-reorder-regions``, runs f12 to f14
in ``f13-detailed-routing``. Run f13b took f13's clock tree (commit 8624af3)
and routed it with the scripts of the commit named. Its slack is the sign-off
command's on the extracted final database (slow setup, fast hold), and its
DRC count the router's after five passes (record ``f13b-first-signoff``).
Runs f15a and f15 share one placement and clock tree. Run f15's slack is the
project's clock report on the extracted final database (slow setup, fast hold)
and its area the final standard-cell area with the antenna diodes (record
``f15-scan-order``). Run f17 took f15's placement, and its slack is the
sign-off command's on the extracted final database (slow setup, fast hold),
from a run of the command on the failed groups (record
``f17-signoff-fixes``). Run f18 took f17's clock tree, and its figures come
from the same groups of the command. Runs f1, f3 and f5
stopped at placement and are described in the record
``f4-placement-regions``.

The slack of runs g1 and g2 is that of the 50 worst register paths of
``core_clk`` from ``flow/synth_paths.tcl`` (record ``g1-g2-synthesis``), and
their hold is the placement repair's own figure. Runs g3 and g3b give the
clock report after the tree, and g3b's overflow is that of global routing.
Runs s1n and s1 give the sign-off command's figures (record ``s1-clean-run``),
s1 and s1e from its timing and layout groups alone.

Runs c1 and q3 give the clock report after the tree (slow setup, fast hold).
Runs s1y, s1z and c2b are ECO trials on another run's routed database, and
give the slow setup on a fresh extraction of their output (s1y from the clock
report, s1z from the next round's first step) and the hold of the clock
report. Run c2's figures are those of its first ECO round, which run c2a
finished and the sign-off command judged (record ``c2-clean-run``); the ECO
trials are described in the record ``eco-stage-extraction``. Run c3 gives the
sign-off command's figures on its final database (record ``c3-clean-run``).
Run c4 gives the same figures from the command inside ``make
signoff`` (record ``c4-clean-run``). Runs c3_eco, c3w_eco and
c3x_eco give the ECO's changed ends on the global routes of their last insert
session (slow setup, fast hold), and c3_eco its DRC count the detailed
router's after the fifth pass of run W6 (records ``eco-sessions`` and
``eco-routes``). Runs c3f_eco to c3j_eco give the same figures for runs K2
to K6, the last route session's or, for stopped runs, the last repair round's,
and c3k_eco the sign-off command's on its final database (record
``eco-region``). A trial's changes are named in the record, and each kept one
went into commit 542e4ed. Run c3n_eco gives the sign-off command's verdict on
the timing items and its open nets. Runs c3q_eco to c3y_eco are runs K10 to
K15 (record ``eco-moves``): the sign-off command's figures on the final
databases of K10, K11 and K15, with some groups left out, and for the others
the changed ends on the last route session's global routes or, for K13, its
third round's start. Runs c3z_eco to c3zg_eco are runs K17 to K23 (record
``eco-diodes``): the sign-off command's figures on the final databases of K17
and K22, with some groups left out, and for the others the changed ends on the extraction
of their detailed routes, before the repair on the extraction. Runs c3zi_eco to c9k_eco are runs K24 to K26 (record ``eco-hold-access``): the sign-off command's figures on the final databases of K24 and K25, with some groups left out, and K26's last route session's own figure. Run c10 gives the sign-off command's figures on the base's final database of a clean-clone ``make signoff`` started at commit f3b3d39 and brought forward to 81a77b1 before its ECO level began, and c10_eco the changed ends on the extraction of its ECO's routes after the first repair on the extraction, with the router's count of violations left (record ``eco-hold-access``). Run t14 gives the clock report after the tree (slow setup, fast hold) of the working tree that became commit 691ea92, and c14 at 691ea92 the global-route repair's own slow setup and the shift-mode hold after the hold step that follows it. Rows c14 and c14_eco at 3d70f64 give the sign-off command's figures on the two final databases, from the clone brought forward to that commit before the sign-off began (record ``c14-pin-room``). Row c13 at ca0293e gives the sign-off command's figures on the base's final database after the resumed rounds and the route repair, and c13_eco the sign-off command's figures on the ECO level's final database; t13 and t13b are ECO trials on a copy of c13's first round (record ``c12-c13-mended-rtl``). Runs c12 and c13 give the setup step's own figure on the extraction after the repair of their last finished setup step (round 1 in c12, round 2 in c13), and the smallest hold figure of that round, slow corner for c12 and shift mode for c13 (record ``c12-c13-mended-rtl``). Run c11 gives the sign-off command's figures on the base's final database of a clean-clone ``make signoff`` started at commit 0f5ded5 and brought forward to f363fb2 before its ECO level reached the repair on the extraction, and c11_eco the ECO step's own figures on the extraction of its routes after the repair on the extraction (record ``eco-fix-routes``). Runs c10t5 and c10t9 are trials T5 and T9 of record ``eco-fix-routes``, made again in c10's clone and ECO folder from c10's reroute: T5's figures are the ECO step's own on the extraction of its routes, T9's the sign-off command's with some groups left out. Runs c9 and c9_eco give the sign-off command's figures on the two final
databases of a clean-clone ``make signoff`` (record ``eco-diodes``), the ECO's
read before its drc group ended. Runs c8 and c8_eco give the sign-off command's figures on
the two final databases of release 1.1 (record ``c8-release``). Runs c7 and c7_eco give the sign-off
command's figures on the two final databases of release 1.0 (record
``c7-release``). Runs pl1 and pl2 give the global-route stage's own report
on c2a's clock tree, with the working-tree change of
``runs/pl2-pin-cells.patch`` (record ``pl-pin-cells``).

Run p2 was p3 without the supply connection after repair. Its floorplan check
found 11,074 open supply pins on the buffers that placement and repair had
added, which led to the fix in p3 (see its record).

The trial syntheses that chose ``NUM_CLUSTERS`` are in the record
``trial-synthesis``.
