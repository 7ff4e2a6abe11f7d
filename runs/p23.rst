==========================================================================
p23: release 1.1, the new starvation hold and scan_en timed in shift mode
==========================================================================

Release 1.1 carries, in one layout, the starvation hold that ends at the injected head's grant,
when nothing waits any more, or after 64 cycles without a returned credit, with a waiting lowering
of a reservation counting toward it (d5879f4, design review DR-22 and DR-23); ``scan_en`` timed in
shift mode against its 350 ps budget, with shift views that carry its arc (f74288c); the
sustained workload as the specification defines it, with the lane throughput miss in
``signoff/pending`` (7df1518); and the ECO that tries faster flavours on slow drivers before it
resizes any (59771e0). This record gives ``make signoff THREADS=12`` in a clone of 1adc3a4 with an
empty build folder and the locked limits beside the clone, started at 22:02 and ended at 02:01.

The verdict is **SIGNOFF OPEN**: 28 checks passed, the lock among them, and the goals check is
open on the lane throughput (0.765 against 0.9), which ``signoff/pending`` lists. The release is
not signed off. The own clock-arrival check fails at FF (register skew 50.9 ps, three port
registers up to 31.3 ps from the mean, against 50 and 30 ps), so ``make signoff`` exits non-zero;
its own row in ``signoff/pending`` says so.

Stages
======

Synthesis gave 64,522 cells and placement 68,677 at 54.1% of the core, as in run p22, and the
tree stage wrote the same database. Global route matched p22's record for record up to the
balance, and its repair ended on the same figures (``groute/reports/summary.rpt``, ps)::

  clock first_route ss mean_ps 339.8 register_skew_ps 73.1 port_offset_ps 40.1 port_over 14
  clock first_route ff mean_ps 222.6 register_skew_ps 64.0 port_offset_ps 42.4 port_over 11
  balance_late_leaves 8 delay_buffers_removed 0
  balance_pass 4 early 206 late 14 least_ps 342.3
  clock balanced    ss mean_ps 353.3 register_skew_ps 43.3 port_offset_ps 26.7 port_over 0
  clock balanced    ff mean_ps 231.1 register_skew_ps 50.4 port_offset_ps 33.9 port_over 9
  repaired   ss wns_ps 31.0 tns_ps 0.0 whs_ps 16.6 ths_ps 0.0
  repaired   ff wns_ps 217.3 tns_ps 0.0 whs_ps 5.0 ths_ps 0.0

Detailed route ended with 0 violations, 1,007,540 um of wire and 1,076,657 vias, at -60.2 ps at
SS and +2.7 ps of hold at FF (p22: -55.8 and +4.9 ps; the routes differ in detail). Five pins
were over their slew limit. The ECO's slew swaps took two drivers one flavour faster and left none
over, so nothing was resized and no wire changed; Vt swaps then closed setup
(``eco/reports/summary.rpt``)::

  slew swaps before the resize: 2 kept, 0 undone
  resize: no pin over its slew limit, so no cell is resized
  round 1 setup: 419 swaps kept, 0 undone
  round 1 skew: 2 swaps kept, 0 undone
  round 1 hold: 7 swaps kept, 0 undone
  vt_swapped_cells 433 L->SL 423 R->SL 1 SL->L 2 L->R 7
  ECO MET setup ss 4.08 >= 4.00
  ECO MET hold ss 16.03 >= 5.12
  ECO MET hold ff 5.14 >= 5.12
  ECO MET register_skew ss 47.31 <= 50.00
  ECO MET port_offset ss 25.11 <= 30.00
  ECO SHORT register_skew ff 50.88 > 50.00
  ECO SHORT port_offset ff 31.31 > 30.00

