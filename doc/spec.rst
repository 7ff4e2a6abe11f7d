==================================
Ring stop (ringstop) specification
==================================

The ring stop joins one core and one LLC slice to a coherent ring of 12 stops. Two lanes run
clockwise (``cw0``, ``cw1``, in at the west edge, out at the east edge) and two counterclockwise
(``ccw0``, ``ccw1``, in at the east edge, out at the west edge). Each lane moves one 320-bit flit
per cycle at 1.0 GHz, which is 32 GB/s of payload, the rate of one DDR5-4000 channel. The stop
buffers arriving flits in SRAM, lets a flit that finds its queue empty bypass the SRAM, and switches
four lane inputs and two injection queues onto four lane outputs and two ejection ports. It is built
flat in ASAP7 with 20 ``fakeregfile_64x64`` macros and about 58,000 logic cells (the planned 50,000,
corrected after the first synthesis as under `Budgets`_). The die holds two rings, so the block is
placed 24 times, and its ring pins match from edge to edge so that neighbouring stops chain.

What is seen at the pins and registers is specified in ``interface.rst``, and this page gives
the plan behind it. Integration rules are in ``integration.rst``, and the review of the plan is in
``design_review.rst``.

Design
======

A stop is on the critical path of every LLC hit across the die, so the hop cannot grow. Two choices
keep it short. First, the pass-or-eject decision for a flit is made one stop ahead. The stop that
forwards a flit writes header bit 15 (eject here) for the stop the flit enters next, so an arriving
flit needs no route computation and the 450 ps link fits into the cycle that captures it. This is
the lookahead of *Distributed router architecture for NoCs using transparent latches*, section I
(background, wire delay in NoCs), where a separate link stage costs a cycle per hop and folding
the link into a long routing stage makes that stage critical, and section IV (evaluation), where a
short routing stage lets the link delay fit inside it. Second, the router's functions are spread along the data
path in the floorplan instead of sitting in one block. Input registers stand at the ring edges,
bypass and output registers beside the switch, and a copy of each arriving header beside the
allocator, in the manner of *Rearrangeable NoC: a distributed router architecture that accounts for
wire delay*, section "distributed router that accounts for wire delay". Control and data are kept
apart, so the allocator reads only registers placed next to it and never waits on a long wire,
which is how *Distributed router architecture for NoCs using transparent latches*, sections II and
IV, resolves the request and grant problem of a distributed router. Its buffer bypass and shared
buffer (section II, open issues of distributed routers) appear here as the SRAM bypass and the one
buffer per lane shared by three VCs. We use flip-flops where that paper uses transparent latches,
because scan, the hold analysis at FF and sign-off all assume edge-triggered timing.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - instances
     - contents
   * - lane input
     - ``u_input_cw0`` to ``u_input_ccw1``
     - input register at the ring edge, header summary copy beside the allocator, two bypass
       registers beside the switch, credit return register
   * - lane buffer
     - ``u_buffer_cw0`` to ``u_buffer_ccw1``
     - five macros (``gen_slice[0..4].u_sram``), free map, one linked list per VC whose links
       carry the successor's header summary, the first three summaries of each VC in registers
   * - injection queue
     - ``u_inject_core``, ``u_inject_llc``
     - 3 x INJ_DEPTH + 3 entries in flops (INJ_DEPTH reserved per VC and a pool of 3), one index
       FIFO per VC, route computed at write
   * - allocator
     - ``u_allocator``
     - separable oldest-first allocator with 231 pairwise age comparators, packet locks,
       starvation holds, grant register
   * - credit tracker
     - ``u_credit``
     - occupancy and effective reservation per lane output and VC, agent credits, the
       configuration unit's credit, registered room flags
   * - switch
     - ``u_switch``
     - six 320-bit output multiplexers and output registers in five 64-bit slices
   * - configuration
     - ``u_config``
     - registers, request decode and check, two-flit response buffer

Slice s of a lane holds flit bits 64s+63 to 64s, and slice 0 holds the header. SRAMs and clock
gates are instantiated only through the wrappers ``ringstop_sram`` and ``ringstop_clock_gate``.
``INJ_DEPTH`` (1 to 3) is the only size parameter. It is 1, the depth that came nearest the
planned size in the first synthesis.

Pipeline and latencies
======================

A flit at the input pins in cycle 0 is in the input register in cycle 1. The stages after it are
AL (allocation into the grant register), a second stage (RD for a buffered flit, the second bypass
register for a bypassed one, a held entry for an injected one) and ST (switch into the output
register). The output register drives the pins in the next cycle.

.. list-table::
   :header-rows: 1

   * - path
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - latency (limit)
   * - bypass
     - pins
     - input register, AL, SRAM write
     - bypass register 1
     - bypass register 2, ST
     - out pins
     -
     - 4 (4)
   * - buffer
     - pins
     - input register, SRAM write
     - AL
     - RD
     - ST
     - out pins
     - 5 (6)
   * - injection
     - pins, queue write
     - AL
     - entry held
     - ST
     - out pins
     -
     - 4

Every grant reaches ST exactly two cycles after AL, whatever its source, so no two grants can meet
at an output or a switch input, and every flit leaves three cycles after its grant. The bypass
path uses its whole limit. No stage can be added to it, and AL therefore has one cycle from
registered state to the grant register.

Every arriving flit is written into a free entry of its lane buffer, so the write never waits for
the allocator. A flit whose VC queue is empty is a bypass candidate in cycle 1, described to the
allocator by the header copy. If it is not granted then, it is the head of its queue in cycle 2.
AL reads only registers: the prefetched head summaries, the header copies, the injection queue
heads, the room flags, the packet locks and the hold flags. Nothing in AL reads an SRAM. In RD the
grant register selects the granted VC's head pointer as the read address of all five macros of
the lane. In ST the read data (1,280 bits over four lanes), bypass register 2 and the injection
entries pass through the switch into the output registers.

A lane frees the granted entry one cycle after the grant, for bypass and buffered grants alike,
and the credit pulse leaves from a register in the cycle after that. One grant per lane per cycle
then means at most one freed entry and one pulse per lane per cycle. An injection queue pulses its
credit in the cycle after the grant and frees the entry at the end of that cycle. The entry is read
in ST, and the earliest write into it lands at the edge that ends ST, because an agent uses a
credit only from the cycle after its pulse.

Allocation
----------

Switch inputs 0 to 5 are the lanes ``cw0``, ``cw1``, ``ccw0``, ``ccw1``, the core queue and the LLC
queue. The core input offers the configuration response buffer as a fourth candidate. Targets are
the four lane outputs, the two ejection ports and the configuration unit, which uses the core
ejection output register. A candidate is eligible when it is valid, has room (next section), its
packet lock allows it and no starvation hold keeps it back. Each input first picks its oldest
eligible candidate, then each output grants its oldest requester. Age is the waiting time carried
in each head summary, (now - stamp) mod 1024 when the flit becomes a head, then counted up each
cycle and held at 1023. Ties go to the lower VC within an input (the response after the core's
VCs) and to the lower input at an output, so transit wins over injection. A flit that waits more
than 1023 cycles behind other flits restarts modulo 1024 when it reaches the head, which only
affects fairness.

