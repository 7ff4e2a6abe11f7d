==============================================
p20: release 1.0.2, port registers on the mean
==============================================

Release 1.0.1 (run p19, ``runs/p19.rst``) left 19 port registers 30 to 33.0 ps after the
registers' mean clock arrival at SS, against the specification's 30 ps (Clocking, Budgets): 18
``free_map`` bits of ``u_buffer_cw0`` (37 to 62) and ``u_buffer_cw1.free_map[2]``. This record
gives where they crossed 30 ps, the trials on p19's tree database, the own check that now judges
the final layout, and the release run ``make signoff THREADS=12`` from an empty build folder at
46c8681 with the locked limits beside the clone.

The own clock-arrival check on p19
==================================

``make check-clock`` (``scripts/check_clock_arrival.tcl``, c498525) reads a layout on its
extraction and judges the project's clock report at SS and FF. On p19's final layout and SPEF
(the bad input it was written for) it fails::

  CLOCK ARRIVAL ss register skew 49.4 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ss port registers off the registers' mean 33.0 ps, limit 30.0 ps: MISSED (19 of them over 30.0 ps)
  CLOCK ARRIVAL ff register skew 40.4 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ff port registers off the registers' mean 24.5 ps, limit 30.0 ps: met (0 of them over 30.0 ps)
  CLOCK ARRIVAL FAIL: 1 figures over their limits, report in .../checks/clock_arrival.rpt
  make: *** [checks/checks.mk:128: check-clock] Error 1

CI runs it once more without a SPEF, where it must fail (``make check-clock-cases``).

Where the registers crossed 30 ps
=================================

p19's tree database was run through the global-route stage again (trial T0, 8 threads) with an
analysis hook that, after each step and each refresh of the balance, read every register's clock
arrival, the registers' mean and the clock path of three of the 19 registers. Its step records
matched p19's, digest for digest, up to the electrical repair (step 04), so T0 is p19's stage.
The offsets of the 19 registers from the registers' mean, in ps (the tree stage's own figure is
read on its placement estimate with the clock wires on M5)::

  step                           SS mean  19 registers at SS   port registers over 30 ps (SS)
  tree stage (p19 cts)             320.5    +3.3 to  +5.9        0
  first global route               327.5   +29.5 to +37.5       88 (largest +45.9)
  balance: gates hung again        327.4   +46.4 to +48.7      104
  balance: delay pass 1            338.9   +34.9 to +37.3       42
  balance: delay pass 2            342.9   +30.9 to +33.3       19
  balance: legalized               343.3   +30.5 to +32.9       19
  electrical repair                343.3   +30.5 to +32.9       19
  repair cycles, repaired (p19)    343.3   largest +32.9        19

All 19 hang on one branch of the tree: ``clkbuf_4_0_0_clk`` (35.7, 53.5) drives
``clkbuf_6_1__f_clk`` (18.1, 32.1), which drives ``clkbuf_leaf_476_clk`` (18.1, 26.5) and
``clkbuf_leaf_475_clk`` (18.1, 24.6). Each of those two leaf nets feeds one delay buffer that the
tree stage's balance put in (``clock_balance_215217561`` and ``clock_balance_215317562``, BUFx4 in
SLVT) and the tree buffer behind it (``clock_balance_104816457`` at (18.1, 37.8), 16 ``free_map``
registers at about (19.5, 20.2); ``clock_balance_104916458`` at (4.3, 24.0), 3 registers). At the
tree stage the branch arrived 3 to 6 ps after the mean.

Two things made it late at global route:

