=============================================
p18: the run for release 1.0.1, setup missed
=============================================

``make signoff THREADS=12`` in a clean clone of 387f275, with an empty build folder and the
locked limits beside the clone, so that signoff's lock check applies. It is the first full run
with the mirroring in a session of its own (``runs/p17_repeat.rst``). Its ECO ended 12.2 ps short
of setup at SS, so it gives no release; release 1.0 stands. Stage
databases were written at 05:38 (netlist and floorplan), 05:43 (placement), 05:54 (tree), 06:34
(global route) and 07:30 (detailed route).

Stages
======

Synthesis gave 64,126 cells, placement 68,311 cells at -0.3 ps with ideal clocks, and the tree
stage -0.4 ps after repair with register skew 40.7 ps at SS and 41.7 ps at FF, the figures of p16
to the digit. The tree database is byte-identical to those of the repeat tests C3 and C4. Global
route, no overflow in the first route or after any repair (``reports/summary.rpt``, ps)::

  global_route ss wns_ps -153.4 tns_ps -46618.5 whs_ps -2.7 ths_ps -2.8
  balanced     ss wns_ps -160.8 tns_ps -37415.4 whs_ps -8.5 ths_ps -67.7
  cycle1       ss wns_ps -22.8 tns_ps -230.5 whs_ps 19.6 ths_ps 0.0
  cycle2       ss wns_ps -0.7 tns_ps -0.8 whs_ps 19.6 ths_ps 0.0
  repaired     ss wns_ps 0.7 tns_ps 0.0 whs_ps 19.6 ths_ps 0.0
  repaired     ff wns_ps 231.9 tns_ps 0.0 whs_ps 7.5 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    328.2    343.3    376.2     48.0       32.9       19
  ff     registers        16969    207.7    222.3    246.4     38.6       24.0        0

The balance put in 712 delay buffers. A second run of the stage from the same tree database
gave the same 14 step records and summary (``runs/p17_repeat.rst``).

Detailed route took 47 minutes at 12 threads (peak 34.3 GB) and ended with 0 violations after
16 iterations, 983,747 um of wire and 1,051,477 vias. On its extraction::

  routed     ss wns_ps -74.5 tns_ps -7494.4 whs_ps 13.9 ths_ps 0.0
  routed     ff wns_ps 214.7 tns_ps 0.0 whs_ps 5.5 ths_ps 0.0
  routed setup 465 hold 0 slew 0 capacitance 0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    304.5    321.1    354.5     50.0       33.4       19
  ff     registers        16969    193.1    209.3    234.1     40.9       24.8        0

ECO
===

At 387f275 the resize step found five drivers with a load pin over 300 ps, resized three of them
(two had no larger size) and routed the block again. Its detailed route stopped 70% into the
first iteration::

  resize: place15052 BUFx3_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L (311.0 ps)
  resize: place12464 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L (304.9 ps)
  resize: _057252_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L (302.4 ps)
  [ERROR DRT-1231] Pin u_inject_core.gen_entry\[0\].flit_q\[248\]/SE does not have access point

The pin's flop stands at (71.6, 187.4) um, and the three resized cells at (139.1, 46.2), (84.2,
25.9) and (99.9, 25.7) um, so the change did not touch it. At de05783 the route ran again after
the wires of that flop's five nets were destroyed, as the kit's notes advise for DRT-1231. It got
past the point where it had stopped, but it began with the 110 violations of the stopped
iteration and still had 110 after 64 iterations (38 shorts, 45 end-of-line keep-outs, 16 metal
spacing, among them the clock net ``clknet_1_1_0_clk`` against VSS on M1), and the ECO went on
to its Vt rounds with them. That run was stopped there. The routed database had no pin over its
slew limit at SS or FF (``routed ... slew 0``), so the resize was not needed. From c269ced the
resize runs only where a pin is over its limit, and the stage fails when its route leaves
violations. The ECO at c269ced is then Vt swaps only, on p18's routed wires.

The ECO at c269ced (``make signoff`` again in the same clone, brought to c269ced; every stage up to
detailed route was up to date) made 2,042 Vt swaps (2,020 from LVT to SLVT) and 19 clock-buffer
swaps in its skew rounds, and stopped gaining in its fourth round::

  resize: no pin over its slew limit, so no cell is resized
  round1   ss wns_ps -22.0 tns_ps -159.7   (setup swaps)
  round1   ss wns_ps -12.2 tns_ps -92.2    (skew swaps)
  round3   ss wns_ps -12.2 tns_ps -26.2
  eco      ss wns_ps -12.2 tns_ps -26.2 whs_ps 18.9 ths_ps 0.0
  eco      ff wns_ps 217.4 tns_ps 0.0 whs_ps 5.5 ths_ps 0.0
  ECO SHORT setup ss -12.25 < 2.00
  ECO MET hold ss 18.89 >= 5.00
  ECO MET hold ff 5.47 >= 5.00