Both stages share one set of comparisons. Each of the 22 candidates (three heads per lane, the
core's three and the response, the LLC's three) is compared once with every other, 231 waiting-time
comparators working in parallel with eligibility. An input's pick is then a one-hot vector, and
an output's grant is AND-OR logic over the picks, so no waiting time passes through a multiplexer
on the grant path. The allocator is separable, so an input whose pick loses at its output gets no
grant in that cycle, even if another of its heads could have used a different output.

Flow control
============

For each lane output and VC the stop keeps ``occ[v]``, the flits sent minus the credits returned,
and an effective reservation ``res_eff[v]``. The room of v is ``res_eff[v] - occ[v]``, computed
signed and clamped at zero. Every flit uses only this reserved room. The downstream buffer has no
shared entries, and a flit that ejects at the next stop gets no exception. The reservations add up
to 64 (20 request, 20 snoop, 24 data after reset), so no entry lies idle.

.. list-table::
   :header-rows: 1

   * - flit
     - needs before its grant
   * - injected head to a lane output (core, LLC or configuration response)
     - room of its VC at least BUBBLE (4 after reset, two data packets)
   * - transit head
     - room at least 2 (one data packet)
   * - tail of a data packet
     - room at least 1
   * - flit to the core or LLC
     - one agent credit of its VC
   * - flit to the configuration unit
     - the unit's single credit

This is the bubble rule per VC. Transit can always use the last entries that injection must leave
free, so the reserved entries of a VC around the ring are never all taken by flits that wait for
each other. That holds only while BUBBLE exceeds the transit room by at least one data packet
(`Models`_ shows the deadlock when they are equal). BUBBLE 4 is two data packets and the transit
room of 2 is one, and the write check's lower bound of 4 on BUBBLE keeps that gap. An example shows
why ejecting flits get no exception. Suppose flits bound for the next stop could use entries beyond
their VC's reservation. While the LLCs stall, requests for them fill every buffer past the request
reservation, and a request that must pass one more stop finds no reserved room anywhere. When the
LLCs resume it still cannot move, and the requests behind it cannot overtake it.

The credit tracker computes the next counts and room flags for a grant and for no grant from
registered counts and registered incoming credits. The allocator's grant selects between the two
prepared values by AND-OR logic, so it never sits in front of an adder. A credit pulse at the pins
in cycle p is registered at the end of p, enters the room flags at the end of p + 1 and can be spent
by a grant in p + 2.

Packet locks
------------

A data head granted to output o (lane or ejection) locks o's data VC to its source queue until
that source's tail is granted to o. The seven sources are the four lanes' data VCs, the core data
queue, the LLC data queue and the configuration response buffer. Request and snoop flits still
pass. Flits to the configuration unit neither take nor check a lock. An injected data head
requests only once its tail is in the queue, so a lock is never held while waiting for an agent.

Starvation hold
---------------

A steady stream of transit flits can keep the room of a VC at 2 or 3, below the BUBBLE that
injection needs, for as long as the stream lasts. The same stream can keep a lowering of the VC's
effective reservation waiting (next section). For each lane output and VC the allocator therefore
counts the cycles in which an injection head of that VC routed there, or a lowering of that VC's
reservation, is short of room. The allocator sees a lowering as it stood in the cycle before. At
STARVE_WAIT (16) it sets a hold, and transit heads of that VC to that output are not eligible.
Transit tails still pass, since each closes a packet that already holds the output. The hold ends when an injection head of the VC is granted there, when neither an
injection head nor a lowering of the VC waits there any more, or after STARVE_QUIET (64) cycles in a
row in which no credit of the VC came back from that output. The count restarts from zero when a
hold ends, when an injection head of the VC is granted to the output, and when neither waits there.

During a hold only tails and injected heads of the VC can join its entries downstream, so every
returned credit adds to the room, and a head leaves however slowly the downstream frees its
entries, as long as it frees one at least every 64 cycles. With the reset values and a downstream
that returns one request credit every 8 cycles, for example, the room climbs from 1 to BUBBLE in at
most 24 cycles of hold. A hold ends at the latest 64 cycles after the last entry that its VC held
downstream, or that a tail took during the hold, is freed. When every stop of a ring holds the same lane and VC at once and no
flit of it can move, no credit comes back, so every hold ends 64 cycles later and transit moves
under the bubble rule. A downstream that returns nothing for 64 cycles is stalled rather than
slow, since the credit loop is 8 cycles and a lane buffer holds 64 flits.

Effective reservations
----------------------

A new VC_RESERVE is adopted by steps. Each cycle at most one VC of each lane output moves its
``res_eff`` by one toward the register's value. Lowering VC v is allowed only while its room is at
least BUBBLE, raising only while the sum of ``res_eff`` is below 64, lowest VC first and lowering
before raising. A lowering that waits for room counts toward the starvation hold, so transit of its
own VC cannot keep it waiting. So ``occ[v] <= res_eff[v]`` and the sum of ``res_eff`` stays at most 64 at every
cycle, and the downstream buffer cannot overflow. For example, from 20, 20, 24 a write of 12, 12,
40 lowers request and then snoop by one entry per cycle while each has a room of at least BUBBLE,
and data rises by one in each cycle in which nothing can be lowered and the sum is below 64.

Agents
------

Each injection queue has INJ_DEPTH entries per VC and a pool of 3 that any VC may take. The agent
counts like a ring sender and may use a credit from the cycle after its pulse, which makes a
three-cycle loop: flit at the pins in cycle 0, grant in 1, pulse in 2, entry reusable by a flit at
the pins in 3. The pool covers those three flits in flight, so one class alone injects one flit
per cycle at every depth. A data head waits a cycle for its tail, which stretches the loop to four
cycles for data alone, and INJ_DEPTH + 3 is at least 4 at every depth. Ejection credits start at
AGENT_CREDITS (4) per VC, and the agents sink data flits unconditionally. The counting rules are
in ``interface.rst``.

Models
------

The flow control is model-checked with Rumur (``make model``, outside CI), as described in
``model/README.rst``. The message model runs one clockwise lane through three stops with buffers of
9 entries, BUBBLE 4, transit room 2, packet locks and a VC_RESERVE write at one stop, once with a
request VC of one-flit packets and once with a data VC of two-flit packets. A third configuration
(``message_case``) has four stops and one-flit packets only. The pipeline model runs one stop cycle
by cycle through AL, RD or the bypass and ST, with the prepared room flags, the entry release and
the credit register. All four configurations pass. ``make model-old-rules`` brings back the first
plan's full room for ejecting flits and the release of a bypassed entry at its grant, and the
verifier refutes both. The models settle these points:

- With BUBBLE equal to the transit room (2 with two-flit packets), three stops that each inject one
  request into an empty downstream VC leave every head waiting for room 2 with one of two reserved
  entries taken, and nothing moves. Hence the gap of one data packet under `Flow control`_.
