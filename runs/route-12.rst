Route-12: launch moves onto an earlier leaf
===========================================

Route-11 met setup but left one clock pin at 226 ps of slew at typical against 150 ps.
Route-12 changes the ECO's launch move (``flow/skew.tcl``) so that a register takes its
clock from a nearby earlier leaf instead of the long net ahead of its own leaf buffer,
tries it on the round-3 databases of route-11 and route-10, and rebuilds with
``make signoff`` in a clean clone.

Cause
-----

The pin is the sequencer's ``pipe_half[7]``, which route-11's fourth round moved onto
``clknet_6_0_0_clk_regs``. That net runs from its driver at y = 514 um to five leaf
buffers at y = 110 to 234 um, and its routed slew at the leaf buffers' inputs is
0.218 to 0.233 ns at the slow corner. The move checked no slew, and the estimate of
the changed net (a Steiner tree) gave 0.102 ns. A diagnostic timing report of every
register clock pin at typical (typical libraries, nominal extraction of the routed
database) gives 226.26 ps on route-11's layout, the figure that sign-off reported::

    0.226264 {u_datapath.u_sequencer.pipe_half\[7\]$_DFF_PN0_} clknet_6_0_0_clk_regs
    0.102780 {u_datapath.u_butterfly.odd_difference_re\[20\]$_DFFE_PN0P_} eco_skew_net_614799

Leaves of the same root stand closer. Within 60 um of ``pipe_half[7]`` there are leaves
whose buffers switch up to 0.135 ns earlier than its own, with 0.036 ns of routed slew
at their loads (slow)::

    own clknet_leaf_274_clk_regs root clk at 608.16 207.9 arrival 2.725600
    clknet_leaf_263_clk_regs   clk   d   28.7 arrival 2.591 slew 0.036
    clknet_leaf_262_clk_regs   clk   d   37.5 arrival 2.597 slew 0.037
    clknet_leaf_265_clk_regs   clk   d   47.4 arrival 2.610 slew 0.039

Fix
---

A launching register now tries the three earliest leaves of its own clock root (the
clock gate or port at the top of its buffer chain) whose buffers stand within 60 um of
it, and the net ahead of its own leaf buffer only where that net's routed slew at the
leaf buffer is within 0.1 ns at slow. The best choice is kept if it improves the
failing endpoint, leaves 0.3 ns of setup at the register's inputs and 0.1 ns of hold at
its functional outputs, and gives an estimated clock slew within 0.1 ns. Scan stitches
are left out of the hold figure, because a delay cell on a scan input costs no
functional setup. The capture move also checks the clock slew now.

A first form held the hold margin on every output, and ``pipe_half[7]`` stayed on its
leaf because the scan stitch into the butterfly's ``sum_re[0]`` had 0.094 ns of hold on
the earlier leaf.

Trials
------

Each trial ran rounds 4 and 5 of ``flow/eco.tcl`` (7a1dd8f) on six threads from a
round-3 database. Figures are the ECO's own extraction at slow (setup) and fast (hold),
and the clock slew is a diagnostic timing report of every register clock pin at typical.

.. list-table::
   :header-rows: 1

   * - Start
     - Moves in round 4 (launch, capture)
     - Setup after round 4 (ns)
     - Setup after round 5 (ns)
     - Hold, fast (ns)
     - Worst clock slew, typical (ps)
   * - route-11's round 3, -0.237
     - 3, 11
     - +0.026
     - +0.025
     - +0.053
     - 87.6
   * - route-10's round 3, -0.131
     - 4, 12
     - -0.007 (1 endpoint)
     - +0.062
     - +0.054
     - 104.3

On route-11's database ``pipe_half[7]`` went onto ``clknet_leaf_263_clk_regs``, 29 um
away, which the estimate gave as -0.134 to +0.006 ns at ``data[27]``. For comparison,
the same round of route-11 ended at -0.062 ns with the long-net move. On route-10's
database it went onto the same leaf, and the lane's ``out_re[1]`` and the metric unit's
``result[3]`` and ``result[38]`` went onto nets ahead of their leaf buffers whose routed
slew was within 0.1 ns. In both trials the worst clock slew is on a capture buffer's
register (87.6 and 104.3 ps at typical), where the move's estimate had given 38 ps at
slow. That estimate is optimistic as well, but the single short branch of a capture
buffer stays within the limit.

