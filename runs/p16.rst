=================================================
p16: full run with the span-cut tree, and its ECOs
=================================================

``make signoff THREADS=12`` in a clean clone of 7b942fd with an empty build folder, on a new
machine (the build folder of p15 was gone). It is the first full run with the span-cut clusters
under wide gates (78d8859) and with the electrical repair after the global-route repair cycles
(7b942fd). Stage databases were written at 19:12 (netlist), 19:17 (placement), 19:27 (tree),
19:56 (global route), 20:47 (detailed route), 21:09 (ECO) and 21:12 (final layout).

Stages
======

Synthesis gave 64,126 cells, placement 68,311 cells at -0.3 ps with ideal clocks, and the tree
stage trial ctsG's figures to the digit: -0.4 ps after repair, register skew 40.7 ps at SS and
41.7 ps at FF, no port register more than 30 ps from the mean. Global route, no overflow in the
first route (``reports/summary.rpt`` and ``reports/clock.rpt``, ps)::

  global_route ss wns_ps -185.6 tns_ps -86096.4 whs_ps -1.1 ths_ps -1.1
  balanced     ss wns_ps -175.2 tns_ps -71205.4 whs_ps -6.1 ths_ps -29.4
  cycle1       ss wns_ps -37.3 tns_ps -299.9 whs_ps 15.3 ths_ps 0.0
  cycle2       ss wns_ps 0.2 tns_ps 0.0 whs_ps 15.3 ths_ps 0.0
  electrical_before_last_repair slew 0 capacitance 0
  electrical_after_last_repair slew 0 capacitance 0
  repaired     ss wns_ps 0.2 tns_ps 0.0 whs_ps 15.3 ths_ps 0.0
  repaired     ff wns_ps 217.8 tns_ps 0.0 whs_ps 7.0 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    328.1    344.1    367.8     39.7       23.7        0
  ff     registers        16969    208.5    222.0    241.3     32.9       19.3        0

The balance put in 837 delay buffers over five passes (p15 from the same tree database: 663, and
-157.2 ps in the first route; the stage's script differed only in its last step, which runs after
all of this, and the cause of the difference was not traced). The new electrical repair after the
repair cycles found no slew or capacitance miss on global-route parasitics, so p14's slew miss was
not left by the timing repair: it appears only on the routed extraction.

Detailed route took 45 minutes at 12 threads and ended with 0 violations, 984,795 um of wire and
1,052,020 vias. On its extraction::

  routed     ss wns_ps -52.3 tns_ps -3620.8 whs_ps 17.0 ths_ps 0.0
  routed     ff wns_ps 210.7 tns_ps 0.0 whs_ps -1.2 ths_ps -1.2
  routed setup 242 hold 1 slew 4 capacitance 0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    304.1    321.7    349.3     45.2       27.7        0
  ff     registers        16969    192.9    208.5    230.5     37.6       22.0        0

Register skew after detailed route is 45.2 ps at SS and 37.6 ps at FF (p14: 56.0 and 57.9 ps),
with no register more than 30 ps from the mean (p14: 4 and 10).

ECO of 7b942fd (Vt swaps only, headroom 10 ps)
==============================================

1,343 cells swapped (1,306 from LVT to SLVT), 11 and 4 clock buffers in the skew rounds; the
rounds stopped gaining after the fifth::

  round1   ss wns_ps -25.7 tns_ps -137.9
  round3   ss wns_ps -8.7 tns_ps -14.2
  round5   ss wns_ps -5.9 tns_ps -7.2
  eco      ss wns_ps -5.9 tns_ps -7.2 whs_ps 17.0 ths_ps 0.0
  eco      ff wns_ps 210.6 tns_ps 0.0 whs_ps 5.1 ths_ps 0.0
  eco setup 2 hold 0 slew 0 capacitance 0

Two endpoints miss (``reports/setup_ss.rpt``):

- ``u_buffer_ccw0.queued[2]`` to ``u_inject_core.candidate[35]``, -5.9 ps: every cell of the
  path is SLVT but the launching register, an LVT scan flop with 75.3 ps from clock to output.
  Its hold slack is 12.6 ps, and a setup swap asks the hold margin (5.07 ps) plus the headroom
  (10 ps), so it was never a candidate.
- ``u_buffer_cw1.queued[0]`` to ``u_buffer_cw0.head[40]``, -1.2 ps: 198.7 ps in one OA211x2
  whose input C sees 295.9 ps of slew at the far end of ``net8774``, a BUFx10 placement buffer to
  45 loads. The wire, not the driver, sets that slew.

Final layout: 78,464 cells, 12,655.1 um2, 58.6% utilization, GDS 153,011,082 bytes. Views (one
OpenROAD session a corner; abutment check passed: 1,296 ring pairs, 1,296 agent pins in 8 buses)::

  func ss wns_ps -5.9 tns_ps 0.0 whs_ps 16.3 clock_mean_ps 321.7
  func ff wns_ps 210.9 tns_ps 0.0 whs_ps 5.1 clock_mean_ps 208.5

Signoff on this layout, stopped after 22 checks
-----------------------------------------------

