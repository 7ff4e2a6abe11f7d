==============================================
p19: release 1.0.1, signed off
==============================================

Run p18 (``runs/p18.rst``) ended 12.2 ps short of setup at SS after its ECO. This record gives
what was read on p18's databases, the changes that followed (c6dd48c, 8cb1a2c), and the run
``make signoff THREADS=12`` from an empty build folder at 8cb1a2c with the locked limits beside
the clone.

Global route against detailed route on p18
==========================================

p18's global-route database was timed on its global-route parasitics (``estimate_parasitics
-global_routing``) and then on the SPEF of its detailed route, the netlist being the same. Of the
468 endpoints that fail setup at SS after detailed route (flops still in LVT, before the ECO),
464 read under 60 ps at global route, and every one of those read better there than routed::

  estimate less routed slack, ps:  least 5.2, 10% 25.8, 25% 30.5, median 38.2, 75% 52.4, 90% 61.3, most 95.6
  global-route slack of the same endpoints, ps:  least 1.8, 10% 11.7, median 23.7, 90% 40.6, most 59.8

The global-route repair aimed at 0 ps, so every path between 0 and about 40 ps at global route was
left to the ECO. p18's last failing path (``u_buffer_cw0.release_valid`` to
``u_buffer_cw0.free_map[7]``) read +16.5 ps at global route with its clock skew already there
(launch 373.3 ps, capture 325.3 ps), and -12.2 ps after the ECO with every cell in SLVT. Its
BUFx3 placement buffer drives 11 loads over about 80 um (32 fF of wire), and the OR3x1 behind it
took 126.9 ps at global route and 139.8 ps routed.

From c6dd48c the global-route repair aims at +30 ps (``GROUTE_SETUP_MARGIN_PS``, the lower
quartile of that difference), in each of its cycles; the tree stage's repair still aims at 0 ps.

The ECO's skew rounds on p18
============================

Two trials ran the ECO on p18's routed database and SPEF, each into a folder of its own.

**E1** (the skew rounds of c6dd48c): where a later capture clock is refused because a register
below the buffer has too little hold slack (scan_en free), the cells on those hold paths that
have setup slack to spare go one flavour slower, so that the next round can take the step. In
round 1 that slowed 23 cells on 25 hold paths; the TNS after the ECO fell from -26.2 to -18.7 ps,
and the worst endpoint stayed at -12.4 ps. Its capturing branch (``clock_balance_214917558``,
``clkbuf_leaf_479_clk``) was refused on the scan-shift paths into ``u_buffer_cw0.free_map``: the
only cell on such a path is the register before it in the chain, a ``free_map`` register whose own
D input is on the failing paths, so it cannot be made slower::

  u_buffer_cw0.free_map[49]/QN -> u_buffer_cw0.free_map[46]/SI   hold at FF +10.0 ps (11 needed)
  u_buffer_cw0.free_map[40]/QN -> u_buffer_cw0.free_map[37]/SI   hold at FF +10.6 ps

E1's registers' spread at SS still came out at 52.9 ps. With the SS arrivals of p18's routed
database and of E1's ECO compared register by register, ``u_buffer_cw0.tail_entry[0][*]`` and
``u_buffer_cw0.write_entry[1]`` were clocked 35.2 ps later after the ECO, 2.9 ps after the latest
register before it (354.5 ps). The skew rounds' checks on port registers and on the spread looked
registers up by the timer's name, which for a register in an array (``free_map[7]``) lacks the
escapes of the database's name, so both checks passed over every such register. 8cb1a2c looks
them up by the database's name.

**E2** (8cb1a2c): the same first round, then two swaps undone for the spread in round 2::

  skew: 15 register endpoints, 13 candidates, 10 after the hold check (10 later, 0 earlier), 8 kept later, 0 kept earlier
  round 2 skew: 8 swaps kept, 2 undone
  eco      ss wns_ps -12.4 tns_ps -26.3 whs_ps 18.9 ths_ps 0.0
  ECO SHORT setup ss -12.41 < 2.00
  ECO MET hold ss 18.89 >= 5.00
  ECO MET hold ff 5.47 >= 5.00
  clock ss registers skew_ps 50.2 off_mean_ps 33.5 mean_ps 321.2
  clock ff registers skew_ps 41.1 off_mean_ps 25.0 mean_ps 209.3

