Route-11: clock moves in the last ECO rounds
===========================================

Route-10 left setup at the slow corner 0.122 ns short on 7 endpoints after four ECO
rounds. Route-11 adds clock-pin moves to the last two rounds of the ECO stage
(``flow/skew.tcl``), first tried on route-10's databases and then rebuilt by
``make signoff`` in a clean clone.

Cause
-----

Every failing path of route-10 ran from the sequencer's ``pipe_half[7]`` into the
butterfly's ``data`` register. The path holds about 40 cells of buffer tree and carry
chain, and the clock made it worse: the launching register's leaf buffer sits on a
parent net of 0.259 pF that drives five leaves, so it received the clock 0.37 ns after
the capturing register (2.726 against 2.359 ns, less 0.170 ns of reconvergence
pessimism). The repair rounds could only shorten the data path, and each round's
estimate of its own changes was 0.12 to 0.22 ns optimistic::

    0.136    2.424 ^ clkbuf_6_0_0_clk_regs/X (sg13g2_buf_16)
    0.300    2.724 ^ clkbuf_leaf_274_clk_regs/X (sg13g2_buf_16)
    0.003    2.726 ^ u_datapath.u_sequencer.pipe_half[7]$_DFF_PN0_/CLK
    ...
    0.161   11.052 ^ clkbuf_leaf_222_clk_regs/X (sg13g2_buf_16)
    0.001   11.054 ^ u_datapath.u_butterfly.data[27]$_DFF_PN0_/CLK
                    -0.122   slack (VIOLATED)

Setup into ``pipe_half[7]`` had 7.69 ns to spare, and the paths out of ``data[27]``
0.71 ns, so the skew can be moved to where the slack is.

Fix
---

