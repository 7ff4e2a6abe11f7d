=====================================================
t2: lane throughput trials on copies of the RTL
=====================================================

Release 1.1 misses the lane throughput target under the specification's sustained workload
(Credit loops): 0.765 flits per cycle on the least lane output against 0.9. Trial t2 looked for
the cause on the bench and tried three changes to the RTL on copies outside the repository, each
run with the project's bench (Verilator, ``+test=workload``, seeds 1 to 3) and its self-checks.
None of them reached 0.9 in a form that fits the one-cycle allocation stage, so the RTL of main is
unchanged and the target stays in ``signoff/pending``.

Where the cycles go
===================

A monitor added to a copy of the allocator counted, for each lane output, the cycles in which it
got no grant and why (seed 1, release RTL)::

  out 0: grant 0.764  no eligible candidate 0.016  lane input picked another output 0.220
         (an agent had an eligible candidate there 0.092)  lane input's pick lost 0.087
  out 2: grant 0.785  no eligible candidate 0.013  lane input picked another output 0.202
         (an agent had an eligible candidate there 0.099)  lane input's pick lost 0.091

Transit stays in its lane, so lane output o is fed only by lane input o and the two agents. Under
the workload 30% of the lane flits eject, and in those cycles lane input o sends to an ejection
port, so output o is busy only if an agent's pick goes there. Each agent offers one head per VC,
three candidates with random lanes, and picks before it knows which outputs are free. The separable
allocator also loses the lane input's cycle whenever its ejection pick loses at the port.

Trials
======

The timing column is the
allocator module alone, synthesized as the flow does (ABC at 600 ps, LVT and SLVT, SS Liberty) and
timed by OpenSTA from its inputs to the grants it returns to the sources, with no wires.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - lane throughput, seeds 1 / 2 / 3
     - allocator alone: input to grant, cells
   * - release RTL
     - one separable pass, one head per VC and agent, INJ_DEPTH 1
     - 0.765 / 0.757 / 0.759
     - 478 ps, 6,034 cells
   * - t2a
     - a second pass: inputs left without a grant pick their oldest eligible candidate among the
       outputs still free, and those outputs grant again
     - 0.831 / 0.828 / 0.831
     - 609 ps, 7,027 cells
   * - t2b
     - four passes, close to a maximal matching of the same candidates
     - 0.836 / 0.832 / 0.836
     - not synthesized
   * - t2c
     - t2a with INJ_DEPTH 3, the deepest that the requirements accept
     - 0.844 / 0.847 / 0.843
     - as t2a
   * - t2d
     - t2c with a new injection queue that offers, for each VC, the oldest entry to each lane
       output and to the local agents (15 candidates an agent), keeping order per VC and output
     - 0.892 / 0.897 / 0.900 with two passes; 0.904 / 0.903 / 0.901 with four
     - 832 ps, 28,120 cells with two passes (the queue's own selection not included)

Every trial printed BENCH PASS on the workload. t2d also passed the order and random runs and the
other bench runs at seed 4; its order check is kept by source, VC and output port, which is the
interface's Order rule.

On release 1.1's final layout (run p23) the registers behind the allocator have +32 to +60 ps
of setup at SS (``u_buffer_ccw1.lookup_entry[5]`` +31.96 ps, ``u_allocator.lock_valid[5]``
+46.18 ps, ``u_allocator.starve_count[1][6]`` +49.10 ps; an OpenSTA session on its SPEF with
the func SDC, not a flow script). The second pass of t2a adds about 130 ps to the allocator, and
t2d about 350 ps and 22,000 cells, about a fifth of the block's cell area. The requirements give
allocation one cycle from buffer and credit state to a registered grant, so neither can be split
over two cycles.

Result
======

Better matching alone ends at 0.836 (t2b), since the candidates, not the matching, are short. The
target is reached only with per-output injection candidates and four passes (t2d), and only just,
which does not fit the one-cycle allocation at 1.0 GHz. The lane throughput stays at the release's
0.765 in ``signoff/pending``, with this record as its three attempts. The trial copies, their
monitors and the synthesis of the allocator alone were kept outside the repository and are not
part of any flow or check.
