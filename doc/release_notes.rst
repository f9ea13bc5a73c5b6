===========================
Pingtung-AF release notes
===========================

Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` of commit ef3adbf built from a clean
checkout with an empty HOME, run route-18. It recovers area and power at the outline of
1.0 and mends three faults of 1.0. The sign-off run of ``make signoff`` ends SIGNOFF
PASS, and the views that it rebuilt equal the hand-off views committed at 331de35. Every
own check and final-netlist simulation passes, including the memory clock lead at both
corners with the wires timed, and ``signoff run --release`` on the same layout also ends
SIGNOFF PASS. The run records route-17 and route-18 give the figures, and the
integration notes give the views with their checksums.

Changes from 1.0
----------------

The outline, the macros and their placement, the clocks and every limit are those of
1.0. The function changes only where the three mends below change it.

* A reset of one domain at the edge at which the register port takes a transfer or
  raises ``reg_ack`` could split the port's registers and hang the port under a held
  request. The port's state is now one-hot with idle as none. Only ``req_int`` and
  ``reg_ack`` read the core's reset state directly, one flop each, every other decision
  reads a copy synchronized for both edges, and a transfer whose acknowledge a core reset
  held back closes with ``reg_rdata`` 0. The core's step out of idle reads a synchronized
  copy of the port's reset state. After a reset ends, the port takes its first request at
  the fifth ``reg_clk`` edge in place of the third, and after ``reg_rst_n`` asserts the
  core can still take a request up to its third ``clk`` edge.
* STATUS could show INPUT_IDLE set with FRAMING_ERROR clear in the cycle after a framing
  error. FRAMING_ERROR now shows the error in that cycle, and a clear decided then clears
  it.
* Decap now fills the rows under the placement blockages as well (37,311 decap cells on
  route-17, in place of 27,696 on route-14), and its check counts only cells and macros
  as occupied.
  The blockages are removed ahead of the detailed route, and the ECO legalizes without
  them.
* The register clock tree is built from ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8``
  branches with a buffer every 200 um, sized after the tree to a slew of 0.15 ns at
  slow, without dummy loads, in place of 953 ``sg13g2_buf_16``.
* Tie cells of one kind within 20 um share one cell, up to eight pins.
* The global route's repair runs in steps, each followed by legalization and an
  incremental route, so that the database it writes keeps the repair. Metal3 keeps 70%
  of its tracks for the global route, which then ends without overflow.
* Slew and capacitance margins are 18% and 17%, from the measured spread of extraction
  over the global route's estimate.
* Delay buffers that the tree builder put ahead of clock gates are removed while the
  registers behind them come later than the core registers' mean, and the memory clock
  branch is set to 1.14 ns at the tree stage, for a lead of about 0.4 ns at fast once
  routed.
* The clock lead check times a routed design with its extracted wires.
* Antenna repair after the detailed route runs on the routed database read from its
  file. It first takes decap and fill out of a window around each violated pin, so that
  the diodes stand beside their pins (a median 13.6 um, against 77 um before). Each ECO
  round sizes up a clock buffer whose registers come more than 0.25 ns after the
  registers' mean.
* The spare grid is 9 by 5 points in place of 10 by 7.
* The GDS and the SPEF are written without dates.
* The testbench has a ninth run, ``reset_edges``, and the reset skew test runs in
  continuous integration.

.. list-table:: Release 1.1 (route-18) against release 1.0 (route-12)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 (route-18)
   * - standard cells over the core less the macros
     - 57.86%
     - 54.37%
   * - power over the search loop, typical
     - 67.25 mW
     - 56.06 mW
   * - of which the clock network
     - 20.80 mW
     - 10.39 mW
   * - setup before the ECO, slow
     - -2.080 ns
     - +0.204 ns (the ECO's extraction)
   * - setup and hold at sign-off
     - +0.025 ns, +0.053 ns
     - +0.141 ns, +0.056 ns
   * - global route overflow
     - six tiles over by one track
     - none
   * - spare groups
     - 1.90% of the cell area
     - 1.87%
   * - decap cells
     - 23,769, none under the placement blockages
     - 37,311
   * - memory clock lead, slow and fast, own check
     - 1.020 and 0.454 ns, timed without wires
     - 1.072 and 0.396 ns
   * - latest register after the mean, slow, own check
     - within 0.3 ns, timed without wires
     - 0.248 ns

The checksums of the GDS and the SPEF in the integration notes are those of route-18's
files, which carry no dates and equal route-17's byte for byte.

Listed misses of 1.1
--------------------

``signoff/pending`` holds no row at this release. The mutant survivors, the known
weaknesses and the limits of the sign-off run listed under release 1.0 below stand for
1.1 as well, with the verification notes as their source. One more point applies. The
memory clock lead of release 1.1 leaves 0.052 ns of the 0.3 ns allowed for the latest
register at slow, and 0.036 ns of lead above the least allowed at fast. The check uses
the nominal extraction.

Release 1.1 puts no antenna diode at the memories' pins. Its antenna figures come from
the router's check and the sign-off command, which read the memories' abstracts and see
neither the metal inside a memory nor the gates behind its pins. On the strict reading
(the kit's antenna deck with the memories' cells read to their transistors and a diode
or driver counted only from the layer that joins it), five nets into memories are over
the rule of 200: S1's ``A_BIST_ADDR[5]``, ``[4]`` and ``[0]`` at 258, 257 and 222 on
Metal5, and W1's ``B_BIST_ADDR[0]`` at 228 on Metal3 and ``B_ADDR[7]`` at 220 on Metal4.
The strict check (``scripts/antenna_strict.py``) came after this release and was not run
on its GDS here. The flow after it puts a diode beside every memory pin (specification,
section Antenna diodes), and its layout, run route-20, passes the strict check with no
gate flagged. Route-20 is not a release, because its registers come up to 0.400 ns after
their mean at slow, against the 0.3 ns that the memory clock lead target allows.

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

Every target of the specification is met on the filled GDS, except that the memory
clock lead was measured without wires (see Listed misses). Setup at the slow corner is
met by 0.025 ns and hold at the fast corner by 0.053 ns in func, bist and shift, the
worst clock-pin slew at typical is 87.6 ps against 150 ps, and DRC, LVS and antenna
checks are clean. The search turnaround is 8 cycles and the candidate period 4,111
cycles at two lanes. The planned lane count of four was reduced to two after trial
synthesis, as the specification allows.

Listed misses
-------------

``signoff/pending`` held no row at this release. The following misses are listed with
their reasons in the verification notes and stay in this release:

* The memory clock lead figures of 1.0 (1.020 ns at slow, 0.454 ns at fast, every
  register within 0.3 ns of the mean) were taken by a check that timed the routed design
  without its wires. The same check with the wires fails on route-15, a layout of the same
  outline and tree structure, at both corners. Release 1.0's layout was not measured
  again, so its lead and register spread are not known to meet the target. Sign-off's
  setup and hold, which are timed with the wires, pass on it.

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
