===========================
Ring stop integration notes
===========================

The ring stop is one hardened block that the chip places 24 times, in two rings of 12 stops. Each
stop sits between its core tile (north) and its LLC slice (south). The stops of a ring are numbered
clockwise, so the east neighbour of stop n is stop n + 1 mod 12, and the ring closes from stop 11
back to stop 0. Every copy uses the same views. Only the ``stop_id`` straps and the wiring to the
neighbours differ from copy to copy.

Placement and orientation
=========================

The block is 157.68 um wide and 197.1 um high, with its ring edges west and east. A copy is placed
in R0 where its ring runs from west to east on the die. Where a ring runs back from east to west,
the copy is placed MY. Mirroring about the vertical axis puts the ``ring_e_`` pins on the die's
west side at unchanged heights and keeps the core north and the LLC south. It also reverses the
agents' bit order along the north and south edges, so the core tile and the LLC slice of an MY stop
must be mirrored with it. The supply straps move with the copy (x becomes 157.68 - x). The LEF
declares no symmetry, so a placer must be told that MY is allowed. No other orientation works. A
quarter turn would put the M4 and M6 pins and the M9 straps across their preferred direction, and
MX or R180 would put the core on the south edge.

Neighbouring stops either abut or have a core tile between them. Where they abut, the pins of one
stop's east edge touch those of the other's west edge and no wire is needed. Where a tile lies
between them, the chip carries every ring signal across at the same height and on the same layer,
with repeaters where the wire needs them, and that wire spends part of the link budget below.

Pin map
=======