- The full-room deadlock of DR-15 needs four stops. In a ring of three every flit at its middle
  stop ejects at the next one, so the full room always serves it. The agents need not stall,
  since an injection to the next stop that escapes the bubble rule is enough. Under the full room,
  with four stops, reservations of 2 in buffers of 4, BUBBLE 2 and transit room 1, each stop
  injects a request for three stops on and then one for the next stop, and every request VC ends
  full with a passing head short of room.
- Released at its grant, a bypassed entry and a buffered entry of the same VC are freed in one
  cycle and a credit is lost (a flit queues in cycle 1, is granted from the buffer in cycle 2, and
  the next flit of its VC bypasses in cycle 3). Released one cycle after every grant, a lane frees
  at most one entry per cycle, and the upstream count always equals the flits held plus the
  credits in flight.
- The reservation steps keep ``occ[v] <= res_eff[v]`` and the sum within the buffer through a write
  that lowers one VC and raises the other under traffic, and traffic drains while a lowering
  waits for room BUBBLE.
- Room flags prepared a cycle ahead always equal the room recomputed from the count, and no flit is
  granted without reserved room, even with grants to one output in consecutive cycles.

The models leave out the snoop VC (it behaves as the request VC), the second lane and the other
direction, agent ejection credits, the configuration unit, age order (any eligible flit may win)
and the starvation hold. The hold only withholds transit, and it ends once no credit of its VC has
come back for 64 cycles, so it adds no reachable state and cannot add a deadlock. Starvation needs
a fairness argument that is left to the testbench. The two counterexamples are written up at full size in ``tests/cases/``
(``model_full_room_deadlock.txt``, ``model_bypass_credit.txt``), and ``design_review.rst`` names the
bench runs that cover them.

Configuration
=============

The configuration unit is the stop's own agent 2. Requests addressed to it leave the switch
through the core ejection output register, and the core's valid stays low in that cycle. The unit
takes one flit at a time, checks it, updates its registers at the end of that cycle and answers
with a two-flit data packet that enters the switch as the core input's fourth candidate under the
bubble rule. The registers are VC_RESERVE, BUBBLE, LANE_ENABLE, STOP_ID and ERROR. A write is
refused unless afterwards 4 <= BUBBLE <= res[v] for every VC, the reservations sum to at most 64 and
LANE_ENABLE is not zero. The route of a data packet is computed for its head alone, and the tail
takes the head's stored route, so a LANE_ENABLE write between the two flits cannot split a packet.
Formats and outcomes are in ``interface.rst``.

Reset
=====

``rst_n`` is synchronous and active low, without a reset pipeline, so the first cycle after its
release accepts flits. Only control state is reset: valids, pointers, free maps, counters,
locks, holds, the configuration registers and ``now``. Data registers and macros are not. While
``rst_n`` is low the valid and credit outputs are low and the inputs are ignored. A stop reset alone
loses its buffered flits and leaves its neighbours' occupancy counts wrong, so a ring and its
agents are reset together, which also aligns every stop's ``now``.

Clock gating and scan
=====================

A clock gate (``ringstop_clock_gate``, test enable on ``scan_en``) sits on every group of flops
written under one enable: each lane's input register and header copy, the bypass registers, each
output register's data, each injection entry, each lane entry's link and the response buffer. Each macro has its own gates on ``wclk`` and ``rclk``. A macro clock pin loads 25 fF, so its
gate is an ICGx8DC (``STRONG`` = 1) placed beside it. Valids and other control flops run on the free
clock.

After synthesis the flops are swapped to SDFH and stitched by location into 16 chains, balanced
within one flop. At INJ_DEPTH 1 the 16,969 flops of the freeze synthesis make chains of 1,060 and
1,061. ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are declared in the RTL (outputs tied
low) and connected by the flow. Capture uses the functional clock with ``scan_en`` low, so the func
mode covers it. Shift runs at 200 MHz in the shift mode, which leaves ``scan_en`` free and so
times it against its 350 ps budget into every SE pin and clock gate test enable.

A shift path is a flop's QN wired to the next flop's SI, with no logic between, so it holds only
where both flops see nearly the same clock. Once the tree is built, each chain keeps its flops but
is stitched again so that the flops of one clock net (a leaf buffer or a gate) follow each other,
and the chain crosses to another clock net only between runs. In run p9 that cut the links between
clock nets from 8,432 to 1,541 and the failing scan inputs at FF from 3,882 to 555. Stitched by
location alone, nearly every link crossed between branches, and hold repair in run p8 placed 13,560
buffers. The hold cells that are left go mostly in front of the input registers, whose data arrive
with a minimum input delay of 0 ps from the mean clock arrival while their own clock may arrive up
to 30 ps after it. Hold repair may use the kit's hold cells (HB1 to HB4), which the don't-use list
otherwise bars.

Memories
========

Each lane buffer holds 64 flits in five ``fakeregfile_64x64`` macros of 64 words by 64 bits, with
separate read and write ports. A macro measures 8.36 by 28.0 um. All its pins are on its left edge
on M4, its supply stripes are on M4 and it obstructs M1 to M4. It has no GDS, so it is a black box
in DRC and LVS. Its Liberty is a typical view only (read data 218 ps after ``rclk``, setup and hold
50 ps, pin load 5 fF, clock pins 25 fF), so timing applies a 10% early and late derate to it in
every mode and corner, and every figure that rests on it is marked as an estimate. The platform's
simulation model has other ports, so the testbench uses the project's own model with the LEF's
ports. The wrapper ties ``wmask_in`` high.

Ports
=====

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layers
     - pins
     - budget in and out
   * - ring west (cw in, ccw out)
     - west
     - M4, M6
     - 1,296
     - 450 ps
   * - ring east (cw out, ccw in)
     - east
     - M4, M6
     - 1,296
     - 450 ps
   * - core, clock, reset, scan, straps
     - north
     - M5, M7
     - 648 + 39
     - 350 ps
   * - LLC
     - south
     - M5, M7
     - 648
     - 350 ps

A lane link has 324 pins (320 flit, valid, three credits), so a ring edge has 4 x 324 = 1,296.
The port table with every signal is in ``interface.rst``.

Floorplan
=========

Outline
-------

The outline is frozen with the RTL (commit 3005b29). It follows from the standard-cell area of the
freeze synthesis, 9,503.3 um2, and the 4,682.3 um2 of the macros (`Area`_), 14,185.6 um2 in all. At
48% starting utilization the core needs 29,553 um2. The core lies 2.16 um inside the die on every
side, and the ring edges (west and east, the height H) are 1.25 times the agent edges (north and
south, the width W), so (W - 4.32)(1.25 W - 4.32) = 29,553 um2 gives W = 157.6 um. With the width
rounded up to the 0.432 um macro grid and the core height rounded down to whole rows, the die is
157.68 by 197.10 um (31,079 um2, height over width 1.2500), and its core of 153.36 by 192.78 um
(29,565 um2) starts at 48.0%. ``STDCELL_AREA_UM2`` in ``flow/settings.mk`` holds the frozen area, so
a later netlist change moves no edge. The specification's window for the die area is 30,450 to
31,700 um2, which the frozen outline meets. The plan had estimated 13,630 um2 and a core of 150.7
by 188.4 um from the cell estimate at INJ_DEPTH 2.

