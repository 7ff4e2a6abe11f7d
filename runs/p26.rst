=====================================================================
p26: the line-end rules in the detailed route, stopped unconverged
=====================================================================

Release 1.1.2 (run p25) misses seven line-end rules of the design rule manual that the own deck
``checks/short_edges.drc`` checks over the whole die: M4, M5 and M6 S.4 (same-facing line ends
on adjacent tracks closer than 40 nm), M1 S.2, S.4 and S.5 and M3 S.2. This record gives their
causes, the router rules that address them (``flow/eol_keepout.tcl``, ``flow/tip_spacing.tcl``),
and run p26: ``make signoff THREADS=12`` in a clone of e60b323 with an empty build folder and
the locked limits beside the clone, started at 16:02 and stopped at 19:48 in detailed route,
which had not converged. No release came of it, and release 1.1.2 stands. The rules are now
behind ``ROUTE_LINE_END_RULES``, off by default, so that the flow builds release 1.1.2's layout.

Causes
======

M4 to M7 S.4. The platform's technology LEF carries the rule as an end-of-line keep-out
(``LEF58_EOLKEEPOUT``, corner only, 48 nm forward and backward) whose side extension, 24.25 nm on
M4 and M5 and 32.25 nm on M6 and M7, is a quarter nanometre more than the gap from a wire's edge
to the wire on the adjacent track (pitch minus width). The database's grid is 1 nm, and OpenROAD
reads the extensions as 24 and 32 nm (``getSideExt`` on p25's routed database). The keep-out
then ends exactly on the near edge of the adjacent track's wire, and the router's check counts
only corners strictly inside it, so no same-facing pair of ends on adjacent tracks was ever
seen. ``flow/eol_keepout.tcl`` sets the extension to pitch minus width plus 1 nm (25 and 33 nm)
and stops on a keep-out of any other shape.

M1 S.2, S.4 and S.5. Signals are routed from M2 up. All 27,121 M1 places of run p25's route lie
inside one cell's outline, most in SDFHx1 (10,783 of the S.4 places), AO21x1 and OA21x2. The 167
masters of the design, each placed alone 5 um from the next (trial, outside the repository) and
read by the deck, carry none. Each place is between the M1 of a V1 landing and another M1 shape
of the cell, for example a landing of 18 by 22 nm at (78.840, 2.644) um, 22 nm from the next
pin's tip. The technology LEF has no line-end rule on M1.

M3 S.2. Each place is a routed M3 wire 21 nm beside the 34 nm side of a power-grid M3 landing:
the stack from an M2 rail to an M5 strap (``VIA23``, an M3 pad of 90 by 34 nm, ``VIA34``), for
example VSS at (60.240, 98.280) um. The manual counts a 34 nm edge as a tip, which keeps 25 nm;
the technology LEF's end-of-line rule on M3 keeps 18 nm from edges under 25 nm only.

``flow/tip_spacing.tcl`` gives M1 and M3 one more end-of-line rule: an edge under 37 nm keeps
25 nm from other metal in front of it, and 31 nm from another such edge. The router compares no
two fixed shapes and no two edges of one polygon, so a V1 landing that stands out of its own pin
beside another part of that pin stays unseen.

Trials (outside the repository)
-------------------------------

- The platform's stock gcd block, built by the stock flow with both rule files sourced before its
  detailed route: 87 router violations after the first iteration, 0 after the fourth. The own deck
  on its final GDS: M1.S.2 20, M1.S.5 7 and no other place (84, 19, 10 and 8 M1.S.2, M1.S.4,
  M1.S.5 and M3.S.2 without the rules). The 27 left are V1 landings beside their own pin.
- p25's placement with both rules: pin access found a point for every pin (25,571 generated and
  20,854 valid via access points, against 25,287 and 21,323 without the rules; 0 pins without one).
- ``detailed_route`` on p25's routed database with the keep-out restored counted 19,627
  violations (its report after the second iteration listed 10,000 keep-out markers and 12 of
  metal spacing), and changed no wire in two
  iterations (wire length 1,007,565 um as before): without guides, the router rips up none of the
  routed nets. It stopped in its third iteration with DRT-1231. This way does not repair a routed
  layout.