The spread at SS is 50.2 ps against 50.0 ps after detailed route. The bound holds each round's
swaps within the spread read at the round's start; the 0.2 ps came in with the first round, whose
swaps are the same in E1 and E2 (equal step records), and was not traced to a cell. So on p18's
layout the ECO alone cannot close setup, and release 1.0.1 rests on the global-route margin.
E1 and E2 ran at 12 and 6 threads; their step records of round 1 are equal.

The release run
===============

``make signoff THREADS=12`` in a clean clone of 8cb1a2c, with an empty build folder and the
locked limits beside the clone, so that signoff's lock check applies. It started at 13:35 and
wrote its stage databases at 13:35 (netlist), 13:41 (placement), 13:52 (tree), 14:39 (global
route), 15:29 (detailed route), 15:39 (ECO) and 15:43 (final layout); signoff's full run ended at
16:49 with **SIGNOFF PASS**, and the own checks at 16:58. A first start at c6dd48c was ended during
global placement, once the name lookup above had been found wrong, and the run began again from
an empty folder at 8cb1a2c.

Synthesis, placement and the tree stage give p18's figures, and the tree database is byte-identical
to p18's (and to C3's and C4's, ``runs/p17_repeat.rst``). Global route, first route and balance as
in p18 (-153.4 ps, 712 delay buffers), then repair to the new margin (``reports/summary.rpt``
and the stage's log, ps)::

  global_route setup repair round 1: wns -106.0 -> 5.0 ps
  global_route setup repair round 2: wns 5.0 -> 19.2 ps
  global_route setup repair round 3: wns 19.2 -> 27.2 ps
  global_route setup repair round 4: wns 27.2 -> 27.6 ps
  cycle1     ss wns_ps -6.4 tns_ps -6.8 whs_ps 19.6 ths_ps 0.0
  cycle2     ss wns_ps -4.5 tns_ps -8.1 whs_ps 19.6 ths_ps 0.0
  repaired   ss wns_ps 28.4 tns_ps 0.0 whs_ps 19.6 ths_ps 0.0
  repaired   ff wns_ps 230.1 tns_ps 0.0 whs_ps 7.5 ths_ps 0.0

No overflow in the first route or after any repair. The stage took 47 minutes (p18: 40).

Detailed route took 43 min 52 s at 12 threads (peak 34.0 GB) and ended with 0 violations,
984,928 um of wire and 1,053,110 vias. On its extraction, against p18's -74.5 ps and -7,494 ps::

  routed     ss wns_ps -22.4 tns_ps -131.5 whs_ps 19.7 ths_ps 0.0
  routed     ff wns_ps 211.8 tns_ps 0.0 whs_ps 4.4 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    303.8    320.2    353.2     49.4       33.0       19
  ss     port_registers    8274    303.8    321.0    353.2     49.4       33.0       19
  ff     registers        16969    192.6    208.5    233.0     40.4       24.5        0

The ECO made 154 Vt swaps (152 from LVT to SLVT, 2,042 in p18), no clock-buffer swap and no
resize, and stopped in its second round::

  round1   ss wns_ps 2.2 tns_ps 0.0 whs_ps 19.7 ths_ps 0.0
  eco      ss wns_ps 2.2 tns_ps 0.0 whs_ps 19.7 ths_ps 0.0
  eco      ff wns_ps 211.8 tns_ps 0.0 whs_ps 5.4 ths_ps 0.0
  ECO MET setup ss 2.22 >= 2.00
  ECO MET hold ss 19.74 >= 5.14
  ECO MET hold ff 5.38 >= 5.14
  clock ss registers skew_ps 49.4 off_mean_ps 33.0 mean_ps 320.2
  clock ff registers skew_ps 40.4 off_mean_ps 24.5 mean_ps 208.5

The hold margin reads 5.14 ps because the port budgets' reference register lies 0.14 ps after the
mean at SS. Register skew after the ECO is 49.4 ps at SS and 40.4 ps at FF, as after detailed
route, within the specification's 50 ps. Nineteen port registers, ``free_map`` bits (18 in
``u_buffer_cw0``, one in ``u_buffer_cw1``), arrive 30 to 33.0 ps after the mean at SS, against the
specification's 30 ps; they did so in p18 too (19, 33.4 ps), from the global-route balance on
(19 over at global route, 32.9 ps). signoff's port-skew limit of 50 ps passes.

