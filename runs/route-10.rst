Route-10: the layout rebuilt from a clean clone, and the ECO stage in rounds
============================================================================

Route-10 is ``make signoff`` started in a clean clone of commit a017ff2 with an empty
HOME on eight threads. That commit asked for two ECO rounds. The stages up to the routed
database reproduced route-8 to the figure, the first ECO round reproduced route-9, and
the second round crashed. The ECO stage was then fixed and rerun in the same clone, and
the final stage, the GDS, the views, the sign-off run, the own checks and the
final-netlist simulations followed on the four-round result (commit 1adfe86).

Reproduction
------------

Synthesis to the global route took 25 minutes and the detailed route 44. The global route
ended with a flow WNS of -2.21 ns and TNS of -195.02 ns, as grt-17. The detailed router went 17,059, 4,982,
4,503, 461, 228, 112, 61, 53, 52, 47, 6, 5, 5, 0 violations, as route-8. The ECO's figures
before repair (-2.080 ns, TNS -67.298 ns, 200 endpoints) and after its first round
(-0.213 ns, TNS -0.752 ns, 14 endpoints) equal route-9's. A second run of that round on
the same database ended at -0.214 ns (TNS -0.789 ns), so the detailed route of the ECO is
not exactly repeatable.

The second round's crash
------------------------

The second round read the first one's database, repaired nothing in ``repair_design``, and
stopped on the first move of ``repair_timing``::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::disconnect()
     4# rsz::SwapPinsMove::swapPins(...)

With pin swaps left out it stopped in ``grt::GlobalRouter::getPinGridPositions`` under a
buffering move, and with every global-route guide removed after reading it stopped as
before. A short script that reads a database, its slow extraction and the functional
constraints and then runs ``repair_timing`` crashed in the same place on the routed
database before any ECO, on the first round's routed database and on its final one. The
same script survived when ``repair_design`` or a single ``insert_buffer`` with its
``remove_buffers`` came first, and did not when a cell was only resized. The first round
never met the fault because its ``repair_design`` inserts eleven buffers. ``flow/eco.tcl``
now inserts one buffer at the worst endpoint and removes it again whenever
``repair_design`` has added no cell.

Rounds
------

Each round repairs by the extraction of the round before, and estimates only the nets
that it changes. The estimate of those nets is optimistic: every round ended at +0.001 to
+0.008 ns by estimate and lost 0.12 to 0.22 ns once the changed nets were routed and
extracted. The gains shrink from round to round, and a fifth round ended worse than the fourth.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup margin
     - Cells added, resized
     - Nets rerouted
     - Setup after (ns)
     - TNS after (ns)
     - Endpoints
   * - 1
     - 0
     - 41, 24
     - 179
     - -0.213
     - -0.752
     - 14
   * - 1 (trial)
     - 0.25 ns
     - 75, 56
     - 342
     - -0.525
     - -3.176
     - 23
   * - 2
     - 0
     - 6, 3
     - 35
     - -0.154
     - -0.861
     - 12
   * - 3
     - 0
     - 3, 1
     - 18
     - -0.131
     - -0.670
     - 11
   * - 4
     - 0
     - 5, 0
     - 20
     - -0.122
     - -0.453
     - 7
   * - 5 (trial)
     - 0
     - 2, 0
     - 9
     - -0.136
     - -0.513
     - 7
   * - 4 (trial)
     - 0.15 ns
     - 21, 16
     - 115
     - -0.200
     - -1.014
     - 16

A margin meant to cover the estimate's error made more changes, each with its own error,
and ended worse both times, so the stage repairs to zero slack and stops after four rounds. A
round takes 13 to 15 minutes on seven or eight threads.
Hold stayed at +0.055 ns slow and +0.054 ns fast, with no slew, capacitance, router or
antenna violation after any round.

The loss is not in the wire capacitance. On a sample of 2,402 nets of the fourth round's
database, the median ratio of extracted to estimated capacitance is 0.98 to 1.04 in
every size class. One other candidate is the placement of the new cells. The ECO takes its
estimate before it legalizes them, and legalization around the locked cells moved them
by 164 to 189 um in all in the second and fourth rounds, one of them by 57.8 um. A fifth round that
timed and repaired again after legalizing read the same +0.003 ns by estimate after one
cell had moved 53.1 um, made the same two changes as the plain fifth round and ended at
the same -0.136 ns. Either that move touched no failing path or the estimate was not
refreshed after it, and this run did not settle which. The buffer that the second and
later rounds insert and remove ahead of ``repair_timing`` leaves its net under a new
name (``eco_probe_net``), with the same pins.

After four rounds the worst path runs from the sequencer's ``pipe_half[7]`` through its
buffer tree and a carry chain of the butterfly into ``data[27]`` (-0.122 ns). Lane 1 into
``odd_sum_im[19]``, route-9's worst path, improved from -0.213 to -0.078 ns in the second
round. The input ``s_axis_tuser`` into the input unit's ``beat[6]`` misses by 0.038 ns.

Sign-off of route-10
--------------------

SIGNOFF OPEN with 28 checks passing and one open: setup at slow, -0.122 ns on 7 of 7,843
endpoints in func and bist, TNS -0.45 ns, equal to the ECO's own figure after the fourth
round. Hold is +0.054 ns at fast, and slew, capacitance, clock slew, routing, antennas,
DRC and LVS of the filled GDS pass. The drop is 0.40% on VDD and 0.43% on VSS at 67.2 mW.
The committed views were replaced by those of route-10 before this run, so the rebuilt
check compares them with the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - route-9
     - route-10
   * - setup, slow (func and bist)
     - -0.213 ns, 14 endpoints, TNS -0.75 ns
     - -0.122 ns, 7 endpoints, TNS -0.45 ns
   * - hold, fast
     - +0.053 ns
     - +0.054 ns
   * - cells, utilization (own check)
     - 48,730, 57.8%
     - 48,744, 57.9%
   * - drop, VDD and VSS
     - 0.40% and 0.43%
     - 0.40% and 0.43%

The own checks pass on route-10 (utilization, decap, spares at 140.4 um and 1.90%,
clock lead 1.019 ns slow and 0.454 ns fast, scan shift, reset and BIST on the final
netlist, candidate period 4,111 cycles), and every one of them rejects its damaged input.
BIST over the ten macros and scan shift through the eight chains pass on the final
netlist with the slow and the fast delays.

What was not run
----------------

The ECO stage was not run in one piece by ``make eco`` with four rounds. Its first round
is ``make eco`` of commit 06beab2 in the clone on eight threads. Rounds two to four were
run by ``flow/eco.tcl`` on seven threads in a folder of their own, one after another,
each on the database that the round before wrote, as ``make eco`` now runs them: rounds
two and three with the script as committed in 1adfe86, round four with a copy that also
read an optional setup margin, left at zero. A rebuild on eight threads can therefore
differ from route-10 by a few picoseconds, as the two runs of the first round did. The
release run (``signoff run --release``) was not made, because setup is still open.