Run p26
=======

Synthesis, placement and the tree wrote the same records as run p25. The global route wrote the
same DEF and route segments as run p25's at every one of its steps (``step`` lines of
``groute/reports/summary.rpt``), so the detailed route started from p25's global route. Detailed
route, with the four keep-outs restored and the M1 and M3 rule added (``route.log``)::

  eol_keepout: M4 width 25 side 25 forward 48 backward 48 (dbu)
  eol_keepout: M5 width 25 side 25 forward 48 backward 48 (dbu)
  eol_keepout: M6 width 50 side 33 forward 48 backward 48 (dbu)
  eol_keepout: M7 width 50 side 33 forward 48 backward 48 (dbu)
  tip_spacing: M1 edges under 37 dbu keep 25 dbu, 31 dbu end to end
  tip_spacing: M3 edges under 37 dbu keep 25 dbu, 31 dbu end to end

Violations after each iteration, with the iteration's time, against run p25 (no rules)::

  iteration      p26 (rules)        p25 (no rules)
  0              64,168   16.7 min   40,015   12.9 min
  1              26,599   19.7 min   11,246   14.3 min
  2              24,594   16.6 min    9,226   11.6 min
  3               4,868   14.6 min      925    7.1 min
  4               2,692    6.9 min      299    1.8 min
  5               1,808    4.5 min      142    1.2 min
  6               1,347    4.8 min       35    0.8 min
  7               1,167    4.6 min       30    0.6 min
  8               1,106    5.1 min        6    0.6 min
  9               1,067    6.6 min        6    0.5 min
  10              1,056   about 20 min    6    0.4 min
  11              stopped                  0    0.9 min

The report after iteration 10 (``route_drc.rpt-10.rpt``), by rule and layer::

  keep-out (Lef58EolKeepOut)       M4 441, M5 163, M2 81, M3 39, M6 21, M7 3
  end of line (Lef58SpacingEndOfLine)  M3 52 (27 against VDD or VSS), M4 25, M2 13, M5 5, M6 1, M7 1
  shorts                           M3 36, M2 33, M4 23, M5 12, M6 3; cuts V2 2, V4 1
  metal spacing                    M3 20, M4 13, M2 9, M5 3, M6 1, M7 1
  cut spacing table                V4 27, V3 21, V5 2, V6 1
  corner spacing                   M4 3
  M1                               none

The keep-out is the part that does not converge: the router's path search has no cost for it,
and only the markers of each iteration steer the next one. The M2 and M3 keep-outs, which the LEF
sets at 12.5 nm and which run p25 met, broke where wires moved. The M1 rule left no violation.
The run was stopped at 19:48, 1 h 50 min into the detailed route, since it would not have ended
within the session; nothing after the global route was written, so there is no routed layout
and no picture of this run. Its global-route database stays in the build folder; it equals run
p25's, so ``make route ROUTE_LINE_END_RULES=1`` restarts from there.

A build of 32e81a5 (the keep-out alone) had been started at 15:17 and was stopped in its global
route at 16:00 to add the M1 and M3 rule; it wrote nothing beyond the tree.

Diagnostic d26 ran the same detailed route on a copy of p25's global-route database at 8 threads
beside p26's earlier stages, and was stopped in iteration 3 when p26's detailed route started. Its
counts after iterations 0, 1 and 2 (64,168, 26,599 and 24,594) equal p26's at 12 threads.

What stays open
===============

- The seven line-end rules of release 1.1.2, in ``signoff/pending`` with their causes.
- The keep-out needs another approach: the manual's 40 nm in place of the LEF's 48, a keep-out on
  M4 and M5 whose ends the router can reach by extending a wire, or a pass after routing that
  moves or extends ends into line or 40 nm apart. None has been tried.
- The M1 and M3 rule on its own is run t3 (``runs/t3.rst``).
