Derived outline to a clean global route
========================================

These runs took the two-lane netlist from the clock-tree run cts-2 to a global route
without overflow. Each ran on seven or eight threads from the saved database of the
stage before it. Setup and hold figures are the flow's own two-corner readings.

Causes and fixes
----------------

The outline was derived from the cts-2 cell area (677,263 um^2) at 56% of the core less
the macros, which gave a core of 1,737.60 x 1,156.68 um (Pingtung-AF specification,
section Floorplan). The channels between the outer and inner rows went from thirteen to
fifteen rows, because grt-4 had shown the outer rows' buses running along them to the
middle gap. The middle gap between W2 and W3 widened from 287 to 331 um with the core.

The input unit's clock-gate enable was the last setup miss of cts-2 (-0.65 ns). The gate
is clocked near the root of the tree, and its enable compared ``s_axis_tready`` with a
ready value that waited for the beat-count compare behind the input ports. The enable
now compares with the ready value of an idle input, which gates the same cycles, and the
tree stage meets setup.

On the wider core the east macros of the outer rows ended 0.42 um past the core edge,
because ``place_macro`` sets these macros right of their location. The gap between them
now keeps two sites of slack. The scan stitching stopped once on a synchronizer whose
two stages fell into neighbouring chains, so the second stage is now taken from any
chain.

Spare coverage failed at 222.9 um in cts-2 and at 154.9 um in cts-3. Groups that fell in
a capped channel were legalized into its 12 um columns or far away. A group in a channel
now stands one cell a row in the gap between two blockage columns, widened by 6 um for
the flop, and the coverage loop measures to a group's farthest cell with 10 um left for
legalization.

An IR estimate on the placed design (144 mW at an input activity of 0.2, sources at the
six TopMetal1 pins of each rail) read 25.5 mV (2.1%) on VDD. The memory halo left the
first cell rail beside each outer row without vias over the macros' width, and the pin
straps were 6 um wide. The pin straps are now 20 um, the straps in the outer rows' gaps
12 um, and the halo 1 um above and below the macros, which gave 12.6 mV (1.05%) on VDD and
12.1 mV (1.01%) on VSS in the same estimate.

The global route of cts-3 ended with two overflows on Metal5 where the south channel
meets the middle gap, and the flow's incremental route after repair stopped on GRT-0116.
With the Metal3 adjustment lowered from 0.5 to 0.4 the first route of grt-7 had no
overflow, and repair at global route took setup from -2.29 to +0.001 ns. Antenna repair
at global route then inserted 130 diodes and stalled in its incremental route (no output
for 27 minutes), so the run was stopped and antennas are repaired after detailed routing
only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup WNS (ns)
     - Hold
     - Overflow
     - Own checks
   * - place-3
     - before 1c2f126
     - placement
     - +0.26 (ideal clocks)
     - n/a
     - n/a
     - utilization 51.3% placed; two macros 0.42 um past the core
   * - cts-3
     - before 1c2f126
     - clock tree
     - met (flow)
     - met
     - n/a
     - utilization 55.8%, clock lead 1.005 ns slow, spares 154.9 um (fail)
   * - grt-5, grt-6
     - before 1c2f126
     - global route, failed
     - n/a
     - n/a
     - 2 (Metal5), 2 with Metal3 at 0.4
     - GRT-0116 in the incremental route
   * - place-4, cts-4
     - 1c2f126
     - clock tree
     - met (flow)
     - met, 250 hold buffers
     - n/a
     - utilization 51.8% placed and 56.2% after the tree, spares 145.0 um and 1.86%,
       clock lead 0.992 ns slow
   * - grt-7
     - 1c2f126
     - global route, stopped in antenna repair
     - -2.29 before repair, +0.001 after
     - met
     - 0
     - 33 buffers for 19 slew and 11 capacitance misses, 56 hold buffers

Lines from the grt-7 log::

    Metal3          235650        134277           56.98%             0 /  0 /  0
    Metal5          511385        115345           22.56%             0 /  0 /  0
    TopMetal1        87318         13512           15.47%             0 /  0 /  0
    [INFO GRT-0012] Found 166 antenna violations.
    [INFO GRT-0015] Inserted 130 diodes.

Not run in these records: detailed routing, fill, GDS and sign-off, which follow in the
run record of the routed design.
