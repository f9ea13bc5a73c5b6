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
