Route-17: diodes beside their pins, and the late clock leaf
===========================================================

Route-17 is the layout of release 1.1. Its flow is that of commit f89e424, in a clean clone
with an empty HOME on eight threads, but it was not one ``make signoff``: it restarts from
saved databases at the stages that changed.

* Synthesis to placement are route-16's (``make signoff`` of 0779648). The flow files of
  those stages are the same at f89e424.
* The tree and the global route are cts-12's and grt-12's (the tree step of b9f6976, four
  threads; the global route on eight). The tree and global-route files are the same at
  f89e424.
* The router's first pass is route-17b's (``do-5_2_route`` of the flow with the router's
  own antenna round off, seven threads). It gave the same iterations as route-17a's first
  pass on eight threads (13,664 violations down to 0 in 13 iterations).
* From there on, the clone ran the commands of ``make detail-route`` after its first pass
  (the antenna rounds and the fill cells), then ``make eco``, ``make final``, ``make gds``
  and ``make views``, and the sign-off and own checks of ``make signoff``, each by hand.

A ``make signoff`` of f89e424 from a clean checkout runs the same steps on the same flow
files. Three comparisons bear on whether it gives the same layout:

* The placement of the continuous-integration run on a clean clone of 076e678 (eight
  threads) equals route-16's in every cell's master, place, orientation and status, and
  in every net's pins.
* The tree stage would run on eight threads, not four. The tree stage of f89e424 on the
  same placement at eight threads (cts-13) wrote a database equal byte for byte to
  cts-12's.
* The router gave the same iterations at seven and eight threads.

Route-18, ``make signoff`` of ef3adbf from a clean checkout with the same flow files,
wrote this layout again byte for byte, and its sign-off run passes (run record
route-18).

The antenna round's stall
-------------------------

Route-17a, the detailed route of grt-12 with the flow's own antenna round, stalled at 269
violations. They lay over work bank W2 (x = 100 to 500 um, y = 300 to 500 um), not over
spectrum bank S0 as route-16's record first said. Nets of lane 0, the BIST capture
registers and the input bus cross W2 there, on TopMetal1, between the cells south and
north of the bank.

The cause is where the diodes went. Decap and fill take every row gap before the
detailed route. So the antenna repair on the routed design found no room near a gate,
and its legalization put each diode at the nearest free site. Route-16's 249 diodes stand
a median 77 um from the pin that each guards, with 10% beyond 222 um and the farthest at
354 um (measured from the pin's box). Each is joined to its pin by a new wire of that
length, which the router's second pass must fit among the wires already there. That the
knot over W2 came from such wires was not shown net by net, since route-17a's database
was not kept. With the diodes beside their pins, the same first pass routed clean.

``flow/antenna_room.tcl`` (ef314eb) takes decap and fill out of a window around each pin
that ``check_antennas`` marks as violated: 10 um to each side of the pin, and one row
above and below it. The diodes then go in beside the pin, and decap fills what is left
before the router runs again.

The router's first pass of route-17b (seven threads, the flow's own antenna round off)
ended with no violation and 134 antenna violations on 143 pins. The antenna rounds, read
from that database in a session of their own::

    antenna room: 143 pins, 973 decap and fill cells taken out
    [INFO GRT-0015] Inserted 221 diodes.
    [INFO GRT-0302] Inserted 3 jumpers for 3 nets.
    [INFO DRT-0199]   Number of violations = 1982.
    ... 180, 135, 27, 9, 9, 2, 1 ...
    [INFO DRT-0199]   Number of violations = 0.
    antenna room: 1 pins, 4 decap and fill cells taken out
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO DRT-0199]   Number of violations = 29.
    ... 5, 4 ...
    [INFO DRT-0199]   Number of violations = 0.
    antennas: 2 rounds, 0 router violations after the last, 0 antenna violations

The diodes now stand a median 13.6 um from the pin that each guards, with 10% beyond
85 um and the farthest at 181 um; why some stand that far was not traced. Route-16's
figures were 77, 222 and 354 um.

Route-17c was the same rounds run as the detailed route's post hook, in the session that
had routed the design (ef314eb). Its first round inserted the same 221 diodes, then one
more with a legalization of all 88,300 cells. The router went from 3,409 violations to
2 to 6 after 57 iterations, and the run was stopped. The rounds are therefore a step of
``make detail-route`` of their own, reading the first pass from its file (f89e424), as
the ECO's antenna session already did. Route-17 ran that step on route-17b's first pass,
and it gave the same iterations as the trial.

The late clock leaf
-------------------

With its wires timed, the clock lead check on route-17b's first pass::

    PASS  clock lead (slow): memories lead the registers by 1.087 ns (1.00 planned, 0.20 allowed either way); registers 2.404 ns mean, 0.156 early and 0.289 late of it (0.30 allowed); memory pins spread 0.286 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  clock lead (fast): memories lead the registers by 0.405 ns (0.45 planned, 0.09 allowed either way); registers 1.064 ns mean, 0.085 early and 0.192 late of it (0.30 allowed); memory pins spread 0.209 ns; 3302 registers, 28 memory pins, extracted parasitics