Final layout: 78,622 cells, 12,666.7 um2, 58.7% utilization, 323,215 filler cells, GDS
153,076,954 bytes (``runs/p19_routed.png`` is drawn from it by ``scripts/routed_picture.py``).
Views of the final layout: clock mean 320.2 ps at SS and 208.5 ps at FF, setup +2.2 ps at SS and
hold +5.4 ps at FF in their own sessions of one corner.

signoff
=======

``signoff run --record`` (from ``make signoff``): **SIGNOFF PASS ringstop: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record**. The lock check passed (2 of 2 items).
Worst slack per mode and corner (``timing/MODE/CORNER``, ns)::

  func   SS setup 0.0022 hold 0.0179    shift  SS setup 4.0022 hold 0.0179
  func   TT setup 0.1427 hold 0.0162    shift  TT setup 4.1427 hold 0.0162
  func   FF setup 0.2101 hold 0.0054    shift  FF setup 4.2101 hold 0.0054

The worst setup path at SS runs from ``u_buffer_cw1.lookup_entry[0]`` to
``u_buffer_cw1.second[20]``; the worst hold at FF from
``u_switch.gen_slice[0].gen_eject_output[4].flit_q[33]`` to ``u_config.head_number[1]``.
Clocks: clock-pin slew 38.2 ps at TT (limit 60), port skew 33.0, 27.3 and 24.5 ps at SS, TT and
FF (limit 50 ps in func mode; ``u_buffer_cw0.free_map[59]``), and signoff's clock skew figure,
49.4 ps, equals the registers' spread at SS in the project's own report. Electrical: worst slew
312.7 ps at SS against 320 ps, worst capacitance 20.6 fF against 23.04 fF. Routing: 0 opens of
81,629 signal nets, 0 shorts, 0 rule violations; DRC ran its 258 rules in 64 of the die's 320
windows, and 43,452 markers lie in 17 rules that signoff does not judge. Power and IR drop::

  total pass 190.3 mW on the run test=workload,seed=1, mode func, corner TT
  drop/VDD pass 2.0146 % (at most 3), 14.1 mV at clock_balance_213217541 (36.693, 22.95)
  drop/VSS pass 1.5364 % (at most 3), 10.8 mV at _101878_ (121.311, 23.76)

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
     - 2.8

The standard cells take 52.0 mW. The macros' 138.3 mW is their own Liberty power under the
workload, 108.3 mW or 5.4 mW each, plus the 1.5 mW each that the limits add, so signoff takes
each macro at 6.9 mW and the IR drop is computed with that, not with the specification's 1.5 mW.
The own checks passed on the final layout: scan shift through 16 chains of 1,060 and 1,061 flops
at 5.0 ns, the four-state reset (24 control output bits known), SLVT 11.4% of 78,622 cells, the
floorplan checks (11 rules) and the LEF abutment check. The figures went to ``runs/signoff.csv``.

Repeat of the global route
==========================

The run's tree database was taken through the global-route stage once more, into a folder of
its own at 12 threads (``make repeat STAGE=groute``, in the run's clone), side by side with the
run's own global route and detailed route::

  repeat: groute into /var/cache/ringstop/p19g at 12 threads
  REPEAT IDENTICAL: 14 step records and the summary of build/groute and /var/cache/ringstop/p19g/groute

The repeated stage has the run's figures: no overflow, 712 balance buffers, +28.4 ps at SS and
+7.5 ps of hold at FF after repair.
