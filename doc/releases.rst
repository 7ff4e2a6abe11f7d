========
Releases
========

Every release of the ring stop, newest last. A release is a commit of ``main`` on which ``make
signoff`` ran from an empty build folder, or as the entry says; its run record holds the figures.
Only a release whose verdict is SIGNOFF PASS is signed off. Tags are not kept with the repository, so the commit below is the
release.

.. list-table::
   :header-rows: 1

   * - version
     - commit
     - run and record
     - verdict
     - what changed
   * - 1.0
     - f90c68e
     - p16e, ``runs/p16.rst``
     - SIGNOFF PASS, 28 checks; lock, frozen, antenna, rebuilt, levels and record not applicable
       (no lock folder beside the run's clone). ``signoff run --release`` on the same layout:
       SIGNOFF PASS, 29 checks.
     - First signed-off layout: the span-cut clock tree, repair cycles and a last electrical
       repair at global route, the ECO with its resize step and Vt swaps at a 5 ps headroom. The
       run's build folder held run p16's stages up to detailed route (built from an empty folder
       at 7b942fd, same stage inputs), so the ECO, the final layout, the views and signoff ran in
       the run itself.
   * - 1.0.1
     - 8cb1a2c
     - p19, ``runs/p19.rst``
     - SIGNOFF PASS, 29 checks, lock among them; frozen, antenna, rebuilt, levels and record not
       applicable. ``make signoff THREADS=12`` from an empty build folder at the commit, with the
       locked limits beside the clone. Own checks passed (scan shift of 16 chains, four-state
       reset, SLVT 11.4%, floorplan 11 rules, abutment).
     - A layout that repeats from its inputs: the placement and tree stages mirror cells in an
       OpenROAD session of their own, every stage from the tree on writes step records, and
       ``make repeat`` compares a stage run twice (tree, global route, detailed route and ECO each
       repeated identically). The global-route repair aims at +30 ps. The ECO prints ``ECO MET``
       or ``ECO SHORT`` for each margin, resizes only where a pin is over its slew limit, keeps
       the registers' spread within 50 ps in its skew rounds and makes hold room for them. RTL,
       constraints and targets as in 1.0. Setup +2.2 ps at SS, hold +5.4 ps at FF; port registers
       up to 33.0 ps from the mean at SS, over the specification's 30 ps (1.0: 21.0 ps): a listed
       miss, the row ``port_register_arrival`` in ``signoff/pending``, which was added after the
       release.
   * - 1.0.2
     - 46c8681
     - p20, ``runs/p20.rst``
     - SIGNOFF PASS, 29 checks, lock among them; frozen, antenna, rebuilt, levels and record not
       applicable. ``make signoff THREADS=12`` from an empty build folder at the commit, with the
       locked limits beside the clone. Own checks passed (scan shift of 16 chains, four-state
       reset, SLVT 11.5%, floorplan 11 rules, abutment, and the new clock-arrival check).
     - Port registers within the specification's 30 ps of the mean clock arrival again: the
       global-route balance hangs clock gates only on tree nets with no late leaf below them and
       takes back the tree stage's delay buffers from leaves that come out late; 23.8 ps at SS
       and 20.0 ps at FF (1.0.1: 33.0 and 24.5 ps), register skew 45.5 and 40.0 ps. A new own
       check of ``make signoff`` judges both figures on the final layout, and the ECO prints them
       as ``ECO MET`` or ``ECO SHORT``. RTL, constraints and targets as in 1.0.1. Setup +2.0 ps
       at SS, hold +5.4 ps at FF.
   * - 1.0.3
     - 8ae75d3
     - p21, ``runs/p21.rst``
     - SIGNOFF PASS, 29 checks, lock among them; frozen, antenna, rebuilt, levels and record not
       applicable. ``make signoff THREADS=12`` from an empty build folder at the commit, with the
       locked limits beside the clone. Own checks passed (scan shift of 16 chains, four-state
       reset, SLVT 11.5%, floorplan 11 rules, abutment, clock arrival).
     - The ECO's setup margin is 4 ps (was 2), since the stage stops once its margins are met:
       setup +4.7 ps at SS (1.0.2: +2.0, 1.0.1: +2.2), 465 Vt swaps (1.0.2: 417). Hold +5.4 ps
       at FF, register skew 45.5 and 40.0 ps, port registers within 23.8 and 20.0 ps of the
       mean at SS and FF, wires, cells and power as in 1.0.2. RTL, constraints and targets as
       in 1.0.2.
   * - 1.1
     - 1adc3a4
     - p23, ``runs/p23.rst``
     - SIGNOFF OPEN, not signed off: 28 checks passed, lock among them; goals open on the lane
       throughput under the sustained workload (0.765 against 0.9, in ``signoff/pending``);
       frozen, antenna, rebuilt and levels not applicable. ``make signoff THREADS=12`` from an
       empty build folder at the commit, with the locked limits beside the clone. Own checks
       passed (scan shift of 16 chains, four-state reset, SLVT 11.4%, floorplan 11 rules,
       abutment) except the clock arrival at FF: register skew 50.9 ps and 3 port registers up
       to 31.3 ps from the mean, against 50 and 30 ps (in ``signoff/pending``).
     - The starvation hold ends at the injected head's grant, when nothing waits any more, or
       after 64 cycles without a returned credit, with a waiting lowering of a reservation
       counting toward it (RTL, design review DR-22 and DR-23). ``scan_en`` is timed in shift
       mode against its 350 ps budget, and the shift views at SS and FF carry its arc. The
       specification defines the sustained workload. The ECO tries faster flavours on slow
       drivers before it resizes any. Setup +4.1 ps at SS, hold +5.2 ps at FF, 79,788 cells.
   * - 1.1.1
     - 562ff71
     - p24, ``runs/p24.rst``
     - SIGNOFF OPEN, not signed off: 28 checks passed, lock among them; goals open on the lane
       throughput under the sustained workload (0.765 against 0.9, in ``signoff/pending``, with
       the trials of ``runs/t2.rst``); frozen, antenna, rebuilt and levels not applicable.
       ``make signoff THREADS=12`` from an empty build folder at the commit, with the locked
       limits beside the clone. Own checks passed (scan shift of 16 chains, four-state reset,
       SLVT 11.4%, floorplan 11 rules, abutment, clock arrival).
     - The global route's clock balance reads late leaves against a target at SS and one at FF
       and gives delay buffers back after its delay passes too: register skew 43.4 and 46.6 ps,
       port registers within 21.8 and 23.6 ps of the mean at SS and FF (1.1: 47.3 and 50.9 ps,
       25.1 and 31.3 ps). Setup +6.6 ps at SS, hold +5.6 ps at FF, 515 Vt swaps, 79,786 cells.
       RTL, constraints and targets as in 1.1.
   * - 1.1.2
     - 90811b0
     - p25, ``runs/p25.rst``
     - SIGNOFF OPEN, not signed off: 27 checks passed, lock among them; drc open on seven rules
       of the own line-end deck and goals open on the lane throughput (0.765 against 0.9), all in
       ``signoff/pending``; frozen, antenna, rebuilt and levels not applicable. ``make signoff
       THREADS=12`` from an empty build folder, with the locked limits beside the clone. The
       build started at b5941e6, and the pending rows of the line-end rules were committed as
       90811b0 during the ECO, ahead of signoff's step; no stage input differs between the two.
       Own checks passed (scan shift of 16 chains, four-state reset, SLVT 11.4%, floorplan 11
       rules, abutment, clock arrival).
     - The power grid drops two supply stacks whose ``VIA56`` overhung an M5 strap's end and bent
       M5 (M5.AUX.3). signoff's drc runs the own deck ``checks/short_edges.drc`` over the whole
       die: the design rule manual's line-end rules that the flow's deck misses and the bends of
       M4 to M7. No bend is left; the routed layout misses M4, M5 and M6 S.4 (5,145, 787 and 229
       places) and M1 S.2, S.4 and S.5 and M3 S.2, a class that the stock gcd block shows too.
       Timing, cells and power as in 1.1.1. RTL, constraints and targets as in 1.1.1.
