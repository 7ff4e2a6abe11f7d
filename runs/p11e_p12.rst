==================================================
Trial p11e and run p12: an ECO that keeps the wires
==================================================

p11e: trial, the Vt-swap ECO on p11's routed database
=====================================================

The ECO stage of c3114d1 (``flow/eco.tcl``) run alone on p11's routed database and its
extraction, at one thread in a scratch build folder whose ``route`` folder is p11's. It changes
cells only by swapping a cell for another Vt flavour of the same cell, whose layout differs only
in its implant layers, so that no cell moves and no wire changes; nothing is legalized or routed
again. Each round:

- setup: the cells of every failing path at SS, the launching and capturing registers included,
  go one flavour faster where their hold slack is at least the hold margin plus 10 ps;
- hold (scan_en free, so that shift paths count): on each failing path at FF and SS, the cells
  with the most setup slack (at least the setup margin plus 10 ps) go one flavour slower, one for
  each 3 ps that the path lacks;
- slew: the driver of each net with a pin over its limit takes the fastest flavour;
- after each kind, one timing update, and every swap of that kind that lies on a path failing
  the other check is undone.

Margins: setup 2 ps, hold 5 ps (``ECO_SETUP_MARGIN_PS``, ``ECO_HOLD_MARGIN_PS``), three rounds.

A first form checked each swap on its own, with a timing update after each; it had not finished
the first hundred setup paths after ten minutes and was stopped. A second form kept registers out
of the setup swaps (for fear of shift hold, which the undo step now covers) and ended at -30.7 ps,
all cells of the worst path already in SLVT but its launching register. The third form, committed,
from the stage's ``reports/summary.rpt`` (ps)::

  routed   ss wns_ps -61.4 tns_ps -3383.8 whs_ps 3.4 ths_ps 0.0
  routed   ff wns_ps 210.9 tns_ps 0.0 whs_ps -1.5 ths_ps -1.9
  routed setup 270 hold 2 slew 143 capacitance 0
  round 1 setup: 1455 swaps kept, 0 undone
  round1   ss wns_ps -9.2 tns_ps -39.9 whs_ps 3.4 ths_ps 0.0
  round 1 hold: 16 swaps kept, 0 undone
  round1   ss wns_ps -9.2 tns_ps -39.9 whs_ps 14.8 ths_ps 0.0
  round1   ff wns_ps 218.1 tns_ps 0.0 whs_ps 4.0 ths_ps 0.0
  round 1 slew: 4 swaps kept, 0 undone
  round1 setup 7 hold 0 slew 97 capacitance 0
  round 2 setup: 37 swaps kept, 0 undone
  round2   ss wns_ps -7.9 tns_ps -20.4 whs_ps 14.8 ths_ps 0.0
  round 3 setup: 26 swaps kept, 0 undone
  round3   ss wns_ps -7.9 tns_ps -7.9 whs_ps 14.8 ths_ps 0.0
  vt_swapped_cells 1538 L->SL 1516 R->L 6 L->R 16
  eco      ss wns_ps -7.9 tns_ps -7.9 whs_ps 14.8 ths_ps 0.0
  eco      ff wns_ps 218.1 tns_ps 0.0 whs_ps 4.0 ths_ps 0.0
  eco setup 1 hold 0 slew 97 capacitance 0

The last lines (``eco``) are read on a new extraction of the written database and equal the
ECO's own, so the swaps left every wire as it was. The stage took 41 minutes (p11's ECO: 1 h 53
min) and moved 1,516 cells from LVT to SLVT.

What is left:

- setup -7.9 ps on one endpoint, ``u_buffer_ccw0.lookup_entry[2]`` to ``u_buffer_ccw0.second[10]``:
  every cell of the path is SLVT now. 354 ps of its 926 ps of data path are four placement
  buffers in a row (``place15416`` to ``place15407``, 140.7 ps for the last), which carry the link
  lookup across the lane buffer; that is placement's to fix, not the ECO's.
- 97 slew pins over 320 ps in the flow's report (the worst over both corners, 341.7 ps against
  342.2 ps before the ECO). They lie on a few nets that placement's repair buffers drive to many
  loads, for instance ``place14158`` (BUFx10, 123 loads), ``place14164`` (BUFx10, 105 loads) and
  ``place14091`` (BUFx10, 70 loads), all SLVT after the ECO; the wire dominates the slew. They
  need the net split before detailed route (below). p11's final layout had only 24 such pins,
  since p11's ECO had put repair buffers into these nets and rerouted them.
