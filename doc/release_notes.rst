===========================
Pingtung-AF release notes
===========================

Release 1.1
===========

Release 1.1 is the layout of run route-14, which ``make signoff`` rebuilt from a clean
clone of commit «BUILD» with an empty HOME. Its views and sign-off record are committed at
«VIEWS», where ``signoff run`` on the layout ends SIGNOFF PASS and ``signoff run
--release`` also ends SIGNOFF PASS. The run record route-14 gives the figures, and the
integration notes give the views with their checksums, which a rebuild of the layout
reproduces.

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
* The GDS and the SPEF are written without dates.

«CHANGES_TABLE»

Listed misses
-------------

``signoff/pending`` and ``tb/pending`` hold no row. The mutant survivors and the known
weaknesses of the testbench and the own scripts are those of release 1.0 below, since
the RTL and the testbench are unchanged. The limits of the sign-off run below also hold
for 1.1. As in 1.0, the kit's extra DRC rules are covered by the sign-off run without
the release bars, which ran them and passed.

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
