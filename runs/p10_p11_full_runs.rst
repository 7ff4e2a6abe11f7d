==============================================
Runs p10 and p11: make signoff from empty build
==============================================

Both runs are ``make signoff`` in a clean clone with an empty build folder, so that every stage
from synthesis on is rebuilt from committed files. Figures are from each stage's
``reports/summary.rpt`` and ``reports/clock.rpt``; times are wall-clock at 12 threads.

p10: 5f41341, stopped before detailed route
===========================================

``make signoff THREADS=12`` at 5f41341 (placement density 0.55, the ``scan_en`` tree repaired in
the global-route stage). The ECO and signoff changes c3f73e1 and 6a07b33 were taken into the clone
before the route stage, which they do not touch.

================  ==========  ===============================================================
stage             time        result
================  ==========  ===============================================================
synthesis         2 min
floorplan         1 min
global placement  6 min
placement         3 min
clock tree        27 min      the same figures as p9b's tree stage: setup at SS -142.5 ps
                              before repair, register skew 56.8 / 49.6 ps at SS / FF
global route      60 min      see below
detailed route    not run     stopped: see below
================  ==========  ===============================================================

Global route (figures in ps, func mode; SS for setup, FF for hold unless named):

- first global route: no overflow; setup at SS -162.5, at FF +161.5; hold at SS -2.9, at FF -30.2;
- ``scan_en`` tree with the pin free: 226 slew violations, 128 cells resized, 382 buffers in
  200 nets;
- after repair: setup at SS -8.8 (TNS -15.0 ps), at FF +227.8; hold at SS +12.7, at FF +6.8;
- hold cells: 5,763 HB4xp67 from the tree stage and 33 more;
- clock on global-route parasitics: register skew 65.8 ps at SS and 68.6 ps at FF (56.8 and 49.6
  at the tree stage), with 60 port registers at SS and 55 at FF more than 30 ps from the mean.

The run was stopped before detailed route. The router of this design takes 27 to 32 GB whatever
its thread count, and a second detailed route of the same size was running on the machine's
47 GB; two do not fit. The skew that global routing adds led to the clock balance on global-route
parasitics (below).

p11: 00956d6, make signoff from empty build
===========================================

``make signoff THREADS=12`` at 00956d6 in a clean clone, started at 10:36.

Stage times: synthesis 2 min, floorplan 1 min, global placement 11 min, placement 4 min, clock
tree 29 min, global route 50 min.

Placement: setup at SS -9.9 ps (TNS -29.6 ps) with ideal clocks; 68,287 cells, 11,281.7 um2 of
cells in 29,564.7 um2 of core (54.0%).

Clock tree (placement parasitics; ``make mode_reports STAGE=cts``, in ps):

======  ======  ===============  ===============
mode    corner  setup WNS / TNS  hold WNS / TNS
======  ======  ===============  ===============
func    SS      -138.2 / -1233   +10.5 / 0
func    FF      +214.8 / 0       +3.0 / 0
shift   SS      +3862.5 / 0      +31.4 / 0
shift   FF      +4212.0 / 0      +10.0 / 0
======  ======  ===============  ===============

The stage's own summary gives -142.5 ps at SS and +5.8 ps of hold at FF; register skew 56.8 ps at
SS and 49.6 ps at FF, 13 port registers more than 30 ps from the mean at SS and none at FF,
insertion delay 352.2 ps at SS and 225.4 ps at FF. Hold repair inserted 5,150 buffers for 6,070
endpoints at FF. Hold endpoints before repair, by pin and clock branch, with the chains as placed
and as restitched by clock branch::

  pin    launch/capture        placed chains   restitched   worst (ps, restitched)
  D      port                       3249          3249        -58.9
  D      different clock nets         65            77         -3.6
  SI     port                         15            15        -49.7
  SI     different clock nets       3925           592        -37.6
  other  other clock pin             603           593        -27.9
  all                               7857          4526

The delay passes of the clock balance show a fault: one BUFx4 added 19.1 ps against a tolerance
of 8 ps, and the first pass put one on every early leaf, including those only 8 to 10 ps early.
Late leaves rose from 10 to 360 over the passes (``cts.log``), and 2,653 delay buffers went in.

