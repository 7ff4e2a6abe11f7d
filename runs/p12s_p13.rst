======================================================
Trial p12s and run p13: useful skew in the ECO, a full run
======================================================

p12s: trial, a useful-skew round in the ECO
===========================================

The two paths that decided p12 lost their slack to the clock, not to their logic:

- after detailed route, ``u_buffer_cw0.lookup_entry[2]`` to ``u_buffer_cw0.second[20]``
  (-73.2 ps): launch clock at 389.2 ps (four balance buffers after ``clkbuf_leaf_136_clk``),
  capture clock at 315.7 ps, 73.6 ps apart before 12.5 ps of reconvergence pessimism;
- after the ECO, ``u_buffer_cw1.queued[0]`` to ``u_allocator.lock_valid[0][5]`` (-4.3 ps): launch
  at 359.0 ps, capture at 314.0 ps, 45 ps apart.

Every buffer of the tree is SLVT, so the ECO cannot make a launch earlier; it can make a capture
later by taking a clock buffer one flavour slower. The SS Liberty gives a BUFx4 23.5, 27.7 and
35.2 ps in SLVT, LVT and RVT (10 ps input slew, 2.9 fF), so each step adds 4 to 8 ps.

The round (``skew_round`` in ``flow/eco.tcl``, 5d25c56): for each endpoint still failing setup at
SS, the clock cells of the capturing register's branch, nearest first, up to the first one that the
launching register shares; a cell is taken only if it is a buffer that drives clock cells, not
register pins (so no register's clock-pin slew moves with it), with at most 64 sinks below it, and
if every register, gate and macro below it has one step (``ECO_SKEW_STEP_PS``, 6 ps) to spare over
the setup margin on the paths it launches, over the hold margin on the paths it captures (scan_en
free), and, for registers on port paths, under the registers' mean plus ``ECO_SKEW_PORT_PS``
(40 ps; signoff holds them to 5% of the period). One cell for each step the endpoint lacks. After
the swaps the same is read again without the step, and swaps are undone where a margin is missed.

A first form read the hold slack of each candidate with scan_en freed and held again around it;
each change of the case analysis timed the whole block again, and it had not finished the first
round after 16 minutes on p12's routed database; it was stopped. A second form took no cell: a
scratch script listed the capture branch of the one failing endpoint of p12's ECO database, and
the capture leaf's registers had 15.1 ps of hold slack, under the 21 ps that the step plus the
10 ps swap headroom asked for; the launching register was also taken from the wrong end of the
path's cell list (the list runs from the endpoint). The committed form reads every hold slack in
one timing and asks for the step alone.

The trial ran the ECO stage of 5d25c56 at two threads with p12's ECO database and its extraction
as its input (``reports/summary.rpt``, ps)::

  routed   ss wns_ps -4.3 tns_ps -4.3 whs_ps 21.7 ths_ps 0.0
  routed   ff wns_ps 209.0 tns_ps 0.0 whs_ps 5.2 ths_ps 0.0
  round 1 setup: 6 swaps kept, 0 undone
  round1   ss wns_ps 1.7 tns_ps 0.0 whs_ps 21.7 ths_ps 0.0
  round 1 skew: 1 swaps kept, 0 undone
  round1   ss wns_ps 2.3 tns_ps 0.0 whs_ps 21.7 ths_ps 0.0
  round 2 setup: 0 swaps kept, 0 undone

A fourth setup round alone took p12's last endpoint from -4.3 to +1.7 ps: p12's ECO had stopped
after its third round while that round still kept 2 swaps. The ECO now runs until a round keeps
nothing, at most six (``ECO_ROUNDS``). The skew round then took the endpoints under the 2 ps
margin to +2.3 ps with one swap. This database had a single failing endpoint, so the trial shows
the round working, not what it gains on a routed database with hundreds; run p13 is the first.

The round then also takes the launching branch, one flavour faster, where the capture side leaves
steps wanting. The tree's buffers are all SLVT and have no faster flavour, so a scratch copy of
p12's ECO database had its 2,501 BUFx4 balance buffers put in LVT (by ``swapMaster``, with p12's
extraction kept) to try it, and the ECO of the working tree ran on it with a setup margin of 30 ps
in place of 2 ps, so that the skew round had endpoints left after the setup round. On that copy
(setup -8.2 ps, hold -0.0 ps at FF, from the slower balance buffers), the setup round took setup
to +8.2 ps (825 swaps), and the skew round::

  skew: 60 register endpoints, 65 candidates, 49 after the hold check (43 later, 6 earlier),
        42 kept later, 6 kept earlier
  round 1 skew: 48 swaps kept, 1 undone
  round1   ss wns_ps 8.9 tns_ps 0.0 whs_ps 8.2 ths_ps 0.0

