===============================================================
p22: release run of the new starvation hold, stopped at the ECO
===============================================================

Release 1.1 was to carry three changes in one layout: the starvation hold that ends at the
injected head's grant, when nothing waits any more, or after 64 cycles without a returned credit,
with a waiting lowering of a reservation counting toward it (d5879f4, design review DR-22 and
DR-23); ``scan_en`` timed in shift mode (f74288c); and the sustained workload as the
specification now defines it, with the lane throughput miss in ``signoff/pending`` (7df1518).
This record gives ``make signoff THREADS=12`` in a clone of 7df1518 with an empty build folder and
the locked limits beside the clone, started at 17:06. It stopped in the ECO at 20:02, so there is
no signoff verdict and no release.

Stages up to detailed route
===========================

Synthesis gave 64,542 cells (release 1.0.3: 64,126) and placement 68,677 at 54.1% of the core.
The tree stage ended with a register skew of 45.2 ps at FF on placement parasitics. Global route
came out of its first route further from the targets than release 1.0.3's, and its repair met
setup but left the FF clock figures over the specification's limits
(``groute/reports/summary.rpt``, ps)::

  global_route ss wns_ps -233.6 tns_ps -58581.3 whs_ps -11.4 ths_ps -20.7
  clock first_route ss mean_ps 339.8 register_skew_ps 73.1 port_offset_ps 40.1 port_over 14
  clock first_route ff mean_ps 222.6 register_skew_ps 64.0 port_offset_ps 42.4 port_over 11
  balance_buffers 617
  clock balanced    ss mean_ps 353.3 register_skew_ps 43.3 port_offset_ps 26.7 port_over 0
  clock balanced    ff mean_ps 231.1 register_skew_ps 50.4 port_offset_ps 33.9 port_over 9
  repaired   ss wns_ps 31.0 tns_ps 0.0 whs_ps 16.6 ths_ps 0.0
  repaired   ff wns_ps 217.3 tns_ps 0.0 whs_ps 5.0 ths_ps 0.0

Detailed route ended with 0 violations, 1,007,426 um of wire (release 1.0.3: 984,670) and
1,076,642 vias, and further from setup closure than release 1.0.3 (-23.9 ps)::

  routed     ss wns_ps -55.8 tns_ps -449.8 whs_ps 13.4 ths_ps 0.0
  routed     ff wns_ps 215.0 tns_ps 0.0 whs_ps 4.9 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        17017    312.4    334.3    361.5     49.1       27.2        0
  ff     registers        17017    201.5    220.4    253.7     52.2       33.3        7
  ff     port_registers    8321    202.2    222.7    253.7     51.5       33.3        7

The worst setup path runs from ``u_buffer_ccw1.release_valid`` to
``u_buffer_ccw1.write_entry[1]``. Five load pins were over their 320 ps Liberty slew limit at SS
(``route/reports/electrical.rpt``), the worst ``output3533/A`` at 330.1 ps and two
``u_inject_core`` data pins behind the hold buffer ``hold25116`` at 324.7 ps.

Where it stopped
================

With pins over their slew limit, the ECO's resize step ran first. It gave larger sizes to four
drivers, left ``hold25116`` (no larger size) as it was, legalized the block and routed it again.
Each detailed route stopped with DRT-1231 on a scan-enable pin of a flop beside the moved cells,
and the third stop ends the stage (``eco/reports/summary.rpt``, ``eco/eco.log``)::

  resize: 4 cells resized, 4 changed, 8 nets without wires
  resize: route attempt 1 stopped on u_input_ccw1.arrive_stamp\[4\]/SE without access point, ...
  resize: route attempt 2 stopped on u_buffer_cw1.gen_entry\[6\].next_link\[17\]/SE without access point, ...
  [ERROR DRT-1231] Pin u_buffer_cw1.gen_entry\[10\].next_link\[11\]/SE does not have access point
  Error: eco.tcl, 959 DRT-1231

Run p18 stopped the same way on a scan-enable pin. Clearing the wires of the failing pin's cell
does not give the pin an access point, since the router's pin access sees the same neighbours
again. Commit 59771e0 makes the drivers of pins over their slew limit take a faster flavour first,
which moves no cell and keeps every wire, and resizes only where a pin is still over the limit.

Trial p22e: the ECO in its new order on p22's routed database
=============================================================

A clone of 59771e0 took a copy of p22's build folder without its ECO folder and ran ``make
signoff THREADS=12`` from there. Every stage up to detailed route was up to date, since none of
their inputs had changed, so the ECO, the final layout, the views, signoff and the own checks ran.
This is a trial on a release run's database, not a release: the release must run from an empty
build folder.