signoff's full run was stopped at 21:50, before its clocks check and its record, to give the
memory to run p16e below (the ECO of trial p16r had just been killed by the kernel for want of
memory, see below). Of the checks that ended::

  FAIL  electrical   13 of 14 items passed, 359 s
          fail pending/slew/*: nothing fails under the pending row ringstop:electrical:slew/*: remove the row
  FAIL  slack        35 of 36 items passed, 361 s
          fail setup/func/SS: -0.005931 ns (at least 0), u_buffer_ccw0.queued[2]/QN to u_inject_core.candidate[35]/D; 2 of 35899 endpoints miss, by 0.007151 ns in all

and size, placement, structure, design, grid, coverage, bench, crossings, equiv, macros, lvs,
parasitics, corners, gatesim, drc, power, routing, mutants, rtl and ir passed. The data-pin slew
at SS passed: the Vt swap of the slew round was enough on this routing. IR drop: VDD 13.7 mV
(1.96%), VSS 10.7 mV (1.53%); power 0.190 W (signoff's power log). The clocks check, which judges
the clock-pin slew of the span-cut tree, did not run on this layout.

Trials on p16's routed database
===============================

testH: Vt-swap ECO with a headroom of 5 ps
------------------------------------------

The ECO of 1bbe898 with ``ECO_SWAP_HEADROOM_PS=5`` and the resize step switched off
(``ECO_SLEW_TARGET_PS=1000``), on a copy of p16's routed database and SPEF, at 3 threads::

  round2   ss wns_ps -9.5 tns_ps -25.4 whs_ps 17.0
  round4   ss wns_ps -3.1 tns_ps -3.1 whs_ps 17.0
  round5   ss wns_ps -1.2 tns_ps -1.2 whs_ps 17.0
  round5   ff wns_ps 210.6 tns_ps 0.0 whs_ps 5.1
  round5 setup 1 hold 0 slew 0 capacitance 0

The undo step times hold after every round and undoes any swap that leaves a path under the
hold margin, so the headroom only narrows the candidates; at 5 ps the launching register of the
worst path became a candidate and hold stayed where it was. The headroom is 5 ps from 327120a.

p16r: the ECO of 1bbe898 (resize, then Vt swaps at a headroom of 10 ps)
-----------------------------------------------------------------------

``make signoff THREADS=10`` in a clean clone of 1bbe898, with p16's stage folders up to
detailed route copied in (their inputs are unchanged). The resize step found four drivers with
a load pin over 300 ps::

  resize: _075399_ (OAI21x1_ASAP7_75t_L, 302.9 ps) has no larger size
  resize: place12809 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L (320.0 ps)
  resize: place10712 BUFx10_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL (312.9 ps)
  resize: _091989_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L (300.5 ps)
  resize: 3 cells resized, 3 changed, 6 nets without wires
  router_violations 0
  resized  ss wns_ps -48.3 tns_ps -2978.7 whs_ps 10.9 ths_ps 0.0
  resized  ff wns_ps 206.8 tns_ps 0.0 whs_ps -1.8 ths_ps -1.8
  resized setup 228 hold 1 slew 4 capacitance 0
  round1   ss wns_ps -7.8 tns_ps -23.0 whs_ps 10.9 ths_ps 0.0

The detailed router has no incremental mode here: with six nets unrouted it assigned tracks to
every guide and routed the whole block again (pin access 6 min, routing 17.5 min at 10 threads,
0 violations). After the first Vt round setup stood at -7.8 ps (p16's own ECO: -25.7 ps). The
session then held 31 GB; when run p16e's detailed route started beside it, the kernel ended it
for want of memory (``Out of memory: Killed process ... openroad.bin``), and it left no result.
Two ECOs with a detailed route do not fit side by side in 47 GB.

p16e: the ECO of 327120a (resize, then Vt swaps at a headroom of 5 ps)
======================================================================

``make signoff THREADS=10`` in a clean clone of 327120a, with p16's stage folders up to detailed
route copied in (their inputs are unchanged, so make found them up to date). Before its signoff
began the clone was brought to f90c68e, which changes only ``signoff/pending`` and this record;
no stage reads either. The resize step gave p16r's changes to the digit (six drivers over 300 ps,
three without a larger size: two OAI21x1 and a hold buffer)::

  resize: 6 drivers of nets over 300 ps
  resize: hold24297 (HB4xp67_ASAP7_75t_R, 376.8 ps) has no larger size
  resize: place12809 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L (320.0 ps)
  resize: place10712 BUFx10_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL (312.9 ps)
  resize: _091989_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L (300.5 ps)
  router_violations 0
  resized  ss wns_ps -48.3 tns_ps -2978.7 whs_ps 10.9 ths_ps 0.0

The block's second detailed route (19 min 21 s of routing at 10 threads, peak 35.2 GB) ended with
0 violations, 984,796 um of wire and 1,052,007 vias. The Vt rounds then swapped 1,304 cells
(1,267 from LVT to SLVT) and 10 clock buffers::

  round1   ss wns_ps -7.8 tns_ps -13.7
  round2   ss wns_ps -3.0 tns_ps -3.0
  round4   ss wns_ps -1.2 tns_ps -1.2
  round5   ss wns_ps 0.6 tns_ps 0.0
  eco      ss wns_ps 1.0 tns_ps 0.0 whs_ps 10.9 ths_ps 0.0
  eco      ff wns_ps 206.7 tns_ps 0.0 whs_ps 5.1 ths_ps 0.0
  eco setup 0 hold 0 slew 0 capacitance 0

Against p16's own ECO on the same first route: -5.9 ps and 2 failing endpoints there, +1.0 ps
and none here; hold +10.9 / +5.1 ps (p16: +17.0 / +5.1 ps); no slew or capacitance miss.

Final layout: 78,464 cells, 12,655.4 um2, 58.6% utilization, 323,587 filler cells, GDS
153,014,864 bytes. ``runs/p16e_routed.png`` is drawn from this GDS by ``scripts/routed_picture.py``.

Views (one OpenROAD session a corner; the abutment check passed on their LEF: 1,296 ring pairs,
1,296 agent pins in 8 buses)::

  func ss wns_ps 1.0 tns_ps 0.0 whs_ps 13.6 ths_ps 0.0 clock_mean_ps 322.0 port_arcs_through_macro no
  func ff wns_ps 208.6 tns_ps 0.0 whs_ps 5.1 ths_ps 0.0 clock_mean_ps 208.9 port_arcs_through_macro no

  ringstop.gds           153,014,864 bytes
  ringstop.lef               652,174
  ringstop_pins.txt          402,507
  ringstop.v              11,201,397
  ringstop_func_ss.lib     3,273,317
  ringstop_func_ff.lib     3,269,939
  ringstop_ss.spef       186,598,019   (one extraction, copied for both corners)
  ringstop_ff.spef       186,598,019
  ringstop_func.sdc        1,772,346
  ringstop_shift.sdc       1,756,642

Signoff
-------

signoff's full run, with ``signoff/pending`` empty, gave **SIGNOFF PASS**::

  PASS  electrical   13 of 13 items passed, 408 s
  PASS  slack        36 of 36 items passed, 410 s
  PASS  exceptions   3 of 3 items passed, 2559 s
  PASS  clocks       10 of 10 items passed, 2560 s
  figures: bench_lane_throughput=0.926 ... bench_bypass_latency=4 bench_buffer_latency=5 synth_cells=64106 ... cell_area_um2=12655 wire_length_um=9.848e+05 power_mw=190.51 period_ns=1 setup_slack_ns=0.000992 hold_slack_ns=0.005118 timed_endpoints=75718 exceptions=2 excepted_endpoints=0 ring_edge_ratio=1.25
  SIGNOFF PASS ringstop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Worst slack per mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, ns), TNS 0
everywhere::

  func   SS setup 0.0010 hold 0.0165    shift  SS setup 4.0010 hold 0.0165
  func   TT setup 0.1441 hold 0.0108    shift  TT setup 4.1441 hold 0.0108
  func   FF setup 0.2102 hold 0.0051    shift  FF setup 4.2102 hold 0.0051

Clocks: worst clock-pin slew at TT 43.4 ps (limit 60) on
``u_switch.gen_slice[0].gen_lane_output[0].flit_q[7]/CLK``, the leaf that reached 121.8 ps in
p14; port skew 21.0 ps at SS, 17.7 ps at TT, 19.2 ps at FF (limit 50 ps in func mode), no port
register over; clock skew 44.1 ps; mean arrival 322.0 ps at SS, 247.3 ps at TT, 208.9 ps at FF.
Electrical: worst data-pin slew 308.5 ps at SS (limit 320), capacitance 17.9 fF (limit 23.0).
IR drop 13.7 mV (1.96%) on VDD and 10.7 mV (1.53%) on VSS; power 190.51 mW. Routing: 0
violations, 0 opens of 81,471 signal nets, 984,797 um, 1,052,007 vias. DRC: 0 on the 258 judged
rules in 64 of 320 windows (42,836 markers in 17 rules that stock blocks break too, not judged).
LVS passes with the macros as black boxes. Gatesim on the final netlist (without cell or wire
delays): bypass 4 cycles, buffer 5 cycles, 0.926 flits per cycle per lane. ``runs/signoff.csv``
holds the run's figures (generated by ``signoff run --record``).

The own checks on the final layout (``make signoff``): SCAN SHIFT PASS (16 chains flushed with
2,154 bits each at 5.0 ns), XRESET PASS (24 control output bits known through 4 reset cycles and
20 cycles after release), VT SHARE PASS (SLVT 11.8% of 78,464 cells), FLOORPLAN CHECK PASS (11
rules).

What stands open: the margins are thin (setup +1.0 ps at SS, hold +5.1 ps at FF), and the first
global route did not repeat between p15 and p16 from the same tree database, so a rerun of this
commit from an empty build folder may land on either side of the setup limit. No such rerun has
been made.

After it, ``signoff run signoff/ringstop.toml --release`` on the same clone and layout, in a
folder of its own::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ringstop: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
