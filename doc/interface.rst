====================
Ring stop interface
====================

The ring stop has twelve flit links, all with the same three signals: a 320-bit flit, a valid
and a 3-bit credit return. Eight links are ring lanes to the west and east neighbours, and four
connect the core (north) and the LLC slice (south), one for injection and one for ejection each.
There is no ready signal. A sender sends only when it holds a credit for the flit's VC, and the
receiver returns one credit pulse for every entry it frees. Besides the links the stop has a
clock, a synchronous reset, four strap pins for its stop number and the scan ports. Inside, five
configuration registers are read and written by request packets addressed to the stop.

Ports
=====

A link named ``<link>`` has the ports ``<link>_flit[319:0]`` and ``<link>_valid``, which travel
with the flits, and ``<link>_credit[2:0]``, which travels the other way.

.. list-table::
   :header-rows: 1

   * - link
     - flits
     - edge
     - layers
     - budget (ps)
     - external driver, load
   * - ``ring_w_cw0``, ``ring_w_cw1``
     - in
     - west
     - M4, M6
     - 450
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ring_w_ccw0``, ``ring_w_ccw1``
     - out
     - west
     - M4, M6
     - 450
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ring_e_cw0``, ``ring_e_cw1``
     - out
     - east
     - M4, M6
     - 450
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ring_e_ccw0``, ``ring_e_ccw1``
     - in
     - east
     - M4, M6
     - 450
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``core_inj``
     - in
     - north
     - M5, M7
     - 350
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``core_ej``
     - out
     - north
     - M5, M7
     - 350
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``llc_inj``
     - in
     - south
     - M5, M7
     - 350
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``llc_ej``
     - out
     - south
     - M5, M7
     - 350
     - BUFx4_ASAP7_75t_R, 4 fF

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - layers
     - budget (ps)
   * - ``clk``
     - 1
     - in
     - north (middle)
     - M5, M7
     - clock
   * - ``rst_n``
     - 1
     - in
     - north
     - M5, M7
     - 350
   * - ``stop_id``
     - 4
     - in
     - north
     - M5, M7
     - 350 (static)
   * - ``scan_en``
     - 1
     - in
     - north
     - M5, M7
     - 350
   * - ``scan_in``
     - 16
     - in
     - north
     - M5, M7
     - 350
   * - ``scan_out``
     - 16
     - out
     - north
     - M5, M7
     - 350

A budget is the external delay on both sides of a port, counted from the mean clock arrival of the
stop's registers, with a minimum of 0 ps. In func mode ``clk`` has a period of 1.0 ns with ``scan_en``
held at 0, and in shift mode 5.0 ns with ``scan_en`` timed against its budget like any other input. Setup uncertainty is 25 ps and hold uncertainty 8 ps. A ring signal
sits at the same height on the west and east edges, so ``ring_e_cw0_flit[i]`` of one stop meets
``ring_w_cw0_flit[i]`` of its east neighbour.

Link protocol
=============

A flit is transferred in every cycle in which ``valid`` is high, and ``flit`` is ignored when it is
low. The link has no register, so the receiver samples the flit in the cycle the sender drives it.
``credit[v]`` is a one-cycle pulse that returns one entry of VC v. A link returns at most one pulse
per VC per cycle, and pulses of several VCs may come in one cycle. A sender may use a credit from
the cycle after its pulse.

Ring lanes
----------

The receiving stop writes every arriving flit into its 64-entry lane buffer, whose entries any VC
may take. The sender must never have more than 64 flits outstanding on a lane in total. The stop
as sender keeps, per output lane and VC, ``occ[v]`` (flits sent minus pulses received, 0 after
reset) and an effective reservation ``res_eff[v]``, and sends only with room ``res_eff[v] -
occ[v]`` of at least:

.. list-table::
   :header-rows: 1

   * - flit sent on a lane
     - room needed
   * - head injected by this stop (core, LLC or configuration response)
     - BUBBLE
   * - head arriving from a lane (transit)
     - 2
   * - tail of a data packet
     - 1

``occ[v] <= res_eff[v]`` and the sum of ``res_eff`` stays at most 64 at every cycle. After reset
``res_eff`` equals the reset value of VC_RESERVE, and it steps toward a newly written value as
described under `Configuration registers`_. As a receiver the stop returns at most one pulse per
lane per cycle, timed as under `Latencies`_. The stop spends a pulse received in cycle p from
cycle p + 2.

Agent injection
---------------