So both sides swap and the undo step works; with every path near the margin, the round moved the
worst endpoint by 0.7 ps only. That copy is not a design state and nothing else was read from it.

p13: make from an empty build folder
====================================

``make place THREADS=12`` and then ``make signoff THREADS=12`` in a clean clone of ff9750d with
an empty build folder, started at 01:47. It is the first full run with the tree of 787bc88 and
003faf5 (gates of at most 32 flops, cluster buffers of at most 24, a BUFx12 taking each shared
leaf off its net, the damped balance) and with repair working to a fanout limit of 48. The ECO
stage of 5d25c56 (the useful-skew round) was pulled into the clone while detailed route ran,
before the run reached the ECO stage. Stage databases written at 01:48 (floorplan), 01:56
(placement), 02:19 (tree), 03:20 (global route).

Placement, ideal clocks: setup at SS -10.5 ps before repair and -0.3 ps after it (p12: +1.5 and
-9.9 ps), 68,311 cells (p12 68,287), 11,273.9 um2 of cells, 54.0% utilization. By stage
(``reports/summary.rpt``)::

  stage          slack_ps  startpoint -> endpoint
  allocation         25.9  u_buffer_cw1.queued[0]/QN -> u_allocator.grant_reg_source[2]/D
  read_address      519.2  u_buffer_cw0.read_address[2]/QN -> u_buffer_cw0.gen_slice[3].u_sram.u_macro/raddr_in[2]
  switch            395.9  u_buffer_ccw1.gen_slice[0].u_sram.u_macro/rdata_out[48] -> u_switch.gen_slice[0].gen_eject_output[5].flit_q[48]/D
  head_advance        9.8  u_buffer_cw1.queued[0]/QN -> u_buffer_cw0.head[39]/D
  inputs             49.3  core_inj_flit[2] -> u_inject_core.candidate[11]/D
  outputs           283.2  u_switch.gen_slice[0].gen_eject_output[4].flit_q[6]/QN -> core_ej_flit[6]

Tree stage: setup at SS -60.1 ps before repair and -32.8 ps after it (p12: -57.9 and -8.2 ps),
hold +11.6 ps at SS and +3.9 ps at FF; 5,183 hold cells (p12 4,841). Register skew 38.1 ps at SS
and 47.3 ps at FF (p12: 56.2 and 45.8 ps), mean insertion 323.1 ps at SS; 194 port registers more
than 30 ps from the mean at FF, none at SS. The worst path after repair,
``u_switch.gen_slice[0].gen_eject_output[4].flit_q[26]`` to ``u_config.bubble[4]`` (-32.8 ps),
starts with a hold cell of 125 ps (``hold21404``, HB4 in RVT) that hold repair put on the
register's output, shared by both of its loads, and a launch clock 51.6 ps after the capture
clock (a gate, a balance buffer and a cluster buffer after ``clkbuf_6_45__f_clk``).

Global route, no overflow in the first route. First route: setup at SS -145.8 ps (TNS -28.1 ns;
p12 -180.0 ps, -71.5 ns), hold at FF -26.3 ps. The balance moved 9 late gates and put in 527
delay buffers over five passes (early leaves 695, 360, 207, 205, 189; one BUFx4 added 20.2 to
21.0 ps). Setup repair on global-route parasitics ended at +3.6 ps with no failing endpoint (755 Vt
swaps, 56 cells sized up, 39 buffers), and hold repair found 408 endpoints (p12: 1,883); after
the repaired cells were legalized and their nets routed again, setup at SS was -42.7 ps with a TNS
of -4.09 ns (p12: -33.0 ps, -57.4 ps), hold +10.5 ps at SS and +9.5 ps at FF. 5,577 hold cells
in all (p12 6,269). Clock (``reports/clock.rpt``)::

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    324.7    341.1    369.6     44.9       28.5        0
  ff     registers        16969    206.2    220.8    253.9     47.7       33.1        4

