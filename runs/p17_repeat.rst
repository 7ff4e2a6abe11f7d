==========================================
p17: where the layout stopped repeating
==========================================

Release 1.0's stages from the tree on did not repeat: two full runs of the same inputs gave a
first global route at -185.6 and -148.4 ps of setup at SS, and different layouts and figures
after it. This record finds the first step that differed, fixes it, and repeats the stages.
Every run here is at 12 threads (``THREADS=12``), in a build folder of its own under
``/var/cache/ringstop``, on the flow of the commit that the section names.

The test
========

Each stage from the tree on writes a record of each step into its folder's ``steps/``
(``flow/steps.tcl``): the placement and netlist as DEF, the global router's segments of every net
once nets are routed globally, and in the ECO's Vt rounds each cell's master and place. Each
record's SHA-256 goes into the stage's summary as ``step NN name kind digest``, with the thread
count. ``make repeat STAGE=s REPEAT_BUILD=dir`` copies the stage's input files from the build
folder into ``dir``, runs the stage there at the given thread count, and compares the two runs
record by record and summary by summary (``scripts/compare_stage.sh``). It prints ``REPEAT
IDENTICAL`` or the first record that differs with its first differing lines, and exits 1 then.
``make ci`` runs the comparison on a prepared stage folder (``tests/cases/repeat/first``): a copy
compares identical, and a copy with one cell moved, one with a record missing and an empty one
each fail as planted (``make check-repeat-cases``).

Two tree stages from one placement
==================================

Two build folders, A and B, built from empty at the flow of 5d3abab (release 1.0's stage inputs)
to the tree stage, side by side at 12 threads. Synthesis, floorplan, global and detailed
placement gave the same databases: the DEFs of ``place/ringstop_gpl.odb`` and
``place/ringstop.odb`` are equal byte for byte. The tree stage's summaries are equal to the digit
(-0.4 ps after repair, register skew 40.7 / 41.7 ps, as in p16), but the DEFs of the two tree
databases differ in 10 lines, each the orientation of one scan flop::

  <     - u_buffer_ccw1.gen_entry\[12\].next_link\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 119826 54540 ) FN ;
  >     - u_buffer_ccw1.gen_entry\[12\].next_link\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 119826 54540 ) N ;
  <     - u_input_ccw0.gen_slice\[1\].first_bypass\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 112752 117990 ) S ;
  >     - u_input_ccw0.gen_slice\[1\].first_bypass\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 112752 117990 ) FS ;