``make views`` writes the pin map ``ringstop_pins.txt`` beside the LEF. ``scripts/pin_map.tcl``
generates it from the LEF, and its first line says so. Each row is one pin shape with its name,
direction, use, layer, edge, position along the edge (its centre, measured from the block's
lower-left corner), width along the edge and the coordinates of its centre. Rows are sorted by edge
and position, so the west and east sections read side by side. These are the first rows of each ring
edge in a trial abstract of the placed database (whose placement gives run p6's figures)::

  ring_w_cw0_flit[256]     input     signal  M4    west         2.2200    0.0240     0.2000     2.2200
  ring_w_cw1_flit[256]     input     signal  M6    west         2.3840    0.0320     0.2000     2.3840
  ring_e_cw0_flit[256]     output    signal  M4    east         2.2200    0.0240   157.4800     2.2200
  ring_e_cw1_flit[256]     output    signal  M6    east         2.3840    0.0320   157.4800     2.3840

Every signal pin is one rectangle that reaches 0.4 um into the block and is as wide as its layer's
minimum width (0.024 um on M4 and M5, 0.032 um on M6 and M7). ``flow/pins.tcl`` places the pins at
the floorplan, and no later stage moves them.

``scripts/check_abutment.tcl`` checks the LEF itself. It passes only when:

- every ``ring_w_`` pin has its ``ring_e_`` partner of the same lane and bit at the same height, on
  the same layer (M4 or M6), with the same width and the opposite direction,
- every agent bus (``core_`` on the north edge, ``llc_`` on the south edge) runs in bit order from
  west to east on M5 and M7,
- no pin shape or obstruction reaches outside the outline, where it would lie inside a neighbour.

It prints one PASS or FAIL line and exits non-zero on a fault, on a line of the LEF that it cannot
read, and when it finds no pins to compare. ``make views`` runs it on every new LEF, ``make
check-abutment LEF=path`` runs it on any abstract, and ``make check-abutment-cases`` shows it
failing on the three bad abstracts in ``tests/cases/`` (a ring pin moved by three M6 tracks, two
agent bits swapped, and a pin drawn as a polygon).

Ring links
==========

Every ring pin connects to the pin of the same name with the other edge letter on the neighbouring
stop. The clockwise lanes (``cw0``, ``cw1``) leave stop n at ``ring_e_`` and enter stop n + 1 at
``ring_w_``. The counterclockwise lanes (``ccw0``, ``ccw1``) leave stop n + 1 at ``ring_w_`` and
enter stop n at ``ring_e_``. Credits run against the flits, so ``ring_w_cw0_credit[v]`` of stop
n + 1 drives ``ring_e_cw0_credit[v]`` of stop n. Each ring edge has 1,296 pins, four lanes of 320
flit bits, a valid and three credits.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge and layers
     - external delay, in and out
     - driver and load
   * - ring west
     - 1,296
     - west, M4 and M6
     - 450 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ring east
     - 1,296
     - east, M4 and M6
     - 450 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - core
     - 648
     - north, M5 and M7
     - 350 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - LLC
     - 648
     - south, M5 and M7
     - 350 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``clk``, ``rst_n``, ``stop_id``, ``scan_en``, ``scan_in``, ``scan_out``
     - 39
     - north, M5 and M7
     - 350 ps (``clk`` is the clock)
     - BUFx4_ASAP7_75t_R, 4 fF

The external delays count from the mean clock arrival at the stop's registers, with a minimum of
0 ps, against a period of 1.0 ns in func mode and 5.0 ns in shift mode, with 25 ps of setup and
8 ps of hold uncertainty. The two ends of a ring link overlap. Each stop may use 1000 - 450 - 25 =
525 ps inside, against 975 ps for the whole link, so the chip times each link with both stops'
timing views and does not add budgets. In the placed design of run p3 (ideal clocks) the worst ring
output path used about 270 ps of its 525 ps. If each end uses about that much, about 430 ps remain
for the wire and the clock skew between the two stops. Every input is built to hold with 0 ps
outside, so a link holds when the sender's earliest clock-to-output plus the wire covers the
receiver's hold arc plus the skew between the two.

Agents
======

The core and the LLC slice abut the north and south edges, and their pins face ours in bit order.
Each agent must follow the link and credit rules of ``interface.rst``:

- It keeps the injection count with the pool of 3, starting from zero after reset, and uses a
  credit only from the cycle after its pulse.
- It has 4 free ejection entries per VC when reset ends and returns one pulse for each entry it
  frees, at most one per VC per cycle.
- It sinks data flits unconditionally. Freeing a data entry never waits for anything the agent
  sends, because data ends a transaction, and the ring's freedom from deadlock depends on it.
- It sends the head and tail of a data packet in order, with no other data flit between them,
  and never sends class 3.
- It writes the same destination, class and opcode into both flits of a data packet.
- It generates the check bits of every flit it sends and checks those it receives. The stop does
  neither for ring traffic.

An agent may read and write the configuration registers of any stop with request packets to agent
2 of that stop. Software should change LANE_ENABLE only while the flows whose order it relies on
are idle, since order holds only while LANE_ENABLE is unchanged.

Clock
=====

The stop has one clock, ``clk``, entering at the middle of its north edge: 1.0 GHz in func mode and
200 MHz for scan shift (``scan_en`` high). It has no divided or asynchronous clocks. The port
registers are meant to arrive within 30 ps of the stop's mean clock arrival, so the chip can treat
the stop as one clock pin with one insertion delay. The timing views carry that delay in every arc.
Clock-to-output arcs start at the ``clk`` pin, and setup and hold arcs are taken against it. The
chip balances the ``clk`` pins of neighbouring stops and of each stop's agents, and their skew adds
to the link timing above and to the agents' 350 ps budgets.

.. list-table::
   :header-rows: 1

   * - corner
     - mean clock arrival at the registers, from the ``clk`` pin
     - where the final run reports it
   * - SS (0.63 V, 100 C)
     - 334.8 ps in releases 1.1.1 and 1.1.2 (runs p24 and p25; release 1.1: 334.9 ps; release 1.0.3: 321.0 ps)
     - ``clock_mean_ps`` in ``summary_func_ss.rpt``
   * - TT
     - 259.5 ps (signoff's clocks check on the same layout; no TT view is written)
     - signoff's figure ``clock_arrival_clk_func_TT_ns``
   * - FF
     - 220.8 ps in releases 1.1.1 and 1.1.2 (release 1.1: 220.9 ps; release 1.0.3: 209.5 ps)
     - ``clock_mean_ps`` in ``summary_func_ff.rpt``

In releases 1.1.1 and 1.1.2 every port register lies within 21.8 ps of the registers' mean at SS and within
23.6 ps at FF, inside the 30 ps that the chip assumes (the project's clock-arrival check of the
final layout). signoff's port-skew items read 21.8 ps at SS, 20.9 ps at TT and 23.6 ps at FF
(8,321 port registers). The registers' clock arrivals spread by 43.4 ps at SS and 46.6 ps at FF,
against 50 ps; signoff's clock skew figure for the release is 46.6 ps. Release 1.1 had three
output registers that drive ``ring_e_cw1_flit`` up to 31.3 ps after the mean at FF and a spread
of 50.9 ps there, and release 1.0.3 had every port register within 23.8 and 20.0 ps and a spread
of 45.5 and 40.0 ps. The chip plans its tree with the views' means.

Straps
======

``stop_id[3:0]`` is tied on each copy to the stop's number, 0 to 11, unique within its ring and
increasing clockwise. Both rings use the numbers 0 to 11. The straps must be stable for at least
two clock edges before reset is released, and values above 11 are not supported. They sit on the
north edge beside ``clk`` and the STOP_ID register reads them.

Reset
=====

``rst_n`` is synchronous and active low, with no reset pipeline inside the stop. It meets a 350 ps
budget like the agent pins, so the chip's reset distribution ends in a register close to the north
edge. All 12 stops of a ring and their 24 agents must leave reset in the same cycle. A stop reset
alone loses its buffered flits and leaves its neighbours' occupancy counts wrong. The agents' counts
and the stops' ejection counts must start from empty together, and the stops' age counters
(``now``) must agree so that waiting times compare fairly across the ring. The two rings are
independent and can be reset apart. While reset is asserted the stop drives every valid and credit
output low and ignores its inputs, and it accepts flits in the first cycle after release.

Scan
====

The stop has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the north edge,
balanced within one flop. Shift runs at 200 MHz with ``scan_en`` high, which also opens every
clock gate, and capture uses the functional clock with ``scan_en`` low. The shift mode times
``scan_en`` against its 350 ps budget at the 200 MHz test clock into every SE pin and clock gate
test enable, setup at SS and hold at FF. Each flop drives the next
one's scan input from its inverted output (the kit's scan flop has only QN), so a chain of odd
length delivers its bits inverted. The shift-mode timing views give the ``scan_en``, ``scan_in`` and
``scan_out`` arcs (see `Hand-off views`_). The lengths of run p6 are:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - at ``scan_out``
   * - 0 to 8
     - 1,061
     - inverted
   * - 9 to 15
     - 1,060
     - as shifted in

That is 16,969 flops. The order of each chain is written to ``build/place/scan_chains.txt`` when the
chains are stitched after global placement, and ``make checks`` flushes all 16 chains in a
simulation of the netlist. The chip connects or multiplexes the chains of the 24 copies as its test
plan decides.

Power
=====

The supply pins are the VDD and VSS straps on M9, 14 of each, 1.6 um wide, with a VDD and a VSS strap
every 10.8 um and 5.4 um between neighbours, running from y = 2.15 um to 194.95 um. Cells and macros
share one supply. The stop uses M1 to M7 for signals and M8 and M9 for its grid, and its LEF
obstructs M1 to M9 over the whole outline, so the chip routes no signal across it and feeds the
straps from above.

Static IR drop adds between levels, so the limit is shared out. This level's share is 3% of the
supply per rail (21 mV at 0.7 V), from the M9 straps down to the worst cell, with every macro taken
at 1.5 mW. The chip's grid must bring the supply to the stop's M9 straps within its own total limit
less that 3%. The plan estimated about 60 mW at TT under the sustained workload. signoff's power
and ir checks on releases 1.1.1 and 1.1.2 (runs p24 and p25) give 184.9 mW on the bench's workload at TT, about
264 mA per rail at 0.7 V, and a worst static drop of 15.2 mV (2.17%) on VDD and 11.9 mV (1.71%)
on VSS with the M9 straps as ideal supplies. signoff takes each macro at its own Liberty power
under the workload plus the 1.5 mW that the limits add, about 6.6 mW a macro rather than 1.5 mW,
so the drop is computed with the macros' larger share. Its split on release 1.1.2:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - the 20 macros
     - 131.3
   * - clock network
     - 18.3
   * - registers
     - 11.4
   * - logic
     - 23.9
   * - standard cells in all
     - 53.6

Hand-off views
==============

``make views`` builds the views from the final database and the committed files only, into
``build/views``. Each timing view comes from an OpenROAD session of its own with only its corner's
libraries loaded and that corner's SPEF read, because with both corners loaded the fast view would
get the slow corner's clock-to-output and hide hold misses at the top. The ``clk`` port's driving
cell is held back while a view is written, since ``write_timing_model`` would add its delay to
every arc.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ringstop.gds``
     - the layout as the final stage streams it with the platform's layer map
   * - ``ringstop.lef``
     - outline, every pin with its layer and shape, and M1 to M9 obstructed over the whole outline
       (``write_abstract_lef -bloat_occupied_layers``)
   * - ``ringstop_pins.txt``
     - the pin map, generated from the LEF
   * - ``ringstop_func_ss.lib``, ``ringstop_func_ff.lib``
     - timing views of func mode at SS and FF
   * - ``ringstop_shift_ss.lib``, ``ringstop_shift_ff.lib``
     - timing views of shift mode at SS and FF, with the ``scan_en`` arc
   * - ``ringstop.v``
     - the final netlist after scan stitching and repair, without fill and tap cells
   * - ``ringstop_ss.spef``, ``ringstop_ff.spef``
     - parasitics of the final database at each corner, copied from the final stage
   * - ``ringstop_func.sdc``, ``ringstop_shift.sdc``
     - each mode's constraints as read against the final layout at SS
   * - ``summary_func_ss.rpt``, ``summary_func_ff.rpt``, ``summary_shift_ss.rpt``,
       ``summary_shift_ff.rpt``
     - worst and total setup and hold slack, mean clock arrival, and whether any port arc passes
       through a macro

A timing view has a setup and a hold arc from ``clk`` to every input that reaches a register, a
clock-to-output arc to every output as a table over the output load, and the capacitance of every
pin. The 17 header bits that the stop ignores on each injection port (9:6, 11:10, 15 and 25:16 of
``core_inj_flit`` and ``llc_inj_flit``) have no arc. The shift SDC leaves ``scan_en`` free, so the
shift views have a setup and a hold arc on it as on any other input, taken into the SE pin of every
scan flop and the test enable of every clock gate, besides the ``scan_in`` and ``scan_out`` arcs.
The chip times ``scan_en`` with the shift views. The func SDC holds it at 0, yet
``write_timing_model`` still writes a ``scan_en`` arc into the func views (on the layout of trial
p22e a setup of -129.2 ps at SS), which is not the one to time it by.

A view carries no derate, because ``write_timing_model`` sets the SDC's derates, port delays and
loads aside while it writes (a trial with and without the derates gave the same file). The chip
applies its own OCV when it times the views. The SDC files name a register clock pin near the mean
arrival as the reference of every port delay, so they serve flat timing with the netlist and SPEF,
not timing with the views.

The platform has one set of extraction rules, so both SPEF files come from one extraction. The
final stage must write them as ``build/final/ringstop_ss.spef`` and ``build/final/ringstop_ff.spef``,
and ``make views`` stops when either is missing. Before the final database exists,
``VIEW_PARASITICS=placement`` and ``VIEW_DB`` let ``flow/views.tcl`` preview the views of a placed
database with wires estimated from placement and ideal clocks. Its timing figures mean nothing for
the hand-off.

SRAM macros
===========

Each lane buffer holds five ``fakeregfile_64x64`` macros, 20 in all. The platform gives them a LEF
and a typical-only Liberty and no GDS. In the stop's GDS each macro is an empty cell of that name,
and the chip's GDS merge must allow the same empty cell. DRC checks the stop's own shapes around and
over the macros (M5 straps, and M6 and above where signals cross them) but nothing inside one,
since the macro obstructs M1 to M4 and draws nothing there. LVS treats each macro as a black box.
The extracted layout has no devices inside it, so the comparison stops at the macro's pins, and the
chip's LVS must treat the cell the same way, with its pins taken from the LEF. Sign-off accepts no
DRC or LVS class beyond what a stock ASAP7 block with these macros shows. Simulation of the netlist
needs the project's own macro model, ``tb/models/fakeregfile_64x64.v``, because the platform's model
has other ports.

Estimates and open figures
==========================

Every figure that rests on the macros' typical-only view is an estimate. Timing applies a 10%
early and late derate to the macros in every mode and corner. That covers the read and switch
stages (RD and ST), hold at the macro inputs at FF, the macros' 1.5 mW each in the power and
IR-drop figures, and the slack in the views' summaries. The timing views' own arcs pass through no
macro in the trial on the placed database, so they do not rest on the macros' view, and
``port_arcs_through_macro`` in each summary says whether that still holds.

.. list-table::
   :header-rows: 1

   * - figure
     - state
   * - clock latency at SS and FF
     - 334.8 ps at SS and 220.8 ps at FF in the views of release 1.1.2 (``clock_mean_ps``)
   * - port registers within 30 ps of the mean
     - met in release 1.1.2: 21.8 ps at worst at SS, 23.6 ps at FF (own clock-arrival check of
       the final layout); release 1.1 missed it at FF (31.3 ps, 3 registers over)
   * - static IR drop per rail
     - 15.2 mV (VDD) and 11.9 mV (VSS) by signoff's ir check on release 1.1.2, with each macro
       at its Liberty power plus 1.5 mW
   * - DRC and LVS of the GDS
     - LVS passes in signoff's full run on release 1.1.2, with the macros as black boxes and the
       cells' metal traced to their pins. DRC: the flow's deck finds nothing on its judged rules
       in 64 of the die's 320 windows (45,500 markers in rules that stock blocks break too, not
       judged). The own deck ``checks/short_edges.drc``, over the whole die, finds no bend on M4
       to M7 but 5,145, 787 and 229 pairs of line ends on adjacent tracks of M4, M5 and M6 closer
       than the manual's 40 nm, and M1 and M3 tip gaps of a class that a stock block shows too;
       all are listed in ``signoff/pending``
   * - abutment check on the final LEF
     - passed on the LEF of release 1.1.2 (``make signoff``): 1,296 ring pairs, 1,296 agent pins
       in 8 buses