Skew is within 50 ps at both corners (p12: 45.3 and 43.4 ps); 4 port registers of
``u_switch.gen_slice[0].gen_lane_output[0]`` lie 33 ps after the mean at FF. The worst path,
``u_buffer_ccw1.queued[1]`` to ``u_buffer_cw0.count[0][4]`` (-42.7 ps), has its launch clock at
368.6 ps (two balance buffers and a BUFx12 after ``clkbuf_leaf_59_clk``) and its capture clock at
319.3 ps: 49.3 ps of skew against it, 10.0 ps of it given back as reconvergence pessimism. Its
last cell, an AO32x2, drives 19.2 fF to the capturing register's D pin (116.7 ps slew, 42.7 ps
of wire). Where the 46 ps between the repair's own figure (+3.6 ps) and the figure after the
legalization and the incremental route went was not read.

Detailed route, 03:27 to 05:36 at 12 threads: 0 violations after the router's iterations (39,632
after the first, 10,457 after the second, 8,942 after the third, 47 and then 0 at the end). On
the extraction after detailed route (``reports/summary.rpt``, ps)::

  routed     ss wns_ps -94.8 tns_ps -15850.9 whs_ps 7.4 ths_ps 0.0
  routed     ff wns_ps 209.1 tns_ps 0.0 whs_ps 3.5 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    298.5    316.7    351.5     53.0       34.8        4
  ff     registers        16969    189.9    206.0    243.7     53.7       37.6        4

Setup is worse than p12's after detailed route (-73.2 ps, TNS -5.75 ns): the global route
stage had left -42.7 ps and -4.09 ns where p12's left -33.0 ps and -57.4 ps. The worst paths are
again the lane buffers' link lookup (``u_buffer_cw0.lookup_entry[2]`` to ``second[20]``,
-94.8 ps). 1,922 pins are over the 320 ps slew limit (up to 446.6 ps), 1,872 of them scan-enable
pins: a scratch script listed the drivers of every pin over the limit on this database, and 39
of the 40 nets are driven by ``fanout*`` buffers, each a BUFx2 in LVT with exactly 48 scan-enable
loads (333 to 394 ps); the 40th is a data net, ``_068467_`` (INVx1, 10 loads, 446.6 ps). The
scan-enable tree of the global-route stage cuts its loads into 10 um tiles with one BUFx4 each;
tiles held up to 70 pins, over the fanout limit of 48 that repair works to since 787bc88, and
repair_design split each such tile with a BUFx2 of 48 loads. p12, without the fanout limit, had
no scan-enable pin over the limit.

ECO (5d25c56 and 8ca9d0b), 05:37 to 06:14 (``reports/summary.rpt``, ps)::

  routed   ss wns_ps -94.8 tns_ps -15850.9 whs_ps 7.4 ths_ps 0.0
  routed setup 640 hold 0 slew 1922 capacitance 0
  round 1 setup: 2303 swaps kept, 0 undone
  round1   ss wns_ps -39.1 tns_ps -460.1 whs_ps 7.4 ths_ps 0.0
  skew: 55 register endpoints, 46 candidates, 25 after the hold check (25 later, 0 earlier),
        25 kept later, 0 kept earlier
  round 1 skew: 25 swaps kept, 0 undone
  round1   ss wns_ps -39.1 tns_ps -365.0 whs_ps 7.4 ths_ps 0.0
  round 1 hold: 2 swaps kept, 0 undone
  round 1 slew: 39 swaps kept, 0 undone
  round1 setup 34 hold 0 slew 259 capacitance 0
  round 2 setup: 97 swaps kept, 0 undone
  round2   ss wns_ps -26.9 tns_ps -171.8 whs_ps 9.5 ths_ps 0.0
  skew: 14 register endpoints, 17 candidates, 5 after the hold check (5 later, 0 earlier),
        5 kept later, 0 kept earlier
  round 3 setup: 12 swaps kept, 0 undone
  round 4 setup: 10 swaps kept, 0 undone
  skew: 12 register endpoints, 10 candidates, 0 after the hold check
  round 5 setup: 0 swaps kept, 0 undone
  eco      ss wns_ps -24.9 tns_ps -129.3 whs_ps 9.1 ths_ps 0.0
  eco      ff wns_ps 217.4 tns_ps 0.0 whs_ps 5.1 ths_ps 0.0
  eco setup 12 hold 0 slew 259 capacitance 0

