Route-16: the tree step's register moves, and the clock lead check with wires
=============================================================================

Route-16 is ``make signoff`` of commit 0779648 in a clean clone with an empty HOME on eight
threads, started at 18:17. Its flow differs from route-15's in ``flow/clock_leaves.tcl``
alone. A register on a branch net whose leaves are all full joins the nearest leaf, which
the fanout split then clones (2960e55), and the buffer that the step adds for registers
across a macro row is driven from the net ahead of their leaf buffer, so those registers
keep their depth in the tree (5c836b0). A clock gate's buffer of that kind stays on the
gate's own net (0779648).

The run was stopped in its second ECO round, because its routed database showed that it
could not pass the memory clock lead check. That reading also showed the check itself to
be wrong on routed designs: it extracted the wires into the database but timed the design
without them. Route-16 has no final stage, GDS, views or sign-off run.

Earlier attempts
----------------

The first ``make signoff`` (route-16 first attempt, e64608e) was stopped after its tree
stage. Route-15's clock lead line had given the latest register 0.331 ns after the mean
as well as the early ones, and the tree stage of e64608e left the late ones as they were.
The tree stage of 5c836b0 on the same placement (cts-9, four threads) moved them up, but
it moved every clock gate's across buffer up too, so each gated branch came 0.1 ns
earlier and the memory branch's delay cell left a lead of 0.867 ns::

    memory clock lead 1.202 ns before delay cells (slow)
    memory clock lead 0.867 ns with sg13g2_dlygate4sd1_1 added to the memory branch (slow)

With the gates' buffers kept on their nets (cts-10, 0779648), the lead was 0.925 ns again
and the gated branches' arrivals matched route-15's to 0.01 ns. A second ``make signoff``
of 5c836b0 was stopped in its tree stage once cts-9 had been read.

The routed database
-------------------

Route-16's global route has no overflow, with setup at -0.060 ns on the flow's estimate
and hold at +0.049 ns. The detailed route ends with no violation after one antenna round.
The ECO's extraction of the routed database gives +0.223 ns of setup at slow and +0.027 ns
of hold at fast, and its first round ends with the router clean::

    eco: before func: setup slow 0.223 ns (tns 0.000), setup fast 2.715 ns (tns 0.000), hold slow 0.221 ns, hold fast 0.027 ns, 0 setup and 0 hold endpoints, 6 slew and 0 capacitance pins
    eco: after func: setup slow 0.093 ns (tns 0.000), setup fast 2.717 ns (tns 0.000), hold slow 0.226 ns, hold fast 0.052 ns, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins

The clock lead check of 0779648 on the routed database before the ECO::

    FAIL  clock lead (slow): memories lead the registers by 0.861 ns (1.00 planned, 0.20 allowed either way); registers 1.575 ns mean, 0.308 early and 0.245 late of it (0.30 allowed); memory pins spread 0.014 ns; 3302 registers, 28 memory pins, extracted parasitics
    PASS  clock lead (fast): memories lead the registers by 0.383 ns (0.45 planned, 0.09 allowed either way); registers 0.686 ns mean, 0.137 early and 0.107 late of it (0.30 allowed); memory pins spread 0.006 ns; 3302 registers, 28 memory pins, extracted parasitics

The early registers are ``u_reg_bank.result_metric[46]`` and ``table_index[1]``, each now
alone on an across buffer driven from a branch net of the register bank's gated tree.
The mean of 1.575 ns could not be right, though: the global route's own estimate put it
at 2.313 ns, and the ECO's timing put the lane registers near 2.95 ns.

The clock lead check without wires
----------------------------------

``extract_parasitics`` writes the extracted wires into the database, but the timer reads
extracted parasitics only from a SPEF file, and the check never read one. It timed every
routed design with pin loads alone, so the figures that it gave for route-12 (release
1.0) and route-15 were too short and too even. The check now writes the extraction to a
SPEF file and reads it back (75c672a). On placed and tree-stage databases it was right,
since the placement estimate is given to the timer directly.

.. list-table::
   :header-rows: 1

   * - Figure, routed, own check
     - route-15 final, without wires
     - route-15 final, with wires
     - route-16 before the ECO, with wires
   * - lead at slow (0.8 to 1.2 ns)
     - 0.860 ns
     - 0.856 ns
     - 0.888 ns
   * - lead at fast (0.36 to 0.54 ns)
     - 0.383 ns
     - 0.293 ns (not met)
     - 0.328 ns (not met)
   * - earliest register at slow (0.3 ns)
     - 0.403 ns (not met)
     - 0.156 ns
     - 0.159 ns
   * - latest register at slow (0.3 ns)
     - 0.331 ns (not met)
     - 0.511 ns (not met)
     - 0.460 ns (not met)
   * - latest register at fast (0.3 ns)
     - 0.145 ns
     - 0.271 ns
     - 0.258 ns
   * - memory pins' spread at slow
     - 0.014 ns
     - 0.376 ns
     - 0.263 ns

The integration notes of route-15, which come from the views' own timing with the SPEF,
had shown the same: 2.070 ns mean and 2.577 ns latest at slow, and 0.817 ns of lead.

