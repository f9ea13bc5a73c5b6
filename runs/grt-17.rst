Grt-17 to grt-19: wire estimates fitted to the extraction, and what then limits setup
=====================================================================================

Route-7 met its flow timing at global route (-0.43 ns) and missed sign-off setup by
2.526 ns on 398 endpoints. These runs find the cause of that gap, fix the estimate, and
then try three ways to close the setup that the corrected estimate shows.

Cause of the gap
----------------

The worst route-7 path (``u_metric.result[23]`` into ``u_golden.rate[5]``) carries five
nets of 50 to 275 fF in sign-off's extraction. Their routed length is 2.1 to 2.6 times
their half-perimeter, and most of it is on Metal5:

.. list-table::
   :header-rows: 1

   * - Net
     - Half-perimeter (um)
     - Routed (um)
     - Metal5 (um)
     - Extracted wire (fF)
   * - ``u_datapath.metric[23]``
     - 337
     - 853
     - 547
     - 205
   * - ``_048715_``
     - 536
     - 1,028
     - 642
     - 254
   * - ``_048849_``
     - 162
     - 413
     - 198
     - 106

The platform's layer figures give Metal5 0.086 fF/um. ``make layer-rc`` fits every
layer to sign-off's slow-corner extraction of route-7 over 18,901 signal nets
(``scripts/rc_nets.tcl``, ``scripts/correlate_rc.py``), and writes ``flow/layer_rc.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - Fitted (fF/um)
     - Platform (fF/um)
     - Fitted (ohm/um)
     - Platform (ohm/um)
   * - Metal2
     - 15.0%
     - 0.179
     - 0.169
     - 0.44
     - 2.54
   * - Metal3
     - 32.4%
     - 0.199
     - 0.183
     - 0.44
     - 1.54
   * - Metal4
     - 18.9%
     - 0.189
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 32.4%
     - 0.222
     - 0.086
     - 0.44
     - 0.68
   * - TopMetal1
     - 1.3%
     - 0.137
     - 0.110 (LEF)
     - 0.010
     - 0.013 (LEF)

The cuts fit at 20 ohm (Via1 to Via4) and 4 ohm (TopVia1), as sign-off sets them,
against 2 ohm in the platform's figures. The median error is 10.1% in capacitance and
0.1% in resistance. Metal5 is dense with the crossbars and the crossings of the work
rows, so its coupling capacitance is two and a half times the platform's figure.

Grt-17: the flow with the fitted figures
----------------------------------------

Commit fdcc660 (fitted figures, spare groups FIRM on legal sites, clock-leaf changes,
hold margin 0.1 ns), from synthesis to the global route in ``build/c6`` on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - grt-17
   * - Overflow, first global route
     - 0
     - 6 (Metal5 5, Metal4 1)
   * - Setup WNS before repair at global route
     - not recorded
     - -2.177 ns
   * - Setup WNS after repair, in the repair's own view
     - -0.43 ns
     - -0.048 ns
   * - Setup WNS at the end of the stage
     - -0.43 ns
     - -2.21 ns (TNS -195 ns)
   * - Tiles over capacity at the end
     - 0
     - 6, by one track each, at the south channel's ends
   * - Utilization (cells over core less macros)
     - 56.9%
     - 57.7%
   * - Spare coverage
     - 165.1 um (final)
     - 140.4 um (global route)

The flow now sees what sign-off saw. The repair buffers and sizes on the estimate, but
the nets that it changes are timed on straight Steiner estimates until the incremental
route ends, and the rerouted crossings come back 2 ns slower.

Where the long nets are
-----------------------

Of the 731 signal nets over 150 fF at grt-17's global route, 314 join the band to a
channel, and most of the rest run inside the regions beyond the work rows. The band
and the middle gaps connect to the channels only through the middle gaps and over the
work banks on TopMetal1 (about three tracks a tile). A count of the nets with pins on
both sides of a work row, at global placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Band to south
     - Band to north
     - South to north
   * - route-7
     - 0.82
     - 922
     - 1,041
     - 55
   * - grt-17
     - 0.82
     - 900
     - 1,056
     - 72
   * - grt-18
     - 0.88
     - 838
     - 1,054
     - 76

At global placement the south channel held 1,503 cells, of which 448 are on a net of an
outer-row memory, and the north channel 1,611, of which 137. The rest is band logic: the
search controller's registers (``u_golden.step_low``, ``next_low``), metric and lane
registers, and their gates. A greedy move of each outer cell whose nets reach the band
more than its own side found 12 such cells, so the logic beyond the work rows sits in
clusters, and the count is the cut of a partition that the placer does not see. The
cells need the space: the band and the middle gaps offer 562,000 um2, against 615,000 um2
of cells at global placement.

Grt-18: density 0.88
--------------------

The same flow at a placement density of 0.88, to pull more of the logic into the band.
The band took 360,146 um2 against 348,289 um2 at 0.82 and the crossings fell by 4%. The
first global route overflowed by one, and the incremental route after the repair of
slew and capacitance ran for 31 minutes without output. It was stopped and not taken
further.

Grt-19: repair rounds after the incremental route
--------------------------------------------------

Repair once more on the routes that the last incremental route left, in rounds, on
grt-17's global route (``build/c6b``, a scratch session with the round script as a
post-global-route step):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS at its start
     - Repair's own view at its end
   * - 0
     - -2.605 ns
     - -0.550 ns
   * - 1
     - -1.638 ns
     - -0.670 ns
   * - 2
     - -2.023 ns (hold -0.20 ns)
     - not run

The rounds do not converge: each reroute moves other crossings into the middle gaps. The
step is not kept in the flow.

Result
------

Setup at the slow corner is limited by the crossings of the work rows: about 1,950
nets at global placement against roughly 1,200 tracks a side through the middle gaps and
over the work banks. The routes of four attempts (repair on the platform's figures,
repair on the fitted figures, a higher density, repeated repair) leave -1.6 to -2.6 ns.
A floorplan that keeps the logic of each unit on one side of the work rows, or that
gives the crossings more room, would be the next step. The fitted wire figures, the
spare placement and the clock-leaf changes stay in the flow.

Not checked here: detailed routing and sign-off of these global routes (grt-17 went on
as route-8).