Global route: no overflow in the first route. Horizontal demand across the middle of the switch
column against the tracks that the grid leaves free, from the stage's database
(``scripts/route_demand.tcl``; the stage itself wrote no table, since the router writes no
congestion report when nothing overflows)::

  band    M2 demand/free   M4 demand/free   M6 demand/free  overflow
  4              591/857          366/804           61/602         0
  3              734/857          431/803          181/603         0
  2              746/856          700/803          364/602         0
  1              830/857          490/804          200/603         0
  0              581/857          369/803           70/602         0
  overflow outside the column 0, in all 0

First global route: setup at SS -161.9 ps (TNS -31.0 ns), at FF +150.5; hold at SS -3.0, at FF
-15.9 ps. The ``scan_en`` tree with the pin free: 127 cells resized, 359 buffers in 187 nets. Setup
repair resized 492 cells (463 to another Vt) and inserted 42 buffers; hold repair one buffer.
After repair, on global-route parasitics: setup at SS -25.5 ps (TNS -77.3 ps), at FF +202.9 ps;
hold at SS +11.1 ps, at FF +9.1 ps; no congested cell. On placement parasitics
(``make mode_reports STAGE=groute``):

======  ======  ===============  ===============
mode    corner  setup WNS / TNS  hold WNS / TNS
======  ======  ===============  ===============
func    SS      -22.1 / -64.1    +8.8 / 0
func    FF      +206.5 / 0       +3.0 / 0
shift   SS      +4011.4 / 0      +22.1 / 0
shift   FF      +4236.1 / 0      +10.0 / 0
======  ======  ===============  ===============

Clock on global-route parasitics: register skew 71.1 ps at SS and 57.3 ps at FF; 45 registers
more than 30 ps from the mean at SS (5 of them port registers) and 20 at FF (no port register);
insertion delay 359.6 ps at SS and 231.6 ps at FF.

Detailed route started at 12:21.

Detailed route: 0 violations after the router's iterations (39,640 after the first, 10,294 after
the second, 8,592 after the third), about 2 h 10 min at 12 threads and 32 GB. On extracted wires
(``make mode_reports STAGE=route``, in ps):

======  ======  ===============  ===============
mode    corner  setup WNS / TNS  hold WNS / TNS
======  ======  ===============  ===============
func    SS      -61.4 / -3384    +3.4 / 0
func    FF      +210.9 / 0       -1.5 / -1.9
shift   SS      +3938.6 / 0      +31.6 / 0
shift   FF      +4218.6 / 0      +8.7 / 0
======  ======  ===============  ===============

The worst paths are the link lookup of the lane buffers (``u_buffer_ccw0.lookup_entry[0]`` to
``u_buffer_ccw0.second[10]``, -61.4 ps). 270 setup endpoints, 2 hold endpoints and 143 slew pins
miss (slew up to 342 ps against 320 ps on data pins); no capacitance miss. Clock, routed: register
skew 73.2 ps at SS and 60.1 ps at FF; 64 registers at SS (24 port registers) and 37 at FF (no port
register) more than 30 ps from the mean; insertion delay 341.5 ps at SS and 221.1 ps at FF.

ECO stage (started 14:38, ended 16:31)::

  routed   ss wns_ps -61.4 tns_ps -3383.8 whs_ps 3.4 ths_ps 0.0
  routed   ff wns_ps 210.9 tns_ps 0.0 whs_ps -1.5 ths_ps -1.9
  routed setup 270 hold 2 slew 143 capacitance 0
  vt_swapped_cells 423
  changed_cells 218 rerouted_nets 299 neighbour_nets 1323
  router_violations 0
  eco      ss wns_ps -75.9 tns_ps -6821.7 whs_ps 4.2 ths_ps 0.0
  eco      ff wns_ps 220.6 tns_ps 0.0 whs_ps -9.1 ths_ps -9.1
  eco setup 422 hold 1 slew 25 capacitance 0