Each injection queue has INJ_DEPTH entries reserved per VC and a pool of 3 entries shared by the
VCs. The agent keeps ``occ[v]`` (flits sent minus pulses received, 0 after reset) and may send a
flit of VC v when

    room of v = max(0, INJ_DEPTH - occ[v]) + 3 - sum over u of max(0, occ[u] - INJ_DEPTH)

is at least 1. For example, at INJ_DEPTH 2 with five requests outstanding and no others, the
request room is 0 + 3 - 3 = 0 and the snoop room 2 + 3 - 3 = 2. The stop pulses ``*_inj_credit[v]``
in the cycle after the flit's grant. A flit at the pins in cycle 0 can therefore free its entry for
a new flit at the pins in cycle 3, and one class alone can be injected at one flit per cycle at
every INJ_DEPTH. The stop takes every flit that this count allows. A flit of class 3 is dropped. A
flit sent without room is a protocol error. It is dropped when the queue has no free entry, and
otherwise it takes an entry that another VC may need. No credit returns for a dropped flit.

Agent ejection
--------------

The stop keeps a count per VC for each ejection port. It starts at AGENT_CREDITS (4) after reset,
falls by one for each flit sent and rises by one for each pulse on ``*_ej_credit[v]``, and the stop
sends a flit of VC v only while it is at least 1. As on the lanes, a pulse received in cycle p
counts from cycle p + 2. The agent must therefore have AGENT_CREDITS free entries per VC after
reset, return one pulse per entry it frees, and sink data flits unconditionally, which means that
freeing a data entry never waits for anything the agent sends. A single class can be ejected at 4
flits in 6 cycles when the agent pulses in the cycle after arrival, and one flit per cycle needs
classes mixed.

Flit
====

Bits 31 to 0 are the header, 287 to 32 the payload and 319 to 288 the check bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - agent writes
     - stop writes at injection
     - stop writes in transit
   * - 3:0
     - destination stop (0 to 11)
     - yes
     - kept
     - kept
   * - 5:4
     - destination agent (0 core, 1 LLC, 2 configuration)
     - yes
     - kept
     - kept
   * - 9:6
     - source stop
     - ignored
     - ``stop_id``
     - kept
   * - 11:10
     - source agent
     - ignored
     - 0 core, 1 LLC, 2 configuration unit
     - kept
   * - 13:12
     - class and VC (0 request, 1 snoop, 2 data, 3 never sent)
     - yes
     - kept
     - kept
   * - 14
     - last flit of its packet
     - yes
     - kept
     - kept
   * - 15
     - eject at the stop this flit enters
     - ignored
     - computed
     - recomputed
   * - 25:16
     - age stamp
     - ignored
     - ``now`` at the queue write, the head's stamp for a tail
     - kept
   * - 31:26
     - agent opcode
     - yes
     - kept
     - kept

A request or snoop packet is one flit with ``last`` set. A data packet is a head (``last`` clear)
and a tail (``last`` set), and the stop gives both the same header apart from bit 14. An agent
writes the same destination, class and opcode into both flits of a data packet. It sends the two
flits of a data packet in order, with no other data flit between them, and request
or snoop flits may come between. ``now`` is the stop's 10-bit cycle counter, 0 in the first cycle
after reset. Bit 15 of a flit that leaves on a lane is set exactly when its destination stop is the
neighbour on that lane (east neighbour ``stop_id`` + 1 mod 12 for clockwise lanes, west neighbour
``stop_id`` - 1 mod 12 for counterclockwise ones). Ejected flits carry bit 15 clear. Payload and
check bits pass through the stop unchanged.

Check code
----------

Check bit i is the even parity of payload byte i, ``flit[288+i] = ^flit[32+8i +: 8]`` for i from
0 to 31. For example, a payload whose byte 0 is 0x07 has check bit 0 set. Only the agents and the
configuration unit generate and check the code, and the stop never changes it in transit.

Routing
=======

A flit arriving on a lane with bit 15 clear leaves on the same lane. With bit 15 set it ejects to
its destination agent, the core for 0, the LLC for 1 and the configuration unit for 2 or 3.

An injected flit is routed when it is written into its queue:

#. An invalid destination (stop above 11, or agent 3) goes to the configuration unit, which drops
   it.
#. Destination stop equal to ``stop_id`` ejects locally to the core, the LLC or the
   configuration unit.
#. Otherwise the distance d = (destination - ``stop_id``) mod 12 picks the direction, clockwise
   for d below 6, for d = 6 clockwise when the destination is even, and counterclockwise else.
   The preferred lane is ``destination[0] ^ source_agent[0]``. The first lane enabled in
   LANE_ENABLE is taken, in the order preferred lane, the other lane of that direction, the lane
   of the same number in the other direction, the remaining lane.