1. The first route. Its arrival at the output of ``clkbuf_6_1__f_clk`` was 268.5 ps at SS, 66.9 ps
   after ``clkbuf_4_0_0_clk``. On the tree that release 1.0's commit (f90c68e) builds from the
   same sources (rebuilt to the tree stage for this, trial P16T, and routed with the same hook;
   its tree stage is not repeatable, so it is a tree of that commit, not p16's own), the same hop
   took 47.8 ps and the same registers came out of the first route 11.2 to 19.0 ps after the
   mean. The buffers and their places are the same in both trees; the global router's segments
   of ``clknet_4_0_0_clk`` differ (in p19 the route reaches ``clkbuf_6_1__f_clk`` from the north
   along x = 19 um, in P16T over M6 and M7 from the east), since the cells that the mirroring
   flips differ between the two placements. The branch therefore lost about 19 ps to the route,
   while the mean gained 7.
2. The balance's gate hanging. It hung 12 of 15 late clock gates again, each on the tree net
   whose arrival plus the gate's delay came nearest the target (344.7 ps), without looking at what
   already hung on that net. Four of them went on ``clknet_leaf_476_clk``: the write and read clock
   gates of ``u_buffer_cw0.gen_slice[4].u_sram`` (13.0, 37.0) and ``u_buffer_cw1.gen_slice[4].u_sram``
   (31.5, 37.5). Four link gates of ``u_buffer_cw0.gen_entry[*]`` went on ``clknet_leaf_475_clk``.
   The leaf of the 16 registers was already 12 ps after the target; with those loads its delay
   buffer's output moved from 328.0 to 346.4 ps, and the registers to 48.7 ps after the mean. The
   delay passes that followed lifted the mean by 16 ps, but they only add delay, so the branch
   stayed 32.9 ps after it, and nothing in the stages after it moved it (detailed route 33.0, ECO
   33.0).

In P16T the balance hung no gate on those nets (``clknet_leaf_476_clk`` kept its 2 loads), and the
same registers ended the balance within 3.4 ps of the mean.

The fix (d90998c, 46c8681)
==========================

Both changes are in the global-route balance (``flow/clock_balance.tcl``, ``flow/groute.tcl``),
where the offset arises; the tree stage is unchanged (its balance keeps the old gate rule), so its
database stays p19's.

- A gate is hung only on a tree net below which no leaf arrives later than the target, since the
  gate's load makes every leaf below the net later (``BALANCE_SPARE_LATE_LEAVES``). A gate with no
  such net within reach stays where it is.
- A leaf later than the target by more than the tolerance (8 ps) gives back the delay buffers that
  the tree stage put in front of its driver, nearest the driver first, while the delay that each
  is measured to add leaves the leaf no more than the tolerance before the target
  (``BALANCE_UNDELAY_LATE``).

The stage's summary now gives register skew and the largest port-register offset after the first
route, the balance, each repair cycle and the end (``clock ... port_offset_ps``), and the ECO's
summary prints both figures as ``ECO MET`` or ``ECO SHORT`` beside its margins. The ECO's skew
rounds keep port registers within 28 ps of the mean (30 less 2 ps, since a step from LVT to RVT
adds up to 7.5 ps where 6 are counted); they allowed 40 ps before.

Trials on p19's tree database
=============================

Each trial ran the global-route stage from p19's tree database in a folder of its own, at 4
threads. After the balance (``clock balanced`` lines of each summary, ps)::

  trial                                 SS offset  SS skew  FF offset  FF skew  over 30  buffers removed  delay buffers
  p19 (neither)                            32.9      48.0      24.0      38.6      19        -              712
  Tc: gate rule only                       28.2      43.3      22.1      36.7       0        -              708
  Tb: buffers given back only              19.8      38.3      17.9      33.2       0        5              712
  Ta: both (d90998c)                       19.8      38.3      17.8      33.2       0        4              708

Tc was stopped after its balance. Ta and Tb went on through the repair and its cycles with the
port-register offset unchanged after each cycle (19.8 ps at SS, 17.8 and 17.9 at FF), and both
stopped at the stage's placement check (``DPL-0033``): four (Ta) and five (Tb) BUFx4 delay
buffers of the balance lay unlegalized over tree buffers (``gate_cluster_*``). The list of cells
that the balance's legalization keeps in place had been taken before the buffers' return, so it
held the removed buffers, whose database slots the delay passes' new buffers then took; those
new buffers were locked where they had been inserted. 46c8681 takes the list after the return.
Setup at SS, ps: each repair's own last figure (before its new cells were legalized and their
nets routed), and the stage's reading once they were (``cycle1`` and ``cycle2`` in the summary)::

  trial   repair 1 (own)  routed   repair 2 (own)  routed   repair 3 (own)  end of stage
  p19        +27.6         -6.4       +10.7         -4.5       +30.1        +28.4 (repaired)
  Ta         +29.5        -14.7       +21.1        -63.2       +24.2        stopped (DPL-0033)
  Tb         +30.1        -29.3        -8.0        -30.2       +18.1        stopped (DPL-0033)

Ta and Tb read worse than p19 after each cycle's legalization, with the locked buffers in the
rows among the cells that legalization moves round; whether that was the cause was not traced,
since the release run below repeats the stage with the fix.

The ECO's new lines on p19
==========================