Open items that integration has to know
=======================================

Release 1.1.2 (commit 90811b0, run p25; ``doc/releases.rst``) is not signed off: signoff's
verdict is SIGNOFF OPEN on the lane throughput under the sustained workload that the
specification defines (0.765 flits per cycle on the least lane against 0.9) and on seven line-end
rules of the own DRC deck, which ``signoff/pending`` lists. Every other check and every own check
passed. The last signed-off
release is 1.0.3 (commit 8ae75d3, run p21), whose starvation hold can starve an injected head and
whose views carry no ``scan_en`` arc. What the chip still has to allow for:

- Timing margin: setup at SS is met by 6.6 ps and hold at FF by 5.6 ps inside the block, after
  the 25 ps setup and 8 ps hold uncertainties. The clock must not be planned above 1.0 GHz at
  SS on these views, and the chip's OCV on the block adds to its own.
- Design rules: the stop's GDS has line ends on adjacent M4, M5 and M6 tracks closer than the
  design rule manual's 40 nm (6,161 pairs) and M1 and M3 tip gaps of a class that the platform's
  stock gcd block shows too (``runs/p25.rst``). A chip DRC with the manual's full rules will
  report them. Their causes lie in the router's technology rules; a flow with those rules added
  has not yet routed the block to the end (``runs/p26.rst``), and the release does not carry it. The flow deck's other rules were judged in 64 of the die's 320 windows only.
- The macros: every path through a ``fakeregfile_64x64`` rests on its typical-only view with a
  10% derate, their power and IR share on their Liberty power plus 1.5 mW each, and they ship no
  layout.
- The bench on the final netlist runs without cell or wire delays (bypass 4 cycles, buffer 5 in
  release 1.1.2), so it shows the netlist's cycle behaviour; the timing stands in the slack
  figures.
- Earlier runs' open rows (setup, hold, clock-pin slew and data-pin slew in runs p11 to p14) are
  closed in release 1.0; their records are in ``runs/``.
