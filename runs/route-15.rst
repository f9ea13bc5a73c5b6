Route-15: the register crossing, STATUS and decap mends laid out
================================================================

Route-15 is ``make signoff`` of commit ffb0d10 in a clean clone with an empty HOME on
eight threads, started at 13:37. It carries three mends over route-14's flow: the
register crossing takes the other domain's reset state through one flop per decision or
a synchronized copy, STATUS shows a framing error together with INPUT_IDLE, and decap
fills the rows under the placement blockages. The views that ``make views`` wrote from the
same layout in route-15a (below) were committed at d78add0 and pulled into the clone
during its ECO, so the sign-off run inside ``make signoff`` compared its rebuilt views
with them.

The sign-off run inside ``make signoff`` ended SIGNOFF PASS (29 checks passed, ``rebuilt``
among them, and ``record`` not applicable with ``--record``), and its ``runs/signoff.csv``
is committed. The layout passes every own check except one: at the slow corner two
registers take the clock more than 0.3 ns ahead of the registers' mean, which the memory
clock lead check does not allow. Route-15 is therefore not released.

Route-15a and the first attempt
-------------------------------

The first ``make signoff`` with the mends (c1cdd80) was stopped during its detailed route
for a further RTL change, the FRAMING_ERROR clear (9f69b44). The second, route-15a, routed
cleanly but stopped in the first ECO round::

    [WARNING DPL-0004] Placed in rows check failed (516).
    [ERROR DPL-0033] detailed placement checks failed.