- the clock-pin slew at TT (signoff's clocks check) is the tree's, which no ECO of this kind
  touches.

signoff's ``slack`` and ``electrical`` checks on the ECO's database (``signoff run -j 4
signoff/ringstop.toml --only slack,electrical -D final_db=.../eco/ringstop.odb``, 12 minutes)::

  FAIL  electrical   7 of 13 items passed, 723 s
        fail slew/func/SS: 9 pins over; worst _078574_/A 0.3238 ns (at most 0.32)
        fail slew/func/TT: 15 pins over; worst _078574_/A 0.3266 ns (at most 0.32)
        fail slew/func/FF: 97 pins over; worst _078574_/A 0.3417 ns (at most 0.32)
        (shift: the same pins)
  FAIL  slack        35 of 36 items passed, 727 s
        fail setup/func/SS: -0.00793 ns (at least 0), u_buffer_ccw0.lookup_entry[2]/QN to
             u_buffer_ccw0.second[10]/D; 1 of 35899 endpoints miss, by 0.00793 ns in all
  figures: period_ns=1 setup_slack_ns=-0.00793 hold_slack_ns=0.004047

signoff agrees with the flow to 0.1 ps: setup -7.9 ps on one endpoint, hold +4.0 ps, and every
hold item, TT included, passes. Against p11's final layout (-75.9 ps on 422 endpoints, hold
-11.5 ps) the ECO gains 68 ps of setup and 15.5 ps of hold; the slew misses are those of the
routed database, which p11's rerouting ECO had partly buffered.

The fix for the slew misses is in the flow's repair, not in the ECO: every stage's
``repair_design`` now works to a fanout limit of 48 (``MAX_FANOUT``, set by ``flow/setup.tcl``
for the flow only; the SDC sets none), so that no repair buffer drives 70 to 123 loads over the
lane buffers. It changes placement, and the next full run judges it.

p12: 4981bef, make from an empty build folder
=============================================

``make route THREADS=10`` in a clean clone of 4981bef with an empty build folder, started at
17:58; the Vt-swap ECO (c3114d1) was pulled into the clone at 19:35, before the run reached the
ECO stage. Synthesis, floorplan and placement gave p11's figures exactly (64,126 cells after
synthesis, 68,287 placed, setup -9.9 ps with ideal clocks), since their inputs had not changed.
Stage databases written at 18:00 (synthesis), 18:14 (placement), 18:42 (tree), 20:00 (global
route).

Tree stage (the tree of trial p11c): setup at SS -57.9 ps before repair and -8.2 ps after it,
hold +8.1 ps at SS and +6.6 ps at FF, register skew 56.2 ps at SS and 45.8 ps at FF, mean
insertion 335.0 ps at SS; 4,841 hold cells.

Global route, no overflow in the first route. Horizontal demand over the switch column's middle
(``reports/demand.rpt``)::

  band    M2 demand/free   M4 demand/free   M6 demand/free  overflow
  4              599/857          380/804           47/602         0
  3              752/857          422/803          185/603         0
  2              741/856          697/803          359/602         0
  1              840/857          510/804          176/603         0
  0              584/857          341/803           87/602         0

First global route: setup at SS -180.0 ps (TNS -71.5 ns), hold at FF -38.2 ps. The balance on
global-route parasitics moved 8 late gates and put in 562 delay buffers over three passes (early
leaves 728, 344, 276). After repair: setup at SS -33.0 ps (TNS -57.4 ps), at FF +208.7 ps; hold
+21.8 ps at SS and +9.0 ps at FF; 6,269 hold cells in all (HB4 4,839 from the tree stage). The
clock after the stage (``reports/clock.rpt``)::

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    339.2    357.4    384.6     45.3       27.1        0
  ff     registers        16969    212.6    230.2    256.0     43.4       25.9        0

The skew target of 50 ps is met at both corners on global-route parasitics, with no register
more than 30 ps from the mean (p11: 71.1 and 57.3 ps, 45 and 20 registers). The worst setup path
is an input port, ``ring_w_cw0_flit[16]`` to ``u_input_cw0.arrive_waited[0]`` (-33.0 ps), which
runs through a hold cell of 151 ps (``hold24871``, HB4 in RVT) that hold repair put on the port's
path; which other register that cell serves was not read.

