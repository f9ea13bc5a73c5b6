Route-7: routing, antennas, DRC and LVS clean on the filled GDS
================================================================

Route-6 and route-7 took commit c6c37b6's flow (rows clear of the memory wells, a south
channel of seventeen rows) from the floorplan to the detailed route side by side, on
seven threads each, route-6 at a placement density of 0.80 and route-7 at 0.82. Route-7
then ran the final stage, the GDS with ``scripts/fill.py``, ``make views``, the whole
sign-off (``signoff run ... -D flow=... --record``), the own checks and the final-netlist
simulations. Route-7's settings are those of the flow at commit c6c37b6.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Overflow, first route
     - After repair
     - Setup WNS at global route
   * - route-6
     - 0.80
     - 4
     - stopped, GRT-0116
     - n/a
   * - route-7
     - 0.82
     - 0
     - 0
     - -0.43 ns (4.9% of the period), TNS -1.62 ns

With the taller channel, route-6 still overflowed at the channel's ends (four tracks).
At 0.82 the logic south of the work row fell further and no tile overflowed.
``route-7-demand.png`` is its demand map and ``route-7.png`` the final layout.

Detailed route and finishing
----------------------------

The router converged in twelve iterations (16,257, 4,389, 4,034, 326, 73, 44, 22, 22,
1, 1, 1, 0), and three rounds of antenna repair left no net over the ratio. The stage
took 43 minutes. The GDS fill took 98 s.

Sign-off
--------

The first sign-off run failed only on four pending rows with nothing left under them:
routing, antennas, DRC and LVS of the filled GDS are clean. The density rules hold with
the memories' own metal counted. The pending list was then cut to what fails, and the
sign-off run again.

.. list-table::
   :header-rows: 1

   * - Check
     - route-4
     - route-7
   * - routing, antenna, lvs
     - clean
     - clean
   * - drc
     - NW.b1 300, fill 4
     - clean
   * - setup (slow)
     - -1.614 ns, 157 endpoints
     - -2.526 ns, 398 endpoints
   * - hold (fast)
     - -0.024 ns, 9 endpoints
     - -0.034 ns, 8 endpoints
   * - clock-pin slew (typical)
     - 24 pins, 407 ps
     - 49 pins, 350 ps
   * - electrical (slow)
     - 39 slew, 16 capacitance pins
     - 38 slew, 27 capacitance pins
   * - static drop, VDD and VSS
     - 0.52%
     - 0.51% (6.09 mV) and 0.45% (5.38 mV)
   * - power over the search loop
     - 66.0 mW
     - 66.6 mW

Setup, slew and capacitance now set the work. The worst setup path runs from the metric
unit's result into the search controller's rate, and the capacitance faults are the
search controller's registers driving up to 387 fF. The flow's own timing at global
route read -0.43 ns, so the routed, extracted long nets are 2.1 ns slower than the
estimate that the repair at global route worked on. The clock-pin slew faults are on
registers of the same unit, far from their leaf buffers, although the tree stage now
moves such registers to a closer leaf: 47 were moved in route-7, and the registers that
the repair and legalisation moved afterwards were not.

Own checks
----------

Utilization 56.9%, decap (24,602 cells, no gap left), the memory clock lead (1.042 ns at
slow, 0.464 ns at fast, extracted), scan shift through all eight chains, the four-state
reset simulation, BIST on the final netlist and the candidate period (4,111 cycles)
pass. Spare coverage fails: the farthest core point, over W1 at (1,475, 751) um, is
165.1 um from a spare group against 150 um. ``make own-checks-damaged`` saw every own
check fail on its bad input.

``make final-sims`` ran BIST over the ten memories and scan shift through the eight
chains on the final netlist with the slow and the fast SDF of ``make views``. BIST
passed at both corners and scan shift at slow. Scan shift at fast failed::

    FAIL  scan shift: chain 1 of 471 flops shifts like a chain of 470

One flop of chain 1 takes its neighbour's new value in the same edge, a hold race that
agrees with the sign-off's hold misses at the fast corner (8 endpoints, shift mode
included). The simulator runs no timing checks, so it shows a race only where a value
changes. ``make final-sims-damaged`` saw the planted fault, the cut chain and the
unread SDF fail.

Not done here: a repair of the routed design on its extracted parasitics, which route-4's
scratch attempt showed is needed and did not achieve.
