Correlation-1.0: wire estimates against sign-off extraction
==========================================================

The detailed-routed layout of route-12 (the release 1.0 layout, commit 7a1dd8f), before
any ECO, has -2.080 ns of setup at slow by the ECO's extraction, on 200 endpoints. The
global route's repair had reported -0.048 ns on its own estimate. This record compares
the placement estimate, the global-route estimate and the extraction on the twenty worst
endpoints, net by net, and over every signal net.

Every figure is from route-12's databases, func mode, slow corner alone, propagated clocks.
The placement estimate is ``4_cts.odb`` with ``estimate_parasitics -placement``, the
global-route estimate is ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``
(both after ``flow/layer_rc.tcl``), and the extraction is the first ECO round's
``before_slow.spef`` on ``5_route_pre_eco.odb``. The paths were printed with
``scripts/path_nets.tcl``.

Endpoints
---------

The global-route database that the flow wrote is not at -0.048 ns. Its own estimate gives
-2.210 ns, the figure that the flow's metrics for the stage also hold
(``globalroute__timing__setup__ws -2.20998``, 416 violating endpoints). The -0.048 ns
is what ``repair_timing`` reported inside its session, before the detailed placement and
incremental global route that follow it. Against the database's own estimate the
extraction is 0.13 ns better on the worst path, not 2 ns worse.

.. list-table:: Setup slack (ns), same endpoint
   :header-rows: 1

   * - Endpoint
     - Placement
     - Global route
     - Extraction
   * - ``lane[0].out_im[19]``
     - 0.992
     - -2.210
     - -2.080
   * - ``lane[0].out_im[18]``
     - 1.219
     - -1.978
     - -1.951
   * - ``lane[0].out_im[17]``
     - 1.311
     - -1.806
     - -1.842
   * - ``lane[0].out_im[16]``
     - 1.457
     - -1.651
     - -1.718
   * - ``lane[0].out_im[15]``
     - 1.901
     - -1.111
     - -1.245
   * - ``lane[0].out_im[14]``
     - 2.000
     - -0.993
     - -1.152
   * - ``lane[0].out_im[13]``
     - 2.283
     - -0.768
     - -0.967
   * - ``golden.best_metric[42]``
     - 0.480
     - -1.187
     - -0.925
   * - ``golden.best_metric[8]``
     - 0.498
     - -1.162
     - -0.917
   * - ``golden.best_metric[33]``
     - 0.477
     - -1.137
     - -0.900
   * - ``golden.best_metric[44]``
     - 0.478
     - -1.147
     - -0.899
   * - ``golden.best_metric[35]``
     - 0.492
     - -1.121
     - -0.888
   * - ``golden.best_metric[39]``
     - 0.512
     - -1.100
     - -0.878
   * - ``golden.best_metric[40]``
     - 0.512
     - -1.107
     - -0.852
   * - ``golden.best_metric[13]``
     - 0.562
     - -1.074
     - -0.847
   * - ``golden.best_metric[41]``
     - 0.514
     - -1.097
     - -0.846
   * - ``golden.best_metric[15]``
     - 0.501
     - -1.041
     - -0.843
   * - ``golden.best_metric[14]``
     - 0.558
     - -1.054
     - -0.828
   * - ``metric.slot[1].cross_term[15]``
     - -0.100
     - -1.142
     - -0.779
   * - ``golden.best_metric[45]``
     - 0.575
     - -1.000
     - -0.772

Every path of the global-route database exists with the same pins in the routed one,
and so do 19 of the 20 at placement. For ``cross_term[15]`` the placed netlist has no path
through all of the routed pins, and its placement figure is the worst path to the same
endpoint, which runs through ``butterfly_data[59]`` and ``fanout12616``.
``3_place.odb`` was also timed, but without a clock tree the propagated clocks give
-12.5 ns on the ``best_metric`` endpoints, which is no timing figure, so the placement
column is ``4_cts.odb``.

Nets
----

Three nets carry the difference between placement and the later stages. Each runs
between logic above and below a work bank and is routed around it. The global-route
estimate already sees them at their routed length and load.

.. list-table:: Heavy nets, placement / global route / extraction (slow)
   :header-rows: 1

   * - Net (driver)
     - Pin box (um)
     - Length (um)
     - Load (pF)
     - Driver slew (ns)
     - Stage delay (ns)
   * - ``net10756`` (``place10757``, buf_1, 8 loads)
     - 281
     - 298 / 1372 / 1313
     - 0.084 / 0.304 / 0.304
     - 0.53 / 1.91 / 1.92
     - 0.56 / 1.51 / 1.51
   * - ``_019352_`` (``_098367_``, mux2_1, 2 loads)
     - 256
     - 232 / 1140 / 1133
     - 0.051 / 0.243 / 0.264
     - 0.34 / 1.53 / 1.66
     - 0.52 / 1.48 / 1.63
   * - ``u_datapath.metric[31]`` (sdfrbpq_1, 6 loads)
     - 239
     - not printed / 1422 / 1356
     - 0.069 / 0.307 / 0.294
     - 0.45 / 1.93 / 1.85
     - see below

Placement lengths are the Steiner wire that the placement estimate's capacitance implies
(wire capacitance over 0.2035 fF/um), printed for the worst path only. ``metric[31]`` is the launch net of the
``best_metric`` paths, so its stage delay includes the clock arrival (3.03 / 4.67 /
4.55 ns to the first load). The pins of ``net10756`` sit at y = 295 to 298 um and 476 to
491 um, and those of ``_019352_`` at y = 238 to 246 um and 473 um, either side of
``g_work[2]`` (x = 9.7 to 712.5 um, y = 321.3 to 458.3 um). Metal2 to Metal4 are
blocked over the banks by the flow's obstructions, and TopMetal1 is the only vertical
layer over them. The guides of ``net10756`` leave the bank's span and run east on Metal5
at y = 540 um to x = 835 um, in the middle gap, down on Metal4 and back west on Metal3 at
y = 281 to 309 um. Routed by layer it is Metal2 43, Metal3 492, Metal4 348, Metal5 430 um
against 113, 475, 338, 446 um in the guides, so the router keeps the guide's detour and
layer assignment. ``_019352_`` has 682 um of Metal5 routed against 670 um in the guide.