Final layout: 79,788 cells, 12,804.6 um2 of cells, 59.1% utilization, GDS 155,500,592 bytes
(picture ``runs/p23_routed.png``, drawn from that GDS by ``scripts/routed_picture.py``). The
views of both modes were written, each mode and corner in a session of its own
(``views/summary_*.rpt``)::

  func ss wns_ps 4.1 tns_ps 0.0 whs_ps 16.0 ths_ps 0.0 clock_mean_ps 334.9
  func ff wns_ps 220.6 tns_ps 0.0 whs_ps 5.2 ths_ps 0.0 clock_mean_ps 220.9
  shift ss wns_ps 3915.3 tns_ps 0.0 whs_ps 16.0 ths_ps 0.0 clock_mean_ps 334.9
  shift ff wns_ps 4137.7 tns_ps 0.0 whs_ps 5.2 ths_ps 0.0 clock_mean_ps 220.9

The shift views carry the ``scan_en`` arc against ``clk``: setup 349.2 ps (rise) and 334.2 ps
(fall), hold 136.7 and 142.0 ps at SS; setup 222.0 and 237.9 ps, hold 116.2 and 115.8 ps at FF.

Stage times: synthesis and placement 7 minutes, the tree 14, global route 49, detailed route 66,
the ECO 16, the final layout 4, the views 12, signoff 63 and the own checks 8; 3 hours 59 minutes
in all. Trial t1 (below) ran its global route at 3 threads beside the global and detailed route,
and its first detailed route at 4 threads beside the views and signoff, until memory ran out and
the kernel ended it (its score had been raised so that it, not the release run, would go).

signoff
=======

``signoff run --record`` on the final layout: **SIGNOFF OPEN**, 28 passed (lock, size,
placement, design, structure, coverage, bench, grid, crossings, equiv, macros, lvs, gatesim,
parasitics, electrical, slack, corners, power, drc, mutants, routing, ir, rtl, exceptions, clocks,
constrained, sdc, faults), goals open, and frozen, antenna, rebuilt and levels not applicable;
record wrote 18 figures to ``runs/signoff.csv``. Slack, in ps::

  mode   corner   setup        hold
  func   SS       +4.1         +16.0
  func   TT       +156.7       +12.6
  func   FF       +217.7       +5.2
  shift  SS       +3,915.4     +16.0
  shift  TT       +4,059.8     +12.6
  shift  FF       +4,134.8     +5.2

The worst setup path at SS runs from ``u_buffer_ccw1.queued[0]`` to
``u_inject_core.candidate[9]``; the worst hold path at FF from
``u_switch.gen_slice[1].gen_lane_output[3].flit_q[50]`` to the scan input of
``u_inject_llc.gen_entry[3].flit_q[211]``. In shift mode the worst setup path at every corner is
``scan_en`` into the test enable of the clock gate
``u_switch.gen_slice[4].gen_eject_output[4].u_output_gate``. signoff names only the worst path of
each item, so ``scan_en``'s hold was read in a separate OpenROAD session on the final layout with
its SPEF and the shift SDC (``report_checks -from scan_en``, not a script of the flow): the worst
hold path from ``scan_en`` ends at the SE pin of ``u_inject_llc.gen_entry[2].flit_q[247]`` with
+49.1 ps at FF, and at ``u_inject_core.gen_entry[0].flit_q[118]`` with +100.4 ps at SS; its worst
setup, +3,911.8 ps at SS, is the path above (signoff +3,915.4 ps).

Other figures: port skew 25.1, 28.9 and 31.3 ps at SS, TT and FF against signoff's 50 ps in func
mode, the latest port register ``u_switch.gen_slice[0].gen_lane_output[1].flit_q[27]``; clock-pin
slew 43.5 ps at TT; slew 315.9 ps at worst against 320; capacitance 19.5 fF against 23.0; static
IR drop 2.19% on VDD and 1.71% on VSS; power 184.9 mW on the workload at TT, 131.3 mW of it in the
macros, each at its own Liberty power plus the 1.5 mW that the limits add; coverage 748 of 748
lines and 212 of 212 branches; mutants 28 of 30 and 16 of 20 in control; DRC 0 on 258 judged
rules in 64 of 320 windows (45,296 markers in 18 rules that stock blocks break too); LVS and
routing clean on 82,784 signal nets.

