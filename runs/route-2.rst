Second detailed route: supply via stacks and routing over the memories
=====================================================================

Run route-1 had left 802 of its shorts between signals and the supply under the 20 um
TopMetal1 pin straps, where pdngen's via arrays from Metal1 to TopMetal1 were as wide as
the strap. The grid now joins each cell rail to a strap with a stack four cuts wide
(1.52 um on Metal2 to Metal4, 3.14 um on Metal5), whatever the strap's width. The same
commit bounds the register request's held buses by two core periods, aims the macro
clock lead at 0.75 ns on placement parasitics, and moves registers off branch nets of the
clock tree. The flow ran again from synthesis (commit e0ec244, runs cts-5, grt-9 and
route-2, in a work folder of their own).

Clock tree and global route
---------------------------

The tree stage moved 58 registers from branch nets to leaf buffers and 81 leaf buffers
to their registers' centre. On placement parasitics the worst clock-pin slew at the
typical corner fell from 258 ps (16 pins over 150 ps) to 98 ps. The memory branch was
set to lead by 0.696 ns with one ``sg13g2_dlygate4sd1_1`` cell::

    memory clock lead 1.034 ns before delay cells (slow)
    memory clock lead 0.696 ns with sg13g2_dlygate4sd1_1 added to the memory branch (slow)
    clock leaves: 58 registers moved from branch nets to leaf buffers
    clock leaves: 81 leaf buffers moved to their registers' centre

The global route (grt-9) ends with an overflow of 2, one track in each of two Metal5
gcells at x = 706 to 713 um, y = 259 to 274 um, in the channel south of the work
banks. Repair at global route, with 20% slew and capacitance margin, found 49 slew and
32 capacitance faults and inserted 84 buffers. Timing repair then brought 87 failing
setup endpoints to a flow WNS of +0.001 ns and added 89 hold buffers.

Detailed route
--------------

The supply shorts under the straps are gone, and iterations ran about a minute each
at first, against up to 18 minutes in route-1. The count still fell slowly:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 5
     - 8
     - 10
     - 12
   * - route-1
     - 24,615
     - 2,504
     - 1,195
     - 1,079
     - 641
     - n/a
   * - route-2
     - 18,067
     - 1,401
     - 963
     - 728
     - 591
     - 472

The router's report after the tenth iteration places 588 of the 591 violations inside
macro outlines, 423 of them Metal4 shorts with VDD along the far (south) edge of the
work banks W2 and W3, at y = 310 to 316 um::

    Viol/Layer      Metal4   Via4 Metal5 To..l1
    Cut Spacing          0      4      0      0
    Metal Spacing       19      0     12     20
    Short              419      0    104     13

    Short  net:_011046_ net:VDD  (1262.78, 311.92) - (1262.98, 315.99) on Metal4

The memories' LEF obstructions are drawn shape by shape and leave gaps on Metal2 to
Metal4, and the router threads wires through them into the Metal4 supply bars inside
the macro. The flow now blocks Metal2 to Metal4 over every macro except a 2 um strip
along its pin edge (the signal pins reach 0.26 um in), at the start of the global route
stage, so that the global and detailed routers both see it (run route-3).

Route-3: blockages over the memories
------------------------------------

Run route-3 took the same clock tree through a new global route with the blockages
(commit d835f86). It did not do better, and was stopped after eight iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 5
     - 8
   * - route-3
     - 18,419
     - 1,726
     - 1,455
     - 1,296

::

    Viol/Layer      Metal2 Metal4 Metal5 To..a1 To..l1
    Metal Spacing        2      9     47      0    386
    Short                0    370    256      3    223

The Metal4 shorts now met the blockage as well as VDD, on the same south edges of W2
and W3 (y = 309.96 um). That edge lay 0.36 um above a line of the global route's
7.2 um tiles, so the tile that holds it is 95% macro. The global route counts the tile's
remaining Metal4 capacity and ends guides in it, and the detailed router can only
place their vias inside the macro. The same holds for the pin edges of S1 to S3
(0.18 um of the tile outside). The macro rows now keep 2 um of every tile outside their
edges (commit 7926ce7).

The TopMetal1 faults grew from 33 to 609 with the blockages, because the crossing
traffic moved up. The kit's technology LEF gives TopMetal1 a pitch of 2.28 um, but its
width and spacing are both 1.64 um, so no two neighbouring tracks can be used together.
The global route had counted 44% more TopMetal1 tracks than fit. The flow's tracks for
TopMetal1 are now 3.28 um apart.

Global routes grt-11 and grt-12: macro rows against the route tiles
-------------------------------------------------------------------

Run grt-11 (commit 7926ce7) moved S1 to S3 and W2, W3 up one cell row, so that every
macro edge leaves 2 um of its tile outside, and run grt-12 added the TopMetal1 tracks at
3.28 um (commit 0a3473b). Both global routes overflowed, where grt-10 with the old
positions had ended at 2:

.. list-table::
   :header-rows: 1

   * - Run
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - Total
   * - grt-10 (blockages, old rows)
     - 0
     - 0
     - 2
     - 0
     - 2
   * - grt-11 (rows moved)
     - 15
     - 8
     - 111
     - 3
     - 137
   * - grt-12 (rows moved, TopMetal1 at 3.28 um)
     - 7
     - 62
     - 60
     - 23
     - 152
   * - grt-13 (old rows, TopMetal1 at 3.28 um)
     - 21
     - 14
     - 79
     - 2
     - 116
   * - grt-14 (as grt-12, south strip capped)
     - 20
     - 29
     - 120
     - 10
     - 180

grt-11 overflows horizontally where the south channel meets the middle gap (x = 650 to
712 um and 1,000 to 1,087 um, y = 200 to 350 um). grt-12 adds vertical overflow over the
top of S2 (x = 700 to 1,000 um, y = 245 to 252 um), where only TopMetal1 crosses the
macro, and it now has a third fewer tracks.

Run grt-13 (commit 0a3473b with the macro placement script of d835f86, in a work tree
of its own) put the rows back and kept the true TopMetal1 pitch. It overflowed at the
same channel ends (97 tiles), so the rule for the rows is not the cause. grt-10 counted
TopMetal1 capacity that does not exist. With the tracks counted as they can be used,
the traffic between the south channel and the band no longer fits over W2 and W3 and
crowds the channel's ends at the middle gap. This is the crossbar congestion that the
floorplan was planned around (Pingtung-AF specification, section Floorplan), and the
floorplan must give it room. 1,417 cells
lie in the south strip (y < 64 um), 150 of them from the butterfly unit, and their nets
cross the south outer row as well. Run grt-14 (commit 1c0f994) capped the strip under
the south outer row with blockage columns like the channels, and overflowed by 180 at
the same places, so the strip's cells are not the cause either, and the cap was taken
out again. A global route of grt-12's clock tree with the Metal3 adjustment lowered from
0.4 to 0.2 (a copy of the hook, in the scratch folder, not committed) overflowed by 164,
94 of it on Metal5, so the Metal3 derating is not the cause either. The overflow is the
crossing demand itself: the south channel's traffic into the band needs more vertical
room over W2 and W3, or wider mouths into the middle gap, than the floorplan gives.

In grt-11 and grt-12 the incremental global route after repair at global route ran for
over 25 minutes without output, as it had in grt-7, and the runs were stopped there.
grt-13 was stopped once its first global route had reported.
