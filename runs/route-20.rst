Route-20: memory edge diodes, built by make signoff
===================================================

Route-20 is ``make signoff`` in a clean clone with an empty HOME on eight threads,
started at 23:39. The clone was made at f0bf21e and fast-forwarded to 541437c during the
global route, before the ECO began. The two commits differ only in ``flow/eco.tcl`` and
the new ``flow/diode_room.tcl``, which the ECO alone reads, so every stage ran the flow of
541437c. The views were then committed (f38c58f), and the sign-off run was repeated on
the same layout with them (below).

Placement, the tree, the global route, the router's first pass and the antenna rounds
gave the figures of route-19 (runs/route-19.rst): 1,197 diodes firm beside 2,136 memory
inputs, at most 12.4 um from their pins, 753 at the gates on memory outputs, 175 and 1
antenna diodes in the two antenna rounds, and three shorts over W2 after them, which the
ECO's route removed.

ECO
---

After its legalization, each ECO round now gives every memory pin or gate on a memory
output that still has no diode within 25 um one at the nearest cell boundary in its row
or a row beside it, and moves the cells between there and the row's nearest gap by the
diode's width (``flow/diode_room.tcl``). In the first round this put in 59 diodes, at
most 18.8 um from their pins, moved 384 cells and took out 69 unused diodes that the
round had placed on far free sites::

    macro diodes, repair: 2765 pins guarded, 48 diodes taken over, 240 added, 0 left to a later step, farthest 87.3 um from its pin, 0 blockages cut
    diode room: 59 diodes added beside pins without one, farthest 18.8 um, 384 cells moved, 69 unused new diodes taken out

The later rounds found no pin without a diode. Figures from the ECO's own extraction,
slow setup and fast hold in func:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup before (ns)
     - Setup after (ns)
     - Hold after (ns)
     - Cells added
     - Nets routed again
   * - 1
     - +0.004
     - +0.064
     - +0.040
     - 267
     - 1,118
   * - 2
     - +0.064
     - +0.019
     - +0.030
     - 66
     - 160
   * - 3
     - +0.019
     - +0.002
     - +0.060
     - 49
     - 102
   * - 4
     - +0.002
     - +0.064
     - +0.061
     - 42
     - 88
   * - 5
     - +0.064
     - +0.064
     - +0.061
     - 41
     - 83

Every round's route and antenna session ended with no violation. The first round's
antenna session repaired 13 pins. The first round run on its own beforehand on
route-19's database with seven threads gave the same figures.

Sign-off
--------

