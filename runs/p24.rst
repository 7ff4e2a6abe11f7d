=========================================================
p24: release 1.1.1, the clock balance read at SS and FF
=========================================================

Release 1.1.1 carries the global route's clock balance that reads late leaves against a target
at SS and one at FF and gives late leaves their delay buffers back after the delay passes too
(a1fab18, d8be070), with the RTL, constraints and the rest of the flow of release 1.1. This record
gives ``make signoff THREADS=12`` in a clone of 562ff71 with an empty build folder and the locked
limits beside the clone, started at 04:05 and ended at 07:39.

The verdict is **SIGNOFF OPEN**: 28 checks passed, the lock among them, and the goals check is
open on the lane throughput (0.765 against 0.9), which ``signoff/pending`` lists with the trials
of ``runs/t2.rst``. The release is not signed off. Every own check passed, the clock-arrival
check at SS and FF among them, so the own row of release 1.1's FF clock figures is gone from
``signoff/pending``.

Stages
======

Synthesis, placement and the tree wrote the same databases as run p23. The global route's
balance and repair gave the figures of trial t1 (``runs/p23.rst``), which ran the same script on
an identical tree database at 3 threads (``groute/reports/summary.rpt``, ps)::

  balance_late_leaves 11 delay_buffers_removed 3
  balance_late_leaves_after_passes 35 delay_buffers_removed 1
  clock balanced    ss mean_ps 353.1 register_skew_ps 36.3 port_offset_ps 19.7 port_over 0
  clock balanced    ff mean_ps 231.0 register_skew_ps 38.8 port_offset_ps 17.5 port_over 0
  repaired   ss wns_ps 30.9 tns_ps 0.0 whs_ps 16.6 ths_ps 0.0
  repaired   ff wns_ps 231.5 tns_ps 0.0 whs_ps 5.0 ths_ps 0.0

Detailed route ended with 0 violations at -83.1 ps at SS and +5.6 ps of hold at FF, and the
routed clock figures were those of t1 (43.4 / 46.6 ps of register skew, port registers within
21.8 / 23.6 ps at SS / FF). The ECO met every margin with Vt swaps alone
(``eco/reports/summary.rpt``)::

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

Final layout: 79,786 cells, 12,804.3 um2 of cells, 59.1% utilization, GDS 155,416,626 bytes
(picture ``runs/p24_routed.png``, drawn from that GDS by ``scripts/routed_picture.py``). The
views, each mode and corner in a session of its own (``views/summary_*.rpt``)::

  func ss wns_ps 5.4 tns_ps 0.0 whs_ps 13.0 ths_ps 0.0 clock_mean_ps 334.8
  func ff wns_ps 220.5 tns_ps 0.0 whs_ps 5.6 ths_ps 0.0 clock_mean_ps 220.8
  shift ss wns_ps 3922.0 tns_ps 0.0 whs_ps 13.0 ths_ps 0.0 clock_mean_ps 334.8
  shift ff wns_ps 4151.3 tns_ps 0.0 whs_ps 5.6 ths_ps 0.0 clock_mean_ps 220.8

The shift views' ``scan_en`` arc against ``clk``: setup 339.9 ps (rise) and 322.6 ps (fall),
hold 148.1 and 154.4 ps at SS; setup 210.1 and 223.6 ps, hold 121.1 and 121.6 ps at FF.

Stage times: synthesis and placement 7 minutes, the tree 13, global route 52, detailed route 60,
the ECO 12, the final layout 4, the views 8, signoff 53 and the own checks 5; 3 hours 34 minutes
in all, with no other run beside it.

signoff
=======

``signoff run --record`` on the final layout: **SIGNOFF OPEN**, 28 passed (lock, size,
placement, design, structure, coverage, bench, grid, crossings, equiv, macros, lvs, gatesim,
parasitics, electrical, slack, corners, power, drc, mutants, routing, ir, rtl, exceptions, clocks,
constrained, sdc, faults), goals open, and frozen, antenna, rebuilt and levels not applicable;
record wrote 18 figures to ``runs/signoff.csv``. Slack, in ps::

  mode   corner   setup        hold
  func   SS       +6.6         +13.0
  func   TT       +151.3       +9.4
  func   FF       +218.7       +5.6
  shift  SS       +3,925.4     +13.0
  shift  TT       +4,072.5     +9.4
  shift  FF       +4,149.5     +5.6

The worst setup path at SS runs from ``u_buffer_cw0.queued[1]`` to
``u_allocator.lock_valid[1]``; the worst hold path at FF from ``u_config.head_header[0]`` to
``u_switch.gen_slice[0].gen_lane_output[2].flit_q[0]``. In shift mode the worst setup path at
every corner is ``scan_en`` into the test enable of the clock gate
``u_switch.gen_slice[4].gen_eject_output[4].u_output_gate``. ``scan_en``'s hold was read in a
separate OpenROAD session on the final layout with its SPEF and the shift SDC, propagated clocks
(``report_checks -from scan_en``, not a script of the flow): +44.2 ps at FF and +91.0 ps at SS,
both at the SE pin of ``u_inject_core.gen_entry[0].flit_q[118]``; its setup there is +3,925.4 ps
at SS and +4,149.5 ps at FF, the path above.