The macro columns put a floor under the height. A column of five macros with 6 um between them
needs 5 x 28 + 4 x 6 = 164 um, which at the same ratio is a 131 by 164 um core of 21,500 um2. That
floor binds only if the standard-cell area falls below 0.48 x 21,500 - 4,682 = 5,650 um2, so it
does not bind, and each band keeps 38.7 - 28 = 10.7 um between its macros. The outline is frozen
with the RTL from the synthesized area by the same rule.

Bands and columns
-----------------

The core is cut into five bands of 38.7 um, one per 64-bit slice, with the header slice in
band 2 (the middle). Each lane's five macros stand in one column, one macro per band, so a slice's
input register, macro, bypass registers and switch slice share a band.

::

         north: core pins, clk, rst_n, scan, straps (centred over the switch column)
    +----+-----+----+-----+----+---------------------+----+------+----+------+----+
    | cw | CW0 |cw0 | CW1 |cw1 |    switch slice 4   |ccw1| CCW1 |ccw0| CCW0 |ccw |  band 4
    | in |  MY |lane|  MY |lane|    switch slice 3   |lane|  R0  |lane|  R0  | in |  band 3
    |regs|     |sta-|     |sta-| byp | allocator |byp|sta-|      |sta-|      |regs|  band 2
    |    |     |te  |     |te  |    switch slice 1   |te  |      |te  |      |    |  band 1
    |    |     |    |     |    |    switch slice 0   |    |      |    |      |    |  band 0
    +----+-----+----+-----+----+---------------------+----+------+----+------+----+
         south: LLC pins

Clockwise macros are mirrored (MY) so their pins face east, toward the switch, and
counterclockwise macros stay in R0 with their pins facing west. A channel of 9 um lies in front of
every pin edge. Across the 153.8 um of the core that gives two register strips of 4.3 um, four
columns of 8.36 um and four channels of 9 um, with the columns on the 0.432 um grid, which leaves
74.3 um for the switch column.

Only the first 3 um of a channel, the pin strip, is kept free of cells, so that the macro's wires
leave its pins on M4 and change layer there. The other 6 um take cells. Each lane's state (the
per-entry links and tails, the free map and the write entry) stands in the channel in front of its
own macro column, centred on band 2 and about 160 um tall at 60% density, beside the write-address
pins that it drives. Only the 20 bits of the link lookup leave it each cycle for the head registers
in band 2.

The switch column holds the switch slices, output registers, bypass registers, injection queues,
the credit tracker and the configuration unit in every band. Band 2 also holds the allocator, the
head registers of every VC and the header copies, by the plan's estimate about 1,600 um2 of cells
in 2,890 um2 (55%). Until run p8 the whole channels were kept out and the lane state stood in bands
1 to 3 of the switch column. Placement then packed the column to 90 to 110% in 8 um squares while
the channels held nothing, and global route overflowed on 1,954 edges there, nearly all on the
horizontal layers (``runs/p8_clock_tree.rst``). With the lane state in the channels, about
2,100 um2 of flops leave the column.

Across the middle of the switch column each band carries its lanes' read data and bypass data
toward the output registers of both sides, and the outputs of the opposite direction. The table
gives, for run p9b after global route, the guides of signal nets that cross the column's middle
line on each horizontal layer against the tracks that the grid leaves free on that line. A guide
can also cover the neighbouring global-route cells, so these counts are an upper bound of the
wires; the router reported no overflow in any band. Run p11 gives counts within 40 of these in
every band and layer, again with no overflow (``runs/p10_p11_full_runs.rst``).

.. list-table::
   :header-rows: 1

   * - band
     - M2 crossings / free tracks
     - M4 crossings / free tracks
     - M6 crossings / free tracks
   * - 4
     - 582 / 857
     - 357 / 804
     - 63 / 602
   * - 3
     - 727 / 857
     - 428 / 803
     - 182 / 603
   * - 2
     - 711 / 856
     - 687 / 803
     - 357 / 602
   * - 1
     - 821 / 857
     - 527 / 804
     - 179 / 603
   * - 0
     - 579 / 857
     - 362 / 803
     - 73 / 602

Routing over the macros
-----------------------

One 64-bit bus per lane and band carries the input register to its macro's write pins and on to
the bypass registers. In each band 256 nets cross the outer column of a side (both input buses of
that side and the opposite direction's two output slices) and 320 the inner one (the same, plus the
outer macro's read data). Over a macro only M6 runs east and west (M4 is obstructed and M8 carries
supply), which gives 28 um / 64 nm = 437 tracks, and the 10.7 um gap between two macros adds about
680 tracks on M2, M4 and M6. The 320 nets use about 30% of the 1,120 tracks of a band.

Pin placement
-------------

Ring pins are on M4 and M6, and each ring signal sits at the same height on both edges
(``ring_w_cw0_flit[i]`` opposite ``ring_e_cw0_flit[i]``), so stops chain by abutment. Each lane's
64-bit slices sit in the bands of their macros, and the valid and credit pins sit in band 2 with the
header. A band of an edge holds 256 flit pins on about 800 M4 and 600 M6 tracks, about one pin every
five tracks. Agent pins are on M5 and M7 in the agents' bit order, centred on their edge over the
switch column. The 648 core pins there have about 1,560 M5 and 1,170 M7 tracks, about one pin every
four tracks. ``clk`` is at the middle of the north edge, and reset, scan and strap pins sit beside
it.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only the grid. Each row's M1 rail is doubled by an M2
followpin, and thin M5 straps (0.12 um) cross the rails every 10.752 um per net, VDD and VSS
alternating every 5.376 um, with a via stack at every crossing. The straps step up to a mesh of
1.6 um straps on M8 and M9, every 5.44 um per net, and the M9 straps are the VDD and VSS pins. Over
each macro, M5 straps of 0.408 um every 2.88 um join its M4 supply stripes to the mesh. Tap cells
follow the platform's spacing.

Three kinds of place get more than the regular pattern. The strips between the core edge and the
outer macro halos hold the input registers and their clock gates at about 8 uA/um2, so each strip
has four straps of its own, 0.816 um apart. The rows of an outer channel, between a pin strip and
the next column's halo, reach no regular strap of one of the nets, so each outer channel takes the
same four straps. The agent input buffers sit in the bottom and top rows, so the M8 straps are
centred in the core height and the M5 straps of both nets meet one within 4 um of either edge.
Between two macros of a column the M5 straps are short pieces, and at an M8 pitch of 5.44 um every
piece meets an M8 strap of its net.

The pitches follow from the 21 mV per rail of `IR drop`_, worked at the densest cells. Under the
workload the placed cells draw 32.7 mW at TT and the macros 30 mW. We plan for 40 mW of cells
once the clock tree, the hold buffers and the routed wires are in, so 100 mA flows in each rail.
The densest 10.8 um squares of the switch column draw 4.9 uA/um2, and the budget takes 6 uA/um2.
With the kit's resistances an M1 rail and its M2 followpin have 27.9 ohm/um, a 0.12 um M5 strap
3.86 ohm/um and a 1.6 um M8 strap 0.21 ohm/um, and a cut has 17.2 ohm (V1 to V3), 11.8 ohm (V4,
V5) or 8.2 ohm (V6, V7). A line that draws i per um between feeds L apart drops i R L²/8 at its
middle, so the rail's share falls with the square of the M5 pitch, and the M5 strap's with the
square of the M8 pitch.