Own checks
==========

Scan shift through the 16 chains (1,063 and 1,064 flops) at 5.0 ns, the four-state reset, the
SLVT share (11.4% of 79,788 cells) and the floorplan check (11 rules) passed, and the abutment
check passed on the views' LEF. The clock-arrival check failed at FF
(``checks/clock_arrival.rpt``)::

  CLOCK ARRIVAL ss register skew 47.3 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ss port registers off the registers' mean 25.1 ps, limit 30.0 ps: met (0 of them over 30.0 ps)
  CLOCK ARRIVAL ff register skew 50.9 ps, limit 50.0 ps: MISSED
  CLOCK ARRIVAL ff port registers off the registers' mean 31.3 ps, limit 30.0 ps: MISSED (3 of them over 30.0 ps)

Before and after
================

Release 1.0.3 (run p21 at 8ae75d3) against release 1.1 (this run), each ``make signoff
THREADS=12`` from an empty build folder; slack from signoff, clock figures from the own
clock-arrival check of the final layout::

  figure                                     1.0.3 (p21)                  1.1 (p23)
  setup func SS / TT / FF (ps)               +4.7 / +145.3 / +216.3       +4.1 / +156.7 / +217.7
  hold func SS / TT / FF (ps)                +13.8 / +12.7 / +5.4         +16.0 / +12.6 / +5.2
  setup shift SS / TT / FF (ps)              +4,004.7 / +4,145.3 / +4,216.3  +3,915.4 / +4,059.8 / +4,134.8
  hold shift SS / TT / FF (ps)               +13.8 / +12.7 / +5.4         +16.0 / +12.6 / +5.2
  scan_en paths in shift mode                none (case analysis)         setup +3,915.4 ps at SS (the worst
                                                                          path), hold +49.1 ps at FF
  scan_en arc in the shift views             none                         setup 349.2 / 222.0 ps, hold
                                                                          142.0 / 116.2 ps at SS / FF (worst edge)
  register skew SS / FF                      45.5 / 40.0 ps               47.3 / 50.9 ps (limit 50)
  largest port-register offset SS / FF       23.8 / 20.0 ps               25.1 / 31.3 ps (limit 30)
  ECO Vt swaps                               465                          433
  cells synthesized / final                  64,126 / 78,596              64,522 / 79,788
  cell area                                  12,663.9 um2                 12,804.6 um2
  wire length                                984,670 um                   1,007,540 um
  lane throughput (bench)                    0.926 (workload then)        0.765 (workload of the
                                                                          specification, Credit loops)
  bypass / buffer latency (bench)            4 / 5 cycles                 4 / 5 cycles
  power at TT                                190.3 mW (workload then)     184.9 mW
  static IR drop VDD / VSS                   2.72 / 1.54%                 2.19 / 1.71%
  verdict                                    SIGNOFF PASS                 SIGNOFF OPEN (lane throughput)

Release 1.0.3's lane throughput came from the bench's earlier workload, which the specification
has since replaced; the two figures do not compare.

Trial t1: the balance read at SS and FF
========================================

The latest leaf at FF is the same in runs p22 and p23: the 11 output registers
``u_switch.gen_slice[0].gen_lane_output[1].flit_q[*]``, behind a clock gate, a delay buffer and a
cluster buffer, 24.7 ps after the registers' mean at SS and 31.1 ps at FF on p22e's final layout.
The global route's balance read every arrival at SS alone and gave late leaves their delay
buffers back only before its delay passes, which left 14 leaves late after them. Commits a1fab18
and d8be070 read late leaves against a target at each corner and give buffers back again after
the passes. They came after this release's commit and are not in it.