Detailed route, 20:00 to 22:52 (the router itself 2 h 26 min at 10 threads, peak 33.6 GB):
0 violations after the router's iterations (30,721 after the first, 9,767 after the second, 127
after the fifth), 987,042 um of wire, 1,054,176 vias; no antenna round. On the extraction after
detailed route: setup at SS -73.2 ps (TNS -5.75 ns), hold +21.7 ps at SS and +2.5 ps at FF; 160
data pins over the 320 ps slew limit (up to 358.4 ps). The worst paths are again the link lookup
of the lane buffers (``u_buffer_cw0.lookup_entry[2]`` to ``u_buffer_cw0.second[20]``, -73.2 ps,
and ``u_buffer_cw1.lookup_entry[1]`` to ``second[38]``, -61.3 ps). Clock, routed::

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    317.5    339.0    372.7     55.2       33.8       28
  ss     port_registers    8273    319.4    340.6    372.7     53.3       33.8       28
  ff     registers        16969    199.6    219.3    248.3     48.6       28.9        0

Detailed route added about 10 ps of skew at SS to global route's 45.3 ps (p11: 2 to 3 ps), and
28 port registers end more than 30 ps from the mean at SS (p11: 24).

Every mode at both corners after detailed route (``make mode_reports STAGE=route``, extracted
parasitics, ps)::

  route func ss setup_wns_ps -73.2 setup_tns_ps -5747.5 hold_wns_ps 21.7 hold_tns_ps 0.0
  route func ff setup_wns_ps 202.2 setup_tns_ps 0.0 hold_wns_ps 2.5 hold_tns_ps 0.0
  route shift ss setup_wns_ps 3926.8 setup_tns_ps 0.0 hold_wns_ps 29.4 hold_tns_ps 0.0
  route shift ff setup_wns_ps 4215.3 setup_tns_ps 0.0 hold_wns_ps 10.3 hold_tns_ps 0.0

ECO (the Vt-swap stage of c3114d1), 22:53 to 23:10 at one thread for its swaps::

  routed   ss wns_ps -73.2 tns_ps -5747.5 whs_ps 21.7 ths_ps 0.0
  routed   ff wns_ps 202.2 tns_ps 0.0 whs_ps 2.5 ths_ps 0.0
  routed setup 365 hold 0 slew 160 capacitance 0
  round 1 setup: 1848 swaps kept, 0 undone
  round1   ss wns_ps -10.3 tns_ps -21.6 whs_ps 21.7 ths_ps 0.0
  round 1 hold: 4 swaps kept, 0 undone
  round1   ff wns_ps 209.0 tns_ps 0.0 whs_ps 5.2 ths_ps 0.0
  round 1 slew: 1 swaps kept, 0 undone
  round2   ss wns_ps -5.0 tns_ps -5.0 whs_ps 21.7 ths_ps 0.0
  round3   ss wns_ps -4.3 tns_ps -4.3 whs_ps 21.7 ths_ps 0.0
  vt_swapped_cells 1885 L->SL 1873 R->L 8 L->R 4
  eco      ss wns_ps -4.3 tns_ps -4.3 whs_ps 21.7 ths_ps 0.0
  eco      ff wns_ps 209.0 tns_ps 0.0 whs_ps 5.2 ths_ps 0.0
  eco setup 1 hold 0 slew 146 capacitance 0

The ECO took setup from -73.2 ps on 365 endpoints to -4.3 ps on one, and hold at FF from +2.5
to +5.2 ps, in 17 minutes and without a wire changed. 146 slew pins remain: the fanout limit
that splits their nets came into the flow after p12's placement.

signoff's ``slack`` and ``electrical`` checks on p12's ECO database (``signoff run -j 4 --only
slack,electrical -D final_db=.../eco/ringstop.odb``, 11 minutes)::

  FAIL  electrical   7 of 13 items passed, 637 s
        fail slew/func/SS: 117 pins over; worst _069729_/A1 0.338 ns (at most 0.32)
        fail slew/func/TT: 55 pins over; worst _100036_/A1 0.3359 ns (at most 0.32)
        fail slew/func/FF: 90 pins over; worst _100036_/A1 0.3555 ns (at most 0.32)
        (shift: the same pins)
  FAIL  slack        35 of 36 items passed, 639 s
        fail setup/func/SS: -0.00434 ns (at least 0), u_buffer_cw1.queued[0]/QN to
             u_allocator.lock_valid[0][5]/D; 1 of 35899 endpoints miss, by 0.00434 ns in all
  figures: period_ns=1 setup_slack_ns=-0.00434 hold_slack_ns=0.005177