.. list-table::
   :header-rows: 1

   * - level, drop at 6 uA/um2 (mV)
     - straps and mesh every 10.8 um
     - grid of run p8 (M5 every 5.376 um)
     - this grid (M5 every 10.752 um)
   * - rail between M5 straps
     - 1.32
     - 0.33
     - 1.32
   * - stack from M2 to M5 (20 ohm), current of one rail span
     - 0.71
     - 0.35
     - 0.71
   * - M5 strap between M8 straps
     - 3.65
     - 0.46
     - 0.92
   * - stack from M5 to M8 (20 cuts a layer, then 6)
     - 0.99
     - 0.82
     - 1.64
   * - M8 strap between M9 pins
     - 0.20
     - 0.03
     - 0.03
   * - sum
     - 6.9
     - 2.0
     - 4.6

The rest of the 21 mV covers what the sum leaves out: cells above 6 uA/um2, such as the edge
strips and the agent input buffers, rails fed from one side, and a supply from bumps rather than
along the whole M9 pins. The grid of run p8 was measured on its placed database with OpenROAD's
PSM, the workload's activity and the kit's resistances (``runs/ir_grid.rst``). Each macro is taken
at 1.5 mW. With the macros' own Liberty power on top (about 5.4 mW each under the workload) the
worst point moved to a macro's pins, at 0.51% on VDD.

.. list-table::
   :header-rows: 1

   * - supply and activity
     - straps and mesh every 10.8 um, VDD and VSS
     - grid of run p8, VDD and VSS
   * - over the M9 pins, workload
     - 1.80%, 0.94%
     - 0.44%, 0.48%
   * - from bumps 50 um apart per rail, workload
     - 2.58%, 2.43%
     - 0.88%, 0.91%
   * - over the M9 pins, default activity (cells at 103 mW, macros with their Liberty power)
     - 4.29%, 3.05%
     - 2.11%, 1.22%

signoff feeds each net over its M9 pins, which is where the 3% is counted from. A chip that reaches
the pins only through its bumps adds the spread from each bump, which the second row shows for one
placement of a 50 um bump grid.

The grid of run p8 had M5 straps every 5.376 um per net. They took 8.7% of the M5 tracks of the
switch column (4.1% at twice the pitch), and their stacks cut M6 there, where global route
overflowed, so the pitch went back to 10.752 um. By the sums above the drop rises from 2.0 to
4.6 mV of the 21 mV. The stacks from M5 to M8 have six rows of cuts, so their M6 pads cover about
8 M6 tracks instead of 25, and a macro loses 85 to 93 of its 437 M6 tracks to them instead of 130
to 156. The drop of this grid is measured by the final stage (PSM, first look) and by signoff's ir
check on the routed database; see `Measured`_.

Clocking
========

``clk`` enters at the middle of the north edge. Port registers (input registers, header copies,
output registers, credit registers and the injection entries written from agent pins) must arrive
within 30 ps of the mean clock arrival, because the port budgets are counted from that mean. Two
abutting stops' port registers are then at most 60 ps apart on top of the chip's own skew. Every
register is held within 50 ps of every other at SS and FF, and the insertion delay is kept near
300 ps at SS, because 5% OCV on the launch and capture branches below their common point costs up
to a tenth of it.

The tree is built in ``flow/cts.tcl`` and ``flow/clock_balance.tcl`` around the 403 clock gates.
The RTL instantiates ICGx1 cells for the register groups and ICGx8DC cells for the macros. Before
the tree is built, every gate becomes an ICGx8DC in SLVT and is placed at the middle of its flops.
A gate whose 64 or fewer flops lie within 45 um (half-perimeter) drives them directly, which is
about 45 fF at a slew near 45 ps at TT. The 23 gates whose flops spread wider (the injection-queue
entries, with 321 flops each down the whole height, the switch's output registers and the
configuration response) drive one level of BUFx12 cells, one for each run of at most 32 flops and
25 um. The tree builder then makes one tree of BUFx12 cells in SLVT over the free-running flops
and the gates, with the gated nets taken off their gates while it runs. Its own handling of gates,
as sinks with an insertion delay of their own, padded the first tree with 135 ps of delay buffers
and still left the gated branches 100 ps apart (run p8a in ``runs/``).

The tree is then balanced by measurement at SS. A target is taken as the arrival that 95% of the
clock pins of the tree's own leaves and the direct gates reach. The macro gates (kept off the
tree while it is built), the wide gates and every gate that arrives late are hung on the tree net
within 40 um whose arrival, plus the gate's own measured delay, comes nearest the target, with at
most four gates on a net. Every leaf that still arrives early gets BUFx4 delay cells in front of it,
as many as the measured 21 to 22 ps of one cell fit into its gap. A delay cell in front of a gate
sits before the gate's clock pin, and on a tree net it drives only the leaf's own flops, so that
gates hung on the same net keep their arrival. New clock cells are legalized with every other cell
locked, since legalizing them together with the logic lengthened the wires by 14% (run p8d).

After the first global route the balance runs again on global-route parasitics
(``flow/groute.tcl``), with targets at SS and at FF, each the arrival that 95% of the pins reach
at that corner. A leaf that lies more than the 8 ps tolerance after either target gives back the
delay cells in front of it, nearest its driver first, for as long as each removal brings it nearer
its targets at the corner where it is farthest from them. This runs before the delay passes and
again after them, since a pass's count comes from the mean delay of one cell and leaves some
leaves late.

Driving 25 fF and about 3 fF of wire, a macro's ICGx8DC at SS takes about 50 ps with a slew of about
55 ps, inside the 60 ps limit (an ICGx1 would give 246 ps at TT).

Budgets
=======

Cells and flops
---------------

The plan counted flops from the units as specified, at 320 bits per flit, and estimated the other
cells per unit. Both were estimates, and the first synthesis replaced them (below).

.. list-table::
   :header-rows: 1

   * - unit
     - flops per instance
     - basis
   * - lane input (x4)
     - 983
     - input register 321, header copy 17, bypass registers 642, credit 3
   * - lane buffer (x4)
     - 1,602
     - links 64 x 20 (successor entry 6, target 3, tail 1, stamp 10), first three summaries of
       each VC 9 x 20, free map 64, counts, tails and read state 78
   * - injection queue (x2)
     - 2,078 / 3,078 / 4,065
     - 6, 9 or 12 entries of 324 at INJ_DEPTH 1, 2 and 3, plus order FIFOs, heads and credit
   * - switch
     - 2,080
     - six output registers of 321, ST selects per slice
   * - allocator
     - 109
     - grant register 25, locks 24, holds and counts 60
   * - credit tracker
     - 238
     - 12 x (occupancy 7, res_eff 6, three room flags), credits in, agent counts
   * - configuration
     - about 120
     - registers 30, response head after constant bits are removed, candidate
   * - ``now``
     - 10
     -

