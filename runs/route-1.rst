First detailed route, trial layout and whole sign-off run
========================================================

The global route grt-8 (commit 6c438de, no overflow, repair at global route, WNS -0.19 ns
and TNS -0.44 ns in the flow's two-corner report) was routed twice. Run route-1 is the
full detailed route on twelve threads. Run route-trial is the same route ended after six
iterations (``make detail-route WORK=build/flow_cap ROUTE_ITERATIONS=6``, commit
af6a39b), taken through fill, the final report and the GDS, so that a whole sign-off run
could be made on a routed, filled layout while the full route was not clean.

Detailed routing
----------------

route-1 converged slowly. Each iteration from the ninth on took 10 to 18 minutes on
about four busy threads, and the run was stopped after fourteen iterations, at 474
violations, because it could not finish within the session.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 5 (route-trial ends)
     - 8
     - 10
     - 13
   * - violations
     - 24,615
     - 2,504
     - 1,195
     - 1,079
     - 641
     - 474

The router is deterministic, so route-trial ended with the 1,195 violations of the
fifth optimization iteration, 1,140 of them shorts::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
    Metal Spacing       10      0     26      9      9
    Short              105    453    256    322      4

802 of the shorts are between a signal and VDD or VSS, and they stand in columns at the
x positions of the 20 um TopMetal1 pin straps (VDD at 283, 888 and 1,417 um, VSS beside
them). Under each wide strap pdngen drops a via array from Metal1 to TopMetal1 at every
cell rail, which walls off Metal2 to Metal5 across the strap's width over the whole
height. The violations lie mostly in the south half (389 in the south work row, 326 in
the south outer row and strip, 317 in the band, 122 in the north). The fix is to keep
the pin straps wide on TopMetal1 but join them to the rails with narrow via stacks, or
to narrow them away from the pins, and to judge the next route at its first
iterations.

Sign-off run on route-trial
---------------------------

``signoff run signoff/pingtung_af.toml -D flow=build/flow_cap`` ran on the route-trial
database and GDS. The machine stopped while the run was in its DRC group, so the run
has no verdict and its DRC, goals and levels results were not read. Of the groups
that finished, these passed: lock, design, placement, bench, structure, size,
parasitics, grid, corners, coverage, equiv, macros, mutants, constrained, exceptions,
sdc, gatesim, power, ir (0.26% per rail) and rtl. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -1.778 ns in func and bist at slow, 242 endpoints, from the register port's
       held address through the core's read multiplexer into ``core_rdata``; hold met
   * - electrical
     - 92 slew pins (worst 4.377 ns) and 43 capacitance pins (worst 386 fF) at slow
   * - antenna
     - 153 nets, ratio up to 235 against 200 (the trial skipped the router's repair)
   * - crossings
     - 1,593 crossings without a listed scheme
   * - clocks
     - clock-pin slew 510.5 ps against 150 ps on 79 of 3,385 pins at typical
   * - routing
     - 1,195 violations, 825 shorts
   * - lvs
     - 6 shorts, the router's supply shorts

Own checks on route-trial (``scripts/`` on ``6_final.odb`` and ``6_final.v``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - pass, 56.5% (47,756 cells, 681,369 um^2 over 1,206,924 um^2)
   * - decap
     - pass, no row gap of 1.92 um or more left, 26,521 decap cells
   * - spares
     - pass, 104 groups, farthest core point 145.0 um, 1.86% of cell area
   * - clock lead, slow
     - fail, 1.273 ns against 1.0 +- 0.2 ns, registers within -0.156 / +0.115 ns
   * - clock lead, fast
     - fail, 0.560 ns against 0.45 +- 0.09 ns
   * - scan shift
     - pass, chains of 471, 471, 472, 471, 472, 471, 472 and 85 flops
   * - four-state reset
     - pass
   * - memory BIST on the netlist
     - pass, BIST_RESULT 0
   * - bad inputs
     - the scan, reset and BIST checks each fail on their damaged input

The clock lead was set in the tree stage on placement parasitics, where the registers'
mean latency read 2.25 ns. Extracted, it reads 1.70 ns, so the macro branch now leads by
1.27 ns. The delay on the macro branch must be set from extracted or global-route
parasitics.