The ECO of c498525 ran on p19's routed database and SPEF (trial E3, 3 threads) to try its new
summary lines and its 28 ps port bound. It reached p19's figures, and its summary gives::

  ECO MET setup ss 2.22 >= 2.00
  ECO MET hold ss 19.74 >= 5.14
  ECO MET hold ff 5.38 >= 5.14
  ECO MET register_skew ss 49.41 <= 50.00
  ECO SHORT port_offset ss 33.01 > 30.00
  ECO MET register_skew ff 40.41 <= 50.00
  ECO MET port_offset ff 24.47 <= 30.00

The release run
===============

``make signoff THREADS=12`` in a clone of 46c8681 with an empty build folder and the locked limits
beside the clone, started at 20:37. Its tree database is byte for byte p19's (``cmp``), and its
global-route stage did what trial Ta did up to the balance, with the fix in the legalization
(``reports/summary.rpt``, ps)::

  clock first_route ss mean_ps 327.5 register_skew_ps 75.1 port_offset_ps 45.9 port_over 88
  balance_late_gates 15 moved 12 kept 0
  balance_late_leaves 19 delay_buffers_removed 4
  balance_buffers 708
  clock balanced    ss mean_ps 343.2 register_skew_ps 38.3 port_offset_ps 19.9 port_over 0
  clock balanced    ff mean_ps 222.3 register_skew_ps 33.2 port_offset_ps 17.9 port_over 0
  cycle1     ss wns_ps -11.0 tns_ps -24.6 whs_ps 14.6 ths_ps 0.0
  cycle2     ss wns_ps -31.0 tns_ps -93.2 whs_ps 14.6 ths_ps 0.0
  repaired   ss wns_ps 30.7 tns_ps 0.0 whs_ps 14.6 ths_ps 0.0
  repaired   ff wns_ps 232.7 tns_ps 0.0 whs_ps 7.0 ths_ps 0.0
  clock repaired    ss mean_ps 343.2 register_skew_ps 38.3 port_offset_ps 19.9 port_over 0
  clock repaired    ff mean_ps 222.3 register_skew_ps 33.2 port_offset_ps 17.9 port_over 0

Every late gate found a tree net within reach with no late leaf below it (``kept 0``), so the gate
rule changed where gates hung and left none where it was. The repair's cycles read the port-register offset after
each cycle, and it did not move. The paths that the 19 registers capture had 43.7 ps of setup
slack at SS or more on p19's detailed route (launch 177.5 ps or more; hold at FF 51.7 ps or more),
so taking them about 13 ps earlier left no path into them short.

Detailed route took 45 minutes at 12 threads and ended with 0 violations, 984,670 um of wire and
1,053,143 vias (``route/reports/summary.rpt``, ``reports/clock.rpt``)::

  routed     ss wns_ps -23.9 tns_ps -320.4 whs_ps 17.7 ths_ps 0.0
  routed     ff wns_ps 216.8 tns_ps 0.0 whs_ps 5.4 ths_ps 0.0

  corner group             pins least_ps  mean_ps  most_ps  skew_ps off_mean_ps over_30.0
  ss     registers        16969    304.5    321.0    350.0     45.5       29.0        0
  ss     port_registers    8274    304.5    322.0    344.7     40.2       23.8        0
  ff     registers        16969    193.0    209.5    232.9     40.0       23.5        0
  ff     port_registers    8274    194.6    211.9    229.5     34.9       20.0        0

On that extraction the paths that the 19 registers capture have 39.1 ps of setup slack at SS or
more (``u_buffer_cw0.free_map[62]/D``; 43.7 ps on p19), the paths they launch 211.8 ps or more,
and their hold at FF is 51.3 ps or more. The ECO swapped 417 cells (415 from LVT to SLVT, 2 from
RVT to LVT; p19: 154) and ended::

  eco      ss wns_ps 2.0 tns_ps 0.0 whs_ps 17.7 ths_ps 0.0
  eco      ff wns_ps 216.8 tns_ps 0.0 whs_ps 5.4 ths_ps 0.0
  ECO MET setup ss 2.05 >= 2.00
  ECO MET hold ss 17.67 >= 5.00
  ECO MET hold ff 5.39 >= 5.00
  ECO MET register_skew ss 45.51 <= 50.00
  ECO MET port_offset ss 23.76 <= 30.00
  ECO MET register_skew ff 39.96 <= 50.00
  ECO MET port_offset ff 20.01 <= 30.00