The repair on the routed wires went as planned: ``repair_design`` resized 6 cells and put 75
buffers into 79 nets (slew), setup repair resized 475 cells (440 of them to another Vt of the
same cell, 35 up), cloned 4 and swapped 12 pins, and reached +0.017 ps on its estimate; hold repair
put 95 buffers on 99 endpoints. Keeping the Vt swaps' wires and unrouting only the changed cells'
row neighbours cut the unrouted nets from 14,583 (p9b's third try) to 1,622. Yet the router took
as long as the route stage: 16 minutes of pin access, then a first iteration of about 40 minutes
over the whole block (17,814 violations after it, 1,967 after the second), about 1 h 40 min in
all (the stage 1 h 53 min), and
the new wires came out slower than the old: setup at SS fell from -61.4 to -75.9 ps (TNS from
-3.4 to -6.8 ns, 422 endpoints) and hold at FF from -1.5 to -9.1 ps (an input register,
``ring_w_cw0_flit[19]`` to ``u_input_cw0.gen_slice[0].flit_q[19]``). The worst path is again the
link lookup of a lane buffer (``u_buffer_ccw0.lookup_entry[2]`` to ``u_buffer_ccw0.second[57]``).

On the ECO database (``make mode_reports STAGE=eco``, extracted, in ps):

======  ======  ===============  ===============
mode    corner  setup WNS / TNS  hold WNS / TNS
======  ======  ===============  ===============
func    SS      -75.9 / -6822    +4.2 / 0
func    FF      +220.6 / 0       -9.1 / -9.1
shift   SS      +3924.1 / 0      +30.3 / 0
shift   FF      +4220.9 / 0      +6.3 / 0
======  ======  ===============  ===============

A repair that needs the router does not converge here: each detailed route of this block costs
two hours and moves every path by some picoseconds either way, more than the ECO gained. The
ECO's next form keeps every wire: only swaps between Vt flavours of the same cell (whose layouts
differ only in their implant layers) for setup, and for hold the slower flavour on the hold
path's cells, so that no detailed route follows; the rest of the margin has to come before
detailed route, from the tree (p11c) and from the global-route repair.

Final stage (16:31 to 16:43): fillers, the GDS through KLayout (152 MB, the macros left empty)
and PSM at SS with default activity::

  cells 78323
  filler_cells 324188
  cell_area_um2 12638.5
  utilization_pct 58.6
  gds_bytes 152316478

  VDD  Worstcase IR drop: 1.43e-02 V   Average IR drop: 2.63e-03 V
  VSS  Worstcase IR drop: 1.51e-02 V   Average IR drop: 2.60e-03 V

against the specification's 21 mV (3% of 0.7 V) per net. ``runs/p11_routed.png`` is drawn from
this GDS.

Views (16:43 to 16:56), one OpenROAD session a corner::

  ringstop.gds           152,316,478 bytes
  ringstop.lef               652,174
  ringstop_pins.txt          402,507   (3,982 pin shapes of 3,929 pins)
  ringstop.v              10,938,978
  ringstop_func_ss.lib     3,273,300
  ringstop_func_ff.lib     3,270,132
  ringstop_ss.spef       186,198,015   (one extraction, copied for both corners)
  ringstop_ff.spef       186,198,015
  ringstop_func.sdc        1,772,346
  ringstop_shift.sdc       1,638,862

  func ff wns_ps 225.6 tns_ps 0.0 whs_ps -10.2 ths_ps -10.2 clock_mean_ps 221.0 port_arcs_through_macro no
  func ss wns_ps -75.9 tns_ps -6821.7 whs_ps 0.7 ths_ps 0.0 clock_mean_ps 341.3 port_arcs_through_macro no

  PASS abutment: 1296 ring pairs, 1296 agent pins in 8 buses of build/views/ringstop.lef, ring
  pairs opposite on M4 and M6, agent buses in bit order on M5 and M7

The hold figure of the FF view (-10.2 ps) differs from the ECO's (-9.1 ps): the view's session
reads the SDC without the clock port's driving cell.

