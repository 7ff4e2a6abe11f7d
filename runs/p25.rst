=====================================================================
p25: release 1.1.2, a grid without bends and the line-end rules
=====================================================================

The final GDS of release 1.1.1 bent M5 where the M5 design rule forbids it (ASAP7 design rule
manual, M4-M5 design rules, M5.AUX.3), at (11.844, 5.331), (11.868, 5.331), (130.116, 5.331)
and (130.140, 5.331) um. signoff's DRC did not show it, because it runs the flow's deck on 64 of
the die's 320 windows, and that deck also misses several of the manual's spacing rules at line
ends. Release 1.1.2 removes the bends, adds an own deck for those rules over the whole die, and
lists what the routed layout still misses. This record gives ``make signoff THREADS=12`` in a
clone of b5941e6 with an empty build folder and the locked limits beside the clone, started at
10:53 and ended at 14:47 (3 hours 53 minutes).

The bends
=========

The four places lie in the power grid and were already in the floorplan's stream. Where the M5
straps of the west and east channels end below the bottom macros (at 5.331 um, 69 nm short of
the macro halo), the VDD straps end 51 nm inside an M8 strap. pdngen made two stacks there, and
one of them, centred at 5.305 um, used the fixed ``VIA56``, whose M5 pad (54 nm tall) reaches
1 nm past the strap's end. That step in the outline is a concave corner on M5. The other stack,
centred at 5.304 um with a 48 nm cut area, fits inside both straps.

``flow/pdn.tcl`` now removes, after pdngen, every supply via whose metal meets a strap or pad of
its net without lying inside it, with the other vias and pads of its stack. In this run it
removed exactly those two stacks (``floorplan/floorplan.log``)::

  pdn: removed the VDD stack at (11.856, 5.305) um, whose VIA56 on M5 overhangs its strap
  pdn: removed the VDD stack at (130.128, 5.305) um, whose VIA56 on M5 overhangs its strap

The streamed floorplan then had no concave corner on M4 to M9, and the routed and final layouts
have none on M4 to M7 (the own deck below, over the whole die).

The line-end rules
==================

``checks/short_edges.drc`` is a KLayout deck of our own that signoff runs as part of its drc
check (``[decks] own``), on the whole GDS rather than in windows. It holds the manual's rules
that the flow's deck misses, each shown on a prepared case (``make check-short-edges-cases``, 40
bad and 77 legal cases):