So "the same tree database" of the earlier records (p15 and p16, and release 1.0's rerun) was
never the same: each full run built its own, equal in every figure and different in a few cells'
orientation, and the first global route, which sees the pins where the orientation puts them,
diverged from there.

The tree stage with step records (C1, C2: the flow with ``flow/steps.tcl`` in the tree stage,
from A's placement, under ``setarch -R`` so that addresses were not randomized) gave the same
database after timing repair and legalization (step ``01_repair``, equal digests), and different
databases after ``optimize_mirroring`` (step ``02_mirroring``, 15 lines apart). The mirroring
step mirrored 26,272 cells in A, 26,275 in C1 and 26,274 in C2, each with HPWL 837,506.7 um
before and 831,331 to 831,334 um after.

The cause: ``optimize_mirroring`` (OpenROAD 26Q2, ``dpl/src/OptMirror.cpp``) fills a hash table
keyed by the nets' addresses, lists the nets in that table's order, sorts them by wire length with
a sort that keeps no order among equals, and then mirrors greedily in that order. Ties are broken
by the nets' addresses, which in a session that has repaired timing depend on what that session
made and removed before, and turning address randomization off did not make them repeat (C1, C2).
A session that only reads the database and mirrors repeated: seven runs on one database, four with
address randomization on, two with it off and three at 12 threads, gave the same DEF (26,274
mirrored cells each).

The fix (this commit's ``flow/mirroring.tcl``): the placement and tree stages write their
database, mirror it in an OpenROAD session of their own (``flow/mirror_session.tcl``), and take
back the orientation of each cell that it changed. On the DEF-built test database the orientations
taken back give the DEF of the separate session byte for byte. Two tree stages with it (C3, C4, from A's
placement, address randomization on) gave byte-identical databases (``cts/ringstop.odb``,
SHA-256 bb5e4976...), 26,275 mirrored cells each. The release run p18, built from an empty
folder at 387f275 with the fix in the placement stage too, gave a placement whose DEF equals A's
byte for byte (its own mirroring session mirrored 21,852 cells, A's in-process step 21,851, and
the legalization after it put the one cell back) and a tree database byte-identical to C3's and
C4's.

Global route from one tree database
===================================

Four global-route stages from A's tree database (``make repeat STAGE=groute``), G1 and G2 as the
flow runs, G3 and G4 under ``setarch -R``, side by side at 12 threads. All four gave the same 14
step records and the same summary (``REPEAT IDENTICAL`` for G1 against G2, G3 against G4, and G1
against G3): the scan-enable tree, the first route's segments, the balance (648 buffers), the
electrical repair, the timing repair and its second cycle, and the last electrical repair::

  global_route ss wns_ps -111.5 tns_ps -22910.8 whs_ps -1.5 ths_ps -3.1
  balanced     ss wns_ps -114.3 tns_ps -26668.0 whs_ps -7.5 ths_ps -83.6
  cycle1       ss wns_ps -34.6 tns_ps -385.6 whs_ps 13.9 ths_ps 0.0
  cycle2       ss wns_ps -7.2 tns_ps -11.3 whs_ps 13.9 ths_ps 0.0
  repaired     ss wns_ps 0.3 tns_ps 0.0 whs_ps 13.9 ths_ps 0.0
  repaired     ff wns_ps 220.4 tns_ps 0.0 whs_ps 2.1 ths_ps 0.0

The global-route stage therefore repeats from a given tree database at a fixed thread count, with
or without address randomization; it needed no change. The four databases
(``groute/ringstop.odb``) are not equal byte for byte (91,086,644 and 91,085,772 bytes for G1 and
G2), but what the next stage reads from them is: the DEF, the route guides (``write_guides``) and
the order and ids of every instance and net are equal for G1 and G2. Which part of the file
differs was not traced.

The first route of A's tree (-111.5 ps) lies apart from p16's (-185.6 ps) and the rerun's
(-148.4 ps), each on its own tree.

The release run's stages
========================

The release run p18 (``runs/p18.rst``) ran at 12 threads from an empty folder at 387f275.
During it, its placement was taken through the tree stage once more, and its tree database
through the global-route stage once more, each into a folder of its own (``make repeat
STAGE=cts`` and ``STAGE=groute``, at 12 threads, side by side with the run)::

  repeat: cts into /var/cache/ringstop/R2c at 12 threads
  REPEAT IDENTICAL: 2 step records and the summary of build/cts and /var/cache/ringstop/R2c/cts
  repeat: groute into /var/cache/ringstop/R2g at 12 threads
  REPEAT IDENTICAL: 14 step records and the summary of build/groute and /var/cache/ringstop/R2g/groute

The repeated tree database is byte-identical to p18's (and to C3's and C4's), and the repeated
global route has p18's figures: -153.4 ps in the first route, 712 balance buffers, +0.7 ps after
repair at SS and +7.5 ps of hold at FF.

Detailed route from one global-route database
=============================================

p18's global-route database was routed once more at 12 threads into a folder of its own (``make
repeat STAGE=route``, flow of c6dd48c, whose detailed-route stage is p18's), alone on the machine
but for other stages' global route and ECO trials, since the first attempt beside signoff's full
run was ended by the kernel for want of memory::

  repeat: route into /var/cache/ringstop/R2r at 12 threads
  REPEAT IDENTICAL: 1 step records and the summary of /var/cache/ringstop/rel101/route and /var/cache/ringstop/R2r/route

Both routes end with 0 violations, 983,747 um of wire and 1,051,477 vias, and the same timing on
their extraction (-74.5 ps at SS, +5.5 ps of hold at FF). The routed databases are equal byte for
byte, and the two SPEF files differ only in their ``*DATE`` line. The repeat took 41 min 47 s
(p18's route 47 min 01 s) with a peak of 34.6 GB. The detailed router therefore repeats from one
global-route database at a fixed thread count, and the stage needed no change.

.. list-table::
   :header-rows: 1

   * - stage
     - flow of 5d3abab (release 1.0)
     - flow of 387f275
   * - placement, two runs from empty
     - equal DEFs (A, B)
     - equal DEFs (A, p18)
   * - tree, from one placement
     - three runs, three DEFs (A, B; C1, C2 under ``setarch -R``)
     - four runs, one database byte for byte (C3, C4, p18, p18's repeat)
   * - global route, from one tree
     - not tested alone (p15 and p16 differed, each on its own tree)
     - six runs, equal records and summaries (G1 to G4 on A's tree, p18 and its repeat on p18's)
   * - detailed route, from one global route
     - not tested alone
     - two runs, one database byte for byte (p18 and its repeat R2r)
   * - ECO, from one routed database
     - not tested alone
     - two runs, equal records and summaries (p18 and its repeat R2e)