The sign-off run inside ``make signoff`` compared the views that it rebuilt with those
committed at 541437c, which are release 1.1's, and failed the ``rebuilt`` item alone
(695 Liberty entries and the reference register in the three mode SDC files differ)::

    PASS  drc          3 of 3 items passed, 1844 s
    SIGNOFF FAIL pingtung_af (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

With the views of route-20 committed (f38c58f) and pulled into the clone, the sign-off
run on the same layout (``--record``, in ``build/signoff/final``) ends::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1853 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pingtung_af: 29 passed; not applicable: lock, frozen, levels, faults, record

Setup is +0.064 ns at slow and hold +0.060 ns at fast, and the worst clock-pin slew at
typical 95.2 ps. The drop is 0.373% (4.48 mV) on VSS and 0.355% (4.26 mV) on VDD. The
design takes 56.55 mW over the search loop at typical, 10.50 mW of it in the clock
network, and has 49,735 cells as placed, 675,218 um2 of cell area and 2.51 m of wire,
with no router or DRC violation. Against release 1.1 that is 0.077 ns less setup slack,
2,752 more cells (2,383 of them antenna diodes) and 19,071 um2 more cell
area. The recorded figures are committed as ``runs/signoff.csv`` (1aeea87).

``signoff run --release`` on the same layout, with that file pulled into the clone, ends::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pingtung_af: 30 passed; not applicable: lock, frozen, levels, faults

Antennas and diodes
-------------------

The strict antenna check, beside the sign-off run, and the diode check on the final
database pass::

    PASS  strict antennas: 0 gates flagged in 6_final.gds (0 markers), 19.7 min
    PASS  memory edge diodes: 2764 pins of 10 memories, 0 without a diode within 25 um, farthest guarded 24.9 um

The layout holds 2,383 antenna diodes, 2,182 of them at the memories' edges. The five
nets of release 1.1 and every other memory pin pass the strict reading.

Own checks and simulations
--------------------------

The own checks of ``make signoff``::

    PASS  utilization 55.95% (49735 cells, 675218 um2 over 1206924 um2 of core less macros), at most 56% planned
    PASS  decap: 0 row gaps of 1.92 um or more without decap, 35798 decap cells
    PASS  spares: 101 complete groups, farthest core point 142.7 um from a group at (1550, 1036) (150 um allowed, 0 points beyond), 1.82% of cell area (2% allowed)
    PASS  memory edge diodes: 2764 pins of 10 memories, 0 without a diode within 25 um, farthest guarded 24.9 um
    FAIL  clock lead (slow): memories lead the registers by 1.131 ns (1.00 planned, 0.20 allowed either way); registers 2.426 ns mean, 0.183 early and 0.400 late of it (0.30 allowed); memory pins spread 0.170 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  clock lead (fast): memories lead the registers by 0.436 ns (0.45 planned, 0.09 allowed either way); registers 1.076 ns mean, 0.095 early and 0.224 late of it (0.30 allowed); memory pins spread 0.104 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 28 s
    PASS gate reset: s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack known over 470 clk cycles from reset, documented values and register reads, resets together and alone (9 s)
    PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000 (18 s)
    PASS  bench period: 4111 cycles a candidate at 2 lanes, at most 4128 allowed

The clock lead check fails at slow. The latest registers are those of the register
bank's gated clock: in the last ECO round, leaves ``clkbuf_leaf_42``, ``43``, ``47`` and
``48`` of ``u_reg_bank.gclk`` clocked their registers 0.43 to 0.45 ns after the mean on
the ECO's extraction, already at ``sg13g2_buf_16``, so the ECO's late-leaf step had no
larger size to give them. Release 1.1 left 0.248 ns there. A hold path to one of these
registers (``u_reg_bank.result_metric[6]``), reported at slow on the final database with
its SPEF, shows where the time goes. The register bank's clock gate
(``u_reg_bank.u_gate.u_gate``, an ``sg13g2_slgcp_1`` at (737.3, 945.0)) drives the first
buffer of its tree, ``clkbuf_0_u_reg_bank.gclk``, which the tree builder placed at the
core's north edge (731.5, 1156.7), 212 um away. On that 0.102 pF the gate takes 0.525 ns
with a slew of 0.645 ns, and the leaf after it another 0.312 ns. Release 1.1's database
was not at hand to compare. The sign-off command's own clock checks pass.

The four simulations with delays stopped first on the SDF wire to
``macro_diode_280/A``, since the netlist has no physical cells and the annotation left
out wires to the router's diodes alone. With that mended (1586a03), pulled into the clone
ahead of the make's own final-netlist simulations, they were first run side by side on the
same layout, and then by the make, one after another, with the same results::

    PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 46610 cells and 104978 wire delays from pingtung_af_slow.sdf, 10478 data pins delayed by their negative hold limits, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 8 probed transitions as annotated (946 s)
    PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 46610 cells and 104978 wire delays from pingtung_af_fast.sdf, 10478 data pins delayed by their negative hold limits, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 8 probed transitions as annotated (895 s)
    PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 46600 cells and 104978 wire delays from pingtung_af_slow.sdf, 10478 data pins delayed by their negative hold limits, 10 cells with port models alone not annotated, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 4 probed transitions as annotated, 903 s
    PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 46600 cells and 104978 wire delays from pingtung_af_fast.sdf, 10478 data pins delayed by their negative hold limits, 10 cells with port models alone not annotated, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 4 probed transitions as annotated, 912 s

The make's damaged-input simulations had not ended when this record was written. The same
three, run beside it in a folder of their own, each failed as they must::

    FAIL gate bist: BIST_RESULT 0x040 flags W2, where the fault was injected (W2B), done after 7636 to 7723 clk cycles, ...
    FAIL  scan shift: scan_out[0] is x at cycle 470, after the chain of 471 is full [SCE of \u_datapath.lane[0].u_lane.out_re[16]$_DFF_PN0_ in chain 0 tied low]
    FAIL  scan shift: annotation: u_reg_bank_table_capture_0__14___DFF_P_ CLK to Q switched 0.0000 ns after the edge, the SDF gives 0.7731 or 0.7163 ns [SDF file left unread]

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis to the global route
     - 26
   * - router's first pass
     - 29
   * - antenna rounds and fill cells
     - 57
   * - ECO, five rounds
     - 72
   * - final stage, GDS and views
     - 21
   * - sign-off run
     - 34

The layout picture is ``runs/route-20.png``.

Not checked
-----------

Route-20 is not a release, because the clock lead check fails at slow. That failure
stopped the make before ``make own-checks-damaged``, which was then run on its own in the
same clone, and every own check rejected its damaged input. No ECO was tried on the
register bank's clock gate and the first buffer after it. The run was not
repeated at another thread count.