* M1 to M3: S.2 (tip to side), S.3, S.4 and S.5 (tip to tip by the edges' lengths). The flow's
  deck missed every bad case of these.
* M4 to M7: S.3 (tips on adjacent tracks without a parallel run, 40 nm) and S.4 (ends that face
  the same way on adjacent tracks with a parallel run, 40 nm apart or in line). The flow's deck
  measures these with a projection that two tips on adjacent tracks never share. The manual's
  figure for S.4 shows the offset of two such ends; it does not say whether ends exactly in line
  are allowed, and the deck takes them as legal.
* M8 and M9: S.2 and S.3. The flow's deck catches the S.3 case but reports the S.2 case only
  under other rule names, which signoff does not judge.
* M4 to M7: AUX.3, no bend, which the flow's deck checks only in the windows.

On the detailed-route database of this run, streamed and read by the deck alone at 3 threads
(7 minutes), the counts and the least gaps were::

  rule     places   gaps
  M1.S.2   10,427   18 nm at least (most 18 and 24 nm), limit 25
  M1.S.4   11,715   19 nm at least (most 22 nm), limit 31
  M1.S.5    4,990   18 nm at least (most 25 nm), limit 31
  M3.S.2    1,935   21 nm, limit 25
  M4.S.4    5,145   ends 2 to 39 nm apart, most at 6, 12, 18, 24, 30 and 36 nm
  M5.S.4      787   ends 2 to 37 nm apart, most at 8, 16, 24 and 32 nm
  M6.S.4      229   ends 8 to 37 nm apart, most at 8, 16, 24 and 32 nm
  other 21 rules 0, no bend on M4 to M7

The platform's stock gcd block, built here by the stock flow (trial, outside the repository) and
read by the same deck, shows the M1 and M3 classes as well: M1.S.2 84 places (18 and 24 nm),
M1.S.4 19, M1.S.5 10 and M3.S.2 8 (21 nm). Signals are routed from M2 up, so the M1 places lie in
the cells' own M1 and in the router's pin-access shapes. The S.4 places come from detailed
routing: the technology LEF gives the router no rule for the ends on the next track, so it ends
each wire at its via, and the offsets are the steps between the via positions of the layers
above and below. gcd uses too little M4 to M6 to show that class. The seven rules stand in
``signoff/pending`` with these figures, and no fix has been tried. They were committed (90811b0)
while this run was in its ECO, before signoff's step; no stage input differs between b5941e6 and
90811b0, so the release commit is 90811b0.

Stages
======

Synthesis, placement, the tree and global route wrote the same placement as run p24 at every
step, and the same figures: after the global route's repair +30.9 ps at SS and +5.0 ps of hold
at FF, register skew 36.3 / 38.8 ps and port registers within 19.7 / 17.5 ps at SS / FF.
Detailed route ended with 0 violations, and the ECO made the same 515 L-to-SL swaps with every
margin met (``ECO MET setup ss 6.57 >= 4.00``, ``ECO MET hold ff 5.61 >= 5.04``). Final layout:
79,786 cells, 12,804.3 um2 of cells, 59.1% utilization, GDS 155,415,566 bytes (run p24:
155,416,626), picture ``runs/p25_routed.png``. The views' summaries and the shift views'
``scan_en`` arc are those of run p24 (setup 339.9 / 322.6 ps and hold 148.1 / 154.4 ps at SS,
rise / fall).

A diagnostic run (d25) built the same stage inputs from a clone with the grid fix not yet
committed, and was stopped in detailed route to free the machine for this run. Its global route
wrote the same DEF as this run's at each of its seven placement records, but its route segments differ from the
clock balance (step 03) on, while the first route (step 02) is the same. Other jobs ran beside
d25's global route and none beside this run's. Run p23's global route differed from p22's in
the same way, and the cause is still not traced.

Stage times: synthesis and placement 8 minutes, the tree 15, global route 53, detailed route 61,
the ECO 12, the final layout 5, the views 10, signoff 61 and the own checks about 6. The
stream of the detailed-route database, the own deck's 7-minute read of it and a CI rehearsal ran
beside the ECO.

signoff
=======

``signoff run --record`` on the final layout: **SIGNOFF OPEN**, 27 passed (lock, size,
placement, design, structure, coverage, bench, grid, crossings, equiv, macros, lvs, gatesim,
parasitics, electrical, slack, corners, power, mutants, routing, ir, rtl, exceptions, clocks,
constrained, sdc, faults), drc and goals open, and frozen, antenna, rebuilt, levels and record
not applicable (record wrote its 18 figures, which equal run p24's, so ``runs/signoff.csv`` is
unchanged). Slack is that of run p24 at every mode and corner (setup +6.6 ps at SS, hold +5.6 ps
at FF), and so are port skew, clock skew 46.6 ps, clock-pin slew 43.8 ps, power 184.9 mW, IR
drop 2.17% / 1.71%, wire length 1,007,565 um and 1,076,554 vias. ``scan_en``'s hold in a separate
OpenROAD session on the final layout, as in run p24: +44.2 ps at FF and +91.0 ps at SS.

The drc check::

  OPEN  drc          4 of 11 items passed, 818 s
          fail own/short_edges/M1.S.2: 10427 of 'M1.S.2 : Min. tip-to-side spacing, ...'
          fail own/short_edges/M1.S.4: 11436 of 'M1.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31 nm'
          fail own/short_edges/M1.S.5: 4990 of 'M1.S.5 : ...'
          fail own/short_edges/M3.S.2: 1935 of 'M3.S.2 : ...'
          fail own/short_edges/M4.S.4: 5145 of 'M4.S.4 : Min. tip-to-tip spacing of two polygons on adjacent tracks with a parallel run : 40 nm'
          fail own/short_edges/M5.S.4: 787 of 'M5.S.4 : ...'
          fail own/short_edges/M6.S.4: 229 of 'M6.S.4 : ...'

The final GDS gave the detailed-route database's counts except on M1.S.4 (11,436 against
11,715), where the filler cells' M1 joins the neighbouring cells'. The flow's deck ran 258 rules
in 64 of the die's 320 windows with no judged marker (45,500 markers in 17 rules that stock
blocks break too).

Own checks
==========

Scan shift through the 16 chains (1,063 and 1,064 flops) at 5.0 ns, the four-state reset, the
SLVT share (11.4% of 79,786 cells), the floorplan check (11 rules), the abutment check on the
views' LEF and the clock-arrival check passed, with the figures of run p24 (register skew 43.4
and 46.6 ps, port registers within 21.8 and 23.6 ps of the mean at SS and FF).

Before and after
================

Release 1.1.1 (run p24 at 562ff71) and release 1.1.2 (this run), each ``make signoff
THREADS=12`` from an empty build folder::

  figure                                1.1.1 (p24)                   1.1.2 (p25)
  M5 bends (whole die)                  4 (not seen by signoff)       0
  supply stacks removed by the grid     none                          2
  own line-end deck in signoff          not run                       7 of 28 rules open
  setup func SS / TT / FF (ps)          +6.6 / +151.3 / +218.7        the same
  hold SS / TT / FF (ps)                +13.0 / +9.4 / +5.6           the same
  register skew SS / FF                 43.4 / 46.6 ps                the same
  cells, wire length                    79,786, 1,007,565 um          the same
  GDS bytes                             155,416,626                   155,415,566
  signoff                               SIGNOFF OPEN (goals)          SIGNOFF OPEN (drc, goals)

What stays open
===============

- The seven line-end rules above, in ``signoff/pending``. M4 to M6 S.4 need the router to see
  the end on the next track, or a pass after routing that moves or extends ends into line or
  40 nm apart; neither has been tried. The M1 and M3 classes also appear on the stock gcd block.
- The own deck reads the manual's S.4 figure as allowing two ends exactly in line; the manual
  does not say so.
- The flow deck's other rules are judged in signoff's 64 windows only.
- The lane throughput (0.765 against 0.9), in ``signoff/pending``, with its trials in
  ``runs/t2.rst``.
- Setup at SS is met by 6.6 ps and hold at FF by 5.6 ps.
