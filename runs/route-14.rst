Route-14: release 1.1 candidate
===============================

Route-14 is ``make signoff`` of commit ae7f3ce in a clean clone with an empty HOME on
eight threads, started at 01:36 with the flow of the tree, tie and global-route records
(tree-ties-1.1). Synthesis to the global route took 21 minutes, the detailed route 40,
the five ECO rounds 34, and the final stage, the filled GDS and the views 17. The sign-off
run inside it failed only the ``rebuilt`` check, because the committed views were
route-12's. The views were then committed (1d15857), pulled into the clone, and
``signoff run --record`` on the same layout ended SIGNOFF PASS (29 checks passed,
``record`` not applicable with ``--record``). Its ``runs/signoff.csv`` was committed
(fc1f6ee), and ``signoff run --release`` in its own folder then ended SIGNOFF PASS too
(30 checks passed, ``record`` among them).

The layout misses one target of the specification: the spare groups take 2.04% of the
cell area, against 2%. The own spare check fails on it, so route-14 is not released.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (release 1.0)
     - route-14
   * - standard cells, own check
     - 698,310 um2, 57.86%
     - 650,103 um2, 53.86%
   * - cells as placed
     - 48,751
     - 46,598
   * - global route overflow
     - 1 track on 6 tiles
     - none
   * - global route, setup as written (flow estimate)
     - -2.210 ns
     - -0.185 ns
   * - routed, before the ECO (ECO's extraction, slow)
     - -2.080 ns on 200 endpoints
     - +0.137 ns
   * - sign-off setup, slow (func and bist)
     - +0.025 ns
     - +0.135 ns
   * - sign-off hold, fast
     - +0.053 ns
     - +0.072 ns
   * - clock-pin slew at typical
     - 87.6 ps
     - 91.7 ps
   * - port register skew (worst mode and corner)
     - 0.461 ns
     - 0.222 ns
   * - memory clock lead, slow and fast (own check)
     - 1.020 and 0.454 ns
     - 0.972 and 0.426 ns
   * - power over the loop window, typical
     - 67.25 mW
     - 55.15 mW
   * - of which the clock network
     - 20.80 mW (31%)
     - 9.94 mW (18%)
   * - static drop, VDD and VSS
     - 0.40% and 0.43%
     - 0.41% and 0.41% (4.91 mV)
   * - signal wire
     - 2.84 m
     - 2.43 m
   * - spare groups, own check
     - 109, 140.4 um, 1.90%
     - 109, 140.4 um, 2.04%

The routed layout needed little from the ECO. Its first round added 12 buffers for 11
slew limits and two hold cells, the second one buffer, and the three rounds after it,
the last two with clock moves, added nothing::

    eco: before func: setup slow 0.137 ns (tns 0.000), setup fast 2.944 ns (tns 0.000), hold slow 0.217 ns, hold fast 0.003 ns, 0 setup and 0 hold endpoints, 11 slew and 0 capacitance pins
    eco: after func: setup slow 0.139 ns (tns 0.000), setup fast 2.945 ns (tns 0.000), hold slow 0.220 ns, hold fast 0.071 ns, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
    eco: skew, 0 registers clocked from an earlier net

Sign-off's figures (func, slow) for the worst setup path and the clock slew::

    setup/func/slow_1p08V_125C  0.13503 ns (at least 0), s_axis_tuser to u_input.beat[8]$_DFFE_PN0P_/D
    slew/func/typ_1p20V_25C  91.694 ps (at most 150), u_datapath.u_butterfly.data[7]$_DFF_PN0_/CLK; 0 of 3385 pins over
    SIGNOFF PASS pingtung_af: 29 passed; not applicable: lock, frozen, levels, faults, record

Cells by origin
---------------

``scripts/cell_origin.tcl`` on route-14's stage databases, with sign-off's power by
instance, beside area-power-1.0:

.. list-table::
   :header-rows: 1

   * - Origin
     - route-12 (um2, mW)
     - route-14 (um2, mW)
   * - clock tree buffers
     - 43,228 (953 cells), 19.14
     - 18,211 (828 cells), 9.41
   * - clock load cells
     - 5,895, 1.04
     - none
   * - tie cells
     - 12,454 (1,716 cells)
     - 3,905 (538 cells)
   * - timing-driven placement and placement repair
     - 36,406, 4.56
     - 36,163, 4.30
   * - hold cells after the tree and at the global route
     - 11,349
     - 7,773
   * - repair at the global route (design and setup, with resizes)
     - 9,493
     - 5,200
   * - antenna diodes
     - 1,312
     - 1,285
   * - ECO rounds
     - 722
     - 225
   * - total standard cells (fill and decap excluded)
     - 698,310, 56.37
     - 650,103, 44.27

Spare groups
------------

The spare groups are placed as in 1.0, 109 of them at 121.6 um2, and with 48,200 um2
less of other cells their share rose from 1.90% to 2.04%::

    FAIL  spares: 109 complete groups, farthest core point 140.4 um from a group at (1745, 1031) (150 um allowed, 0 points beyond), 2.04% of cell area (2% allowed)

The grid of 10 by 7 points is followed by groups added beside the macros until every
core point is within 140 um, and most of the 109 are those additions. A model of the
step on route-14's placement (``flow/spares.tcl``'s rules in a short script) gives 101
groups for a grid of 9 by 5 at the same reach, 1.89% of route-14's cell area, and 102
for 8 by 5. The flow now uses 9 by 5. On route-14's floorplan, placed again with it on six threads
(spares-9x5 in the run table)::

    PASS  spares: 101 complete groups, farthest core point 142.7 um from a group at (1550, 1036) (150 um allowed, 0 points beyond), 1.99% of cell area (2% allowed)

That share is of the placed cells (615,541 um2). Against route-14's routed cell area it
would be 1.89%. The same placement was taken through the tree and the global route on
eight threads. The route has no overflow, but the hold cells and their legalization took
setup from -0.095 to -0.727 ns, and one setup pass after them left -0.505 ns, more than
the 5% of the period (0.43 ns) at which a global route is judged ready::

    global route repair: after second setup repair, setup -0.095 ns (tns -0.289 ns), hold -0.058 ns
    global route repair: after hold repair, setup -0.727 ns (tns -2.895 ns), hold 0.038 ns
    global route repair: after final repair, setup -0.505 ns (tns -2.722 ns), hold 0.038 ns

The worst path then runs through six single-fanout ``rebuffer*`` cells in series ahead of
the butterfly's ``odd_difference_re[17]``. A second setup pass after hold, now in the
hook, ends at -0.262 ns on the same tree. The layout needs a rebuild with the new grid,
which was not run here, and the chain of rebuffer cells was not removed at this stage.

Other checks
------------

Every other own check passes: utilization 53.86%, decap in every gap (27,696 cells), the
memory clock lead at both corners, scan shift, reset and BIST on the final netlist, and
the candidate period of 4,111 cycles. ``make signoff`` stopped its own-check step at the
failing spare check before the damaged inputs, so ``make own-checks-damaged`` was run by
hand in the clone afterwards, and every own check rejected its damaged input. BIST and
scan shift pass on the final netlist with the slow and the fast delays.

``scripts/fill.py`` run a second time on the same merged GDS, and the views' extraction
run a second time on the same database, gave files equal byte for byte to the first
(GDS sha256 6f2fadf3...), so the checksums in the integration notes identify the
hand-off GDS and SPEF. A whole rebuild was not repeated to compare them.
