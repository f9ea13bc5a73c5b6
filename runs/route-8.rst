Route-8 and route-9: the routed layout with fitted wire figures, then the ECO stage
==================================================================================

Route-8 is grt-17 (commit fdcc660, ``build/c6``, eight threads) taken through the
detailed route, the final stage, the GDS with ``scripts/fill.py``, ``make views``, a
whole sign-off run and the final-netlist simulations. Route-9 is route-8's routed
database after the ECO stage of commit 84ae157 (``make eco``), then the same finishing,
views, sign-off, own checks and simulations. Route-9's figures are the README's.

The detailed route of route-8 was started from a global route with six tiles over
capacity by one track and a flow WNS of -2.21 ns. Setup at that point was settled as
limited by the crossings of the work rows after the attempts in grt-17 to grt-19, and
the layout was needed for the spare, clock and electrical changes and for the ECO.

Route-8
-------

The router converged in fourteen iterations (17,059, 4,982, 4,503, 461, 228, 112, 61, 53,
52, 47, 6, 5, 5, 0), and its antenna repair rounds left no net over the ratio.

.. list-table::
   :header-rows: 1

   * - Check
     - route-7
     - route-8
   * - setup, slow (func and bist)
     - -2.526 ns, 398 endpoints, TNS -486.3 ns
     - -2.080 ns, 200 endpoints, TNS -67.3 ns
   * - hold, fast
     - -0.034 ns, 8 endpoints
     - -0.143 ns, 2 endpoints (``s_axis_tdata[30]`` into the input register)
   * - slew and capacitance, slow
     - 38 and 27 pins
     - 21 and 2 pins
   * - clock-pin slew at typical
     - 349.9 ps on 49 pins
     - passes
   * - spares (own check)
     - 165.1 um
     - 140.4 um, 1.90% of cell area
   * - routing, antennas, DRC, LVS, drop
     - clean, 0.51%
     - clean, 0.43%

Sign-off ended SIGNOFF FAIL only because the pending row of the clock slew had nothing
left under it. The worst setup path is now inside lane 0 (``quadrant_4[0]`` into
``out_im[19]``).

Route-9: the ECO stage
----------------------

``flow/eco.tcl`` extracts the routed database in a session of its own with sign-off's
rules and cut resistances (its figures before repair equal sign-off's to the picosecond),
repairs, reroutes the changed nets and repairs antennas in a second session.

.. list-table::
   :header-rows: 1

   * - ECO figure (own extraction)
     - before
     - after
   * - setup, slow
     - -2.080 ns, 200 endpoints, TNS -67.3 ns
     - -0.213 ns, 14 endpoints, TNS -0.75 ns
   * - hold, slow and fast
     - -0.037 and -0.138 ns
     - +0.055 and +0.053 ns
   * - slew and capacitance pins
     - 21 and 2
     - 0 and 0

It added 41 cells (15 hold buffers, 5 buffers at the drivers of nets whose routed detour
breaks a limit, the rest from setup repair), resized 24 and rerouted 179 nets. The
router went 1,030, 124, 101, 2, 0. The first antenna session, with plain repair, put one
diode a round on lane 0's ``imag_high[18]`` and left it at a cumulative ratio of 344
against 200 after three rounds, so ``make eco`` failed and kept its result aside. With
repair at a 30% margin and up to five diodes a net (now in the script), the same session
on the same routed database added a jumper and ended with no violation and no antenna.
That database is route-9's.

Sign-off of route-9
-------------------

SIGNOFF OPEN with 29 checks passing and one open: setup at slow, -0.213 ns on 14
endpoints (lane 1's ``out_im[1]`` into the butterfly's ``odd_sum_im[19]``), TNS -0.75 ns,
equal to the ECO's own figure. Hold, slew, capacitance, clock slew, routing, antennas,
DRC and LVS of the filled GDS pass, and the drop is 0.40% on VDD and 0.43% on VSS at
67.2 mW. Every own check passes on route-9, and BIST and scan shift pass on its final
netlist with the slow and the fast delays.
