===========================
Pingtung-AF release notes
===========================

Release 1.1 (not yet released)
==============================

Release 1.1 recovers area and power at the outline of 1.0. Its candidate layout, run
route-14, is ``make signoff`` of commit ae7f3ce in a clean clone with an empty HOME, with
its views committed at 1d15857 and its sign-off record at fc1f6ee. ``signoff run`` on
that layout ends SIGNOFF PASS, but the spare groups take 2.04% of the cell area against
the specification's 2%, so the own spare check fails and route-14 is not released. The
spare grid has been changed to fit (9 by 5 points, 101 groups on route-14's floorplan),
and 1.1 is released once a rebuild with it passes every check.

Changes from 1.0
----------------

The function, the RTL, the testbench, the outline, the macros and their placement, the
clocks and every constraint and limit are those of 1.0. The changes are in the flow:

* The register clock tree is built from ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8``
  branches with a buffer every 200 um, sized after the tree to a slew of 0.15 ns at
  slow, without dummy loads, in place of 953 ``sg13g2_buf_16``.
* Tie cells of one kind within 20 um share one cell, up to eight pins.
* The global route's repair runs in steps, each followed by legalization and an
  incremental route, so that the database it writes keeps the repair. Metal3 keeps 70%
  of its tracks for the global route, which then ends without overflow.
* Slew and capacitance margins are 18% and 17%, from the measured spread of extraction
  over the global route's estimate.
* The memory clock branch is set to 0.95 ns at the tree stage for the faster tree.
* The spare grid is 9 by 5 points in place of 10 by 7 (after route-14).
* The GDS and the SPEF are written without dates.

.. list-table:: Route-14 against release 1.0 (route-12)
   :header-rows: 1

   * - Figure
     - 1.0
     - route-14
   * - standard cells over the core less the macros
     - 57.86%
     - 53.86%
   * - power over the search loop, typical
     - 67.25 mW
     - 55.15 mW
   * - of which the clock network
     - 20.80 mW
     - 9.94 mW
   * - setup before the ECO, slow
     - -2.080 ns
     - +0.137 ns
   * - setup and hold at sign-off
     - +0.025 ns, +0.053 ns
     - +0.135 ns, +0.072 ns
   * - global route overflow
     - six tiles over by one track
     - none
   * - spare groups
     - 1.90% of the cell area
     - 2.04% (not met)

The checksums of the GDS and the SPEF in the integration notes are those of route-14's
files, which carry no dates. Filled and extracted a second time from the same layout,
they came out equal byte for byte.

Release 1.0
===========

Release 1.0 is the layout of run route-12, which ``make signoff`` rebuilt from a clean
clone of commit 7a1dd8f with an empty HOME. The hand-off views of that layout are
committed at 409ef5a, where ``signoff run`` on the layout ends SIGNOFF PASS
(30 checks passed, none open) and ``signoff run --release`` also ends SIGNOFF PASS. The run
record route-12 gives the figures and the integration notes give the views with their
checksums.

Targets
-------

Every target of the specification is met on the filled GDS. Setup at the slow corner is
met by 0.025 ns and hold at the fast corner by 0.053 ns in func, bist and shift, the
worst clock-pin slew at typical is 87.6 ps against 150 ps, and DRC, LVS and antenna
checks are clean. The search turnaround is 8 cycles and the candidate period 4,111
cycles at two lanes. The planned lane count of four was reduced to two after trial
synthesis, as the specification allows.

Listed misses
-------------

``signoff/pending`` holds no row. The following misses are listed with their reasons in
the verification notes and stay in this release:

* Nine mutants survive the sign-off mutant run, which catches 27 of 30 over all modules
  and 14 of 20 in control logic (bars 85% and 70%): the lane 0 clock gate's ``test_en``
  inverted, the BIST port-A enables of the spectrum and work banks, bit 63 of the metric
  compare, bit 6 of the turnaround counter, ``metric_valid`` held for the best-rate
  register, the search start in the load of CANDIDATE_CYCLES, ``bist_done`` held low
  for BIST_RESULT, and the spectrum read enable held in every pass. Five of them are
  killed by the memory fault test or the bound assertions, which the sign-off mutant run
  does not count. The other four change no output that any input can reach.
* The known weaknesses of the testbench and of the own scripts (verification notes,
  sections Known weaknesses and Gate-level simulation): counts 11 to 15 checked on one
  range each, SEARCH_A and SEARCH_B unchecked after the last evaluation, single stuck
  bits only in the memory fault test, a swap of two flops inside one scan chain not
  detected, and the reset check on the final netlist covering an idle host only.

Limits of the sign-off run
--------------------------

The sign-off command reports these as notes, not failures:

* Equivalence compares only with ``scan_en`` low and leaves out the ``scan_out`` pins.
  Two of 12,627 compare points (``intensity_cross[23]`` of both metric slots) rest on
  20,000 random cycles, not a proof.
* DRC and LVS treat the kit's SRAM macros as black boxes.
* The extraction rules are nominal only, and the slow and fast corners scale their
  capacitance by 1.12 and 0.88.
* The release run did not run the kit's extra DRC rules, which the command leaves out
  of a release of over 10,000 cells.
* Power takes its activity from a simulation without cell delays, so glitch power is
  left out, and the drop is static with ideal supplies at the pins.
