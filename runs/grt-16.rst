Global route without overflow: crossing demand against capacity
===============================================================

Run grt-15 took the head of main after route-trial-2 (commit f3e24be, TopMetal1 tracks at
their true 3.28 um pitch) from synthesis through the clock tree on twelve threads, and its
global route overflowed by 152 (156 in a second route of the same database with the
flow's hooks in a scratch session). Run grt-16 changed only the placer's target density,
from 0.68 to 0.80, in a work folder of its own, and its global route ended without
overflow.

Demand and capacity
-------------------

The counts below are nets whose global-route guides cross a cut, read from the guide
file. The capacity is what the global route offers on the cut after the supply straps,
the routing blockages over the memories and the layer adjustments (Metal2 0.65,
Metal4 0.1, Metal5 and TopMetal1 0). Over the work banks only TopMetal1 crosses, and its
straps leave 132 of 214 tracks free over each of W2 and W3. In the middle gap Metal2
keeps 241 of 690 tracks, Metal4 621 and TopMetal1 66 of 101.

.. list-table::
   :header-rows: 1

   * - Cut (south work row, y = 382 um)
     - Capacity
     - grt-15 (density 0.68)
     - grt-16 (density 0.80)
   * - over W2, TopMetal1
     - 132
     - 74
     - 3
   * - middle gap, Metal2, Metal4 and TopMetal1
     - 928
     - 724
     - 651
   * - over W3, TopMetal1
     - 132
     - 72
     - 3
   * - whole row
     - 1,192
     - 870
     - 657

The north work row (y = 798 um) carried 594 nets in grt-15 and 625 in grt-16, all but a
few through the north middle gap. The south channel carries 145 to 225 nets at each
cross-section against about 220 horizontal tracks (Metal3 at 0.6 of 138, Metal5 138), and
its ends at the middle gap were where grt-15 overflowed (Metal4 45, Metal5 54, TopMetal1
36, Metal2 14, Metal3 7).

The spectrum banks themselves account for few of these nets. Of the 724 nets across the
south middle gap in grt-15, 35 have a pin on S1, S2 or S3. The rest join logic below the
work row to logic in the band: 136 from cells in the gaps between the south macros, 158
from the south channel, 199 from the middle gap itself, and 52 from butterfly registers
alone. The placed design held 134,000 um2 of cells below the south work row outside the
middle gap (26,000 in the south strip, 61,000 in the gaps between S1, S2 and S3, 18,000
in the channel), a fifth of all cell area, including registers of the butterfly, both
lanes and the read crossbar. At a target density of 0.68 the global placer needs 82% of
the free core area to hold the cells, so it spreads the band's logic through the middle
gap into the south. Its nets then cross back, which is the crossbar traffic that the
floorplan had not planned for.

The router sends this traffic through the middle gap rather than over W2 and W3 because a
tile over a work bank offers 1.4 TopMetal1 tracks against 20 in a middle-gap tile. Its
costs rise with the share of an edge in use, so one net over a work bank already costs as
much as a crowded tile in the gap, and each crossing there also needs a via stack from
Metal2 to TopMetal1 at both ends. Nets from the south strip and the gaps between the south
macros have the middle gap inside their bounding boxes, so their pattern routes run along
the channel into it.

Change
------

The count asks for less crossing demand, not more crossing capacity: the gap and the
TopMetal1 columns offer 1,192 tracks, and the nets that must cross (read data, address
and control of three spectrum banks, the input unit's writes and the BIST bus) are about
250. At a target density of 0.80 the band and the middle gaps hold 462,000 um2 of cells
against 407,000 before, the area below the south work row outside the middle gap holds
58,000, and 657 nets cross the south work row. The first global route of grt-16
overflowed by one Metal5 track at the north-east corner of S2, and the route after repair
ended with none. Flow timing at global route after repair is a setup WNS of -0.33 ns
(3.8% of the period), TNS -2.49 ns, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Overflow, first route
     - Overflow after repair
     - Setup WNS at global route
   * - grt-15
     - 0.68
     - 152
     - not reached
     - not reached
   * - grt-16
     - 0.80
     - 1
     - 0
     - -0.33 ns

The layout after the global route is ``grt-16.png``. ``grt-15-demand.png`` and
``grt-16-demand.png`` show the guides a tile (vertical in red, horizontal in blue, scaled
to the busiest tile), written by ``scripts/route_demand.py``. The utilization of the
specification (cells over the core less the macros) is unchanged at the derived outline.

Tried and left
--------------

Exclusive regions for the units, with the search controller, the phase generators and
the register port in the north and the metric unit in the south, each cell following the
register or memory that it feeds, held only during global placement. The north region
ended over its density target (GPL-0053) and detailed placement could not place nine
registers of the search controller (DPL-0036). Not repeated, because the density change
alone removed the overflow.

The global router's CUGR engine (``global_route -use_cugr``) on the grt-15 placement
reported a wire overflow of 3,579, and was not taken further.

Not checked here: detailed routing of grt-16 (run route-4) and timing after extraction.