That gave an estimate of 17,050 flops at INJ_DEPTH 1, 19,050 at 2 and 21,030 at 3, each step
adding six entries of 324 bits. The other cells were estimated per unit at INJ_DEPTH 2: the switch
6,700 (AND-OR of 4 sources on lane outputs and 7 on ejection outputs, drivers toward the pins), the
lane buffers 4,000 (head advance reads, write decode, free lists, 256 entry gates), the lane inputs
2,700, the injection queues 2,700, the allocator 2,000, the credit tracker 1,000, the
configuration unit 650 (mostly the 224 XOR gates of the request check), the clock tree 700 and
about 1,500 hold buffers on the macro inputs at FF, about 21,950 in all.

The counts below are logic cells, which leave out buffers and ties. They come from the first
synthesis of the complete RTL (commit 9b9f825, run p1) and from the first synthesis of the RTL with
the route tables and the pairwise allocator, mapped by ABC for 700 ps (commit 5512bde, run p3).

.. list-table::
   :header-rows: 1

   * - INJ_DEPTH
     - estimate (cells)
     - logic cells, 9b9f825
     - logic cells, 5512bde
   * - 1
     - 38,400
     - 54,932
     - 58,042
   * - 2
     - 41,000
     - 58,308
     - 61,581
   * - 3
     - 43,700
     - 62,585
     - 65,606

At INJ_DEPTH 1 the synthesis of commit 5512bde has 64,121 cells in all, of which 16,955 are flops
and 403 clock gates. The flop estimate was close (17,050 at depth 1, and 19,050 against 18,891 at
depth 2 in commit 9b9f825), but the rest of the logic, about 41,000 cells, is nearly twice the
estimate. INJ_DEPTH 1 comes nearest the planned 50,000 and no depth reaches it, so INJ_DEPTH is 1
and the planned size is corrected to the synthesized size, 58,042 logic cells (64,121 cells) at
commit 5512bde. No logic is added to reach a size.

Area
----

The plan estimated the standard-cell area from an SDFHx1 of 1.35 x 0.27 = 0.3645 um2 and about
0.09 um2 for other cells (NAND2xp5 is 0.058, AO22x1 0.131, BUFx4 0.102). At INJ_DEPTH 2 that gave
19,050 x 0.3645 + 21,950 x 0.09 + 40 ICGx8DC x 0.70 = 8,950 um2. The first synthesis at INJ_DEPTH 1
(commit 5512bde) measured 9,551 um2 of standard cells. The macros take 20 x 8.36 x 28.0 = 4,682 um2.
The outline in `Outline`_ follows from the measured area.

Stage timing
------------

A register-to-register path has 1000 - 25 = 975 ps at SS (0.63 V, 100 C). An RVT SDFH at SS takes
about 90 ps from clock to output and needs about 40 ps of setup. The estimates below run from the
launching clock edge to the required time at the endpoint, and 5% OCV is added on top. Figures
that include the macro's read, setup or clock load rest on its typical-only view and are
estimates. Placed figures are under `Measured`_.

.. list-table::
   :header-rows: 1

   * - stage
     - path
     - estimate (ps)
     - with OCV
     - limit
     - margin
   * - AL
     - room flags, summaries, locks and holds to the grant register
     - 650
     - 683
     - 975
     - 292
   * - RD
     - grant register to the farthest macro's ``raddr_in`` (about 100 um), setup 55 ps
     - 405
     - 425
     - 975
     - 550
   * - ST
     - ``rclk`` (50 ps late) to read data (240 ps with derate), switch, output register
     - 550
     - 578
     - 975
     - 397
   * - head advance
     - grant to the shared link lookup that refills a VC's third summary register
     - 850
     - 893
     - 975
     - 82
   * - ring ports
     - output register to pin (up to 75 um), or pin to the header copy (about 76 um)
     - 250
     - 263
     - 1000 - 450 - 25 = 525
     - 262
   * - agent ports
     - pin to route, entry gate enable and head register
     - 400
     - 420
     - 1000 - 350 - 25 = 625
     - 205

The head advance is the tightest path, which is why each VC keeps its first three summaries in
registers and a grant only selects among them. Placement showed the AL estimate to be 400 to 500 ps
short. In runs p1 and p2 the grant arrived at 1,040 to 1,150 ps through about 30 cell levels, and
every register written from it in the same cycle missed as well. The pairwise comparisons under
`Allocation`_ and the AND-OR count selection of the credit tracker brought AL to +0.2 ps and the
head advance to -12.8 ps in run p3. Port margins also lose up to 30 ps to a port register that
arrives off the mean. For hold, the inputs have a minimum delay of 0 ps and a port register may
arrive 30 ps late, so each pin-to-register path needs at least 30 + 8 ps plus the flop's hold. A
macro input needs its 55 ps hold plus the 50 ps late macro clock against a launching flop of about
35 ps at FF, which is where the hold buffers of the cell estimate come from.

Credit loops
------------

On a ring lane a grant in AL at cycle t puts the flit on the downstream pins at t + 3. A
downstream bypass grant at t + 4 frees the entry at the end of t + 5 and pulses the credit at
t + 6. The sending stop registers it and can spend it in t + 8, so the loop is 8 cycles and 7 credits
are outstanding at each grant of a VC that streams one flit per cycle. A transit head then needs a
reservation of at least 7 + 2 = 9 and an injected head 7 + 4 = 11. The reservations of 20, 20 and
24 cover that with 9 to 13 entries left for flits that wait downstream. Data gets the most because
its packets are two flits, and the sum of 64 uses every entry. BUBBLE cannot exceed the smallest
reservation (20).

An agent's injection loop is three cycles and the pool of 3 covers it, as shown under `Agents`_.
On an ejection port a grant at t reaches the agent at t + 3. An agent that pulses the credit in
the cycle after arrival lets us spend it at t + 6, so a single class ejects at most 4 flits every
6 cycles with AGENT_CREDITS of 4. A port reaches one flit per cycle only with classes mixed. Under
the sustained workload a port receives about 0.6 flits per cycle (48 lane outputs at 0.9, over an
average of about three hops, shared by 24 ports), so 4 credits are enough there.

The sustained workload is the load on which the lane throughput target is measured
(``+test=workload``). Every lane input is offered a flit whenever its credits allow, and each agent
offers one flit per cycle whenever its credits allow. Each source draws the class of its next flit
as 30% request, 20% snoop and 50% data flits, data in two-flit packets, and offers that flit until
it can be sent. An agent sends to a stop drawn uniformly from the 12 of the ring and to its core or
LLC with equal odds, a flit for its own stop going to the other local agent, by the documented
routing. Uniform destinations on shortest routes travel about 3.3 hops, so 30% of the flits
arriving on a lane eject at this stop, evenly to the core and the LLC, and the rest go on in their
direction. Neighbours return each credit three cycles after the flit arrives, which makes the
8-cycle loop above, and agents return each ejection credit in the cycle after arrival. The figure
is the least of the four lane outputs' flits per cycle over 64,000 cycles after 500 cycles of
warm-up.