The ECO had built the placement blockages again from ``flow/blockages.tcl`` for its
legalization, but the spare and clock steps change the blockages after the floorplan, so
516 placed cells (11,591 decap cells aside) stood under the rebuilt ones. The ECO now
legalizes without blockages, and ``flow/decap.tcl`` keeps the boxes that it removes in a
property of the block (ffb0d10). Route-15a's routed database was then taken through the
ECO, the final stage, the GDS and the views with ffb0d10's flow on eight threads. Its
global route and detailed route logs match route-15's line for line, and its views are
the ones committed at d78add0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14
     - route-15
   * - decap cells
     - 27,696
     - 37,231
   * - standard cells, own check
     - 650,103 um2, 53.86%
     - 657,956 um2, 54.52%
   * - cells as placed
     - 46,598
     - 47,112
   * - global route, setup as written (flow estimate)
     - -0.185 ns
     - -0.074 ns
   * - routed, before the ECO (ECO's extraction, slow)
     - +0.137 ns
     - +0.246 ns
   * - sign-off setup, slow (func and bist)
     - +0.135 ns
     - +0.244 ns
   * - sign-off hold, fast
     - +0.072 ns
     - +0.037 ns
   * - clock-pin slew at typical
     - 91.7 ps
     - 116.8 ps
   * - port register skew (worst mode and corner)
     - 0.222 ns
     - 0.328 ns
   * - memory clock lead, slow and fast (own check)
     - 0.972 and 0.426 ns
     - 0.860 and 0.383 ns
   * - earliest register ahead of the mean, slow (own check, 0.3 ns allowed)
     - within
     - 0.403 ns (not met)
   * - power over the loop window, typical
     - 55.15 mW
     - 56.36 mW
   * - of which the clock network
     - 9.94 mW
     - 10.54 mW
   * - static drop, VDD and VSS
     - 0.41% and 0.41%
     - 0.37% and 0.37% (4.43 mV)
   * - signal wire
     - 2.43 m
     - 2.50 m
   * - spare groups, own check
     - 109, 140.4 um, 2.04% (not met)
     - 101, 142.7 um, 1.87%

Decap now fills the channel columns: 37,266 decap cells and 5,669 plain fill cells after
them went in ahead of the detailed route, against the filler's 14,877 elsewhere. The
detailed route ended with no violation, and the DRC with the kit's extra rules, the
density rules and LVS pass on the filled GDS. The spare grid of 9 by 5 gives 101 groups,
1.87% of the routed cell area.

The routed layout needed little from the ECO. The first round's electrical repair
inserted 23 buffers on 21 nets against the margins, its hold repair two hold buffers at
the fast corner and one net was buffered at its driver (28 cells in all), and the later
rounds added one cell each or none::

    eco: before func: setup slow 0.246 ns (tns 0.000), setup fast 2.790 ns (tns 0.000), hold slow 0.206 ns, hold fast 0.016 ns, 0 setup and 0 hold endpoints, 2 slew and 1 capacitance pins
    eco: after func: setup slow 0.245 ns (tns 0.000), setup fast 2.793 ns (tns 0.000), hold slow 0.205 ns, hold fast 0.037 ns, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins

Clock lead
----------

The own clock lead check fails at the slow corner and passes at the fast one::

    FAIL  clock lead (slow): memories lead the registers by 0.860 ns (1.00 planned, 0.20 allowed either way); registers 1.575 ns mean, 0.403 early and 0.331 late of it (0.30 allowed); memory pins spread 0.014 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  clock lead (fast): memories lead the registers by 0.383 ns (0.45 planned, 0.09 allowed either way); registers 0.686 ns mean, 0.178 early and 0.145 late of it (0.30 allowed); memory pins spread 0.006 ns; 3302 registers, 28 memory pins, extracted parasitics

Two registers are early: ``u_reg_bank.result_metric[8]`` at 1.172 ns, on the level-4
branch net ``clknet_4_10__leaf_u_reg_bank.gclk``, and ``u_reg_bank.result_metric[46]`` at
1.267 ns. The next earliest is 1.298 ns, within the 0.3 ns. The tree builder left both on
branch nets, and ``flow/clock_leaves.tcl`` moves such a register only to a leaf with room
under the fanout limit, which both nets lacked::

    clock leaves: no buffer with room for u_reg_bank.result_metric\[8\]$_DFFE_PN0P_
    clock leaves: no buffer with room for u_reg_bank.result_metric\[46\]$_DFFE_PN0P_

The check fails on the latest registers as well, which the first reading of its line
missed: ``u_datapath.lane[0].u_lane.table_men`` takes the clock at 1.906 ns, 0.331 ns after
the mean, and ``u_datapath.lane[0].u_lane.imag_high[17]`` at 1.901 ns. Both hang on buffers
that the step adds for registers across a macro row (``clknet_across_0`` and
``clknet_across_11``), which were driven from the leaf net and so put those registers one
stage below their neighbours. The other registers of lane 0's gated branch come at
1.811 ns at the latest.

Sign-off's timing passes with them, since the early clock only costs hold on their
inputs and the late one setup at their outputs, and the lead itself (0.860 ns) is within
1.0 +- 0.2 ns. The step now puts such a
register on its nearest leaf and lets the fanout split clone that leaf (2960e55). On
route-15's placement taken through the tree again on four threads (cts-8), both registers
join a leaf, three leaves are cloned in place of one, and on placement parasitics the
earliest register is 0.158 ns ahead of the mean in place of 0.180 ns. That change alone
leaves the late registers as they are, and its layout was stopped after the tree stage
(route-16 records the change that followed).

BIST and scan shift on the final netlist pass with the slow and the fast delays. They were
run beside ``make signoff``'s own sequential runs, with the same scripts, netlist and SDF,
four at once, and their results are the ones in the integration notes. Every own check
rejected its damaged input, the new decap input among them (1,332 gaps). ``make signoff``
stops its own-check step after the failing check, so ``make own-checks-damaged`` was run by
hand in the clone.

Reproducibility
---------------

Route-15a (its detailed route with the decap step of 9f69b44, its ECO and everything
after with ffb0d10's flow) and route-15 wrote the same GDS, netlists, SPEF, LEF, Liberty
and SDC byte for byte (GDS sha256 12126b0e...). Their ECO logs are equal line for line.
Route-15 took 20 minutes to the global route, 57 for the detailed route, 61 for the five
ECO rounds and 17 for the final stage, the GDS and the views, with route-15a's ECO, its
sign-off run and a run of continuous integration beside it for most of that time.

Checks not run here
-------------------

The sign-off figures above come from route-15's own sign-off run. The crossing check
finds the reset pins reaching only the reset synchronizers. On the netlist of 4bbdeb9,
synthesized alone and given to the same check, it finds the same, because the check
does not follow a reset state through a register, so the register crossing faults are
covered by the testbench (``reset_edges`` and the reset skew test) and not by it.
