=====================================
p14: full run with global-route cycles
=====================================

``make signoff THREADS=12`` in a clean clone of 6d3e566 with an empty build folder, on a new
machine. It is the first full run with the global-route repair cycles and the scan-enable tree of
d60f04f and with the routed stages reading the SDC after their SPEF (2951ad8). The ECO stage of
477324b, which widens the hold margin by the port budgets' reference offset, was put into the
clone before the run reached it. Stage databases were written at 14:11 (floorplan), 14:14
(placement), 14:27 (tree), 14:52 (global route), 15:41 (detailed route), 16:02 (ECO and final
layout) and 16:10 (views); signoff's full run followed.

Stages
======

Placement and the tree stage gave the figures of run p13 to the digit (placement -0.3 ps with
ideal clocks, 68,311 cells; tree -32.8 ps after repair, skew 38.1 ps at SS and 47.3 ps at FF),
as their inputs had not changed. Global route, no overflow in the first route (``reports/summary.rpt``, ps)::

  global_route ss wns_ps -163.5 tns_ps -17713.0 whs_ps -6.2 ths_ps -17.0
  balanced     ss wns_ps -149.9 tns_ps -23632.8 whs_ps -13.3 ths_ps -70.0
  cycle1       ss wns_ps -22.4 tns_ps -38.6 whs_ps 11.3 ths_ps 0.0
  cycle2       ss wns_ps -6.8 tns_ps -9.1 whs_ps 11.3 ths_ps 0.0
  repaired     ss wns_ps 1.3 tns_ps 0.0 whs_ps 11.3 ths_ps 0.0
  repaired     ff wns_ps 220.1 tns_ps 0.0 whs_ps 3.9 ths_ps 0.0

The balance put in 677 delay buffers over three passes. The repair cycles took setup from
-22.4 ps to +1.3 ps with no failing endpoint, where p13's single repair had left -42.7 ps and a
TNS of -4.09 ns. Register skew 50.2 ps at SS and 52.4 ps at FF, 4 port registers more than 30 ps
from the mean at each corner.

Detailed route took 43 minutes at 12 threads (p13: 2 h 9 min) and ended with 0 violations,
982,350 um of wire and 1,052,610 vias. On its extraction::

  routed     ss wns_ps -70.3 tns_ps -3191.2 whs_ps 8.0 ths_ps 0.0
  routed     ff wns_ps 221.1 tns_ps 0.0 whs_ps 3.1 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    303.8    322.4    359.8     56.0       37.4        4
  ff     registers        16969    193.3    210.0    251.2     57.9       41.2       10

The worst path is again the lane buffers' link lookup, ``u_buffer_cw1.lookup_entry[2]`` to
``second[29]`` (-70.3 ps), through placement buffers of which one BUFx2 in LVT drives 31 loads in
165.7 ps. 257 endpoints failed setup (p13: -94.8 ps and -15.85 ns).

The ECO swapped 1,396 cells (1,377 from LVT to SLVT) and 11 clock buffers in its skew round::

  reference offset ss_ps -0.08 ff_ps 0.10 hold_margin_ps 5.10
  round1   ss wns_ps -19.1 tns_ps -41.5 whs_ps 8.0 ths_ps 0.0
  round2   ss wns_ps -4.8 tns_ps -4.8 whs_ps 8.0 ths_ps 0.0
  round3   ss wns_ps 1.3 tns_ps 0.0 whs_ps 8.0 ths_ps 0.0
  eco      ss wns_ps 2.1 tns_ps 0.0 whs_ps 8.0 ths_ps 0.0
  eco      ff wns_ps 227.8 tns_ps 0.0 whs_ps 6.4 ths_ps 0.0
  eco setup 0 hold 0 slew 7 capacitance 0

The reference register of the port budgets lies within 0.1 ps of the mean at both corners, so the
4.4 ps between p13's two-corner hold figure and signoff's does not come from the reference
choice; p14's hold passed in signoff with 4.3 ps to spare, and its cause stays unexplained.

Final layout and views
======================

The final stage: 78,791 cells, 12,678.3 um2 of cells, 58.7% utilization, GDS
153,021,278 bytes. The views, one OpenROAD session a corner, with the abutment check passing on
their LEF (1,296 ring pairs, 1,296 agent pins in 8 buses)::

  ringstop.gds           153,021,278 bytes
  ringstop.lef               652,174
  ringstop_pins.txt          402,507
  ringstop.v              11,238,901
  ringstop_func_ss.lib     3,273,989
  ringstop_func_ff.lib     3,270,499
  ringstop_ss.spef       186,574,799   (one extraction, copied for both corners)
  ringstop_ff.spef       186,574,799
  ringstop_func.sdc        1,623,158
  ringstop_shift.sdc       1,623,158

  func ss wns_ps 2.1 tns_ps 0.0 whs_ps 5.2 ths_ps 0.0 clock_mean_ps 322.5 port_arcs_through_macro no
  func ff wns_ps 224.2 tns_ps 0.0 whs_ps 3.6 ths_ps 0.0 clock_mean_ps 210.0 port_arcs_through_macro no

``runs/p14_routed.png`` is drawn from this GDS by ``scripts/routed_picture.py``.

Signoff
=======