IR drop
-------

The limit is 3% per rail, 21 mV at 0.7 V, with every macro at 1.5 mW. The macros draw 30 mW.
Under the workload the placed cells draw 32.7 mW at TT, and we plan for 40 mW once the clock tree,
the hold buffers and the routed wires are in, so about 100 mA flows in each rail and the grid may
show at most about 0.2 ohm from the M9 pins to the worst cell. Each macro column draws 7.5 mW
(10.7 mA) through its M5 straps. `Power grid`_ works the budget out level by level.

signoff's power check on routed layouts gives more than this plan. On releases 1.1.1 and 1.1.2 (runs p24 and p25) it
reads 184.9 mW under the workload of `Credit loops`_ at TT (release 1.0.3, run p21, under the
bench's earlier workload: 190.3 mW), of which the standard cells take 53.6 mW (clock network 18.3,
registers 11.4, logic 23.9) against the 40 mW planned, and the macros 131.3 mW. signoff adds the
limits' 1.5 mW a macro to each macro's own Liberty power under the workload, so each macro counts
about 6.6 mW rather than 1.5 mW, and the IR drop of 2.17% (VDD) and 1.71% (VSS) on release 1.1.2
is computed with that larger share.

Threshold voltage mix
---------------------

SLVT cells may be at most 35% of cells. Synthesis maps logic to LVT and SLVT only and reads RVT
for the clock gates that the RTL instantiates, and the ECO swaps flavours where setup, hold or a
slew limit needs it.

Measured
========

Timing is func mode at SS with 5% OCV, from the runs recorded in ``runs/``: ideal clocks and
placement parasitics up to placement, propagated clocks after the tree. RD and ST cross a macro and rest on its typical-only view, so their figures
are estimates. The testbench figures are from the RTL at INJ_DEPTH 1.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - source
   * - cells at first synthesis (INJ_DEPTH 1, 2, 3)
     - nearest 50,000
     - 58,042, 61,581, 65,606 logic cells, so INJ_DEPTH 1 and the plan corrected
     - commit 5512bde
   * - cells, flops and clock gates at INJ_DEPTH 1
     -
     - 64,121, 16,955, 403
     - commit 5512bde
   * - standard-cell area, die
     - 48% at W x 1.25 W
     - 9,551 um2, 158.1 x 197.6 um (1.250), 47.9%
     - commit 5512bde, run p3
   * - placed WNS and TNS
     - within 50 ps of the period
     - -57.5 ps, -3.6 ns
     - run p3
   * - utilization and cells after placement
     -
     - 53.8%, 68,602 cells
     - run p3
   * - SLVT share
     - 35%
     - 4.2% of the placed cells
     - run p3
   * - scan chains
     - 16, balanced within one flop
     - 16 chains of 1,059 and 1,060 flops
     - run p3
   * - hold at FF
     - met
     - -4.4 ps with ideal clocks
     - run p3
   * - lane throughput under the sustained workload (`Credit loops`_)
     - 0.9 flits per cycle
     - not met: 0.765 (least of the four lanes; 0.757 and 0.759 with seeds 2 and 3), listed in
       ``signoff/pending``; the trials of ``runs/t2.rst`` reach 0.9 only with an allocator that
       does not fit one cycle
     - testbench, ``+test=workload +seed=1``, signoff's bench check at commit 7df1518
   * - bypass and buffer latency on the RTL
     - 4 and 6 cycles
     - 4 and 5
     - testbench, ``+test=latency +seed=2``
   * - bypass and buffer latency in the netlist
     - 4 and 6 cycles
     - not run
     -
   * - port register arrival from the mean
     - 30 ps at SS and FF
     - 13 of 8,273 beyond it at SS after the tree on placement parasitics; 22 at SS and 5 at FF on
       global-route parasitics; 43 and 13 on extracted wires, at most 62.0 ps off
     - run p9b
   * - register skew
     - 50 ps at SS and FF
     - 56.8 and 49.6 ps after the tree, 79.0 and 62.3 ps on global-route parasitics, 93.6 and
       76.1 ps extracted
     - run p9b
   * - hold cells
     - as few as hold needs
     - 5,146 after the tree and 5,767 after global route (p8: 13,560), hold met at SS and FF
     - run p9b
   * - routing overflow
     - none
     - none on any layer after global route (p8: 1,954 edges)
     - run p9b
   * - detailed route
     - no violation
     - none left after ten iterations
     - run p9b
   * - setup after detailed route, func at SS
     - met
     - -88.2 ps, TNS -5.25 ns, extracted (the link lookup of lane ``ccw0``)
     - run p9b
   * - hold after detailed route, func and shift at SS and FF
     - met
     - func +19.6 ps at SS and -0.3 ps at FF (one endpoint), shift +32.1 and +8.2 ps
     - run p9b
   * - DRC, LVS
     - no class beyond a stock block's
     - not run (no GDS of the final stage yet)
     - run p9b
   * - static IR drop per rail
     - 3%
     - not run by signoff (no routed database); PSM on the global-route database of p9b with default
       activity, 129 mW of cells at SS: 2.38% (VDD) and 2.33% (VSS)
     - run p9b, global-route database
   * - port register arrival from the mean, release 1.0.3
     - 30 ps at SS and FF
     - 23.8 ps at SS and 20.0 ps at FF on the final layout, none beyond; 19.9 and 17.9 ps after
       global route (release 1.0.2, run p20: the same; release 1.0.1, run p19: 33.0 ps at SS, 19
       beyond)
     - run p21, ``make check-clock``
   * - register skew, release 1.0.3
     - 50 ps at SS and FF
     - 45.5 and 40.0 ps on the final layout (run p20 the same; run p19: 49.4 and 40.4 ps)
     - run p21, ``make check-clock``
   * - setup and hold, release 1.0.3, func at SS, TT and FF
     - met
     - setup +4.7, +145.3 and +216.3 ps; hold +13.8, +12.7 and +5.4 ps (release 1.0.2, run
       p20: setup +2.0 ps at SS, the rest the same)
     - run p21, signoff
   * - setup and hold, release 1.1, func at SS, TT and FF
     - met
     - setup +4.1, +156.7 and +217.7 ps; hold +16.0, +12.6 and +5.2 ps
     - run p23, signoff
   * - setup and hold, release 1.1, shift at SS, TT and FF
     - met
     - setup +3,915.4, +4,059.8 and +4,134.8 ps, the worst path at each corner from ``scan_en``
       into a clock gate's test enable; hold as in func mode
     - run p23, signoff
   * - port register arrival from the mean, release 1.1
     - 30 ps at SS and FF
     - not met at FF: 25.1 ps at SS; 31.3 ps at FF, 3 registers beyond it
     - run p23, ``make check-clock``
   * - register skew, release 1.1
     - 50 ps at SS and FF
     - not met at FF: 47.3 ps at SS and 50.9 ps at FF
     - run p23, ``make check-clock``
   * - setup and hold, release 1.1.1, func at SS, TT and FF
     - met
     - setup +6.6, +151.3 and +218.7 ps; hold +13.0, +9.4 and +5.6 ps
     - run p24, signoff
   * - setup and hold, release 1.1.1, shift at SS, TT and FF
     - met
     - setup +3,925.4, +4,072.5 and +4,149.5 ps, the worst path at each corner from ``scan_en``
       into a clock gate's test enable; hold as in func mode
     - run p24, signoff
   * - port register arrival from the mean, release 1.1.1
     - 30 ps at SS and FF
     - 21.8 ps at SS and 23.6 ps at FF
     - run p24, ``make check-clock``
   * - register skew, release 1.1.1
     - 50 ps at SS and FF
     - 43.4 ps at SS and 46.6 ps at FF
     - run p24, ``make check-clock``
   * - setup and hold, release 1.1.2, func and shift at SS, TT and FF
     - met
     - as in release 1.1.1: setup +6.6, +151.3 and +218.7 ps in func mode and +3,925.4, +4,072.5
       and +4,149.5 ps in shift mode; hold +13.0, +9.4 and +5.6 ps
     - run p25, signoff
   * - register skew and port register arrival, release 1.1.2
     - 50 ps, and 30 ps from the mean, at SS and FF
     - 43.4 and 46.6 ps; 21.8 and 23.6 ps
     - run p25, ``make check-clock``
   * - DRC, release 1.1.2
     - no class beyond a stock block's
     - flow deck: 0 on its judged rules in 64 of 320 windows. Own deck over the whole die: no
       bend on M4 to M7; M4, M5 and M6 S.4 at 5,145, 787 and 229 places (line ends on adjacent
       tracks 2 to 39 nm apart); M1.S.2 10,427, M1.S.4 11,436, M1.S.5 4,990 and M3.S.2 1,935
       places, a class that the stock gcd block shows too; listed in ``signoff/pending``
     - run p25, signoff
   * - LVS, release 1.1.2
     - passes
     - passes, the macros as black boxes and the cells' metal traced to their pins
     - run p25, signoff