(The hold margin reads 5.00 ps where p19's read 5.14: the stage adds the port budgets'
reference-register offset to the 5 ps, and that register's offset changed with the tree.)

Final layout: 78,596 cells, 12,663.9 um2, 58.7% utilization, GDS 153,074,210 bytes.

signoff's full run: **SIGNOFF PASS**, 29 checks passed (``runs/signoff.csv`` holds its
figures)::

  mode   corner   setup (ps)      hold (ps)
  func   SS       +2.0            +13.8
  func   TT       +145.3          +12.7
  func   FF       +216.3          +5.4
  shift  SS       +4,002.0         +13.8
  shift  TT       +4,145.3         +12.7
  shift  FF       +4,216.3         +5.4

The own checks of ``make signoff`` on the final layout::

  SCAN SHIFT PASS: 16 chains flushed with 2154 bits each at 5.0 ns
  XRESET PASS: 24 control output bits known through 4 reset cycles and 20 cycles after release
  VT SHARE PASS: SLVT 11.5% of 78596 cells, limit 35%
  FLOORPLAN CHECK PASS (11 rules)
  PASS abutment: 1296 ring pairs, 1296 agent pins in 8 buses of build/views/ringstop.lef
  CLOCK ARRIVAL ss register skew 45.5 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ss port registers off the registers' mean 23.8 ps, limit 30.0 ps: met (0 of them over 30.0 ps)
  CLOCK ARRIVAL ff register skew 40.0 ps, limit 50.0 ps: met
  CLOCK ARRIVAL ff port registers off the registers' mean 20.0 ps, limit 30.0 ps: met (0 of them over 30.0 ps)
  CLOCK ARRIVAL PASS: register skew and port-register offsets within their limits at SS and FF

Before and after
================

Release 1.0.1 (run p19) against release 1.0.2 (run p20), both ``make signoff THREADS=12`` from an
empty build folder; clock figures from the project's clock report on the final layout (p19: the
ECO's report, which the final layout keeps, and the clock-arrival check), slack from signoff::

  figure                                        p19 (1.0.1)        p20 (1.0.2)
  largest port-register offset, SS              33.0 ps            23.8 ps
  largest port-register offset, FF              24.5 ps            20.0 ps
  port registers over 30 ps, SS / FF            19 / 0             0 / 0
  register skew, SS / FF                        49.4 / 40.4 ps     45.5 / 40.0 ps
  setup func SS / TT / FF                       +2.2 / +142.7 / +210.1 ps   +2.0 / +145.3 / +216.3 ps
  hold func SS / TT / FF                        +17.9 / +16.2 / +5.4 ps     +13.8 / +12.7 / +5.4 ps
  delay buffers from the global-route balance   712                708 (and 4 removed)
  ECO Vt swaps                                  154                417
  cells in the final layout                     78,622             78,596
  wire length after detailed route              984,928 um         984,670 um
  signoff verdict                               SIGNOFF PASS, 29   SIGNOFF PASS, 29

Setup at SS in signoff is +2.05 ps (``setup_slack_func_SS_ns`` 0.002046), 0.17 ps below release
1.0.1's +2.22 ps, so this release does not end at least where 1.0.1 did on that figure; hold at FF
is +5.39 ps (1.0.1: +5.38). The ECO stops once every margin is met, and its setup margin is 2 ps
(``ECO_SETUP_MARGIN_PS``): 1.0.1's ECO happened to end 0.22 ps above it, this one 0.05 ps. Trial
E4 ran the ECO on this run's routed database and SPEF with a setup margin of 4 ps (3 threads):
465 swaps, ``ECO MET setup ss 4.66 >= 4.00``, hold +17.67 ps at SS and +5.39 ps at FF,
register skew and port offsets unchanged (45.5 and 23.8 ps at SS). It is not in this release.

The worst static drop on VDD rose from 14.1 mV (2.01%) to 19.1 mV (2.72%), at the same cell,
``clock_balance_213217541`` at (36.7, 22.95), under the limit of 3%; why it rose was not traced.

The picture ``runs/p20_routed.png`` is drawn from this run's final GDS by
``scripts/routed_picture.py``.

What stays open
===============

- Setup at SS, +2.05 ps, is 0.17 ps below release 1.0.1's +2.22 ps; trial E4's 4 ps ECO margin
  reached +4.66 ps on the same routed database and waits for the next release run.
- Setup and hold margins stay thin: +2.0 ps at SS and +5.4 ps at FF in signoff.
- The global route of this run was not repeated into a second folder; its tree database is p19's
  byte for byte, whose global route repeated identically.
- The 30 ps setup margin of the global-route repair still rests on runs p19 and p20 only.
- The lock's 1.5 mW a macro is added to each macro's Liberty power in signoff's power and IR
  figures (about 6.9 mW a macro against the requirement's 1.5 mW); nothing fails under it, so it
  has no pending row.

