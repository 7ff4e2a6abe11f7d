==================================================
p21: release 1.0.3, the ECO at a 4 ps setup margin
==================================================

Release 1.0.2 (run p20, ``runs/p20.rst``) brought the port registers back within the
specification's 30 ps of the registers' mean clock arrival, but ended setup at SS at +2.05 ps,
0.17 ps below release 1.0.1's +2.22 ps. The ECO stage stops once every margin is met, and its
setup margin was 2 ps, so setup ends where that margin lies. Trial E4 ran the ECO on p20's routed
database with a 4 ps margin and reached +4.66 ps with hold, register skew and port-register
offsets unchanged. Commit 8ae75d3 makes 4 ps the stage's setup margin (``ECO_SETUP_MARGIN_PS``
in ``flow/backend.mk``); nothing else changed from 46c8681.

This record gives the release run ``make signoff THREADS=12`` in a clone of 8ae75d3 with an empty
build folder and the locked limits beside the clone, started at 00:23 and ended at 03:48 (3 hours
25 minutes), and the repeat of its global route, which came out identical.

Stages up to detailed route
===========================

Synthesis gave 64,126 cells and placement 68,311, as in p16 to p20. The tree, global route and
detailed route gave p20's figures line for line (``groute/reports/summary.rpt``,
``route/reports/summary.rpt``, ps)::

  clock first_route ss mean_ps 327.5 register_skew_ps 75.1 port_offset_ps 45.9 port_over 88
  balance_late_gates 15 moved 12 kept 0
  balance_late_leaves 19 delay_buffers_removed 4
  balance_buffers 708
  clock balanced    ss mean_ps 343.2 register_skew_ps 38.3 port_offset_ps 19.9 port_over 0
  clock balanced    ff mean_ps 222.3 register_skew_ps 33.2 port_offset_ps 17.9 port_over 0
  repaired   ss wns_ps 30.7 tns_ps 0.0 whs_ps 14.6 ths_ps 0.0
  repaired   ff wns_ps 232.7 tns_ps 0.0 whs_ps 7.0 ths_ps 0.0
  routed     ss wns_ps -23.9 tns_ps -320.4 whs_ps 17.7 ths_ps 0.0
  routed     ff wns_ps 216.8 tns_ps 0.0 whs_ps 5.4 ths_ps 0.0

Detailed route ended with 0 violations, 984,670 um of wire and 1,053,143 vias.

The ECO
=======

The ECO kept 449 swaps in its first setup round and 4, 5 and 7 in the next three; the fifth kept
none. No skew, hold or slew swap was needed. It swapped 465 cells (463 from LVT to SLVT, 2 from
RVT to LVT; p20: 417), the same count and figures as trial E4 at 3 threads
(``eco/reports/summary.rpt``)::

  eco      ss wns_ps 4.7 tns_ps 0.0 whs_ps 17.7 ths_ps 0.0
  eco      ff wns_ps 216.8 tns_ps 0.0 whs_ps 5.4 ths_ps 0.0
  ECO MET setup ss 4.66 >= 4.00
  ECO MET hold ss 17.67 >= 5.00
  ECO MET hold ff 5.39 >= 5.00
  ECO MET register_skew ss 45.51 <= 50.00
  ECO MET port_offset ss 23.76 <= 30.00
  ECO MET register_skew ff 39.96 <= 50.00
  ECO MET port_offset ff 20.01 <= 30.00

A Vt swap keeps the cell's footprint, so the ECO changed no wire: the routed picture
``runs/p21_routed.png``, drawn from this run's final GDS by ``scripts/routed_picture.py``, is
byte for byte p20's.

Final layout: 78,596 cells, 12,663.9 um2, 58.7% utilization, GDS 153,074,418 bytes.

signoff
=======

signoff's full run: **SIGNOFF PASS**, 29 checks passed, the lock among them; frozen, antenna,
rebuilt, levels and record do not apply (``runs/signoff.csv`` holds its figures)::

  mode   corner   setup (ps)      hold (ps)
  func   SS       +4.7            +13.8
  func   TT       +145.3          +12.7
  func   FF       +216.3          +5.4
  shift  SS       +4,004.7        +13.8
  shift  TT       +4,145.3        +12.7
  shift  FF       +4,216.3        +5.4