Trial t1 ran the global-route stage of d8be070 on a copy of p22's tree database (identical to
p23's) at 3 threads. Its first form, with the second removal right before the end of the
incremental route, stopped the electrical repair with EST-0104; the second ran through
(``groute/reports/summary.rpt`` of the trial)::

  balance_target_ss_ps 354.9
  balance_target_ff_ps 235.2
  balance_late_leaves 11 delay_buffers_removed 3
  balance_late_leaves_after_passes 35 delay_buffers_removed 1
  clock balanced    ss mean_ps 353.1 register_skew_ps 36.3 port_offset_ps 19.7 port_over 0
  clock balanced    ff mean_ps 231.0 register_skew_ps 38.8 port_offset_ps 17.5 port_over 0
  repaired   ss wns_ps 30.9 tns_ps 0.0 whs_ps 16.6 ths_ps 0.0
  repaired   ff wns_ps 231.5 tns_ps 0.0 whs_ps 5.0 ths_ps 0.0
  clock repaired    ss mean_ps 353.1 register_skew_ps 36.3 port_offset_ps 19.7 port_over 0
  clock repaired    ff mean_ps 231.0 register_skew_ps 38.8 port_offset_ps 17.5 port_over 0

against p23's 43.3 / 50.4 ps of register skew and 26.7 / 33.9 ps of port offset at SS / FF after
repair, with the same setup and hold. After the release run, the trial's detailed route (12
threads) ended with 0 violations, further from setup closure than p23's and with the clock
figures within their limits on the extracted wires (``route/reports/summary.rpt`` and
``clock.rpt`` of the trial)::

  routed     ss wns_ps -83.1 tns_ps -700.7 whs_ps 13.0 ths_ps 0.0
  routed     ff wns_ps 220.6 tns_ps 0.0 whs_ps 5.6 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        17017    312.9    334.8    356.3     43.4       21.8        0
  ss     port_registers    8321    312.9    335.6    356.0     43.1       21.8        0
  ff     registers        17017    201.2    220.8    247.8     46.6       27.1        0
  ff     port_registers    8321    202.6    223.2    244.4     41.8       23.6        0

against p23's routed 47.3 / 50.9 ps of register skew and 25.1 / 31.3 ps of port offset at SS /
FF, and -60.2 ps of setup at SS. The ECO on the trial's routed database (12 threads) then met
every margin and both clock limits at both corners, with Vt swaps alone
(``eco/reports/summary.rpt`` of the trial)::

  slew swaps before the resize: 2 kept, 0 undone
  resize: no pin over its slew limit, so no cell is resized
  vt_swapped_cells 515 L->SL 515
  ECO MET setup ss 6.57 >= 4.00
  ECO MET hold ss 13.03 >= 5.04
  ECO MET hold ff 5.61 >= 5.04
  ECO MET register_skew ss 43.41 <= 50.00
  ECO MET port_offset ss 21.83 <= 30.00
  ECO MET register_skew ff 46.61 <= 50.00
  ECO MET port_offset ff 23.61 <= 30.00

The final layout, views and signoff did not run on the trial. The trial's stages, up to the ECO,
are kept in ``/var/cache/ringstop/t1`` and the release run's, up to the views and signoff, in
``/var/cache/ringstop/rel11``, outside the repository. The trial ran its global route, detailed
route and ECO scripts directly, so its folder carries no stage hashes for them and ``make`` would
run them again; their databases serve as inputs to a direct run of the next script.

What stays open
===============

- The lane throughput (0.765 against 0.9), in ``signoff/pending``.
- The FF clock figures of this release (50.9 and 31.3 ps against 50 and 30 ps), in
  ``signoff/pending`` as an own row. The balance of d8be070 meets them after global route and
  after detailed route and after the ECO in trial t1 (46.6 and 23.6 ps at FF, setup +6.57 ps
  at SS and hold +5.61 ps at FF after the ECO); no final layout of it has been judged by signoff,
  and the next release carries it.
- Setup at SS is met by 4.1 ps and hold at FF by 5.2 ps.
- This run's global route did not repeat p22's: with the same inputs and 12 threads, its records
  match up to the DEF after the electrical repair, and the global router's segments record of
  that step differs, and detailed route then ended at -60.2 ps where p22's ended at -55.8 ps. The
  cause was not traced. Trial t1's global route ran beside it at the time.