The skew round kept 30 swaps, all on capture branches, and took TNS from -460 to -365 ps in the
first round; it did not move the worst endpoint, whose capture leaf holds registers with too
little hold slack. The slew round put the 39 scan-enable BUFx2 in SLVT and left 259 pins over
the limit. The worst path after the ECO, ``u_buffer_cw0.lookup_entry[2]`` to
``u_buffer_cw0.second[22]`` (-24.9 ps), has its launch clock at 355.0 ps (three balance buffers
between ``clkbuf_6_34__f_clk`` and the leaf buffer lift it by 73.8 ps) and its capture clock at
286.1 ps, 68.9 ps apart before 17.3 ps of reconvergence pessimism; its data path carries three
placement buffers of 62, 127 and 115 ps, all SLVT already.

Final stage, 06:14 to 06:22: 79,103 cells, 59.2% utilization, GDS 152,772,216 bytes. Views,
06:22 to 06:34, one OpenROAD session a corner, with the abutment check passing on their LEF::

  ringstop.gds           152,772,216 bytes
  ringstop.lef               652,174
  ringstop_pins.txt          402,507
  ringstop.v              10,823,195
  ringstop_func_ss.lib     3,274,008
  ringstop_func_ff.lib     3,270,338
  ringstop_ss.spef       188,011,106   (one extraction, copied for both corners)
  ringstop_ff.spef       188,011,106
  ringstop_func.sdc        1,764,494
  ringstop_shift.sdc       1,638,862

  func ss wns_ps -24.9 tns_ps -129.3 whs_ps -2.3 ths_ps -2.3 clock_mean_ps 316.8 port_arcs_through_macro no
  func ff wns_ps 223.7 tns_ps 0.0 whs_ps 3.5 ths_ps 0.0 clock_mean_ps 206.1 port_arcs_through_macro no

``runs/p13_routed.png`` is drawn from this GDS by ``scripts/routed_picture.py``.

signoff's full run on p13 (``signoff run -j 12 signoff/ringstop.toml --record``, after the views)
gave **SIGNOFF FAIL**: 25 checks passed; slack failed; clocks and electrical stayed open under
their pending rows; lock, frozen, antenna, rebuilt, levels and record did not apply. Its own
lines, in short:

- slack: setup in func at SS -24.9 ps on 12 of 35,899 endpoints, the worst
  ``u_buffer_cw0.lookup_entry[2]`` to ``u_buffer_cw0.second[22]``, as the ECO's own figure; hold
  in func and in shift at SS -2.45 ps on one input path, ``ring_e_ccw0_flit[15]`` to
  ``u_input_ccw0.arrive_target[2]`` (see "SDC order on extracted parasitics" below), which no
  pending row covered.
- clocks: clock-pin slew at TT up to 115.59 ps on 10 of 16,969 register pins, the worst
  ``u_switch.gen_slice[0].gen_lane_output[0].flit_q[10]/CLK`` (p12: 1,155 pins, up to
  163.6 ps).
- electrical: data-pin slew over 320 ps at SS only, 259 pins up to 392.8 ps (worst
  ``place13688/A``); TT and FF pass.
- power 190.86 mW; static IR drop 13.9 mV on VDD (1.99%) and 10.8 mV on VSS (1.54%); gatesim on
  the final netlist, without delays: bypass 4 cycles, buffer 5 cycles, throughput 0.926; DRC on
  64 of 320 windows clean; LVS, equivalence, routing, parasitics and the rest of the 25 pass.

The project's own checks on p13's final layout passed: the scan flush of 16 chains, the reset
check, the SLVT share (12.7% of 79,103 cells) and the floorplan checks. The build folder of p13
was lost with its machine before its ``signoff.csv`` was copied into the project, so
``runs/signoff.csv`` still holds run p12's figures.

grC: trial, repair cycles at global route
=========================================

