===========================================
p19: the run for release 1.0.1
===========================================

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