The placed slack per stage in each run, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - p1 (commit 9b9f825, INJ_DEPTH 2)
     - p2 (commit a15ad71, INJ_DEPTH 2)
     - p3 (commit 5512bde, INJ_DEPTH 1)
   * - AL
     - -209.8
     - -93.2
     - +0.2
   * - RD (estimate)
     - +505.1
     - +526
     - +542.4
   * - ST (estimate)
     - +301.2
     - +343
     - +325.1
   * - head advance
     - -331.9
     - -195.2
     - -12.8
   * - inputs
     - -306.1
     - -27.5
     - -27.5
   * - outputs
     - +205.6
     - +265
     - +255.8
   * - whole design (WNS)
     - -385.1
     - -244.6
     - -57.5
   * - TNS (ns)
     - -367.4
     - -187.8
     - -3.6
   * - cells after placement
     - 71,136
     - 70,908
     - 68,602

In p3 the worst endpoints are the credit tracker's occupancy registers (-57.5 ps), the LLC queue's
candidate registers after a grant and the lane head registers, all behind the grant.

Verification
============

The testbench (``tb/ringstop_tb.sv``) drives every pin of one stop. It plays the stops upstream
and downstream on each lane and both agents by the rules of ``interface.rst``, and checks every
flit that leaves against the reference model (``tb/ringstop_ref_pkg.sv``) for its port, header,
payload and order, whole packets, reserved room and credits. A run is named by its arguments in
``design.json``. Two runs replay the counterexamples of `Models`_ at the pins: ``+test=full_room``
(the full-room deadlock on every lane) and ``+test=bypass_credit`` (two releases of one VC in one
cycle, for request and snoop on every lane). Both pass on the RTL and fail on a copy of it with
the first plan's rule, as recorded in ``runs/bench_model_replays.rst``.

Signoff allows twelve runs, so a run may take a second seed and stop number (``+then_seed``,
``+then_stop``) and another test for that pass (``+then_test``). The stop is then reset with the
new straps and the second pass starts again from the bench's defaults. The config, starvation and
random runs take a second seed, and ``full_room`` and ``bypass_credit`` share one run. Each pass
delivers as many flits in as many cycles as it did when it was a run of its own.
``+test=slow_credit`` and ``+test=reserve_step`` cover the end of a starvation hold against slow
downstreams and a lowering kept waiting by its own VC's traffic (`Starvation hold`_).

The figures below are signoff's coverage and mutants checks on these runs, with the default draw
of mutants, at commit 4df845f.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - lines
     - 748 of 748 (100%), no exclusion
     - 90%
   * - branches
     - 212 of 212 (100%), no exclusion
     - 90%
   * - mutants over all modules
     - 28 of 30 caught, 2 more proved equivalent
     - 26 of 30
   * - mutants in control logic
     - 16 of 20 caught
     - 14 of 20

Weaknesses
----------

The six surviving mutants change nothing that reaches a pin, so no test at the pins can catch
them. Signoff names a mutated loop instance only by a flattened index, so we put each change into
every instance of its expression in a copy of the RTL, or into one instance at a time where the
bench caught the others. The bench catches every instance that a pin can show, and the ones it
misses are of the kinds below. Every run checks at the pins that the condition each of them would
need never arises.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant
     - change
     - why no pin shows it
     - checked in every run
   * - 4
     - tail room flag of a request or snoop VC held low (``u_credit.tail_idle``)
     - only data tails read the tail room flag
     - every request and snoop flit leaves with its last bit set
   * - 103
     - tail bit of the core queue's request head read as 0 where the hold counts waiting heads
       (``u_allocator.inject_waiting``)
     - a request head is never a tail
     - as for 4
   * - 102
     - a starvation hold not cleared by reset (``u_allocator.hold``)
     - after reset no injected head waits and no lowering is pending, so a hold left over ends in
       the first cycle after reset, before any flit can be a transit head
     - a flit sent in the first cycle after reset leaves (``+test=reset``)
   * - 94
     - packet lock ignored for a source and an output that the source never reaches
       (``u_allocator.eligible``)
     - the source's candidates never target that output
     - no data flit between a head and its tail on any output, and ``+test=order`` offers every
       data source to each output it can reach while a lane packet holds that output
   * - 24
     - source bits of a grant taken from a candidate that never targets that output
       (``u_allocator.out_grant_source``)
     - the candidate's slot never requests that output
     - every flit leaves by the port its route gives, unchanged
   * - 97
     - a header bit of the response buffer held at 1 (``u_config.head_header``)
     - the bit is 1 in every response (source agent 2, data VC), and the buffer reaches no output
       before its first write
     - no configuration response leaves that no request asked for

The LLC's response slot is never filled, so the instances of the hold's expressions for it cannot
change anything. The back-to-back and response trials of ``+test=hold`` catch every other instance
of the grant that ends a hold.

References
==========

*Distributed router architecture for NoCs using transparent latches* (in Japanese,
トランスペアレントラッチを用いたNoC向け分散ルータアーキテクチャ), Design Gaia 2014.

*Rearrangeable NoC: a distributed router architecture that accounts for wire delay* (in Japanese,
Rearrangeable NoC: 配線遅延を考慮した分散ルータアーキテクチャ).