Between the setup repair's own figure (+3.6 ps) and the timing after the repaired cells were
legalized and their nets routed (-42.7 ps, TNS -4.09 ns), p13's global-route stage lost 46 ps: the
repair reads new and moved cells' nets as estimates, not as routed. The stage now repairs again on
the routes of the last repair's changes, until setup and hold are met or three cycles have run
(``GROUTE_REPAIR_CYCLES``). The global-route stage of the working tree on p13's tree database, at 3
threads beside p13's detailed route (``reports/summary.rpt``, ps)::

  cycle1     ss wns_ps -42.7 tns_ps -4089.1 whs_ps 10.5 ths_ps 0.0
  cycle2     ss wns_ps -16.5 tns_ps -80.6 whs_ps 10.5 ths_ps 0.0
  repaired   ss wns_ps 0.8 tns_ps 0.0 whs_ps 10.5 ths_ps 0.0
  repaired   ff wns_ps 219.8 tns_ps 0.0 whs_ps 9.5 ths_ps 0.0

The first cycle equals p13's stage to the digit; the second and third took setup to +0.8 ps with
no failing endpoint at SS, hold +10.5 ps at SS and +9.5 ps at FF (2 hold endpoints found in each
later cycle), against p13's -42.7 ps and -4.09 ns. The trial used the old scan-enable tree.

scanT: trial, the scan-enable tree within the fanout limit
==========================================================

``buffer_tree`` now cuts a tile of more than 32 loads into runs of at most 32 in order of x, one
buffer each. A scratch script built the scan-enable tree of the working tree on p13's tree
database and counted the loads: 691 BUFx4 and 30 BUFx12, at most 32 loads on any of them, none
over 48, 30 on the port buffer, and ``report_check_types -max_fanout -violators`` with scan_en free
listed no net. Repair thus has no scan-enable net to split; the next full run judges the slew.

ctsK: trial, a balance that reads setup
=======================================

The balance lifts every early leaf toward the arrival that 95% of the clock pins reach, whatever
the leaf's registers launch; p13's worst paths after the ECO had their launch leaves lifted by up
to 74 ps. ``clock_balance::setup_count`` lifts a leaf only as far as the worst setup slack of the
paths its registers launch allows (read before repair, on the pass's own parasitics, against
``BALANCE_SETUP_KEEP_PS``), but always to within ``BALANCE_EARLY_LIMIT_PS`` (40 ps) of the target.
The tree stage of the working tree with a keep of 0 ps on p13's placed database, at 3 threads
(``reports/summary.rpt``, ps)::

  before_repair wns_ss_ps -57.8 tns_ss_ps -1253.5 whs_ff_ps -65.7 ths_ff_ps -116024.6
  ss wns_ps -33.0 tns_ps -438.7 whs_ps 12.6 ths_ps 0.0
  ss registers       skew_ps 69.7 off_mean_ps 39.4 over_limit 584
  ff registers       skew_ps 63.5 off_mean_ps 34.7 over_limit 228

against p13's tree stage: -60.1 ps and -3.34 ns before repair, -32.8 ps and -411.8 ps after it,
skew 38.1 and 47.3 ps with no register more than 30 ps from the mean at SS. The balance held back
54, 117 and 101 leaves in its first passes. It took two thirds of the TNS away before repair, but
repair ended where it ends without it, on the same path (a hold cell on
``u_switch.gen_slice[0].gen_eject_output[4].flit_q[26]``'s output, -33.0 ps), and skew rose by 31
ps at SS, with 536 port registers more than 30 ps from the mean. The check stays in
``flow/clock_balance.tcl`` and is off (``BALANCE_SETUP_KEEP_PS`` empty); the global-route balance,
where the routed paths' launch leaves got their lift, was not tried with it.

SDC order on extracted parasitics
=================================

signoff's full run on p13 failed hold at SS by -2.45 ps on one input path, ``ring_e_ccw0_flit[15]``
to ``u_input_ccw0.arrive_target[2]``, which p13's ECO had timed at +9.1 ps (its worst hold at SS);
the views' SS session gave -2.3 ps. The SDC counts the port budgets from the register it finds at
the mean clock arrival when it is read, and the flow's routed stages read it before the SPEF;
signoff and the views read the SPEF first. A scratch script on p13's ECO database read the
hold at SS both ways, both corners loaded: +9.08 ps with the SDC first, +2.00 ps with it read
again after the SPEF, the same endpoint worst (FF: +5.09 and +2.49 ps; setup unchanged at
-24.92 ps). The routed stages now read the SDC again after their SPEF (``read_extracted`` in
``flow/setup.tcl``). The 4.4 ps left between +2.0 and signoff's -2.45 ps, with both corners in
one session, was not explained; it is inside the ECO's hold margin of 5 ps, so the ECO's hold
round now takes such a path up.