signoff's full run gave **SIGNOFF FAIL**, 25 checks passing::

  FAIL  slack        36 of 37 items passed, 357 s
          fail pending/setup/*: nothing fails under the pending row ringstop:slack:setup/*: remove the row
  OPEN  clocks       8 of 10 items passed, 2561 s
          fail slew/func/TT: 121.77 ps (at most 60), u_switch.gen_slice[0].gen_lane_output[0].flit_q[10]/CLK; 10 of 16969 pins over
  OPEN  electrical   11 of 13 items passed, 355 s
          fail slew/func/SS: 7 pins over; worst _077702_/A 0.3244 ns (at most 0.32), _088351_/A1 0.3243 ns (at most 0.32)
  figures: ... power_mw=191.03 period_ns=1 setup_slack_ns=0.002147 hold_slack_ns=0.004298 timed_endpoints=75718 ...
  SIGNOFF FAIL ringstop (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every setup and hold item passed, in both modes at every corner: setup +2.1 ps and hold +4.3 ps.
Slack failed only because the pending row for setup had nothing left under it; the row is
removed, and so is the hold row that p13 had needed. With that, the same layout stands OPEN on
two items:

- Clock-pin slew at TT, 121.8 ps on 10 pins: the same leaf as in p13, a cluster buffer under the
  gate of ``u_switch.gen_slice[0].gen_lane_output[0]`` that drives 16 flops spread over 71 um
  (read on the tree database). The runs of a wide gate were cut at equal counts, so an uneven
  spread gave one run far more than the 25 um span. The fix is trial ctsG below.
- Data-pin slew at SS, 7 pins up to 324.4 ps (347.8 ps before the ECO): every one is a load of
  ``net13052``, which a BUFx2 placement buffer (``place14990``) drives to 11 loads. The ECO made
  it SLVT, the fastest flavour, and a larger buffer needs the net routed again.

Power 191.03 mW. LVS, DRC (64 of 320 windows), IR drop, equivalence, routing, gatesim (bypass
4 cycles, buffer 5, throughput 0.926, without delays) and the rest passed. The project's own
checks passed: scan shift through 16 chains, the reset check, the SLVT share (11.6% of 78,791
cells) and the floorplan checks. ``runs/signoff.csv`` holds this run's figures (generated by
``signoff run --record``).

ctsG: trial, cluster runs cut by span
=====================================

``clock_balance::cluster_gate`` now walks a wide gate's flops in order along the longer side of
their box and starts a new run where the span from the run's first flop would pass
``GATE_CLUSTER_SPAN_UM`` (25 um) or the count ``GATE_CLUSTER_SINKS`` (24). The tree stage of the
working tree on p14's placed database, at 3 threads beside p14's own stages::

  before_repair wns_ss_ps -43.8 tns_ss_ps -4661.1 whs_ff_ps -51.9 ths_ff_ps -112261.1
  ss wns_ps -0.4 tns_ps -0.4 whs_ps 15.9 ths_ps 0.0
  ss registers       skew_ps 40.7 off_mean_ps 24.6 over_limit 0
  ff registers       skew_ps 41.7 off_mean_ps 25.9 over_limit 0

.. list-table::
   :header-rows: 1

   * - tree stage
     - p14
     - ctsG
   * - setup at SS before repair
     - -60.1 ps
     - -43.8 ps
   * - setup at SS after repair
     - -32.8 ps
     - -0.4 ps
   * - register skew SS / FF
     - 38.1 / 47.3 ps
     - 40.7 / 41.7 ps
   * - port registers over 30 ps from the mean at FF
     - 194
     - 0
   * - buffers under wide gates
     - 450
     - 446
   * - worst clock-pin slew at TT (``scripts/clock_slew.tcl``, placement parasitics)
     - 47.9 ps
     - 30.2 ps

Global route, detailed route and signoff were not run on this tree; the next full run judges it.

p15: the span-cut tree, first stages
====================================

``make signoff THREADS=12`` in a clean clone of 78d8859, with p14's synthesis and placement
reused (their inputs are unchanged), started at the tree stage at 17:25. The tree stage gave
trial ctsG's figures to the digit (-0.4 ps after repair, skew 40.7 and 41.7 ps). Global route, no
overflow in the first route (``reports/summary.rpt`` and ``reports/clock.rpt``, ps)::

  global_route ss wns_ps -157.2 tns_ps -34772.9 whs_ps -2.7 ths_ps -2.7
  cycle1       ss wns_ps -35.4 tns_ps -1552.0 whs_ps 13.7 ths_ps 0.0
  cycle2       ss wns_ps 0.5 tns_ps 0.0 whs_ps 13.7 ths_ps 0.0
  repaired     ff wns_ps 222.9 tns_ps 0.0 whs_ps 10.0 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    326.9    342.0    364.6     37.7       22.6        0
  ff     registers        16969    205.6    220.7    237.7     32.1       17.0        0

Against p14 at the same stage: setup +0.5 ps (p14 +1.3 ps), hold +13.7 and +10.0 ps (+11.3 and
+3.9 ps), register skew 37.7 and 32.1 ps (50.2 and 52.4 ps), and no port register more than
30 ps from the mean at either corner (4 at each). Detailed route, the ECO and signoff had not run
when this record was written.