The rebuild
-----------

Route-12 is ``make signoff`` in a clean clone with an empty HOME on eight threads,
started at 14:48 from 9d12483 and fast-forwarded to 7a1dd8f at 15:12, during the global
route. The only flow file that the fast-forward changed is ``flow/skew.tcl``, which the
ECO stage reads from round 4 on, so every stage ran on 7a1dd8f's files. Synthesis to the
global route took 27 minutes, the detailed route 45 and the five ECO rounds 49. Rounds 1
to 3 repeated route-11's figures to the picosecond, as the pinned thread count makes the
flow repeat, and round 4 repeated the trial on route-11's database.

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
     - 3, 11
     - +0.026
     - 0
     - 0
     - +0.053
   * - 5
     - 0, 1
     - +0.025
     - 0
     - 0
     - +0.053

Sign-off of route-12
--------------------

The run inside ``make signoff`` failed only where a rebuild must differ from the last
commit: the committed views were route-11's (rebuilt), and the pending row of the clock
slew had nothing left under it (clocks)::

    FAIL  clocks       24 of 25 items passed, 131 s
            fail pending/*: nothing fails under the pending row pingtung_af:clocks: remove the row
    SIGNOFF FAIL pingtung_af (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: lock, frozen, levels, faults, record

The clock-pin slew at typical is now 87.6 ps at worst, on a capture buffer's register::

    slew/func/typ_1p20V_25C  87.647 ps (at most 150), u_datapath.u_butterfly.odd_sum_re[19]$_DFFE_PN0P_/CLK; 0 of 3385 pins over

.. list-table::
   :header-rows: 1

   * - Check
     - route-11
     - route-12
   * - setup, slow (func and bist)
     - +0.008 ns
     - +0.025 ns
   * - hold, fast
     - +0.050 ns
     - +0.053 ns
   * - clock-pin slew at typical
     - 226 ps on ``pipe_half[7]`` against 150 ps
     - 87.6 ps
   * - port register skew, slow
     - 0.461 ns against 0.5 ns on ``clk``
     - 0.461 ns
   * - drop, VDD and VSS
     - 0.40% and 0.43% at 67.2 mW
     - 0.40% and 0.43% at 67.3 mW
   * - cells, utilization (own check)
     - 48,752, 57.9%
     - 48,751, 57.9%

The views and ``runs/signoff.csv`` of route-12 were then committed and the pending row
removed (409ef5a), and ``signoff run`` was repeated on the same layout.
That run ends::

    PASS  clocks       24 of 24 items passed, 181 s
    PASS  drc          3 of 3 items passed, 1333 s
    SIGNOFF PASS pingtung_af: 30 passed; not applicable: lock, frozen, levels, faults

``signoff run --release`` on the same layout, with its own output folder, also ends
SIGNOFF PASS, with the note that the kit's extra DRC rules are not run for a release of
over 10,000 cells. The own checks pass (utilization 57.9%, decap 23,769 cells, spares at
140.4 um and 1.90%, clock lead 1.020 ns slow and 0.454 ns fast, scan shift, reset and
BIST on the final netlist, candidate period 4,111 cycles), every one rejects its damaged
input, and BIST over the ten macros and scan shift through the eight chains pass on the
final netlist with the slow and the fast delays. ``make signoff`` took 3 hours 35
minutes and exits nonzero, because its own sign-off run compares the views that were
committed before the run.

After the release run, ``make views`` was run once more in the same clone, as the README
gives it. It passed, and the LEF, Liberty and SDC that it wrote equal the committed
views byte for byte. ``make test`` (through ``.ci/run``) passed on a clean clone of the
release commit with an empty HOME.
