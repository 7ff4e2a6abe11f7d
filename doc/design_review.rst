=======================
Ring stop design review
=======================

The ring stop plan was reviewed before any RTL by readers who had only the requirements and the
plan, and who worked concrete cases through it: credit and buffer states, grant timing, area
and nets per band, and clock loads. A second reading of the plan added five cases on flow control
and configuration (DR-15 to DR-19), DR-20 came up while the flow control models were written,
and DR-21 at the first global route. DR-22 and DR-23 were found by bench cases after release
1.0.3 and changed the starvation hold.
Every finding below is fixed in ``spec.rst`` and ``interface.rst``. The last column names the
testbench run by its arguments in ``design.json``, the model configuration (``make model``, or
``make model-old-rules`` for the first plan's rules, which must fail) or the flow run that must
show it closed.

.. list-table::
   :header-rows: 1
   :widths: 7 43 9 23 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A buffered grant reached the switch a cycle later than a bypass or injection grant, and a
       booking mask settled the clash. A lane with a steady backlog for ``cw0`` booked ``cw0`` in
       every cycle, so an older core request for ``cw0`` never got it.
     - serious
     - Every grant reaches ST two cycles after AL, with no bookings. The bypass takes 4 cycles,
       its limit.
     - ``+test=starvation`` (snoop backlog and an older core request, wait bounded by 64 cycles),
       ``pipeline`` (no two grants meet at an output register)
   * - DR-02
     - The packet lock named a switch input, which the configuration response shares with core
       injection. A core data head locked the LLC's data VC, the response passed as the same
       input before the core's tail, and the LLC received head, response, response, tail.
     - serious
     - The lock names the source queue, and the response buffer is a source of its own. An
       injected data head requests only once its tail is queued.
     - ``+test=order`` (configuration read and a core data packet with a late tail to the LLC,
       packet integrity in the scoreboard)
   * - DR-03
     - With every VC at its reservation and the shared entries full, a one-flit request took one
       of the last two shared entries. Every head on the lane then needed two entries where only
       single ones were left.
     - serious
     - A passing flit uses only its VC's reserved room (extended to every flit by DR-15).
     - ``message_request`` and ``message_data`` (no deadlock, every state drains), room rule
       checked on every flit in ``+test=workload``
   * - DR-04
     - The agent's credit loop is three cycles, so at INJ_DEPTH 1 one class got a third of a flit
       per cycle, and a data tail trailed its head.
     - serious
     - The credit returns the cycle after the grant, and each queue has a pool of 3 entries that
       any VC may take.
     - ``+test=order`` (one class back to back from each agent)
   * - DR-05
     - The write check let through values that stop the ring. BUBBLE = 57 could never be met,
       not even by the write's own response. VC_RESERVE = 0, 0, 0 let requests fill every buffer
       while data waited. LANE_ENABLE = 0 left injection without a lane.
     - serious
     - A write is refused unless 4 <= BUBBLE <= every reservation, the sum is at most 64 and
       LANE_ENABLE is not zero.
     - ``+test=config`` (each refused value, ERROR set, transit still delivered)
   * - DR-06
     - A new VC_RESERVE waited for all counts of a lane to reach zero, which never happens under
       sustained traffic.
     - moderate
     - Values apply without that wait, by the steps of DR-17, and room is signed and clamped at
       zero.
     - ``+test=config`` (VC_RESERVE written under load)
   * - DR-07
     - Comparing stamps modulo 1024 inverted after 512 cycles. An injection head stamped 0 that
       had waited 600 cycles ranked younger than a transit flit stamped 590.
     - moderate
     - Heads are ranked by waiting time, counted up and held at 1023.
     - ``+test=starvation`` (a core request held 600 cycles by withheld credits leaves first),
       ``+test=age`` (heads of known waiting times, some held at 1023, at an ejection port)
   * - DR-08
     - The agents check the check bits, but configuration responses had none, so every
       configuration read failed at its requester.
     - moderate
     - The configuration unit acts as agent 2. It builds the code for responses and refuses
       requests with a wrong code.
     - ``+test=config`` (code checked on every response, bad check bits refused)
   * - DR-09
     - The typical-only macro view was derated at SS only, so the constraint check failed at FF
       in both modes.
     - minor
     - 10% early and late derate on ``fakeregfile_64x64`` in every mode and corner.
     - ``signoff run --early``, full sign-off in func and shift at SS and FF
   * - DR-10
     - Band 2 could not hold the allocator, four buffer managers and the configuration unit,
       about 5,400 um2 at 70% against 2,700 um2.
     - serious
     - Band 2 keeps the allocator, head summaries and header copies (about 60% by the current
       estimate), and each lane's per-entry state sits in bands 1 to 3 on its own side.
     - placement run (density map, placed timing of AL and RD)
   * - DR-11
     - The bypass candidates' headers sat at the ring edges, 100 to 140 um from the allocator,
       which pushed AL to about 800 ps and the head advance past the period.
     - serious
     - The header slice is band 2, and a header summary copy is registered beside the allocator
       straight from the pins.
     - placement run (placed AL and head advance at SS within 5% of the period)
   * - DR-12
     - An ICGx1 driving a 25 fF macro clock pin gives 246 ps of slew at TT against 60 ps, and 50
       to 65 ps of extra skew that adds to the macros' hold at FF.
     - serious
     - An ICGx8DC beside each macro clock pin, fed where the register tree arrives near its mean.
     - clock tree run (slew at macro pins, skew over registers and macro pins), hold at FF
   * - DR-13
     - The plan counted 128 nets crossing a macro column per band, but with the bypass registers
       at the edge it was 384.
     - moderate
     - Bypass registers beside the switch, fed by the same bus as the write pins, which gives
       256 and 320 nets.
     - global route run (congestion map, no overflow over the macro columns)
   * - DR-14
     - INJ_DEPTH alone could not bring the estimate to 50,000 cells, and at 48% the core height
       barely fitted a column of five macros.
     - moderate
     - Recounted estimate (about 41,000 cells at INJ_DEPTH 2), a height floor of 164 um, and the
       planned size corrected after synthesis if no depth comes near. Synthesis gave 58,042 logic
       cells at INJ_DEPTH 1, so the depth is 1 and the plan takes that size.
     - first synthesis at each INJ_DEPTH (commit 5512bde), floorplan at RTL freeze
   * - DR-15
     - Flits that eject at the next stop could use shared entries. With the LLCs stalled, each
       stop's ``cw0`` request VC held one request for its LLC, then a request that passes one
       more stop, then 30 more for the LLC, 32 entries against a reservation of 12. When the LLCs
       resumed, the passing request headed every stop with no reserved room, and the ring stopped.
       Injection to the next stop also skipped the bubble.
     - serious
     - Every flit uses reserved room only, whether it ejects next or not. Reservations are 20,
       20 and 24, summing to 64.
     - ``message_case`` (four stops, the smallest ring that shows it) passes and
       ``message_full_room`` fails. ``+test=workload +seed=1``, ``+test=random +seed=7 +stop=0 +then_seed=8
       +then_stop=11`` (two passes) check every injected head, also one for the next
       stop, against BUBBLE room, and ``+test=full_room`` replays the counterexample at the pins.
   * - DR-16
     - A buffered flit alone in its VC was granted, and a flit of the same VC arrived behind it
       and bypassed in the next cycle. Both entries were freed in that cycle into one credit
       register, so one pulse returned two entries. After 11 such events passing requests had no
       room on an empty buffer.
     - serious
     - A bypassed entry is freed one cycle after its grant, like a buffered one, so a lane frees
       at most one entry and sends one pulse per cycle.
     - ``+test=latency +seed=2`` (a buffered flit granted as the next flit of its VC arrives, no
       credit owed after any run), ``+test=bypass_credit`` (the counterexample replayed at the
       pins), ``pipeline`` passes and ``pipeline_release_at_grant`` fails
   * - DR-17
     - Reservations 12, 12, 20 with 32 requests waiting downstream. A write of 12, 12, 40 took
       effect at once, and data flits were sent against 40 entries of room where 32 were free.
       The 33rd was lost without an error.
     - serious
     - Not the suggested wait for empty counts, which DR-06 ruled out. Effective reservations step
       by one per cycle, lowering only with room at least BUBBLE and raising only while the sum
       is below 64, so occupancy never exceeds them and their sum never exceeds 64.
     - ``+test=config +seed=4 +then_seed=10 +then_stop=11`` (two passes) (12, 12, 40 under load,
       downstream capacity asserted, then fills at 8, 8, 48 and 20, 20, 24), reservation stepping
       in ``message_request`` and ``message_data`` (a write of 5, 4 to 4, 5 under traffic)
   * - DR-18
     - The next stop ran slightly behind, so the room for requests on ``cw0`` stayed at 2. Each
       returned credit went to the next transit request, the room never reached the 4 that
       injection needs, and the core's request was never eligible, however old.
     - serious
     - Starvation hold. After 16 cycles of an injected head short of room, transit heads of that
       output and VC wait until it is granted (DR-22 gives the end of a hold).
     - ``+test=starvation +seed=5 +then_seed=11 +then_stop=0`` (two passes) (a transit stream
       of each VC with one credit per cycle, injection wait bounded by 40 cycles),
       ``+test=hold +seed=13 +stop=8`` (a hold on every lane output, VC and agent, ended by the
       injected head). No model, since the message model leaves the hold out.
   * - DR-19
     - A LANE_ENABLE write between a core data head and its tail sent the head on ``cw0`` and the
       tail on ``cw1``. The head's lock on ``cw0`` was never released, data on ``cw0`` stopped, and
       the destination got a broken packet.
     - serious
     - The route is computed for the head only, and the tail takes the head's stored route and
       stamp.
     - ``+test=order +seed=6`` (LANE_ENABLE write between a core head and its tail, packet whole
       and the lock released). No model, since the models leave routing out.
   * - DR-20
     - The starvation hold of DR-18 also held transit data tails. When a hold began between the
       head and the tail of a transit packet on the data VC, the tail waited out the hold, the
       packet kept the output's data lock, and the injected data head that the hold was meant to
       let through could not be granted either.
     - minor
     - Tails are never held, since each closes a packet that already owns the output. Only
       transit heads wait.
     - ``+test=starvation +seed=5 +then_seed=11 +then_stop=0`` (two passes) (data stream against
       an injected data packet, wait bounded), ``+test=hold +seed=13 +stop=8`` (data VC trials).
       Not model-checked.
   * - DR-21
     - The channels in front of the macros' pin edges were kept out whole, and the lane state
       stood in bands 1 to 3 of the switch column. Placement packed the column to 90 to 110% in
       8 um squares while the channels held nothing, and global route overflowed on 1,954 edges
       there, 1,850 of them on M2, M4 and M6 (run p8).
     - serious
     - Only a 3 um pin strip of each channel is kept out. Each lane's state stands in the channel
       in front of its own macro column, the M5 straps go back to 10.752 um per net, and the scan
       chains are restitched by clock branch, which takes most hold buffers off the column.
     - global route run p9 (overflow and horizontal demand per band over the column), placed
       timing of the head advance
   * - DR-22
     - The next stop returned one request credit every 8 cycles. A hold of 16 cycles let the room
       climb from 1 to 3, the hold ended, transit took each credit as it came back, and the next
       hold ended the same way. The core's request had not left after 2,000 cycles.
     - serious
     - A hold ends when the injected head is granted, when nothing of its VC waits any more, or
       after 64 cycles in a row without a returned credit of the VC. A downstream that returns a
       credit at least every 64 cycles therefore lets the head out, and a ring whose stops all
       hold at once cannot lock up.
     - ``+test=slow_credit +seed=16`` (one credit every 8 cycles at BUBBLE 4, entries freed 20
       or 30 cycles after arrival at BUBBLE 20)
   * - DR-23
     - VC_RESERVE 4, 4, 56 under a data stream, then 20, 20, 24 and BUBBLE 20, both accepted.
       Data could not lower while its own stream kept its room below BUBBLE, so request and
       snoop could not raise, and a core snoop needed a room of 20 out of a reservation of 4.
       It had not left after 3,000 cycles.
     - serious
     - A lowering that waits for room counts toward the starvation hold like an injected head,
       so its own transit stands back until the reservations have stepped.
     - ``+test=reserve_step +seed=17``