signoff's full run (``signoff run -j 12 signoff/ringstop.toml --record``) started at 16:56 and
had not ended when this record was written; no verdict, no ``--record`` line and no pending row
come from it. The checks that had ended, in the order signoff printed them::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (no lock folder beside the run's clone, so nothing was compared)
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 88 s
  PASS  size         2 of 2 items passed, 94 s
  PASS  placement    4 of 4 items passed, 109 s
  FAIL  structure    5 of 6 items passed, 131 s
        fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input":
             core_inj_flit[10], core_inj_flit[11], core_inj_flit[15], core_inj_flit[16],
             core_inj_flit[17] and 29 more
  PASS  grid         7 of 7 items passed, 207 s
  PASS  bench        15 of 15 items passed, 210 s
  PASS  coverage     3 of 3 items passed, 220 s
  PASS  crossings    2 of 2 items passed, 240 s
  PASS  equiv        6 of 6 items passed, 307 s
  PASS  macros       7 of 7 items passed, 605 s
  PASS  lvs          7 of 7 items passed, 795 s
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
              and no device was extracted
  PASS  gatesim      24 of 24 items passed, 926 s
  PASS  parasitics   3 of 3 items passed, 953 s
  FAIL  electrical   9 of 13 items passed, 953 s
        fail slew/func/SS: 1 pins over; worst _083665_/A 0.3224 ns (at most 0.32)
        fail slew/func/FF: 24 pins over; worst _069146_/B 0.3302 ns (at most 0.32)
        fail slew/shift/SS: the same pin as func
        fail slew/shift/FF: the same pins as func
  PASS  corners      11 of 11 items passed, 960 s
  FAIL  slack        31 of 36 items passed, 960 s
        fail setup/func/SS: -0.0759 ns (at least 0), u_buffer_ccw0.lookup_entry[2]/QN to
             u_buffer_ccw0.second[57]/D; 422 of 35899 endpoints miss, by 6.822 ns in all
        fail hold/func/TT: -0.005393 ns, ring_w_cw0_flit[19] to u_input_cw0.gen_slice[0].flit_q[19]/D
        fail hold/func/FF: -0.011521 ns, the same path; 1 of 35899 endpoints misses
        fail hold/shift/TT and hold/shift/FF: the same path and figures

Later in the same run (until 17:31)::

  PASS  power        3 of 3 items passed, 1226 s
  PASS  ir           2 of 2 items passed, 1725 s
        note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 28 pin
              shapes on M9
  PASS  drc          3 of 3 items passed, 1786 s
        note: the deck ran on 64 of the die's 320 windows; --seed draws others
        note: 43998 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1829 s
  PASS  routing      6 of 6 items passed, 1948 s
  PASS  rtl          6 of 6 items passed, 2034 s

signoff's IR logs give 191 mW in all on the workload (160.9 mW of cells, the rest the 20 macros
at 1.5 mW), a worst drop of 14.4 mV on VDD and 12.4 mV on VSS (2.1% and 1.8% of 0.7 V). The
specification's estimate was about 60 mW at TT, so the power figure of the specification needs
reading against this run. The timing audit (clocks, sdc, constrained, exceptions) and goals,
levels, faults and record had not ended.

The 34 unread inputs are the header bits 6 to 11, 15 and 16 to 25 of ``core_inj_flit`` and
``llc_inj_flit``, which the stop writes itself and whose agent values the interface
specification has ignored (Ring stop interface, Flit). They are listed under ``[[allow]]`` since
a5d1df6; ``signoff run --only structure`` on p11's final files then passes (7 of 7 items, 34
listed unread inputs). The bench on the final netlist (gatesim, a simulation without cell or
wire delays) gives ``FIGURE bypass_latency 4``, ``FIGURE buffer_latency 5`` and ``FIGURE
lane_throughput 0.926``, the RTL's figures.

p11: signoff's full run to its verdict
======================================

The run above was ended by the end of its session. In the next session the same clone (00956d6
with the ``[[allow]]`` list of a5d1df6, which no stage reads) and its build folder were still
there, and ``make signoff THREADS=4`` found every stage up to date and ran only the signoff step:
signoff's full run with ``--record`` (17:58 to 19:39, 1 h 41 min with ``patience = 3``), then the
project's own checks on the final layout. The verdict::

  SIGNOFF FAIL ringstop (not signed off): 25 passed; failed: slack, clocks, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _083665_/A 0.3224 ns (at most 0.32)
        fail slew/func/FF: 24 pins over; worst _069146_/B 0.3302 ns (at most 0.32)
        (shift: the same pins)
  FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.0759 ns, u_buffer_ccw0.lookup_entry[2]/QN to
             u_buffer_ccw0.second[57]/D; 422 of 35899 endpoints miss, by 6.822 ns in all
        fail hold/func/TT: -0.005393 ns, ring_w_cw0_flit[19] to u_input_cw0.gen_slice[0].flit_q[19]/D
        fail hold/func/FF: -0.011521 ns, the same path (shift: the same figures)
  PASS  exceptions   3 of 3 items passed, 5901 s
  FAIL  clocks       8 of 10 items passed, 5903 s
        fail slew/func/TT: 110.9 ps (at most 60), u_input_cw1.gen_slice[2].flit_q[5]/CLK;
             2327 of 16969 pins over
        fail slew/shift/TT: the same
  PASS  constrained  19 of 19 items passed, 5904 s
  PASS  sdc          20 of 20 items passed, 5917 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed
  PASS  faults       2 of 2 items passed, 182 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Every other check passed as in the partial list above, ``structure`` now with the 34 listed unread