The route of a data packet is computed for its head, and the tail takes the head's route and stamp
even if LANE_ENABLE changes between them. For example, at stop 3 a core flit for stop 9 has d = 6
and an odd destination, so it goes counterclockwise on lane 1 ^ 0 = 1, ``ccw1``, and leaves
through ``ring_w_ccw1`` with bit 15 clear.

Configuration registers
=======================

.. list-table::
   :header-rows: 1

   * - number
     - name
     - bits
     - reset
     - access
   * - 0
     - STOP_ID
     - [3:0] the ``stop_id`` pins
     - straps
     - read only, a write is refused
   * - 1
     - VC_RESERVE
     - [5:0] request, [13:8] snoop, [21:16] data
     - 20, 20, 24
     - read and write, a read returns the written value
   * - 2
     - BUBBLE
     - [5:0]
     - 4
     - read and write
   * - 3
     - LANE_ENABLE
     - [3:0] ``cw0``, ``cw1``, ``ccw0``, ``ccw1``
     - 1111
     - read and write
   * - 4
     - ERROR
     - [0] refused request or dropped flit, [1] invalid destination
     - 00
     - read, write 1 to clear a bit

Unlisted bits read as zero and are ignored on a write. A write is refused, and leaves every
register as it was, unless afterwards 4 <= BUBBLE <= res[v] for every VC, the three reservations sum
to at most 64 and LANE_ENABLE is not zero. From the reset values, for example, BUBBLE = 21 and
VC_RESERVE = 30, 20, 20 are refused, and VC_RESERVE = 8, 8, 48 is accepted.

An accepted value holds from the cycle after the unit takes the request. BUBBLE applies to the
reservation steps from the cycle after the take, and to injected heads from the cycle after that.
LANE_ENABLE steers flits written into the injection queues from then on, and a disabled lane still
carries transit flits. Each lane output adopts a new VC_RESERVE by steps of one. Lowering VC v waits while its room is
below BUBBLE, and raising waits while the effective reservations sum to 64. Each cycle the lowest
VC that may lower moves by one, and only when none may, the lowest VC that may raise.

Requests and responses
----------------------

A request is a one-flit packet of class 0 to destination agent 2 of the stop. Its opcode (header
bits 31:26) is 0 for a read and 1 for a write, ``flit[39:32]`` holds the register number and
``flit[95:64]`` the write data. Its check bits must be right over the whole payload.

Every request is answered by a two-flit data packet from agent 2 of this stop to the request's
source stop and agent. Both flits carry the request's opcode and the value of ``now`` in the cycle
the unit took the request as their stamp, and both carry correct check bits. The response is routed
with the LANE_ENABLE in force before its request, so the response to a LANE_ENABLE write still
takes a lane of the old set.

.. list-table::
   :header-rows: 1

   * - response bits
     - head
     - tail
   * - ``flit[39:32]``
     - register number of the request
     - 0
   * - ``flit[47:40]``
     - status, 0 done, 1 refused
     - 0
   * - ``flit[95:64]``
     - the register's value after the request (0 for a number above 4)
     - 0
   * - other payload bits
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - flit taken by the unit
     - registers
     - ERROR
     - response
   * - read of register 0 to 4
     - unchanged
     - unchanged
     - status 0
   * - write that keeps the rule, to register 1, 2 or 3
     - written
     - unchanged
     - status 0
   * - write to register 4
     - bits written as 1 are cleared
     - as written
     - status 0
   * - write that breaks the rule, or a write to register 0
     - unchanged
     - bit 0 set
     - status 1
   * - wrong check bits, opcode above 1, or register number above 4
     - unchanged
     - bit 0 set
     - status 1
   * - flit of class 1 or 2 to agent 2
     - unchanged
     - bit 0 set
     - none, dropped
   * - injected flit with an invalid destination
     - unchanged
     - bit 1 set
     - none, dropped

The value in a response includes any ERROR bit that its own request set. A request whose response
would route back to the unit (a source stop above 11 or a source agent of 3) is carried out but
gets no response.

Order
=====

Flits with the same source agent, destination agent and class arrive in the order they were
injected, as long as LANE_ENABLE at the source stop does not change between them. The two flits of
a data packet always take the same route. No other order holds, between classes, between sources,
or between a configuration response and other traffic to the same agent.