Every hold item passes (+5.2 ps). Final stage, 23:10 to 23:22: 78,622 cells, 58.7% utilization,
GDS 152,544,648 bytes. Views, 23:22 to 23:32, one OpenROAD session a corner, with the abutment
check passing on their LEF::

  ringstop.gds           152,544,648 bytes
  ringstop.lef               652,174
  ringstop_pins.txt          402,507
  ringstop.v              10,914,216
  ringstop_func_ss.lib     3,272,119
  ringstop_func_ff.lib     3,269,537
  ringstop_ss.spef       186,933,215   (one extraction, copied for both corners)
  ringstop_ff.spef       186,933,215
  ringstop_func.sdc        1,756,642
  ringstop_shift.sdc       1,662,418

  func ss wns_ps -4.3 tns_ps -4.3 whs_ps 21.7 ths_ps 0.0 clock_mean_ps 339.0 port_arcs_through_macro no
  func ff wns_ps 204.5 tns_ps 0.0 whs_ps 5.2 ths_ps 0.0 clock_mean_ps 219.3 port_arcs_through_macro no

``runs/p12_routed.png`` is drawn from this GDS by ``scripts/routed_picture.py``.

signoff's full run (``make signoff THREADS=12``, 23:32 to 01:05, no pending list in the clone)::

  SIGNOFF FAIL ringstop (not signed off): 25 passed; failed: slack, clocks, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

  FAIL  electrical   7 of 13 items passed   (the figures of the partial run above)
  FAIL  slack        35 of 36 items passed  setup/func/SS -0.00434 ns, 1 of 35899 endpoints
  FAIL  clocks       8 of 10 items passed, 5566 s
        fail slew/func/TT: 163.59 ps (at most 60), u_switch.gen_slice[0].gen_lane_output[1].
             flit_q[23]/CLK; 1155 of 16969 pins over
        fail slew/shift/TT: the same

Every other check passes: design, size, structure, placement, grid, crossings, LVS, equiv,
macros, parasitics, corners, power (191.1 mW), bench, coverage, IR (13.8 mV on VDD, 1.97%; 10.5
mV on VSS, 1.50%), routing, gatesim (bypass_latency 4, buffer_latency 5, lane_throughput 0.926,
without cell or wire delays), rtl, DRC (64 of 320 windows), mutants, exceptions, constrained, sdc,
goals and faults. The project's own checks on the final layout pass: scan shift through all 16
chains (2,154 bits each at 5.0 ns), the four-state reset, the SLVT share (11.3% of 78,622 cells)
and the floorplan checks. ``runs/signoff.csv`` holds the figures of ``--record`` (generated by
signoff).

p12's tree is p11c's, with gates of 64 flops and BUFx4 leaves: fewer clock pins miss than in p11
(1,155 against 2,327), but the worst is worse (163.6 ps against 110.9 ps). The tree of 787bc88
(trials p13t and p13t2) is the fix, and it has not been through a full run.

p13t: trial, a tree with capped leaves
======================================

The tree stage of 787bc88 on p12's placed database (the same placement as p11's), at 4 threads in
a scratch build folder, judged on placement parasitics. What changed against p12's tree stage:

- a gate drives its flops directly only where they span at most 30 um and number at most 32
  (``GATE_DIRECT_SINKS``); otherwise one level of BUFx12 under it drives runs of at most 24 flops
  (``GATE_CLUSTER_SINKS``) and 25 um;
- a delay buffer goes in front of the leaf's driver wherever the driver's net holds only the
  leaf, and where the leaf shares a tree net, the buffer that takes it off is a BUFx12;
- the balance measures what one buffer adds on the buffers that went in front of a driver, closes
  70% of each gap a pass, and measures again after each pass.

A first form without the last point measured 14.5 ps for one buffer in its first pass, while the
buffers of the next pass added 20.9 ps each: the first pass's buffers also unloaded the tree nets
above them. Its second pass left 553 leaves late, and the register skew after the stage was 77.2
ps at SS. Its clock-pin slew at TT (``scripts/clock_slew.tcl`` on the stage's database, placement
parasitics with the clock on M5)::

  register clock pins 16989, over 60 ps at TT: 0, worst 50.0 ps
  driver_cell                   sinks  drivers sinks_over   worst_ps
  BUFx12_ASAP7_75t_SL             <=8       88          0       12.9
  BUFx4_ASAP7_75t_SL              <=8       19          0       17.5
  ICGx8DC_ASAP7_75t_SL            <=8       20          0       27.5
  BUFx12_ASAP7_75t_SL            <=16      147          0       47.0
  BUFx12_ASAP7_75t_SL            <=24      433          0       50.0
  ICGx8DC_ASAP7_75t_SL           <=24      260          0       30.0