inputs (7 of 7 items). The figures that ``--record`` wrote (``runs/signoff.csv``, generated by
signoff): setup_slack_ns -0.0759, hold_slack_ns -0.011521, power_mw 190.93, cell_area_um2 12638,
core_area_um2 29565, wire_length_um 979,470, timed_endpoints 75,718, exceptions 2 (0 excepted
endpoints), bypass_latency 4, buffer_latency 5, lane_throughput 0.926.

The clock check is new: the earlier runs never reached the end of signoff's timing audit. Its
limit is the requirements' 60 ps of clock-pin slew at TT. ``scripts/clock_slew.tcl`` reads p11's
routed database with its extraction at TT and sorts the register clock pins by the cell that
drives them (16,989 pins with the macros' 20; 2,329 over 60 ps, worst 103.6 ps, against signoff's
2,327 and 110.9 ps)::

  driver_cell                   sinks  drivers sinks_over   worst_ps
  BUFx4_ASAP7_75t_SL              <=8      107          0       22.1
  ICGx8DC_ASAP7_75t_SL            <=8       20          0       26.0
  BUFx4_ASAP7_75t_SL             <=16      147         10       69.6
  BUFx4_ASAP7_75t_SL             <=24       10         44      103.6
  ICGx8DC_ASAP7_75t_SL           <=24      260          0       33.8
  BUFx12_ASAP7_75t_SL            <=32       33         16       70.9
  BUFx4_ASAP7_75t_SL             <=32      113        895      100.2
  ICGx8DC_ASAP7_75t_SL           <=64       78       1364      103.5

Two causes: the gates of the input and output registers drive their 64 flops directly (1,364
pins over), and the balance's delay buffer (BUFx4) took over whole leaves of 9 to 32 flops from a
shared tree net (949 over). The tree stage now lets a gate drive at most 32 flops directly
(``GATE_DIRECT_SINKS``), cuts a wide gate's flops into runs of at most 24 under a BUFx12
(``GATE_CLUSTER_SINKS``), puts delay buffers in front of a driver whose net holds only the leaf,
and makes the buffer that takes a leaf off a shared net a BUFx12. The next full run judges it.

p11g: trial, clock balance on global-route parasitics
=====================================================

The global-route stage of the working tree (not committed at the time), run on p11's tree
database at 3 threads in a scratch build folder. After the first global route it hangs gates
whose branch is late and delays early leaves with arrivals read on global-route parasitics inside
an incremental global route, then legalizes the new cells alone. Its first try stopped at
``STA-0341 incomplete command at end of file``: the script had been edited while OpenROAD was
still reading it, which OpenROAD does command by command. The second ran from a copy::

  balance_target_ss_ps 374.0
  balance_late_gates 12 moved 12
  balance_pass 1 early 569 late 3 least_ps 307.7
  balance_pass 2 early 270 late 23 least_ps 322.4
  balance_pass 3 early 215 late 23 least_ps 359.0
  balance_pass 4 early 213 late 23 least_ps 359.6
  balance_buffers 397

One BUFx4 added 22.5 ps on global-route parasitics. Against p11's own global route:

===============================  ===============  ===============
after repair, in ps              p11              p11g
===============================  ===============  ===============
setup at SS, WNS / TNS           -25.5 / -77.3    -9.7 / -23.1
hold at SS / FF                  +11.1 / +9.1     +10.3 / +5.1
register skew at SS / FF         71.1 / 57.3      69.4 / 58.0
registers over 30 ps, SS / FF    45 / 20          41 / 1
port registers over 30 ps, SS    5                41
mean insertion at SS             359.6            370.6
===============================  ===============  ===============

