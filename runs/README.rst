====
Runs
====

Every run that decided something, in order. Figures are func mode at the SS corner with 5% OCV,
25 ps setup uncertainty and the macros' typical view derated by 10%, so every figure that crosses
a macro is an estimate. Clocks are ideal until the clock tree stage. Overflow and DRC columns stay
empty until routing is reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold at FF (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - p1
     - 9b9f825
     - detailed placement
     - -385.1
     - -367.4
     - not read
     - not run
     - not run
     - 71,136
     - 11,986
     - `p1_first_placement.rst`
   * - p2
     - a15ad71
     - detailed placement
     - -244.6
     - -187.8
     - not read
     - not run
     - not run
     - 70,908
     - 12,004
     - `p2_input_paths.rst`
   * - p3
     - 5512bde
     - detailed placement
     - -57.5
     - -3.6
     - -4.4 (ideal clocks)
     - not run
     - not run
     - 68,602
     - 11,311
     - `p3_pairwise_allocator.rst`
   * - p4
     - 7125cf2
     - detailed placement
     - -51.8
     - -2.7
     - not read
     - not run
     - not run
     - 68,340
     - 11,289
     - `p4_map_and_outline.rst`
   * - p5
     - 3005b29
     - detailed placement
     - -80.0
     - -2.3
     - -0.2 (ideal clocks)
     - not run
     - not run
     - 68,340
     - 11,295
     - `p5_p6_grant_off_counts.rst`
   * - p6
     - dbbaa50
     - detailed placement
     - -21.8
     - -0.28
     - -0.2 (ideal clocks)
     - not run
     - not run
     - 68,349
     - 11,296
     - `p5_p6_grant_off_counts.rst`
   * - p7
     - bd95280
     - clock tree, stopped in repair
     - -240.4
     - -58.8
     - not read
     - not run
     - not run
     - not read
     - not read
     - `p7_clock_tree_trial.rst`
   * - p8a
     - 7966fd4
     - clock tree, no repair
     - -240.4
     - -58.8
     - -74.0
     - not run
     - not run
     - not read
     - not read
     - `p8_clock_tree.rst`
   * - p8b
     - trial, not committed
     - clock tree, no repair
     - -261.3
     - -37.5
     - -407.4
     - not run
     - not run
     - not read
     - not read
     - `p8_clock_tree.rst`
   * - p8d
     - 101a84f
     - clock tree, no repair
     - -202.8
     - -56.2
     - -55.9
     - not run
     - not run
     - not read
     - not read
     - `p8_clock_tree.rst`
   * - p8
     - 3bba38d
     - global route, stopped while removing overflow
     - -115.9 (after the tree stage)
     - -10.7
     - -32.4
     - not read
     - not run
     - not read
     - not read
     - `p8_clock_tree.rst`
   * - p9
     - 9b48763
     - global route
     - -34.8 (global-route parasitics)
     - -0.46
     - +10.0
     - 0
     - not run
     - 77,784
     - 12,542
     - `p9_channels_and_chains.rst`
   * - p9b
     - 9b48763 and 525ec15, density 0.55
     - detailed route
     - -88.2 (extracted)
     - -5.25
     - -0.3
     - 0
     - 0 (router)
     - 77,926
     - 12,539
     - `p9_channels_and_chains.rst`
   * - p9c
     - trial, not committed
     - global route
     - -167.7 (global-route parasitics)
     - -4.64
     - +2.1
     - 0
     - not run
     - not read
     - not read
     - `p9_channels_and_chains.rst`
   * - p10
     - 5f41341
     - global route, stopped before detailed route
     - -8.8 (global-route parasitics)
     - -0.015
     - +6.8
     - 0
     - not run
     - not read
     - not read
     - `p10_p11_full_runs.rst`
   * - p11
     - 00956d6
     - signoff's full run: FAIL on slack, clocks (clock-pin slew at TT), electrical (slew)
     - -75.9 after the ECO (signoff); -61.4 before it
     - -6.82
     - -11.5 (signoff; TT -5.4)
     - 0
     - 0 (router), signoff's drc passes
     - 78,323
     - 12,638
     - `p10_p11_full_runs.rst`
   * - p11g
     - trial, not committed
     - global route
     - -9.7 (global-route parasitics)
     - -0.023
     - +5.1
     - 0
     - not run
     - not read
     - not read
     - `p10_p11_full_runs.rst`
   * - p11c
     - 7990efa (trial before the commit)
     - global route, balanced; repair not read
     - -160.7 (global-route parasitics, before repair)
     - -25.4
     - -21.5 (before repair)
     - 0
     - not run
     - not read
     - not read
     - `p10_p11_full_runs.rst`
   * - p11e
     - c3114d1 (ECO stage alone on p11's routed database)
     - ECO; signoff --only slack,electrical
     - -7.9 (signoff, 1 endpoint)
     - -0.008
     - +4.0 (signoff, all corners pass)
     - 0
     - unchanged: no wire moved
     - 78,148
     - not read
     - `p11e_p12.rst`
   * - p12
     - 4981bef, ECO of c3114d1
     - signoff's full run: FAIL on slack (-4.3 ps, 1 endpoint), clocks (clock-pin slew at TT),
       electrical (slew); 25 checks and the own checks pass
     - -4.3 after the ECO (signoff, 1 endpoint); -73.2 after detailed route
     - -0.004
     - +5.2 (signoff, every hold item passes)
     - 0
     - 0 (router)
     - 78,622
     - 12,676
     - `p11e_p12.rst`
   * - p12s
     - 5d25c56, 8ca9d0b (ECO stage alone on p12's ECO database)
     - ECO with the useful-skew round
     - +2.3
     - 0
     - +5.2
     - 0
     - unchanged: no wire moved
     - not read
     - not read
     - `p12s_p13.rst`
   * - p13
     - ff9750d, ECO of 8ca9d0b
     - ECO, final layout and views; signoff's full run: SIGNOFF FAIL (slack; hold -2.45 ps at SS)
     - -24.9 after the ECO (flow and signoff); -94.8 after detailed route; -42.7 after global route
     - -0.129
     - +5.1
     - 0
     - 0 (router)
     - 79,103
     - 12,832
     - `p12s_p13.rst`
   * - grC
     - repair cycles of d60f04f with the earlier scan-enable tree, on p13's tree database
     - global route with repair cycles
     - +0.8
     - 0
     - +9.5
     - 0
     - not run
     - not read
     - not read
     - `p12s_p13.rst`

   * - p14
     - 6d3e566, ECO of 477324b
     - ECO, final layout and views; signoff's full run: every setup and hold item met, clocks and electrical open
     - +2.1 after the ECO (flow and signoff); -70.3 after detailed route; +1.3 after global route
     - 0
     - +6.4
     - 0
     - 0 (router)
     - 78,791
     - 12,678
     - `p14.rst`
   * - ctsG
     - cluster runs cut by span, on p14's placed database
     - clock tree
     - -0.4
     - -0.0004
     - +5.3
     - not run
     - not run
     - not read
     - not read
     - `p14.rst`

   * - p15
     - 78d8859 (p14's placement)
     - global route
     - +0.5
     - 0
     - +10.0
     - 0
     - not run
     - not read
     - not read
     - `p14.rst`
   * - p16
     - 7b942fd
     - signoff (stopped after 22 checks)
     - -5.9
     - -0.0072
     - +5.1
     - 0
     - 0
     - 78,464
     - 12,655
     - `p16.rst`
   * - testH
     - ECO headroom 5 ps on p16's routed database
     - ECO
     - -1.2
     - -0.0012
     - +5.1
     - 0
     - 0
     - not read
     - not read
     - `p16.rst`
   * - p16r
     - 1bbe898 on p16's routed database
     - ECO (ended by the kernel for want of memory)
     - -7.8 (first round)
     - -0.023
     - not read
     - 0
     - 0
     - not read
     - not read
     - `p16.rst`
   * - p16e
     - 327120a (signoff at f90c68e) on p16's routed database
     - signoff
     - +1.0
     - 0
     - +5.1
     - 0
     - 0
     - 78,464
     - 12,655
     - `p16.rst`
   * - p17 A, B
     - 5d3abab, two runs from empty
     - clock tree (tree databases differ in 10 flops' orientation)
     - -0.4
     - -0.0004
     - +5.3
     - not run
     - not run
     - 68,311 placed
     - 11,274 placed
     - `p17_repeat.rst`
   * - p17 G1 to G4
     - 387f275's global route on A's tree
     - global route (four runs, identical step records)
     - +0.3
     - 0
     - +2.1
     - 0
     - not run
     - not read
     - not read
     - `p17_repeat.rst`
   * - p18
     - 387f275 from empty, ECO and later at c269ced
     - signoff (ECO short of setup)
     - -12.2
     - -0.026
     - +5.5
     - 0
     - 0
     - 78,499
     - 12,651
     - `p18.rst`
   * - p18 R2r
     - c6dd48c's detailed route on p18's global route
     - detailed route (repeat, database identical)
     - -74.5
     - -7.494
     - +5.5
     - 0
     - 0
     - not read
     - not read
     - `p17_repeat.rst`
   * - E1, E2
     - c6dd48c and 8cb1a2c's ECO on p18's routed database
     - ECO (trials)
     - -12.4, -12.4
     - -0.019, -0.026
     - +5.5
     - 0
     - 0
     - not read
     - not read
     - `p19.rst`
   * - p19
     - 8cb1a2c from empty (release 1.0.1)
     - signoff (SIGNOFF PASS)
     - +2.2
     - 0
     - +5.4
     - 0
     - 0
     - 78,622
     - 12,667
     - `p19.rst`
   * - T0, P16T
     - 9b29b72's global route with an analysis hook, on p19's tree and on a tree of f90c68e
     - global route (trace; T0 to the electrical repair, P16T to the balance)
     - -160.8 (T0, balanced)
     - -37.415
     - -19.1
     - 0
     - not run
     - not read
     - not read
     - `p20.rst`
   * - Ta, Tb, Tc
     - d90998c's balance on p19's tree (both changes, buffers' return only, gate rule only)
     - global route (trials; Ta and Tb stopped at the placement check, Tc after the balance)
     - -63.2, -30.2, not read
     - -0.239, -0.102, not read
     - +7.0, +7.0, not read
     - 0
     - not run
     - not read
     - not read
     - `p20.rst`
   * - E3
     - c498525's ECO on p19's routed database
     - ECO (trial)
     - +2.2
     - 0
     - +5.4
     - 0
     - 0
     - not read
     - not read
     - `p20.rst`
   * - E4
     - the ECO with a 4 ps setup margin on p20's routed database
     - ECO (trial)
     - +4.7
     - 0
     - +5.4
     - 0
     - 0
     - not read
     - not read
     - `p20.rst`
   * - p20
     - 46c8681 from empty (release 1.0.2)
     - signoff (SIGNOFF PASS)
     - +2.0
     - 0
     - +5.4
     - 0
     - 0
     - 78,596
     - 12,663.9
     - `p20.rst`
   * - p21
     - 8ae75d3 from empty (release 1.0.3)
     - signoff (SIGNOFF PASS)
     - +4.7
     - 0
     - +5.4
     - 0
     - 0
     - 78,596
     - 12,663.9
     - `p21.rst`
   * - p22
     - 7df1518 from empty (release 1.1 run)
     - ECO, stopped by DRT-1231 in the resize step's route
     - -55.8 (routed)
     - -0.45
     - +4.9
     - 0
     - 0
     - 68,677 placed
     - not read
     - `p22.rst`
   * - p22e
     - 59771e0 on p22's routed database (trial)
     - signoff (no verdict when recorded; every ended check passed)
     - +5.8
     - 0
     - +5.1
     - 0
     - 0
     - 79,788
     - 12,804.6
     - `p22.rst`
   * - p23
     - 1adc3a4 from empty (release 1.1)
     - signoff (SIGNOFF OPEN: lane throughput; own clock-arrival check fails at FF)
     - +4.1
     - 0
     - +5.2
     - 0
     - 0
     - 79,788
     - 12,804.6
     - `p23.rst`
   * - t1
     - d8be070 on p22's tree database (trial)
     - ECO (all margins and clock limits met)
     - +6.57 (ECO)
     - 0
     - +5.61 (ECO)
     - 0
     - 0 (router)
     - not read
     - not read
     - `p23.rst`
   * - t2
     - copies of 562ff71's RTL (trial, outside the repository)
     - RTL bench only (lane throughput 0.836 at best with the present candidates, 0.904 with an allocator that does not fit one cycle)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `t2.rst`
   * - p24
     - 562ff71 from empty (release 1.1.1)
     - signoff (SIGNOFF OPEN: lane throughput; own checks pass)
     - +6.6
     - 0
     - +5.6
     - 0
     - 0
     - 79,786
     - 12,804.3
     - `p24.rst`
   * - d25
     - b5941e6's stage inputs (diagnostic, a clone with the grid fix not yet committed)
     - stopped in detailed route (global route as p25's, other route segments)
     - +30.9 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - not run
     - not read
     - not read
     - `p25.rst`
   * - p25
     - 90811b0 from empty, stages at b5941e6 (release 1.1.2)
     - signoff (SIGNOFF OPEN: seven own line-end rules, lane throughput; own checks pass)
     - +6.6
     - 0
     - +5.6
     - 0
     - 0 (router); own line-end deck 34,949 places in seven rules, no bend
     - 79,786
     - 12,804.3
     - `p25.rst`
   * - p26
     - e60b323 from empty (line-end rules in the detailed route)
     - stopped in detailed route after eleven iterations (global route as p25's)
     - +30.9 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 1,056 (router, iteration 10; 604 of them the M4 and M5 keep-out)
     - not read
     - not read
     - `p26.rst`
   * - d26
     - e60b323's route stage on p25's global route (diagnostic, 8 threads)
     - stopped in detailed route, iteration 3 (counts as p26's)
     - not read
     - not read
     - not read
     - 0
     - 24,594 (router, iteration 2)
     - not read
     - not read
     - `p26.rst`
   * - t3
     - 6b79939's route stage without the keep-out, on p25's global route (trial)
     - detailed route, in iteration 4 at the session's end
     - not read
     - not read
     - not read
     - 0
     - 1,061 (router, iteration 3)
     - not read
     - not read
     - `t3.rst`

The pictures (``p6_placed.png``, ``p9b_placed.png``, ``p9b_routed.png``, ``p11_routed.png``, ``p12_routed.png``, ``p13_routed.png``, ``p14_routed.png``, ``p16e_routed.png``, ``p18_routed.png``, ``p19_routed.png``, ``p20_routed.png``, ``p21_routed.png``, ``p22e_routed.png``, ``p23_routed.png``, ``p24_routed.png``, ``p25_routed.png``) are generated: ``scripts/layout_boxes.tcl`` writes the placed
boxes and ``scripts/layout_picture.py`` draws them with KLayout, and ``scripts/routed_picture.py``
draws the routed wires from a GDS.