By gated branch, at slow on route-16's routed database (ns from the mean of 2.441 ns):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Mean
     - Earliest
     - Latest
   * - ungated
     - 1,531
     - -0.011
     - -0.133
     - +0.169
   * - memory BIST
     - 498
     - -0.063
     - -0.140
     - +0.137
   * - metric unit
     - 413
     - -0.011
     - -0.084
     - +0.213
   * - register bank
     - 336
     - -0.027
     - -0.133
     - +0.113
   * - lane 0
     - 186
     - +0.271
     - +0.158
     - +0.460
   * - lane 1
     - 186
     - -0.055
     - -0.093
     - 0.000
   * - phase generators
     - 77
     - +0.219
     - +0.190
     - +0.258
   * - input unit
     - 58
     - +0.089
     - +0.026
     - +0.186

Lane 0, the phase generators and the input unit are late together. Their three clock
gates hang on one chain of seven ``sg13g2_buf_16`` delay buffers (``delaybuf_8_clk`` to
``delaybuf_13_clk`` and ``delaybuf_7_clk``) that the tree builder put in to balance their
branches against its own estimate of them. Within lane 0 the registers by table T0
(``table_addr``, near y = 945 um) come 0.3 ns after the lane's earliest. The global
route's estimate reads the late side as the extraction does (lane 0 at +0.289 ns mean and
+0.457 ns latest) and the lead 0.09 ns long, while the placement estimate at the tree stage
reads lane 0 at +0.206 ns and +0.257 ns, so the tree stage cannot judge this alone.

Changes judged after route-16
-----------------------------

``flow/clock_balance.tcl`` runs after the leaf steps. It removes a delay buffer of the tree
builder's chains while the registers behind it arrive later than the core registers'
mean by more than half the buffer's own delay, on the placement estimate. The memory
branch in ``flow/macro_clock.tcl`` is set to 1.14 +- 0.05 ns on that estimate in place of
0.95 +- 0.1 ns, with ``sg13g2_buf_1`` to ``sg13g2_buf_8`` as finer delay cells, because the
fast corner's lead came out at 0.37 of the slow one's once routed.

On route-16's placement (cts-12, four threads) the step removed two buffers::

    clock balance: delaybuf_13_clk removed, 325 registers behind it 0.188 ns after the mean of 2.319 ns (slow)
    clock balance: delaybuf_12_clk removed, 325 registers behind it 0.098 ns after the mean of 2.309 ns (slow)
    memory clock lead 1.129 ns with sg13g2_buf_8 added to the memory branch (slow)

and the check on placement parasitics read a lead of 0.884 ns at slow and 0.264 ns at fast
(0.688 and 0.186 ns in cts-10, which routed to 0.888 and 0.328 ns), with lane 0 at +0.029 ns
mean and +0.081 ns latest (+0.206 and +0.257 ns in cts-10).

Its global route (grt-12, eight threads) has no overflow, with setup at -0.103 ns on the
flow's estimate. The check on global-route parasitics, which read route-16's own global
route as 0.982 and 0.400 ns of lead, 0.249 ns early and 0.457 ns late::

    PASS  clock lead (slow): memories lead the registers by 1.178 ns (1.00 planned, 0.20 allowed either way); registers 2.299 ns mean, 0.235 early and 0.279 late of it (0.30 allowed); memory pins spread 0.195 ns; 3302 registers, 28 memory pins, placement parasitics
    PASS  clock lead (fast): memories lead the registers by 0.471 ns (0.45 planned, 0.09 allowed either way); registers 1.022 ns mean, 0.121 early and 0.174 late of it (0.30 allowed); memory pins spread 0.137 ns; 3302 registers, 28 memory pins, placement parasitics

(the check labels every unrouted database's parasitics as from placement; these lines
come from a copy of it that calls ``estimate_parasitics -global_routing``). Route-16's
global route read the routed lead 0.09 ns long at slow and 0.07 ns long at fast and the
latest register within 0.01 ns, so the routed layout should come near 1.09 and 0.40 ns
of lead with its latest register about 0.28 ns late, inside the target but by little.
The latest registers are the metric unit's (+0.279 ns) and lane 0's (+0.248 ns).

The detailed route of grt-12 (route-17a, eight threads) ended its first pass in 25 minutes
with no violation and 134 antenna violations, as route-16's first pass did (136). Route-16's
antenna round, with 235 diodes, routed clean in a few minutes. Route-17a's, with 221 diodes,
stalled::

    [INFO DRT-0199]   Number of violations = 5376.
    [INFO DRT-0199]   Number of violations = 833.
    ...
    [INFO DRT-0199]   Number of violations = 284.
    [INFO DRT-0199]   Number of violations = 278.
    [INFO DRT-0199]   Number of violations = 269.

The last iterations took up to 25 minutes each. Of the 269 violations, 180 are TopMetal1
shorts and spacing faults, 53 on Metal5 and 36 on Metal4, all in x = 100 to 500 um and
y = 300 to 500 um, over work bank W2, where the input bus and lane 0's nets cross the
bank (``s_axis_tdata[15]`` among them). The run was stopped after an hour in the antenna
round. The cause, diodes legalized far from their pins, and the tree change's routed
figures are in runs/route-17.rst.

Checks not run here
-------------------

Route-16 and route-17a have no sign-off run, no final-stage own checks and no
final-netlist simulations. The figures of release 1.0 (route-12) were not measured again with wires,
because its layout is not at hand here.