Other figures: port skew 21.8, 20.9 and 23.6 ps at SS, TT and FF against signoff's 50 ps in func
mode; clock skew 46.6 ps; clock-pin slew 43.8 ps at TT; slew 319.8 ps at worst against 320;
capacitance 19.8 fF against 23.0; static IR drop 2.17% on VDD and 1.71% on VSS; power 184.9 mW
on the workload at TT, 131.3 mW of it in the macros, each at its own Liberty power plus the
1.5 mW that the limits add; coverage 748 of 748 lines and 212 of 212 branches; mutants 28 of 30
and 16 of 20 in control; DRC 0 on 258 judged rules in 64 of 320 windows (45,500 markers in rules
that stock blocks break too); routing clean on 82,782 signal nets and LVS on 82,784 nets.

Own checks
==========

Scan shift through the 16 chains (1,063 and 1,064 flops) at 5.0 ns, the four-state reset, the
SLVT share (11.4% of 79,786 cells), the floorplan check (11 rules), the abutment check on the
views' LEF and the clock-arrival check passed (``checks/clock_arrival.rpt``)::

  CLOCK ARRIVAL ss register skew 43.4 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ss port registers off the registers' mean 21.8 ps, limit 30.0 ps: met (0 of them over 30.0 ps)
  CLOCK ARRIVAL ff register skew 46.6 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ff port registers off the registers' mean 23.6 ps, limit 30.0 ps: met (0 of them over 30.0 ps)

Before and after
================

Release 1.0.3 (run p21 at 8ae75d3), release 1.1 (run p23 at 1adc3a4) and release 1.1.1 (this
run), each ``make signoff THREADS=12`` from an empty build folder; slack from signoff, clock
figures from the own clock-arrival check of the final layout::

  figure                            1.0.3 (p21)                1.1 (p23)                  1.1.1 (p24)
  setup func SS / TT / FF (ps)      +4.7 / +145.3 / +216.3     +4.1 / +156.7 / +217.7     +6.6 / +151.3 / +218.7
  hold func SS / TT / FF (ps)       +13.8 / +12.7 / +5.4       +16.0 / +12.6 / +5.2       +13.0 / +9.4 / +5.6
  setup shift SS / TT / FF (ps)     +4,004.7 / +4,145.3 /      +3,915.4 / +4,059.8 /      +3,925.4 / +4,072.5 /
                                    +4,216.3                   +4,134.8                   +4,149.5
  hold shift SS / TT / FF (ps)      +13.8 / +12.7 / +5.4       +16.0 / +12.6 / +5.2       +13.0 / +9.4 / +5.6
  scan_en paths in shift mode       none (case analysis)       setup +3,915.4 at SS,      setup +3,925.4 at SS,
                                                               hold +49.1 at FF           hold +44.2 at FF
  scan_en arc, shift views,         none                       setup 349.2 / 334.2,       setup 339.9 / 322.6,
  SS rise / fall (ps)                                          hold 136.7 / 142.0         hold 148.1 / 154.4
  register skew SS / FF             45.5 / 40.0 ps             47.3 / 50.9 ps             43.4 / 46.6 ps (limit 50)
  largest port-register offset      23.8 / 20.0 ps             25.1 / 31.3 ps             21.8 / 23.6 ps (limit 30)
  ECO Vt swaps                      465                        433                        515
  cells synthesized / final         64,126 / 78,596            64,522 / 79,788            64,522 / 79,786
  cell area                         12,663.9 um2               12,804.6 um2               12,804.3 um2
  wire length                       984,670 um                 1,007,540 um               1,007,565 um
  lane throughput (bench)           0.926 (workload then)      0.765                      0.765
  bypass / buffer latency (bench)   4 / 5 cycles               4 / 5 cycles               4 / 5 cycles
  power at TT                       190.3 mW (workload then)   184.9 mW                   184.9 mW
  static IR drop VDD / VSS          2.72 / 1.54%               2.19 / 1.71%               2.17 / 1.71%
  verdict                           SIGNOFF PASS               SIGNOFF OPEN               SIGNOFF OPEN

Release 1.0.3's lane throughput came from the bench's earlier workload, which the specification
has since replaced; the figures do not compare. Releases 1.1 and 1.1.1 share the RTL, so the
bench figures, coverage and mutants are the same.

What stays open
===============

- The lane throughput (0.765 against 0.9), in ``signoff/pending``, with its trials in
  ``runs/t2.rst``.
- Setup at SS is met by 6.6 ps and hold at FF by 5.6 ps.
- Run p23's global route did not repeat run p22's at the same inputs and thread count
  (``runs/p23.rst``), and the cause was not traced. This run's global route did repeat: ``make
  repeat STAGE=groute THREADS=12`` on its tree database, alone on the machine after the release
  run, printed ``REPEAT IDENTICAL: 14 step records and the summary``. Run p23 had a trial's global
  route beside it, and this one had none.