against 2,329 pins over 60 ps and 103.6 ps at worst on p11's routed database. The worst drivers
are cluster buffers under wide gates whose runs span up to 25 um; the routed figure may be higher,
and the full run has to show it.

The committed form (``clock_balance: pass 2, one BUFx4_ASAP7_75t_SL added 20.4 ps``; 160 leaves
late after the passes against 167 in p12), tree stage in ps:

==================================  ================  ================
                                    p12               p13t
==================================  ================  ================
setup at SS before repair           -57.9 / -5051     -56.3 / -6130
setup at SS after repair, WNS/TNS   -8.2 / -8.2       -8.2 / -74.7
hold at SS / FF after repair        +8.1 / +6.6       +16.5 / +7.7
register skew at SS / FF            56.2 / 45.8       54.7 / 49.4
registers over 30 ps, SS / FF       21 / 4            14 / 168
mean insertion at SS / FF           335.0 / 214.7     323.2 / 208.6
gates direct / through buffers      304 / 59          260 / 103
==================================  ================  ================

The skew at FF rises and 168 registers sit more than 30 ps from the mean at FF, against 4. The
cause was not read leaf by leaf; the balance reads SS only, and more leaves now end on BUFx12s
than on gates, whose delays need not scale alike from SS to FF. The next run's global route has to
show what its balance leaves at FF.

The global-route stage of 787bc88 on this trial's tree (4 threads, p12's placement, so without
the fanout limit at placement; the stage's own repair works to it): no overflow after the
router's extra iterations, setup at SS -124.2 ps after the first route. The balance moved 4 of 5
late gates and put in 717 delay buffers over four passes (early leaves 828, 405, 360, 357). The
two setup rounds reached -40.7 and then +0.7 ps; after hold repair setup was -41.2 ps (TNS -224
ps), on the link lookup of a lane buffer (``u_buffer_ccw1.lookup_entry[2]`` to ``second[19]``),
with hold +10.8 ps at SS and +5.3 ps at FF. Clock after the stage (``reports/clock.rpt``)::

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    327.3    346.3    382.2     54.9       35.9        5
  ff     registers        16969    208.5    224.7    260.0     51.5       35.3        5

Demand over the switch column's middle, overflow 0 in every band::

  band    M2 demand/free   M4 demand/free   M6 demand/free  overflow
  4              592/857          361/804           54/602         0
  3              757/857          430/803          190/603         0
  2              766/856          695/803          366/602         0
  1              855/857          523/804          179/603         0
  0              640/857          363/803           70/602         0

Against p12's global route (45.3 / 43.4 ps, no register beyond 30 ps) the skew is 9.6 and 8.1 ps
worse: 357 leaves stayed early after the last pass, whose gaps (under about 18 ps) the damped
count no longer reaches with one buffer of about 21 ps. Band 1's M2 is at 855 of 857 tracks. The
next run has to weigh the clock-pin slew that this tree fixes against the skew it gives up; a
balance buffer smaller than BUFx4 for the last few picoseconds is one way to close the gaps.

p13t2: trial, one undamped buffer for small gaps
================================================

The tree stage of 003faf5 on p12's placed database (3 threads): where one buffer closes a gap
within the tolerance, the leaf gets it undamped. Early leaves after the passes 54 (p13t: 86),
late 184 (160); after repair setup at SS -14.7 ps (TNS -94.8 ps; p13t -8.2 / -74.7), hold +14.7
ps at SS and +7.7 ps at FF, register skew 54.7 ps at SS and 49.4 ps at FF (as p13t), 161
registers beyond 30 ps at FF (168), mean insertion 324.0 ps at SS. The change is aimed at the
global-route balance, whose trial on this tree was started after this record's last full entry.

Its global-route balance (same trial, 3 threads, stopped after the balance): early leaves after
the passes fell from 357 to 181, but the skew stayed where p13t had it, 54.6 ps at SS and 51.1 ps
at FF (p13t: 54.9 and 51.5; p12: 45.3 and 43.4), with the same 5 registers more than 30 ps from
the mean at each corner. The skew is set by late registers (most 378.5 ps at SS against a mean of
342.2), which no delay buffer fixes; they were not read by name. Setup on global-route parasitics
after the balance: -175.7 ps before repair.
