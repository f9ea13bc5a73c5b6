Runs
====

One row per decisive run. ``runs/signoff.csv`` holds the main figures of the sign-off run
on route-20 as written by ``signoff run --record``, and later runs are held to them.
Route-18's, those of release 1.1, are in the file as committed at 3da81f2. Times are slow-corner figures from the flow's own reports,
except where a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial synthesis, LANES 4
     - 516651c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.784
     - trial-synthesis
   * - trial synthesis, LANES 2
     - 516651c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.518
     - trial-synthesis
   * - place-lanes2
     - ed274d7
     - detailed placement
     - -0.05
     - -0.05
     - -0.72
     - not routed
     - not routed
     - 0.610 (55.0% of core less macros)
     - place-lanes2
   * - cts-2
     - c311c58
     - clock tree
     - -0.65
     - -0.66
     - +0.02 (fast)
     - not routed
     - not routed
     - 61.0% of core less macros
     - cts-grt-lanes2
   * - grt-4
     - c311c58
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 156
     - not routed
     - 61.0% of core less macros
     - cts-grt-lanes2
   * - cts-3
     - before 1c2f126
     - clock tree
     - met (flow)
     - met (flow)
     - met (flow)
     - not routed
     - not routed
     - 55.8% of core less macros
     - outline-grt
   * - grt-5, grt-6
     - before 1c2f126
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 2
     - not routed
     - 55.8% of core less macros
     - outline-grt
   * - cts-4
     - 1c2f126
     - clock tree
     - met (flow)
     - met (flow)
     - met (flow)
     - not routed
     - not routed
     - 56.2% of core less macros
     - outline-grt
   * - grt-7
     - 1c2f126
     - global route, repair, stopped in antenna repair
     - +0.001 after repair (-2.29 before)
     - 0.0 after repair
     - met (flow)
     - 0
     - not routed
     - 56.2% of core less macros before repair
     - outline-grt
   * - grt-8
     - 6c438de
     - global route with repair
     - -0.19
     - -0.44
     - met (flow)
     - 0
     - not routed
     - see route-1
     - route-1
   * - route-1
     - 6c438de
     - detailed route, stopped at iteration 14
     - n/a
     - n/a
     - n/a
     - 0
     - 474
     - see route-trial
     - route-1
   * - route-trial
     - af6a39b
     - six router iterations, fill, GDS, sign-off run cut off in DRC
     - -1.778 (sign-off, func)
     - see route-1
     - met (sign-off)
     - 0
     - 1,195
     - 0.681 (56.5% of core less macros)
     - route-1
   * - cts-5
     - e0ec244
     - clock tree, registers moved off branch nets
     - met (flow)
     - met (flow)
     - met (flow)
     - not routed
     - not routed
     - see grt-9
     - route-2
   * - grt-9
     - e0ec244
     - global route with repair
     - +0.001
     - 0.0
     - met (flow)
     - 2
     - not routed
     - 0.682 (56.5% of core less macros)
     - route-2
   * - route-2
     - e0ec244
     - detailed route, stopped at iteration 17
     - n/a
     - n/a
     - n/a
     - 2
     - 388 at iteration 16
     - see grt-9
     - route-2
   * - grt-10, route-3
     - d835f86
     - detailed route, stopped at iteration 8
     - n/a
     - n/a
     - n/a
     - 2
     - 1,296
     - see grt-9
     - route-2
   * - grt-11
     - 7926ce7
     - global route, stopped in the incremental route after repair
     - n/a
     - n/a
     - n/a
     - 137
     - not routed
     - n/a
     - route-2
   * - grt-12
     - 0a3473b
     - global route, stopped in the incremental route after repair
     - n/a
     - n/a
     - n/a
     - 152
     - not routed
     - n/a
     - route-2
   * - grt-13
     - 0a3473b with the rows of d835f86
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 116
     - not routed
     - n/a
     - route-2
   * - grt-14
     - 1c0f994
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 180
     - not routed
     - n/a
     - route-2
   * - route-trial-2
     - e0ec244
     - 17 router iterations, fill, GDS, whole sign-off run
     - -1.280 (sign-off, func)
     - -20.06 (sign-off, func)
     - -0.012 (sign-off, fast)
     - 2
     - 1,070
     - 0.682 (56.5% of core less macros)
     - route-trial-2
   * - grt-15
     - f3e24be
     - global route, first route only
     - n/a
     - n/a
     - n/a
     - 152
     - not routed
     - n/a
     - grt-16
   * - grt-16
     - f3e24be with placement density 0.80
     - global route with repair
     - -0.33
     - -2.49
     - n/a
     - 0 (1 before repair)
     - not routed
     - n/a
     - grt-16
   * - drc-fill
     - f977c9d
     - fill added to route-trial-2's GDS and to a streamed placement, density deck
     - n/a
     - n/a
     - n/a
     - n/a
     - density and fill rules clean on every filled layout
     - n/a
     - drc-fill
   * - route-4
     - f3e24be with placement density 0.80
     - detailed route, fill, GDS, whole sign-off run
     - -1.614 (sign-off, func)
     - n/a
     - -0.024 (sign-off, fast)
     - 0
     - 0 router violations; NW.b1 300, fill 4
     - 0.681 (56.4% of core less macros)
     - route-4
   * - route-5
     - 50efa6f
     - global route, failed after repair (GRT-0232)
     - n/a
     - n/a
     - n/a
     - 5 (first route)
     - not routed
     - n/a
     - route-4
   * - route-6
     - c6c37b6 at placement density 0.80
     - global route, failed after the first route (GRT-0116)
     - n/a
     - n/a
     - n/a
     - 4 (first route)
     - not routed
     - n/a
     - route-7
   * - route-7
     - c6c37b6
     - detailed route, fill, GDS, views, whole sign-off run
     - -2.526 (sign-off, func; -0.43 in the flow at global route)
     - -486.3 (sign-off, func)
     - -0.034 (sign-off, fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 0.686 (56.9% of core less macros)
     - route-7
   * - grt-17
     - fdcc660
     - global route
     - -2.21 (flow, fitted wire figures)
     - -195.0 (flow)
     - n/a
     - 6 (first route), 6 tiles by one at the end
     - not routed
     - 0.696 (57.7% of core less macros)
     - grt-17
   * - grt-18
     - fdcc660 at placement density 0.88
     - global route, stopped in the incremental route after repair
     - n/a
     - n/a
     - n/a
     - 1 (first route)
     - not routed
     - n/a
     - grt-17
   * - grt-19
     - fdcc660, repair rounds on grt-17 in a scratch session
     - global route
     - -2.02 (flow, after two rounds)
     - -172.3 (flow)
     - -0.20 (flow)
     - n/a
     - not routed
     - n/a
     - grt-17
   * - route-8
     - fdcc660
     - detailed route, fill, GDS, views, whole sign-off run
     - -2.080 (sign-off, func)
     - -67.3 (sign-off, func)
     - -0.143 (sign-off, fast)
     - 6 tiles by one at the end of the global route
     - 0 router violations, DRC and LVS clean
     - 0.697 (57.8% of core less macros)
     - route-8
   * - route-9
     - 84ae157 (route-8 with the ECO stage)
     - ECO, fill, GDS, views, whole sign-off run, own checks, final-netlist simulations
     - -0.213 (sign-off, func)
     - -0.75 (sign-off, func)
     - met (sign-off, every corner)
     - as route-8
     - 0 router violations, DRC and LVS clean
     - 0.698 (57.8% of core less macros)
     - route-8
   * - route-10, first pass
     - a017ff2, clean clone, ``make signoff``
     - second ECO round, stopped by a crash in ``repair_timing``
     - -0.213 (ECO's extraction after the first round)
     - -0.75 (ECO's extraction)
     - +0.053 (ECO's extraction, fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-10
   * - ECO trials on route-10
     - 1adfe86 with a setup margin, or a fifth round
     - ECO rounds, not finished
     - -0.525 (margin 0.25 ns in round 1), -0.200 (margin 0.15 ns in round 4), -0.136 (round 5, also with repair after legalization)
     - -3.18, -1.01, -0.51
     - +0.054 (fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-10
   * - route-10
     - 1adfe86 (route-10's first pass with four ECO rounds)
     - ECO, fill, GDS, views, whole sign-off run, own checks, final-netlist simulations
     - -0.122 (sign-off, func)
     - -0.45 (sign-off, func)
     - +0.054 (sign-off, fast)
     - as route-8
     - 0 router violations, DRC and LVS clean
     - 0.698 (57.9% of core less macros)
     - route-10
   * - clock moves on route-10, first form
     - route-10's fourth round, ``flow/eco.tcl`` with launch moves, then capture moves at zero slack
     - two ECO rounds
     - -0.022, then +0.006 (ECO's extraction)
     - -0.035, then 0
     - +0.050 (ECO's extraction, fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-11
   * - clock moves on route-10, 93c4bdb
     - route-10's fourth round, rounds 5 and 6 of 93c4bdb
     - two ECO rounds
     - -0.022, then -0.003 (ECO's extraction)
     - -0.035, then -0.003
     - +0.050 (ECO's extraction, fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-11
   * - clock moves on route-10, 12b00f2
     - route-10's third round, rounds 4 and 5 of 12b00f2
     - two ECO rounds, clock lead check
     - -0.068, then +0.004 (ECO's extraction)
     - -0.122, then 0
     - +0.050 (ECO's extraction, fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-11
   * - clock moves on route-10, 12b00f2 with a repair margin
     - route-10's third round, rounds 4 and 5 of 12b00f2 with a setup margin of 0.03 ns
     - two ECO rounds
     - -0.068, then -0.052 (ECO's extraction)
     - -0.119, then -0.105
     - +0.050 (ECO's extraction, fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-11
   * - route-11
     - 12b00f2, clean clone, ``make signoff`` with five ECO rounds, the last two with clock moves
     - ECO, fill, GDS, views, whole sign-off run, own checks, final-netlist simulations
     - +0.008 (sign-off, func)
     - 0 (sign-off, func)
     - +0.050 (sign-off, fast)
     - as route-8
     - 0 router violations, DRC and LVS clean
     - 0.698 (57.9% of core less macros)
     - route-11
   * - earlier-leaf launch moves on route-11
     - route-11's third round, rounds 4 and 5 of 7a1dd8f
     - two ECO rounds, clock slew at typical (diagnostic report)
     - +0.026, then +0.025 (ECO's extraction)
     - 0, then 0
     - +0.053 (ECO's extraction, fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-12
   * - earlier-leaf launch moves on route-10
     - route-10's third round, rounds 4 and 5 of 7a1dd8f
     - two ECO rounds, clock slew at typical (diagnostic report)
     - -0.007, then +0.062 (ECO's extraction)
     - -0.007, then 0
     - +0.054 (ECO's extraction, fast)
     - as route-8
     - 0 router violations
     - n/a
     - route-12
   * - route-12
     - 7a1dd8f, clean clone, ``make signoff`` with earlier-leaf launch moves; sign-off at 409ef5a
     - ECO, fill, GDS, views, whole sign-off run (SIGNOFF PASS, also with ``--release``), own checks, final-netlist simulations
     - +0.025 (sign-off, func)
     - 0 (sign-off, func)
     - +0.053 (sign-off, fast)
     - as route-8
     - 0 router violations, DRC and LVS clean
     - 0.698 (57.9% of core less macros)
     - route-12
   * - cts-3 to cts-7
     - working tree before ae7f3ce
     - clock tree on route-12's placement, five buffer settings
     - -0.12 to -0.34 (placement estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (clock cells 18,719 to 29,511 um2)
     - tree-ties-1.1
   * - grt-18
     - working tree before ae7f3ce
     - placement, kept repairs only below overflow 0.3; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree-ties-1.1
   * - grt-19
     - working tree before ae7f3ce
     - global route with the smaller tree, shared ties and the repair hook
     - -0.300 (global route estimate)
     - -3.918
     - +0.033
     - 0
     - n/a
     - 0.651 (53.93%)
     - tree-ties-1.1
   * - grt-20
     - working tree before ae7f3ce
     - global route, clock fanout split; stopped on GRT-0116
     - n/a
     - n/a
     - n/a
     - 1 track on 2 tiles
     - n/a
     - n/a
     - tree-ties-1.1
   * - grt-21
     - working tree before ae7f3ce
     - global route with 70% of the Metal3 tracks
     - -0.101 (global route estimate)
     - -0.375
     - +0.062
     - 0
     - n/a
     - 0.651 (53.95%)
     - tree-ties-1.1
   * - route-13
     - working tree before ae7f3ce
     - grt-19 detail-routed and one ECO round
     - +0.251 before, +0.255 after the round (ECO's extraction)
     - 0
     - +0.054 (ECO's extraction, fast)
     - 0
     - 0 router violations
     - 0.652 (54.05%)
     - tree-ties-1.1
   * - route-14
     - ae7f3ce, clean clone, ``make signoff``; views at 1d15857, sign-off with ``--record`` on the same layout
     - ECO, fill, GDS, views, whole sign-off run (SIGNOFF PASS), own checks (spare share fails), final-netlist simulations
     - +0.135 (sign-off, func); +0.137 before the ECO
     - 0 (sign-off, func)
     - +0.072 (sign-off, fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 0.650 (53.86% of core less macros)
     - route-14
   * - spares-9x5
     - working tree after 1d15857, route-14's floorplan
     - placement with a spare grid of 9 by 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.616 at placement (51.00%); 101 spare groups, 142.7 um, 1.99% of the placed cell area
     - route-14
   * - spares-9x5, global route
     - working tree after 81b3b4d, spares-9x5's placement
     - tree and global route, then the route again with a second setup pass after hold
     - -0.505, then -0.262 (global route estimate)
     - -2.722, then -1.644
     - +0.038
     - 0
     - n/a
     - n/a
     - route-14
   * - route-15, first attempt
     - c1cdd80, clean clone, ``make signoff``
     - global route (stopped in the detailed route for the FRAMING_ERROR clear)
     - -0.261 (global route estimate)
     - -0.555
     - -0.210
     - 0
     - n/a
     - n/a
     - route-15
   * - route-15a
     - 9f69b44, clean clone, ``make signoff``; ECO, final stage, GDS and views again with ffb0d10's flow
     - first ECO round failed on rebuilt blockages; then views and a whole sign-off run (rebuilt and record fail, as expected before the views are committed)
     - +0.244 (sign-off, func); +0.246 before the ECO
     - 0
     - +0.037 (sign-off, fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 0.658 (54.52% of core less macros)
     - route-15
   * - cts-8
     - 2960e55 on route-15's placement, four threads
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (earliest register 0.158 ns ahead of the mean on placement parasitics, 0.180 before)
     - route-15
   * - route-15
     - ffb0d10, clean clone, ``make signoff``, with route-15a's views committed at d78add0 and pulled in during its ECO
     - ECO, fill, GDS, views, whole sign-off run (SIGNOFF PASS), own checks (the clock lead check fails, at slow on two early and two late registers as it then ran, and with the wires timed at fast on the lead and at slow on a register 0.511 ns late), final-netlist simulations
     - +0.244 (sign-off, func); +0.246 before the ECO
     - 0 (sign-off, func)
     - +0.037 (sign-off, fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 0.658 (54.52% of core less macros)
     - route-15
   * - route-16, first attempt
     - e64608e, clean clone, ``make signoff``
     - clock tree (stopped: the tree left route-15's late registers as they were)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (latest register 0.347 ns after the mean on placement parasitics)
     - route-16
   * - cts-9
     - 5c836b0 on route-16's placement, four threads
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (gated branches 0.1 ns earlier, memory branch set to 0.867 ns)
     - route-16
   * - cts-10
     - 0779648 on route-16's placement, four threads
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (memory branch 0.925 ns, latest register 0.269 ns after the mean on placement parasitics)
     - route-16
   * - route-16
     - 0779648, clean clone, ``make signoff`` (a second attempt of 5c836b0 stopped in its tree stage)
     - detailed route, first ECO round (stopped in the second: the clock lead check fails with the wires timed)
     - -0.060 (global route estimate); +0.223 on the ECO's extraction of the route
     - -0.442 (global route estimate)
     - +0.027 (ECO's extraction, fast)
     - 0
     - 0 router violations
     - n/a
     - route-16
   * - cts-12 and grt-12
     - b9f6976's flow on route-16's placement, four threads for the tree and eight for the global route
     - global route
     - -0.103 (global route estimate)
     - -0.596
     - +0.005 (flow estimate)
     - 0
     - n/a
     - n/a (lead 1.178 ns at slow and 0.471 ns at fast, latest register 0.279 ns after the mean, global-route parasitics)
     - route-16
   * - route-17a
     - b9f6976's flow on grt-12's global route, eight threads
     - detailed route (stopped in the antenna round at 269 violations, over work bank W2)
     - n/a
     - n/a
     - n/a
     - 0
     - 269 router violations when stopped
     - n/a
     - route-16
   * - route-17b
     - ef314eb's router step with its antenna round off on grt-12, seven threads; the antenna rounds of ef314eb read from its first pass
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations, 0 antenna violations (221 and 1 diodes)
     - n/a (first pass: lead 1.087 ns at slow and 0.405 ns at fast, latest register 0.289 ns after the mean)
     - route-17
   * - route-17b, one ECO round
     - 30926d6's ECO round on route-17b, seven threads
     - ECO round
     - +0.141 (ECO's extraction)
     - 0
     - +0.056 (ECO's extraction, fast)
     - n/a
     - 0 router violations
     - n/a (late leaf sized up; lead 1.072 ns at slow, latest register 0.248 ns after the mean)
     - route-17
   * - route-17c
     - ef314eb, clean clone, ``make detail-route`` on grt-12, eight threads
     - detailed route (stopped in the antenna round at 2 to 6 violations after 57 iterations)
     - n/a
     - n/a
     - n/a
     - 0
     - 2 to 6 router violations when stopped
     - n/a
     - route-17
   * - route-17
     - f89e424 (views 331de35), clean clone, from route-16's placement, grt-12 and route-17b's first pass
     - sign-off
     - +0.141 (sign-off, func)
     - 0 (sign-off, func)
     - +0.056 (sign-off, fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 0.656 (54.37% of core less macros)
     - route-17
   * - cts-13
     - f89e424's tree stage on route-16's placement, eight threads
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (database equal byte for byte to cts-12's, four threads)
     - route-17
   * - route-18
     - ef3adbf (flow files of f89e424), clean clone, ``make signoff``
     - sign-off (layout, views and recorded figures equal to route-17's byte for byte)
     - +0.141 (sign-off, func)
     - 0 (sign-off, func)
     - +0.056 (sign-off, fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 0.656 (54.37% of core less macros)
     - route-18
   * - grt-22
     - 64ebcb8's tree, diodes at the pins ahead of the global route, legalized by the detailed placer
     - global route
     - -1.065 (global route estimate)
     - -3.162
     - -0.033 (flow estimate)
     - n/a
     - n/a
     - n/a (983 of 2,768 guarded pins without a diode within 25 um)
     - grt-diodes
   * - grt-23
     - 64ebcb8's tree, diodes on the nearest free sites ahead of the global route
     - global route (hook stopped on a script fault after the repair)
     - -0.093 (global route estimate)
     - -0.699
     - -0.002 (flow estimate)
     - n/a
     - n/a
     - n/a
     - grt-diodes
   * - grt-24
     - 704c1f7's placement with memory edge diodes, seven threads to the tree
     - global route
     - -0.168 (global route estimate)
     - -0.344
     - +0.080 (flow estimate)
     - 0
     - n/a
     - n/a (191 of 2,753 guarded pins without a diode within 25 um)
     - grt-diodes
   * - grt-25
     - grt-24's tree, new diodes on the nearest free sites ahead of the global route
     - global route
     - -2.995 (global route estimate)
     - -22.608
     - +0.076 (flow estimate)
     - n/a
     - n/a
     - n/a
     - grt-diodes
   * - grt-26
     - grt-24's tree, e1a07fd's global route (spare diodes alone)
     - global route
     - -0.132 (global route estimate)
     - -2.389
     - +0.042 (flow estimate)
     - 0
     - n/a
     - n/a
     - grt-diodes
   * - route-19
     - grt-26 with e1a07fd's detailed route and ECO, eight threads
     - first ECO round (its antenna session stopped on 20 overlapping cells; run again with a0f89cc's ECO on seven threads, it passed)
     - -0.081 (ECO's extraction after the round run again; +0.004 before it)
     - -0.109
     - +0.057 (ECO's extraction, fast)
     - 0
     - 3 shorts after the antenna rounds, 0 after the ECO's route
     - n/a (71 of 2,765 guarded pins without a diode within 25 um)
     - route-19
   * - route-20 (make signoff in a clean clone)
     - 541437c
     - sign-off (SIGNOFF PASS with its views committed at f38c58f); own clock lead check fails at slow (0.400 ns late, 0.3 allowed)
     - +0.064 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 0.675
     - route-20