The global route had read 1.178 and 0.471 ns of lead and 0.279 ns of late spread. The
latest registers were the metric unit's ``result[55]`` to ``result[63]``, 0.286 to
0.289 ns after the mean. They are all on one ``sg13g2_buf_4`` leaf, with sinks spread
over 166 um beside S0. The next latest registers (lane 0's ``table_addr``) are 0.247 ns
after the mean. That left 11 ps for whatever the ECO would change. So
``flow/late_leaves.tcl`` (30926d6), in each ECO round, sizes a buffer up one step when
the core registers that it clocks come more than 0.25 ns after the mean, on the ECO's
extraction. The ECO's slow corner scales capacitance as sign-off does, and it reads that
leaf at 0.304 ns::

    eco: late leaf clkbuf_5_8__f_u_datapath.lane\[0\].lane_clk (sg13g2_buf_16) 0.250 ns after the mean of 2.492 ns is left, no larger size
    eco: late leaf clkbuf_5_21__f_u_datapath.lane\[0\].lane_clk (sg13g2_buf_16) 0.263 ns after the mean of 2.492 ns is left, no larger size
    eco: late leaf clkbuf_leaf_12_u_datapath.metric_clk sg13g2_buf_4 to sg13g2_buf_8, its registers 0.304 ns after the mean of 2.492 ns

A trial of one ECO round on route-17b's routed database sized that leaf and routed
clean. On the check, the lead was 1.072 ns and the latest register 0.248 ns after the
mean at slow (lane 0's ``table_addr``).

The ECO
-------

The five ECO rounds (41 minutes) on route-17's routed database, each routed clean with no
antenna violation::

    eco: before func: setup slow 0.204 ns (tns 0.000), setup fast 2.733 ns (tns 0.000), hold slow 0.242 ns, hold fast -0.011 ns, 0 setup and 1 hold endpoints, 12 slew and 0 capacitance pins
    eco: late leaf clkbuf_leaf_12_u_datapath.metric_clk sg13g2_buf_4 to sg13g2_buf_8, its registers 0.304 ns after the mean of 2.492 ns
    eco: after func: setup slow 0.141 ns (tns 0.000), setup fast 2.738 ns (tns 0.000), hold slow 0.262 ns, hold fast 0.056 ns, 0 setup and 0 hold endpoints, 2 slew and 0 capacitance pins
    eco: 39 nets rerouted, 22 cells added, 1 resized, 0 removed

Round two added two cells and left no pin over a slew limit. Rounds two to five rerouted
5, 1, 1 and 1 nets, and the clock moves of rounds four and five moved no register. No
round left an antenna violation, so the ECO's antenna session, which now makes room for
its diodes in the same way, inserted none and its new path did not run.

The final layout
----------------

``signoff run --record`` on route-17 (with the views committed at 331de35) ends::

    SIGNOFF PASS pingtung_af: 29 passed; not applicable: lock, frozen, levels, faults, record

It gives setup +0.141 ns at slow and hold +0.056 ns at fast, in func and bist (shift:
+17.764 and +0.056 ns). The worst clock-pin slew at typical is 103.3 ps, with 0 of
3,387 pins over 150 ps. The drop is 0.358% on VSS and 0.336% on VDD. The design takes
56.06 mW over the search loop at typical, 10.39 mW of it in the clock network. It has
46,983 cells as placed, 656,147 um2 of cell area and 2.45 m of wire. DRC passes with the
kit's extra rules and the density rules, and LVS and antennas are clean.

``signoff run --release`` first ran beside the recorded run and failed one item, the
record: 6,772 excepted endpoints against route-15's 6,778 in the committed
``runs/signoff.csv``. With route-17's figures committed (3da81f2), it was run again on
the same layout and ends::

    SIGNOFF PASS pingtung_af: 30 passed; not applicable: lock, frozen, levels, faults

The own checks on ``6_final.odb`` and ``6_final.v``::

    PASS  utilization 54.37% (46983 cells, 656147 um2 over 1206924 um2 of core less macros), at most 56% planned
    PASS  decap: 0 row gaps of 1.92 um or more without decap, 37311 decap cells
    PASS  spares: 101 complete groups, farthest core point 142.7 um from a group at (1550, 1036) (150 um allowed, 0 points beyond), 1.87% of cell area (2% allowed)
    PASS  clock lead (slow): memories lead the registers by 1.072 ns (1.00 planned, 0.20 allowed either way); registers 2.401 ns mean, 0.154 early and 0.248 late of it (0.30 allowed); memory pins spread 0.302 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  clock lead (fast): memories lead the registers by 0.396 ns (0.45 planned, 0.09 allowed either way); registers 1.063 ns mean, 0.084 early and 0.192 late of it (0.30 allowed); memory pins spread 0.216 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 19 s
    PASS gate reset: s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack known over 470 clk cycles from reset, documented values and register reads, resets together and alone (8 s)
    PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000 (15 s)
    PASS  bench period: 4111 cycles a candidate at 2 lanes, at most 4128 allowed

BIST and scan shift pass on the final netlist with the delays of the slow and the fast
view (the integration notes, section Gate-level simulations). The clock lead lines are
those of the check at 75c672a, which times the routed design with its wires.

Timing of the steps: the router's first pass took 26 minutes, the antenna rounds 13, the
ECO 41, and the final stage, GDS and views 14. The sign-off run took 28 minutes, beside
the release run's first attempt and the final-netlist simulations.