In the rounds that ``ECO_SKEW_FROM`` names, ``flow/skew.tcl`` runs after the extraction
and before the repair. A register that launches a failing path from a leaf (a plain
buffer whose loads are registers and the tree builder's balancing loads) takes its clock
from the net ahead of its leaf buffer. A register that captures a path within 0.05 ns of
failing gets a ``sg13g2_buf_1`` of its own between its leaf and its clock pin. A move is
kept when the path gains by the estimate and the register's other side keeps 0.3 ns of
setup, and, for a capture move, its inputs 0.1 ns of hold. Registers that a port path
starts or ends at are left alone. The nets that a move touches are routed again with
the rest of the round.

The estimate of a launch move is optimistic: ``pipe_half[7]`` gained 0.269 ns by the
estimate and 0.100 ns once routed, because the slower edge on the parent net added
0.085 ns of clock-to-output. Capture moves came out close to their estimate. A launch
move therefore acts only on failing paths, and the second round with clock moves finds
what the first one's launch moves left.

Trials on route-10's databases
------------------------------

Each trial ran ``flow/eco.tcl`` on six threads on a database that route-10 wrote, and
the figures are the ECO's own extraction, which equalled sign-off's on route-10.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Moves (launch, capture)
     - Setup after round 1 (ns)
     - Setup after round 2 (ns)
     - Hold, fast (ns)
   * - first form: launch moves, then capture moves below zero at 0.15 ns of hold
     - route-10's fourth round, -0.122
     - 2, 0, then 0, 2
     - -0.022 (2 endpoints)
     - +0.006
     - +0.050
   * - 93c4bdb: capture moves below 0.05 ns at 0.15 ns of hold
     - route-10's fourth round, -0.122
     - 2, 7, then 0, 3
     - -0.022 (2 endpoints)
     - -0.003 (1 endpoint)
     - +0.050
   * - 12b00f2: as 93c4bdb at 0.1 ns of hold, from the third round
     - route-10's third round, -0.131
     - 4, 10, then 1, 3
     - -0.068 (4 endpoints)
     - +0.004
     - +0.050

In the second trial the butterfly's ``odd_difference_re[20]`` ended 0.003 ns short after
its capture move had been refused at 0.113 ns of hold, so the hold margin came down to
0.1 ns. The fourth repair round had gained only 0.009 ns in route-10, so the clock moves
start in the fourth round of five. On the third trial's result the clock lead script
passes at 1.020 ns slow and 0.454 ns fast, with the registers 0.203 ns early and 0.261
ns late of their mean at slow (0.3 ns allowed), as in route-10. Each round touched 11
to 31 nets and took 13 to 15 minutes.

A fourth trial repeated the third with a setup margin of 0.03 ns in the repair of both
rounds. The repair then read +0.052 ns by its estimate and the round ended at -0.052 ns
on 4 endpoints, so a margin in the repair fails here as it did in route-10's rounds.

Every trial ends within a few picoseconds of zero, because the repair in the same round
stops at zero slack by its estimate and many endpoints lie within 0.05 ns of failing
(15 endpoints within 0.05 ns in the first trial's result).

The rebuild
-----------

Route-11 is ``make signoff`` of commit 12b00f2 in a clean clone with an empty HOME on
eight threads, started at 08:45 and ended at 12:12. Synthesis to the global route took
23 minutes and the detailed route 46, with route-8's violation counts. The five ECO
rounds took 47 minutes in all.

.. list-table::
   :header-rows: 1

   * - Round
     - Clock moves (launch, capture)
     - Setup after (ns)
     - TNS after (ns)
     - Endpoints
     - Hold, fast (ns)
   * - 1
     - none
     - -0.213
     - -0.752
     - 14
     - +0.053
   * - 2
     - none
     - -0.162
     - -0.927
     - 14
     - +0.053
   * - 3
     - none
     - -0.237
     - -0.824
     - 11
     - +0.053
   * - 4
     - 4, 7
     - -0.062
     - -0.102
     - 3
     - +0.041
   * - 5
     - 0, 4
     - +0.008
     - 0
     - 0
     - +0.050

Rounds 1 and 2 came out as in route-10 within 8 ps, and round 3 ended 0.106 ns worse
(the metric unit's ``result[3]`` into the search controller's ``rate[15]``, -0.064 ns in
route-10), which shows how far the ECO's detailed route varies from run to run. The
clock moves closed it.

Sign-off of route-11
--------------------

The run inside ``make signoff`` ended SIGNOFF FAIL on three counts: the committed views
were still route-10's (rebuilt), the pending row of setup had nothing left under it, and
the clock slew below. The views and ``runs/signoff.csv`` of route-11 were then committed
(ad177ca), the setup row removed, and ``signoff run`` repeated on the same layout:

::

    OPEN  clocks       21 of 24 items passed, 193 s
    SIGNOFF OPEN pingtung_af (not signed off): 29 passed; open: clocks; not applicable: lock, frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - route-10
     - route-11
   * - setup, slow (func and bist)
     - -0.122 ns, 7 endpoints
     - +0.008 ns
   * - hold, fast
     - +0.054 ns
     - +0.050 ns
   * - clock-pin slew at typical
     - met
     - 226 ps on ``pipe_half[7]`` against 150 ps, 1 of 3,385 pins
   * - port register skew, slow
     - met
     - 0.461 ns against 0.5 ns on ``clk``
   * - drop, VDD and VSS
     - 0.40% and 0.43%
     - 0.40% and 0.43% at 67.2 mW
   * - cells, utilization (own check)
     - 48,744, 57.9%
     - 48,752, 57.9%

DRC, LVS, antennas, routing, electrical, power and every other check pass. The own
checks pass (utilization 57.9%, decap 23,765 cells, spares at 140.4 um and 1.90%, clock
lead 1.020 ns slow and 0.454 ns fast, scan shift, reset and BIST on the final netlist,
candidate period 4,111 cycles), every one of them rejects its damaged input, and BIST
over the ten macros and scan shift through the eight chains pass on the final netlist
with the slow and the fast delays.

The new miss is the slew at the clock pin of ``pipe_half[7]``, the register that the
fourth round hung on the net ahead of its leaf buffer. That net's driver stands about
300 um from the leaves (at y = 514 um against 110 to 234 um), and the estimate gave the
moved pin 102 ps at slow where the routed net gives 255 ps. The move's estimate covers
neither the slew nor the clock-to-output that it costs.

A launch move that gives the register a ``sg13g2_buf_4`` of its own, driven from the
net ahead of the leaf, was tried on route-11's third round in a folder of its own (see
below). The stage as committed has not been rebuilt with it.

Trial of a launch buffer
------------------------

On route-11's third round (-0.237 ns), a fourth round in which each launch move also
gives the register a ``sg13g2_buf_4`` of its own made 2 launch and 11 capture moves and
ended at -0.151 ns on 16 endpoints, against -0.062 ns for the committed move. The fifth
round on that result stopped in the detailed route (DRT-0222) and wrote nothing. The
clock slew of the moved registers was not measured, because no routed database came out
of the trial.