The worst setup path at SS runs from ``u_buffer_cw0.queued[1]`` to
``u_allocator.lock_valid[0][5]`` (+4.66 ps), the worst hold path at FF from
``u_input_ccw1.gen_slice[3].flit_q[34]`` to the SRAM's ``wdata_in[34]`` (+5.39 ps). Port skew
23.8, 21.3 and 20.0 ps at SS, TT and FF; clock skew 45.5 ps; clock-pin slew 38.9 ps; power
190.3 mW at TT (macros 138.3, clock network 17.2, registers 11.4, logic 23.4); static IR drop
19.1 mV (2.72%) on VDD and 10.8 mV (1.54%) on VSS.

The own checks of ``make signoff`` on the final layout::

  SCAN SHIFT PASS: 16 chains flushed with 2154 bits each at 5.0 ns
  XRESET PASS: 24 control output bits known through 4 reset cycles and 20 cycles after release
  VT SHARE PASS: SLVT 11.5% of 78596 cells, limit 35%
  FLOORPLAN CHECK PASS (11 rules)
  PASS abutment: 1296 ring pairs, 1296 agent pins in 8 buses of build/views/ringstop.lef
  CLOCK ARRIVAL ss register skew 45.5 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ss port registers off the registers' mean 23.8 ps, limit 30.0 ps: met (0 of them over 30.0 ps)
  CLOCK ARRIVAL ff register skew 40.0 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ff port registers off the registers' mean 20.0 ps, limit 30.0 ps: met (0 of them over 30.0 ps)
  CLOCK ARRIVAL PASS: register skew and port-register offsets within their limits at SS and FF

Stage times from the folders' logs: synthesis and placement 6 minutes, the tree 11, global route
47, detailed route 57, the ECO 19, the final layout and the views 9, signoff 49 and the own checks
7.

Before and after
================

Releases 1.0.1, 1.0.2 and 1.0.3, each ``make signoff THREADS=12`` from an empty build folder;
clock figures from the project's clock report on the final layout, slack from signoff::

  figure                                     p19 (1.0.1)       p20 (1.0.2)       p21 (1.0.3)
  setup func SS / TT / FF (ps)               +2.2/+142.7/+210.1 +2.0/+145.3/+216.3 +4.7/+145.3/+216.3
  hold func SS / TT / FF (ps)                +17.9/+16.2/+5.4  +13.8/+12.7/+5.4  +13.8/+12.7/+5.4
  largest port-register offset, SS / FF      33.0 / 24.5 ps    23.8 / 20.0 ps    23.8 / 20.0 ps
  port registers over 30 ps, SS / FF         19 / 0            0 / 0             0 / 0
  register skew, SS / FF                     49.4 / 40.4 ps    45.5 / 40.0 ps    45.5 / 40.0 ps
  ECO Vt swaps                               154               417               465
  SLVT share                                 11.4%             11.5%             11.5%
  cells in the final layout                  78,622            78,596            78,596
  wire length                                984,928 um        984,670 um        984,670 um
  power at TT                                190.3 mW          190.3 mW          190.3 mW
  static IR drop, VDD / VSS                  2.01 / 1.54%      2.72 / 1.54%      2.72 / 1.54%

The worst static drop on VDD lies on the rail between rows 76 and 77 (y 22.95 um), at the left
end of their middle segments (x 35.6 to 36.8 um), which start 3.0 um right of the macro
``u_buffer_cw1.gen_slice[4]`` and its keep-out; ``clkbuf_leaf_473_clk`` and the delay buffer
``clock_balance_213217541`` stand side by side there. It rose from 2.01% in
p19 to 2.72% in p20 and stayed there; the cells that caused the rise were not traced.

Global route repeated
=====================

After the release run had passed its global route, ``make repeat STAGE=groute
REPEAT_BUILD=/var/cache/ringstop/p21_repeat THREADS=12`` in the release clone ran the stage again
from a copy of the run's tree database into a second folder (50 minutes, beside signoff's last
timing checks and the own checks) and compared the two record by record::

  REPEAT IDENTICAL: 14 step records and the summary of build/groute and /var/cache/ringstop/p21_repeat/groute

Release 1.0.2's global route (run p20), from the same tree database, was not repeated; p21's
stages up to detailed route give p20's figures line for line.

What stays open
===============

- Setup and hold margins stay thin: +4.7 ps at SS and +5.4 ps at FF in signoff.
- The 30 ps setup margin of the global-route repair rests on runs p19 to p21 only.
- The cause of the VDD drop's rise from 2.01% to 2.72% between p19 and p20 was not traced; it is
  within the 3% limit.
- The lock's 1.5 mW a macro is added to each macro's Liberty power in signoff's power and IR
  figures (about 6.9 mW a macro against the requirement's 1.5 mW); nothing fails under it, so it
  has no pending row.
