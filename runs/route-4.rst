Route-4: the first clean detailed route, and what sign-off still finds
=====================================================================

Run route-4 took the global route of grt-16 (commit f3e24be with a placement density of
0.80) through the flow's detailed route with its antenna repair, fill cells, the final
stage and the GDS, on eight threads. The GDS was then filled with ``scripts/fill.py`` as
the flow now does, and the whole sign-off ran on it (``signoff run ... -D flow=...``,
17 minutes).

Detailed route
--------------

The router converged in nine iterations, where route-2 had stood at 388 violations after
sixteen::

    iteration  0      1      2      3    4    5    6    7   8
    route-4    14,457 3,556  3,214  190  86   41   40   39  1  then 0

Antenna repair found 114 nets after the route, and three rounds of diodes and rerouting
left none. The stage took 32 minutes.

Sign-off
--------

The verdict was SIGNOFF FAIL only because four pending rows (routing, antenna, lvs and
the record) had nothing left to fail under them: routing, antennas and LVS of the filled
GDS are clean, the density rules hold with the memories counted, the static drop is
6.2 mV (0.52%) on VDD, and the goals pass (candidate period 4,111 cycles, die area
2,071,900 um2).

.. list-table::
   :header-rows: 1

   * - Check
     - route-trial-2
     - route-4
   * - routing
     - 1,070 violations
     - clean
   * - antenna
     - 131 nets
     - clean
   * - lvs
     - 2 shorts
     - clean
   * - drc
     - 16 rules
     - NW.b1 300, M2Fil.a1 and M2Fil.b 2 each
   * - setup (slow)
     - -1.280 ns
     - -1.614 ns, 157 endpoints
   * - hold (fast)
     - -0.012 ns
     - -0.024 ns, 9 endpoints
   * - clock-pin slew (typical)
     - 9 pins, 240 ps
     - 24 pins, 407 ps
   * - electrical
     - 48 slew, 24 capacitance pins
     - 39 slew, 16 capacitance pins at slow

The worst setup path ends in one ``sg13g2_a21oi_1`` that drives 219 fF into a lane's
phase register with a slew of 2.78 ns, so most of the setup misses are slew faults of
the routed wires, which the repair at global route had not seen with its 20% margin.
The other capacitance faults are S0's read data output 8 (101.7 fF against 64 fF) and
the ``m_axis_tvalid`` register, which drives 408 fF to its east-edge pin. The clock-pin
slew faults are registers far from their leaf buffer (``u_result`` and ``u_golden``
registers on one leaf net at 407 ps, and the BIST capture registers of S1 and S3). The
hold misses are the west inputs into the input unit's registers at the fast corner.

The NW.b1 faults stand where the first cell row above T0 and T1 brings its NWell 1.79 um
from the tables' wells, and west of W1 and W3, where rows ending 2.0 um from the macro put
the NWell 1.76 um from its wells. The two fill faults are two fill pieces that met at a
corner and merged into one shape with a neck of no width.

Fixes that followed
-------------------

* Rows keep 2.5 um above and below and 2.3 um beside every macro (commit 50efa6f).
* The fill drops any shapes that meet at a corner, across tile edges too.
* Leaf nets move a register more than 60 um from its buffer to a closer sibling leaf
  buffer after the clock tree.
* A repair stage on the extracted route was tried on route-4's
  routed database in a scratch session. It found a setup WNS of -1.022 ns, 14 slew and 2
  capacitance faults on its own extraction, inserted 18 buffers and 32 hold buffers and
  resized 66 cells, but could not reach zero setup, and its detailed route of the 3,512
  touched nets stood at 196,721 violations within the first iteration, so it was stopped
  and was not kept in the flow.

The route-5 attempt (commit 50efa6f) took the same settings with the new rows. Its first
global route overflowed by 5 at both ends of the south channel, and the incremental
route after repair ended with GRT-0232 (congestion too high), so it did not reach the
detailed route.
