Trial layout of commit e0ec244 and its sign-off run
==================================================

The global route grt-9 (commit e0ec244, record route-2) was routed again with a fixed
number of router iterations, filled, streamed to GDS and taken through a whole sign-off
run, because the flow's later changes (record route-2) do not yet route globally without
overflow. It rebuilds with the thread counts that it ran with::

    git checkout e0ec244
    make synth floorplan THREADS=8
    make place THREADS=12
    make cts THREADS=3
    make grt THREADS=10
    make detail-route ROUTE_ITERATIONS=17 THREADS=11
    make final gds THREADS=12
    signoff run signoff/pingtung_af.toml -D flow=build/flow --out build/signoff/full

The seventeenth iteration is the router's periodic full rip-up, so the trial ends on it
with 1,070 violations, where the sixteenth had left 388::

    [INFO DRT-0199]   Number of violations = 1070.
    Viol/Layer      Metal2 Metal4 Metal5 To..a1 To..l1
    Metal Spacing        1     54     57      0    229
    Short                0    263    285      3    178

The faults lie over the south work banks, as in route-2: Metal4 shorts with the
memories' supply bars along their south edge, and TopMetal1 and Metal5 crowding above.
The router's antenna repair was skipped, as the iteration limit requires.

Sign-off run
------------

The run took 17.5 minutes. Its first pass failed only on two items outside the layout:
the crossings row left in the pending list, under which nothing failed any more, and the
missing record of figures. With the pending list brought up to date, the whole run with
``--record`` ended::

    SIGNOFF OPEN pingtung_af (not signed off): 21 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels,
    faults, record

and wrote its 17 main figures to ``runs/signoff.csv``, which later runs are held to.

Passed: lock, design, placement, bench, size, structure, grid, parasitics, corners,
coverage, equiv, constrained, exceptions, sdc, macros, mutants, gatesim, power, ir and
rtl. The static drop at the workload's power is 7.38 mV on VDD (0.61%) and 4.98 mV on
VSS (0.42%), against 1.6%. The narrow via stacks raised it from 3.16 mV on route-trial.

.. list-table::
   :header-rows: 1

   * - Check
     - route-trial (af6a39b)
     - route-trial-2 (e0ec244)
   * - slack, setup at slow
     - -1.778 ns, register port's held address into ``core_rdata``
     - -1.280 ns, ``u_butterfly.data`` into ``u_metric`` squares, 49 endpoints
   * - slack, hold at fast
     - met
     - -0.012 ns, lane 1 output into the butterfly, 5 endpoints
   * - electrical at slow
     - 92 slew pins (4.377 ns), 43 capacitance pins (386 fF)
     - 48 slew pins (3.719 ns), 24 capacitance pins (memory outputs up to 104.5 fF
       against 64 fF)
   * - electrical at typical and fast
     - memory pins
     - ``A_BIST_ADDR[3]`` of S1 at 0.80 ns against 0.476 ns, memory outputs up to 93.9 fF
   * - crossings
     - 1,593 crossings without a scheme
     - every crossing listed and of its scheme
   * - clocks, slew at typical
     - 510.5 ps, 79 pins
     - 240.0 ps, 9 pins
   * - antenna
     - 153 nets, ratio up to 235
     - 131 nets, ratio up to 525 (``A_BIST_ADDR[5]`` of S1 on Metal5)
   * - routing
     - 1,195 violations
     - 1,070 violations, 287 shorts
   * - lvs
     - 6 shorts
     - 2 shorts from the unfinished route
   * - drc
     - not reached
     - 16 rules: spacing and width faults of the unfinished route (M2.b, M4.b 27,
       M4.e 9, M5.b 45, TM1.a 4, TM1.b 134, TV1.a), NW.b1 on 301 places along the top
       of the north outer row, pSD.k once, global density under 35% on Metal2 to
       Metal5 and coverage under 25% in 800 um windows on Metal2 to Metal4

The density deck counts the memories' own shapes (run drc-fill measured them later), so
the faults come from the standard-cell area, which the flow's fill (OpenROAD's density
fill with the platform's rules) leaves below 35% on Metal2 to Metal5. The NW.b1 faults stand along the
north outer row's top edge. The first cell row above T1 (``ROW_293_1``, MX, at
1,118.88 um) turns its NWell toward the macro's top edge at 1,116.70 um, 2.18 um away,
and the flagged edge lies at 1,117.60 um. That first row must either face the other way
or start further from the macro. This was read from the database and the deck's report
only, and is not changed in this run.

The setup misses at slow follow the unfinished route: the flow's own timing after
repair at global route was +0.001 ns, and the failing paths cross the crowded area over
W3. The memory output pins drive their capture registers over the channel, and the
64 fF limit was kept at global route with a 20% margin, so the extracted wires of the
unfinished route exceed it.

Own checks on this layout (``scripts/`` on ``6_final.odb`` and ``6_final.v``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - pass, 56.5% (47,691 cells, 681,605 um^2 over 1,206,924 um^2)
   * - decap
     - pass, no row gap of 1.92 um or more left, 26,342 decap cells
   * - spares
     - pass, 104 groups, farthest core point 149.2 um, 1.85% of cell area
   * - clock lead, slow
     - pass, 1.031 ns against 1.0 +- 0.2 ns, registers within -0.063 / +0.135 ns
   * - clock lead, fast
     - pass, 0.463 ns against 0.45 +- 0.09 ns
   * - scan shift
     - pass, chains of 471, 471, 472, 471, 472, 471, 472 and 85 flops
   * - four-state reset
     - pass
   * - memory BIST on the netlist
     - pass, BIST_RESULT 0