The fitted layer figures are close on these nets. At the routed lengths they give
0.267 pF for ``net10756`` against 0.278 pF of extracted wire, 0.237 against 0.259 pF for
``_019352_`` and 0.274 against 0.274 pF for ``metric[31]``. Coupling is 51%, 59% and 48%
of the nominal wire capacitance of the three nets (SPEF ``*CC`` against ground), and the
timer counts it as ground. The other nets on the paths differ by less than 0.1 ns a stage
between global route and extraction, and the global-route estimate is the larger on most
short nets (see the correlation below). The nets fed by the two slow slews
(``_019318_``, ``_019320_``, 100 to 150 um with 66 to 80 um of Metal5) add 0.08 to 0.1 ns
each at extraction against global route.

Repair at global route
----------------------

Placement repair saw ``net10756`` at 0.084 pF and 0.53 ns of slew, within limits, and
the path with 0.99 ns of slack, so it had no reason to act. The global-route estimate
shows the net at 0.304 pF, so repair there could act. Run again on ``5_1_grt.odb`` with
the flow's own settings (``repair_timing -setup -setup_margin 0 -repair_tns 100``, slow
only, two threads), it brings the worst path from -2.210 to -0.084 ns in the session
with 134 buffers, 98 resizes and 75 pin swaps. It buffers ``net10756`` (0.083 pF on
``place10757``, now buf_2) and upsizes ``_098367_`` to mux2_2::

    start: net10756 0.3038 sg13g2_buf_1 slew 1.912966 _019352_ 0.2425 sg13g2_mux2_1
    after repair, in session: net10756 0.0830 sg13g2_buf_2 slew 0.271203 _019352_ 0.2431 sg13g2_mux2_2
    u_datapath.lane[0].u_lane.out_im[19]$_DFF_PN0_/D  10.851  10.935  -0.084 (VIOLATED)

In the flow's own run the same path was the worst at -0.679 ns after 50 moves and met
timing at the end of ``repair_timing``, yet the written database holds ``place10757`` as
buf_1 on the whole 0.304 pF and ``_098367_`` as mux2_1, as at placement.
``place10757`` also stands 19 um from its place at clock tree synthesis. Which step between
``repair_timing`` and ``write_db`` (detailed placement, the incremental global route, the
power recovery bracket) lost the repair or lengthened the net was not found. The stage
was not run again, since it takes 16 minutes on eight threads, so this is open.

Correlation
-----------

Over the 46,912 signal nets that have loads in both databases, the ratio of extraction to
the global-route estimate (slow, capacitance as the timer loads the driver, slew as the
worst of rise and fall at the pin):

.. list-table::
   :header-rows: 1

   * - Figure
     - Nets
     - Median
     - 95th percentile
     - 99th percentile
   * - Load capacitance
     - 46912
     - 0.867
     - 1.084
     - 1.186
   * - Slew at the worst load
     - 46912
     - 0.902
     - 1.076
     - 1.222
   * - Slew at the driver
     - 44888
     - 0.902
     - 1.057
     - 1.148
   * - Load capacitance, nets of 200 um and more
     - 2969
     - 1.002
     - 1.200
     - 1.268
   * - Slew at the worst load, nets of 200 um and more
     - 2969
     - 1.012
     - 1.215
     - 1.338

The estimate is pessimistic on short nets, where the guides count whole gcells (routed
over guide length has a median of 0.763 on nets with more than 20 um of guide), and
even on long nets, where coupling makes up about half the wire.

Conclusion
----------

The global-route estimate is not what misled the flow. On the nets that carry the
difference it is within 0 to 8% of extraction in load and slew, and the per-layer
figures are within 8%. The placement estimate is 4.4 to 4.9 times short in length on the
two nets printed for the worst path, and 4.2 times short in load on ``metric[31]``,
because a Steiner tree crosses the bank on layers that are blocked there. Repair before
the route so leaves such nets on small drivers. The changes argued from these figures:

- At placement, estimate nets whose pin box spans a bank with the detour to the nearest
  gap, or buffer every net that crosses a bank row at placement, since the Steiner tree
  is more than four times short on all three nets.
- Give the crossbar nets that cross a bank row a TopMetal1 layer range (or a non-default
  rule) so that they cross on TopMetal1, which is 3.8% used, instead of detouring
  through the gap.
- Keep ``flow/layer_rc.tcl``. It is within 8% on the heavy nets.
- Set the repair margins from the long-net figures: the 95th percentile is 1.20 in
  capacitance and 1.22 in slew for nets of 200 um and more, so 20% holds there and could
  be 10% on shorter nets, where the 95th percentile is 1.08.
- Time the global-route database after its last incremental route and stop the stage
  when the written estimate is much worse than ``repair_timing``'s final figure, as it was
  here (-2.210 against -0.048 ns).

Not checked
-----------

The coupling share was taken from the nominal extraction, the fast corner was not timed,
and the placement lengths are inferred from capacitance, not read from Steiner trees.
The free TopMetal1 tracks over ``g_work[2]`` (after the supply straps) were not counted.
Why the flow's global-route repair of ``net10756`` is missing from ``5_1_grt.odb`` is
open (see above).
