Route-18: release 1.1 rebuilt by make signoff
=============================================

Route-18 is ``make signoff`` of commit ef3adbf in a clean clone with an empty HOME on eight
threads, started at 02:55. Its flow files are those of f89e424, from which route-17 was
put together by hand out of saved databases of several runs. Route-18 ran every stage
from synthesis on in one command, so it is the run that signs off release 1.1.

It wrote route-17's layout again. The GDS, the Verilog netlists, the DEF, the SPEF and
SDF of every corner, the LEF, the Liberty views and the SDC of every mode are equal byte
for byte to route-17's, and the LEF, Liberty and SDC equal the committed views
(331de35). The sign-off run recorded the same ``runs/signoff.csv`` as route-17's
(3da81f2). The only file that differs is the merged GDS ahead of the fill
(``6_1_merged.gds``), which is not handed off and whose header carries the time it was
written. The layout picture of route-17 (``runs/route-17.png``) therefore shows
route-18 too.

The saved databases along the way match route-17's stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-18 compared with
     - Result
   * - placement
     - route-16 (``3_place.odb``)
     - every cell's master, place, orientation and status, and every net's pins, equal
   * - clock tree
     - cts-12 and cts-13 (``4_cts.odb``)
     - equal byte for byte except for the clone's path in 38 bytes, the paths of the
       RTL sources
   * - global route
     - grt-12
     - route guides equal byte for byte
   * - router's first pass
     - route-17b
     - equal except for the clone's path (38 bytes)
   * - antenna rounds
     - route-17
     - 143 pins, 973 decap and fill cells taken out and 221 diodes in round one, one
       pin and one diode in round two, 0 router and 0 antenna violations; database
       equal except for the clone's path
   * - ECO rounds one to five
     - route-17
     - each round's database equal except for the clone's path
   * - final stage, GDS, views
     - route-17
     - equal byte for byte

Sign-off
--------

The sign-off run inside ``make signoff`` (``--record``, with the views committed at
331de35) ends::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1592 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pingtung_af: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock item is not applicable in the clone's folder, where no locked copy of the
limits stands. ``signoff lock`` in the working tree of ef3adbf passes.

The run's figures equal route-17's. Setup is +0.141 ns at slow in func and bist, hold
+0.056 ns at fast, and the worst clock-pin slew at typical 103.3 ps. The drop is 0.358%
(4.30 mV) on VSS and 0.34% (4.04 mV) on VDD. The design takes 56.06 mW over the search
loop at typical, 10.39 mW of it in the clock network, and has 46,983 cells as placed,
656,147 um2 of cell area and 2.45 m of wire, with no router or DRC violation.

``signoff run --release`` on the same layout, started in the clone once the first sign-off
run had ended (17 minutes, beside the own checks), compares the figures with the committed
``runs/signoff.csv`` and ends::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pingtung_af: 30 passed; not applicable: lock, frozen, levels, faults

The own checks and final-netlist simulations of ``make signoff``::

    PASS  utilization 54.37% (46983 cells, 656147 um2 over 1206924 um2 of core less macros), at most 56% planned
    PASS  decap: 0 row gaps of 1.92 um or more without decap, 37311 decap cells 
    PASS  spares: 101 complete groups, farthest core point 142.7 um from a group at (1550, 1036) (150 um allowed, 0 points beyond), 1.87% of cell area (2% allowed)
    PASS  clock lead (slow): memories lead the registers by 1.072 ns (1.00 planned, 0.20 allowed either way); registers 2.401 ns mean, 0.154 early and 0.248 late of it (0.30 allowed); memory pins spread 0.302 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  clock lead (fast): memories lead the registers by 0.396 ns (0.45 planned, 0.09 allowed either way); registers 1.063 ns mean, 0.084 early and 0.192 late of it (0.30 allowed); memory pins spread 0.216 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 33 s
    PASS gate reset: s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack known over 470 clk cycles from reset, documented values and register reads, resets together and alone (10 s)
    PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000 (20 s)
    PASS  bench period: 4111 cycles a candidate at 2 lanes, at most 4128 allowed
    PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 46019 cells and 104387 wire delays from pingtung_af_slow.sdf, 10478 data pins delayed by their negative hold limits, 76 wire delays to output ports left out, 222 wire delays to antenna diodes left out, 8 probed transitions as annotated (794 s)
    PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 46009 cells and 104387 wire delays from pingtung_af_slow.sdf, 10478 data pins delayed by their negative hold limits, 10 cells with port models alone not annotated, 76 wire delays to output ports left out, 222 wire delays to antenna diodes left out, 4 probed transitions as annotated, 796 s
    PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 46019 cells and 104387 wire delays from pingtung_af_fast.sdf, 10478 data pins delayed by their negative hold limits, 76 wire delays to output ports left out, 222 wire delays to antenna diodes left out, 8 probed transitions as annotated (856 s)
    PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 46009 cells and 104387 wire delays from pingtung_af_fast.sdf, 10478 data pins delayed by their negative hold limits, 10 cells with port models alone not annotated, 76 wire delays to output ports left out, 222 wire delays to antenna diodes left out, 4 probed transitions as annotated, 793 s

Every own check and every final-netlist simulation rejected its damaged input
(``make own-checks-damaged`` and ``make final-sims-damaged``), as ``make signoff`` runs
them next.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis to the global route
     - 19
   * - router's first pass
     - 29
   * - antenna rounds and fill cells
     - 16
   * - ECO, five rounds
     - 50
   * - final stage, GDS and views
     - 19
   * - sign-off run
     - 27
   * - own checks and final-netlist simulations
     - 92 (86 of them in the seven simulations with delays, four and three on damaged inputs, one after another)

The whole run took 4 hours 12 minutes, with the release run beside it for 17 minutes of
the own checks and simulations.

What was not checked
--------------------

The run shows that the release commit rebuilds the handed-off layout on this machine with
its installed tools. It was not repeated on another machine or at another thread count.
The open points of route-17 stand, since the layout is the same: 0.052 ns of margin on
the latest register at slow, 0.036 ns of lead above the least allowed at fast, and the
views' own insertion-delay table differing from the clock lead check by up to 0.025 ns.
