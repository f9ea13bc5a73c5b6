Trial synthesis of both lane counts
===================================

Both settings of ``LANES`` were synthesized from the RTL of commit 516651c with the
flow's own synthesis step (``make synth`` settings, ABC area script, slow corner), each
in a build folder of its own with ``VERILOG_TOP_PARAMS`` set. ABC's buffers are removed
by the flow at the floorplan, so they are left out of the logic count below.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells in the netlist
     - ABC buffers
     - logic cells
     - flip-flops
     - clock gates
     - logic area (mm2)
   * - 4
     - 128,579
     - 65,675
     - 62,904
     - 4,197
     - 9
     - 0.784
   * - 2
     - 81,637
     - 41,903
     - 39,734
     - 3,385
     - 7
     - 0.518

Lines from ``synth_stat.txt``::

   LANES=4   4197 2.06E+05   sg13g2_dfrbpq_1      9  277.603   sg13g2_slgcp_1
   LANES=2   3385 1.66E+05   sg13g2_dfrbpq_1      7  215.914   sg13g2_slgcp_1

Most of the excess over the plan's estimate sits in the exact multipliers. Each lane has
four 16 x 16 products, and each metric slot has two 16-bit squares and one 24-bit
square, in a library without a full-adder cell. Scan replacement, the clock tree and
timing repair add about 15%, so the expected placed counts are about 72,000 at four lanes
and 46,000 at two.

Decision
--------

Two lanes come nearer the planned 32,000 cells, so ``LANES`` defaults to 2 and the
planned size is corrected to about 46,000 cells as placed. A candidate then takes 4,096
butterfly cycles and the measured period is 4,111 cycles. The sign-off goal of 2,080
cycles is the four-lane figure and is listed as pending. The four-lane build stays a
working parameter setting and passes the same model comparison.

Not checked here: timing of either netlist (see the placement runs).