The worst path (``reports/setup_ss.rpt``) runs from ``u_buffer_cw0.release_valid`` to
``u_buffer_cw0.free_map[7]`` through 22 cells, every one of them SLVT already. Its launching
register is clocked at 351.6 ps, 30 ps after the registers' mean, behind two delay buffers of
the global-route balance (``clock_balance_17523300`` and ``clock_balance_99316402``, 50.5 ps),
and its capturing register at 304.5 ps, the earliest register of the block. The clock thus costs
the path 47 ps, and an OR3x1 driven by a BUFx3 placement buffer takes 139.8 ps of it. No Vt swap
is left on the path, the launching branch has no faster flavour, and the capturing branch's
buffers either drive register pins or have sinks that would miss a margin, so only a change of
the balance at global route, or a larger OR3 with its nets routed again, can close it.

Register skew after the ECO (``reports/clock.rpt``, registers only) is 52.9 ps at SS and 41.1 ps
at FF, against 50.0 and 40.9 ps after detailed route. The 19 skew-round swaps made capture
buffers one flavour slower, and the latest register moved from 354.5 to 357.4 ps at SS. The skew
round bounds the registers on port paths (``ECO_SKEW_PORT_PS``), but not the others, so it can
take the register skew over its target.

Final layout and signoff
========================

Final layout: 78,499 cells, 12,651.3 um2, 58.6% utilization, 323,735 filler cells, GDS
152,914,730 bytes (``runs/p18_routed.png`` is drawn from it by ``scripts/routed_picture.py``).
signoff's worst slack per mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, ns)::

  func   SS setup -0.0122 hold 0.0156    shift  SS setup 3.9878 hold 0.0156
  func   TT setup  0.1484 hold 0.0104    shift  TT setup 4.1484 hold 0.0104
  func   FF setup  0.2136 hold 0.0047    shift  FF setup 4.2136 hold 0.0047

Hold at FF reads 4.7 ps in signoff and 5.47 ps in the ECO's own timing (scan_en free), so the
5 ps hold margin is met in the flow and 0.8 ps short of it in signoff. signoff's power and ir
checks, run on the final layout in a folder of their own (``--only power,ir``), pass::

  total pass 190.3 mW on the run test=workload,seed=1, mode func, corner TT
  drop/VDD pass 1.9846 % (at most 3), 13.9 mV at clock_balance_213217541 (36.693, 22.95)
  drop/VSS pass 1.5343 % (at most 3), 10.7 mV at _101878_ (121.311, 23.76)

.. list-table::
   :header-rows: 1

   * - power figure
     - mW
   * - ``macro_power_mw`` (20 macros)
     - 138.3
   * - ``clock_power_mw``
     - 17.2
   * - ``sequential_power_mw``
     - 11.4
   * - ``combinational_power_mw``
     - 23.4
   * - ``leakage_power_mw`` (within the above)
     - 2.9

The standard cells take 52.0 mW. The macros' 138.3 mW is their own Liberty power under the
workload, 108.3 mW or 5.4 mW each, plus the 1.5 mW each that the limits add, so signoff takes
each macro at 6.9 mW. signoff's full run (``--record``) gave SIGNOFF FAIL, 28 checks passed, failed: slack (``setup/func/SS: -0.012246 ns``, 6 of 35,899 endpoints); clocks passed with clock-pin slew 38.5 ps at TT and port skew 36.2, 27.8 and 25.0 ps at SS, TT and FF, and its clock skew figure, 52.9 ps, is the registers' spread at SS. The own checks passed (scan shift of 16 chains, four-state reset, SLVT 12.1% of 78,499 cells, floorplan 11 rules). The repeat of detailed route was ended by the kernel for want of memory beside signoff (``Out of memory: Killed process ... openroad.bin``), 50% into its first iteration with the same violation counts as p18's route up to there; detailed route has not been repeated.

Repeats
=======

The stages of this run were repeated, each from a copy of its input files into a folder of its
own at 12 threads (``make repeat``)::

  REPEAT IDENTICAL: 2 step records and the summary of build/cts and /var/cache/ringstop/R2c/cts
  REPEAT IDENTICAL: 14 step records and the summary of build/groute and /var/cache/ringstop/R2g/groute
  REPEAT IDENTICAL: 5 step records and the summary of build/eco and /var/cache/ringstop/R2e/eco

The ECO's repeat ran side by side with the ECO itself, from p18's routed database and SPEF.