Setup gains 16 ps, but the skew hardly moves: every pin more than 30 ps from the mean at SS is an
early flop of an input register, ``u_input_ccw1.gen_slice[2].flit_q[48]`` to ``[63]`` and their
like in other lanes, 30 to 40 ps before the mean. Their gate drives its 64 flops directly over a
column of 2.8 by 38.1 um, and the leaf's own pins spread by that much, which no delay in front of
the gate can mend; the leaf's arrival, read as the mean of four of its pins, looked on target.
Of the 403 clock gates, 36 drive 30 to 45 um directly (``GATE_DIRECT_SPAN_UM`` is 45).

p11c: trial, a tree balanced within its tolerance and input gates clustered
===========================================================================

Two causes of the skew were read above: the delay passes that overshoot (late leaves at the tree
stage rising from 10 to 360) and the leaves of the direct gates whose 64 flops span 30 to 45 um.
Both fixes went into one trial, on p11's placed database at 3 threads in a scratch build folder:

- the tree stage's delay passes as on global route: the first pass takes only leaves early by at
  least two tolerances (16 ps), and later passes put in no more buffers than keep a leaf within
  the tolerance after the target;
- ``GATE_DIRECT_SPAN_UM`` 30 in place of 45, so that a gate whose flops span more than 30 um gets
  one level of buffers under it (runs of at most 32 flops and 25 um): 304 gates drive their flops
  directly and 59 through buffers, against 338 and 25;
- the global-route stage of p11g.

Tree stage, against p11's (placement parasitics, in ps):

==================================  ================  ================
                                    p11               p11c
==================================  ================  ================
setup at SS before repair           -69.5 / -5326     -57.9 / -5051
setup at SS after repair, WNS/TNS   -142.5 / -1325    -8.2 / -8.2
hold at SS / FF after repair        +13.4 / +5.8      +8.1 / +6.6
hold buffers                        5,150             4,841
delay buffers of the balance        2,653 + 6         1,939 + 0
late leaves after the last round    360               199
register skew at SS / FF            56.8 / 49.6       56.2 / 45.8
port registers over 30 ps, SS / FF  13 / 0            20 / 4
mean insertion at SS / FF           352.2 / 225.4     335.0 / 214.7
==================================  ================  ================

Setup after the tree's repair gains 134 ps and insertion delay 17 ps, with 309 fewer hold buffers
and 714 fewer delay buffers. Skew falls by 3.8 ps at FF only. 199 leaves still end late. Between the
second and third pass the late leaves rose from 65 to 167: the mean that one buffer adds
(19.9 ps) is not what each leaf gets, and a leaf given several buffers in one pass can overshoot
by several times the difference; that was not read leaf by leaf. Also, 16 of the 122 gates that legalizing left late found no better tree net within
reach and stayed where they hung.

Global route of p11c (the stage of p11g on p11c's tree): no overflow in the first route, after
extra iterations of the router. Setup at SS -157.9 ps (p11: -161.9), hold at FF -44.8 ps (p11:
-15.9). The setup that the tree stage had gained on placement estimates does not reach global
route: the worst path on global-route parasitics is another one. The clock on the first global
route and after the balance (``clock_first.rpt`` and ``clock_balanced.rpt``)::

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  first global route
  ss     registers        16969    301.2    342.0    406.8    105.6       64.8      548
  ff     registers        16969    196.4    220.4    281.4     84.9       61.0      215
  after the balance
  ss     registers        16969    332.8    355.2    383.1     50.3       27.9        0
  ss     port_registers    8273    332.8    355.6    383.1     50.3       27.9        0
  ff     registers        16969    207.0    228.4    252.8     45.9       24.5        0
  ff     port_registers    8273    207.0    230.1    250.1     43.1       21.7        0

  balance_target_ss_ps 358.8
  balance_late_gates 5 moved 5
  balance_pass 1 early 704 late 6 least_ps 303.9
  balance_pass 2 early 325 late 21 least_ps 333.4
  balance_pass 3 early 279 late 22 least_ps 344.1
  balance_buffers 488

On global-route parasitics the balance brings register skew to 50.3 ps at SS and 45.9 ps at FF
(p11: 71.1 and 57.3 after its repair) with no register more than 30 ps from the mean at either
corner (p11: 45 and 20). The skew limit of 50 ps is still missed by 0.3 ps at SS, and p11 showed
detailed route adding 2 to 3 ps to the skew of global route. These changes are in the flow since
7990efa; the next full run judges them after detailed route.