The slew swaps took two drivers one flavour faster and left no pin over its limit, so nothing was
resized and no wire changed. Three rounds of Vt swaps then closed setup at SS
(``eco/reports/summary.rpt``)::

  slew swaps before the resize: 2 kept, 0 undone
  resize: no pin over its slew limit, so no cell is resized
  round 1 setup: 384 swaps kept, 0 undone
  round 1 skew: 4 swaps kept, 0 undone
  round 1 hold: 1 swaps kept, 0 undone
  round 2 setup: 3 swaps kept, 0 undone
  vt_swapped_cells 394 L->SL 388 R->SL 1 SL->L 4 L->R 1
  ECO MET setup ss 5.76 >= 4.00
  ECO MET hold ss 13.39 >= 5.04
  ECO MET hold ff 5.06 >= 5.04
  ECO MET register_skew ss 49.10 <= 50.00
  ECO MET port_offset ss 27.15 <= 30.00
  ECO SHORT register_skew ff 52.21 > 50.00
  ECO SHORT port_offset ff 33.32 > 30.00

The skew rounds found no swap that moved the FF figures. Final layout: 79,788 cells,
12,804.6 um2, 59.1% utilization, GDS 155,489,494 bytes (picture ``runs/p22e_routed.png``, drawn
from that GDS by ``scripts/routed_picture.py``).

The views of both modes were written (``views/summary_*.rpt``)::

  func ss wns_ps 5.8 tns_ps 0.0 whs_ps 13.4 ths_ps 0.0 clock_mean_ps 334.3
  func ff wns_ps 215.6 tns_ps 0.0 whs_ps 5.1 ths_ps 0.0 clock_mean_ps 220.4
  shift ss wns_ps 3915.2 tns_ps 0.0 whs_ps 13.4 ths_ps 0.0 clock_mean_ps 334.3
  shift ff wns_ps 4139.5 tns_ps 0.0 whs_ps 5.1 ths_ps 0.0 clock_mean_ps 220.4

The shift views carry the ``scan_en`` arc: setup 346.1 ps (rise) and 333.3 ps (fall) and hold
144.2 and 150.5 ps against ``clk`` at SS, setup 220.8 and 236.8 ps and hold 118.2 and 118.1 ps at
FF. The func view at SS has a ``scan_en`` arc too, which ``write_timing_model`` writes despite the
case analysis.

When this record was written, signoff's full run on the trial layout had passed every check that
had ended: lock, size, placement, structure, design, grid, coverage, bench, crossings, equiv,
macros, lvs, parasitics, electrical, corners, slack (36 items, setup and hold of both modes at SS,
TT and FF, ``scan_en``'s paths in shift mode among them), gatesim, power, drc, mutants, ir, routing
and rtl. Its timing audits (clocks, sdc, constrained, exceptions), the goals check, under which the
lane throughput stands in ``signoff/pending``, and the own checks were still running, so the trial
has no verdict here. The ECO's figures put the register skew at FF (52.2 ps) and the largest
port-register offset at FF (33.3 ps) over the limits of the own clock-arrival check (50 and 30 ps).

Stage times: synthesis and placement 7 minutes, the tree 15 (beside the bench and mutant runs),
global route 58, detailed route 59, the ECO 37 until it stopped.

The release run's stages are kept in ``/var/cache/ringstop/p22r`` (up to detailed route) and the
trial's in ``/var/cache/ringstop/p22t`` (to the final layout and views), outside the repository;
``make`` with ``BUILD=`` pointing there reruns only the stages whose inputs changed.

What stays open
===============

- Release 1.1 has no run from an empty build folder that reached signoff. The next release run
  starts from the commit that carries the ECO's order; trial p22e shows that order getting
  through the ECO on this layout.
- The clock figures at FF after detailed route (register skew 52.2 ps, 7 port registers up to
  33.3 ps from the mean) are over the specification's 50 and 30 ps, and the ECO's skew rounds did
  not move them in trial p22e. The tree and its balance aim at SS; FF drifted from 33.2 ps of
  register skew in release 1.0.3's global route to 50.4 ps in this one, and the cause was not
  traced.
- ``scan_en``'s paths were timed by signoff's slack check only on trial p22e's layout, not on a
  release. On a global-route database of release 1.0.3's RTL (``make mode_reports STAGE=groute``)
  the worst shift-mode setup path ended at a clock gate's test enable 432 ps after the port
  (+3,877.3 ps).