The configuration unit takes one flit at a time, in the order the flits win the core ejection
output. Each request sees the effect of every request taken before it, and the responses leave in
the same order.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - resource
     - what can meet there
     - outcome
   * - lane output or ejection port
     - picks of up to six switch inputs in one cycle
     - One grant per cycle, to the greatest waiting time. Ties go to the lower input, in the order
       ``cw0``, ``cw1``, ``ccw0``, ``ccw1``, core, LLC, so transit wins a tie.
   * - switch input
     - the VC heads of a lane, or the core queue's three VCs and the configuration response
     - One pick per cycle, the eligible head with the greatest waiting time. Ties go to the lower
       VC, and the response comes after the core's VCs. An input whose pick loses at its output
       gets no grant in that cycle, even if another of its heads could use a different output.
   * - waiting time
     - heads compared by age
     - Waiting time is (``now`` - stamp) mod 1024 when a flit becomes a head, then counts up by one
       per cycle and holds at 1023. Two heads held at 1023 fall to the tie rules.
   * - lane buffer
     - an arriving flit and the release of a granted entry in one cycle
     - Both happen. The write never waits, and a flit bypasses only when no flit of its VC is
       queued, so a VC stays in order.
   * - data VC of an output (packet lock)
     - data heads from different sources
     - The first head granted holds the data VC until its source's tail is granted there. Data
       flits of other sources wait, and request and snoop flits pass, so they can appear between
       a head and its tail. The configuration response buffer is a source of its own, apart from
       the core data queue.
   * - room of a lane output and VC
     - transit heads and injected heads
     - After 16 cycles in which an injected head of that VC, or a lowering of its effective
       reservation (as it stood in the cycle before), is short of room, transit heads of that VC
       to that output wait until an injected head is granted there or neither waits any more, or
       until 64 cycles in a row pass with no credit of that VC back from that output. The count restarts when a hold ends, when
       an injected head of the VC is granted there and when neither waits. Tails are never held.
   * - core ejection output
     - a flit for the core and a flit for the configuration unit
     - One grant per cycle as for any output. When the unit's flit is granted, ``core_ej_valid`` is
       low in its cycle.
   * - configuration unit
     - requests from any stop or from local agents
     - One credit. The next flit is taken only after the response tail of the previous request
       has left, or after a dropped or unanswered flit, at the earliest cycles of `Latencies`_.
   * - response path
     - the response and core injection on switch input 4
     - As any switch input. The response needs BUBBLE room on a lane output, or a core or LLC
       credit when it ejects locally.
   * - injection queue
     - a flit from the agent and a grant in one cycle
     - Both happen. The queue takes every flit the agent's count allows.
   * - configuration write and traffic
     - a new value and flits already in the stop
     - As under `Configuration registers`_. Flits already queued keep the route they were given.

Reset
=====

``rst_n`` is synchronous and active low. In every cycle that follows a clock edge at which
``rst_n`` was low, all valid and credit outputs are low. Flits and credit pulses presented in a
cycle in which ``rst_n`` is low are ignored, and those presented in the first cycle in which it is
high are accepted.
Reset empties every buffer and queue, clears the locks and holds, sets every lane ``occ`` to 0,
``res_eff`` and the configuration registers to their reset values, the ejection counts to
AGENT_CREDITS and ``now`` to 0. The flit outputs are not reset and must be ignored while their valid is low. The stop
has one clock and one reset, and it assumes that its neighbours and both agents are reset in the
same cycles, since a stop reset alone loses its buffered flits and leaves its neighbours' counts
wrong. ``stop_id`` must be below 12 and stable for at least two clock edges before reset is
released, because the stop registers the straps and builds its route tables from the registered
value.

Latencies
=========

Latency is counted from the cycle a flit is at the input pins to the cycle it is at the output
pins. Every flit is at the output pins exactly three cycles after its grant.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - lane to lane or ejection, no flit of its VC queued, granted at once (bypass)
     - 4
     - 4
   * - lane through the buffer, granted as soon as it heads its VC (cycle 2)
     - 5
     - 6
   * - injection of a request, snoop or local flit, granted at once
     - 4
     -
   * - injection of a data packet, tail one cycle behind the head
     - 5 for each flit
     -
   * - credit pulse on a lane's input link
     - grant + 2
     -
   * - configuration response head at the output pins, from the cycle the unit takes the
       request (the cycle it would otherwise be on ``core_ej``), when granted at once
     - 4
     -
   * - next flit taken by the configuration unit, from the cycle it took a flit that it dropped
       or did not answer, when granted at once
     - 5
     -
   * - next flit taken by the configuration unit, from the cycle the response tail of its previous
       request is at the output pins, when granted at once
     - 2
     -

So a flit that bypasses returns its credit in cycle 3 and appears at the output in cycle 4. The
bench figures ``bypass_latency`` and ``buffer_latency`` are measured on these paths.
