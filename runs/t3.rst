=====================================================================
t3: the M1 and M3 line-end rule alone in the detailed route (trial)
=====================================================================

Run p26's detailed route, with the restored M4 to M7 keep-out and the M1 and M3 line-end rule
(``flow/tip_spacing.tcl``), did not converge, and most of what it left was the keep-out
(``runs/p26.rst``). This trial runs the route stage of 6b79939 in a scratch clone whose
``flow/droute.tcl`` leaves the keep-out as read and adds the M1 and M3 rule only, on a copy of
run p25's global-route database (the same as run p26's), at 12 threads, started at 19:49. A CI
rehearsal ran beside it from 19:50 to 20:10. It is a trial outside the repository's flow: with
``ROUTE_LINE_END_RULES=1`` the flow adds both rules together.

Violations after each iteration, with the iteration's time::

  iteration      t3 (M1 and M3 rule)   p26 (all rules)      p25 (no rules)
  0              46,311   18.1 min     64,168   16.7 min    40,015   12.9 min
  1              13,802   17.4 min     26,599   19.7 min    11,246   14.3 min
  2              11,235   13.5 min     24,594   16.6 min     9,226   11.6 min
  3               1,061    9.0 min      4,868   14.6 min       925    7.1 min

Up to iteration 3 the trial falls as run p25 did (by 70%, 19% and 91%, against 72%, 18% and 90%),
while run p26 fell by 59%, 8% and 80%. The trial was still running when this record was written,
halfway through iteration 4 at 894 violations, and ended with the session; its later iterations, its
final count and its layout were not seen, the own deck did not read it, and there is no picture. Whether the M1 and M3
rule converges on its own is therefore still open; if it does, it can be given its own switch and
the keep-out another approach.
