Verification
============

Pingtung-AF is verified against its specification by a bit-exact reference model and a
self-checking top-level testbench. The model (``model/pingtung_af_model.py``) computes
the image, metric and search sequence of a block from the specification's arithmetic.
``model/gen_cases.py`` writes the testbench's cases into ``tests/cases/``, and with
``--check`` it fails when a committed case differs from a fresh one.

Testbench runs
--------------

The testbench (``tb/pingtung_af_tb.sv``) drives the ports only. Every run ends with
BENCH PASS or BENCH FAIL and carries a watchdog. The figures below come from the run of
commit f3bafa8 (``signoff run --only lock,design,bench,coverage,mutants``, all nine runs
passing in 34 s with the build).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - ``workload``
     - Full-scale noise blocks back to back with 16 evaluations and the result never
       stalled. Measures the candidate period at the ports and checks it against
       CANDIDATE_CYCLES and TURNAROUND_CYCLES. Prints the power window.
   * - ``search``
     - Searches at counts 1, 2 and 16 on the chirp block, followed one evaluation at a
       time through SEARCH_INDEX, SEARCH_A, SEARCH_B and LAST_*. A single-evaluation
       search leaves the period registers alone.
   * - ``bracket``
     - Counts 11 to 16 on ranges of 1,000, 2^16, 2^20 and the full 32-bit range, with
       the bracket ordered and never widening, and the reversed and empty brackets.
   * - ``tone``
     - The single-tone block at rate 0 and table entry 0 read back as 0x7FFF.
   * - ``registers``
     - Reset values and access types, table load and readback with auto-increment,
       refused counts, refused TABLES_VALID during BIST, writes during a search, and
       the write-one-to-clear flags.
   * - ``framing``
     - Early and missing end marks, a start mark in mid-block and a core reset in
       mid-block, each followed by a clean block, and a result held by back-pressure
       while the next block arrives. The beat that ends a bad or a clean block is swept
       cycle by cycle around a STATUS read, which must show one order of events, and
       each offset is paired with a clear of FRAMING_ERROR in the same slot, which must
       clear the bit where the read already shows it and leave it set where the block
       still loads.
   * - ``resets``
     - Each reset alone in mid-traffic and both together at the minimum length, from a
       random start, cut in every ``reg_clk`` cycle of a table write and a read, and an
       access in the first cycle after each reset.
   * - ``bist``
     - A BIST run over every macro with its length of 7,687 cycles, starts refused
       during a search, a load and a waiting result, the cleared state afterwards and a
       correct search after the tables are reloaded. STATUS reads swept across the end
       of ten runs never show BIST_DONE and BIST_BUSY together or neither.
   * - ``reset_edges``
     - Each reset alone, 0.1, 0.5 and 5 ns before every ``reg_clk`` edge of a read and a
       write from the request to past its acknowledge, and the register-port reset also
       before 28 successive ``clk`` edges, with the host dropping or holding its
       request, and the register-port reset before ten ``clk`` edges of a BIST_START
       write. Every transfer closes, ``reg_ack`` never rises while a reset is low, the
       read data is that of the phase, a write is done at most once, ``reg_rdata``
       changes only with ``reg_ack``, a register-port reset or inside a transfer cut by a
       core reset, the port works afterwards, and after the BIST_START trials
       ``s_axis_tready`` is low for no cycle or for one BIST run.

.. list-table:: Figures from the ``workload`` run
   :header-rows: 1

   * - Figure
     - Value
   * - ``candidate_cycles``
     - 4,111
   * - ``turnaround_cycles``
     - 8
   * - power window
     - 102,030 ns to 674,488 ns

Memory fault test
-----------------

The memory fault test (``tb/memory_fault_tb.sv``) plants one stuck bit at a time in the
kit's simulation model of a macro and runs the BIST through the register port, as a host
would. The bit is written into the model's array at every falling ``clk`` edge, between
the macro's rising edges, so every read after a write sees the stuck value. The two-port
model has one array for both ports, so a fault that only one port sees is planted in that
port's read data register after each read of the faulty word. Every macro is covered:

.. list-table::
   :header-rows: 1
   :widths: 52 26 22

   * - Fault
     - Macros
     - BIST runs
   * - one bit of one word stuck at 0, then at 1, in the array
     - S0 to S3, W0 to W3, T0, T1
     - 20
   * - one bit of one word stuck at 0, then at 1, in reads through port A
     - W0 to W3
     - 8
   * - the same through port B
     - W0 to W3
     - 8
   * - none, before and after the faults
     - all
     - 2

The word and the bit change from run to run, and the spectrum banks have faults above
word 255 as well. A run passes when BIST_RESULT holds exactly the faulty macro's bit
(none without a fault), STATUS.BIST_FAIL equals the OR of BIST_RESULT, BIST_DONE is set
within twice the run length, the start is not refused and the fault took effect.

Both this bench and the testbench are built with the assertions of
``tb/assertions/af_checks.sv`` bound in:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Rule
   * - ``af_gate_check``, in every ``af_clock_gate``
     - The gated clock rises only when the enable or the test enable was high at the
       rising ``clk`` edge, as a model of the gate's latch gives it. In functional mode
       a gate whose enable is low therefore never toggles.
   * - ``af_spectrum_check``, on the four spectrum banks
     - A bank is read only during a search and only in pass 1 of each group, counted
       from its first read in a candidate (512 cycles from cycle 0 and from cycle 2,048
       at two lanes). It is written only outside a search, and BIST_MEN is high only
       with BIST_EN. The rule is given in Pingtung-AF specification, section Bank
       addressing.

The testbench of the sign-off command cannot carry them, because a ``bind`` reaches
inside the design. With the assertions in the testbench's file list,
``signoff run --only design,bench`` failed the design check on exactly that (2 places
where the bench reaches inside the design), while all twelve bench items passed.
``make memory-fault`` (``tests/faults/memory_fault.py``) therefore builds both benches
itself with Verilator and runs the memory fault test and the testbench's eight runs, three
at a time. On the RTL of commit f3e24be it passed all nine runs in 20 s, builds included.

Reset skew test
---------------

In simulation every register samples a signal at the same instant, so a reset state
that falls asynchronously and feeds several registers cannot show a split there.
``make reset-skew`` (``tests/faults/reset_skew.py``) copies the RTL and, for each always
block and instance that reads ``core_alive`` in ``af_reg_port`` or ``port_alive`` in
``af_reg_bank``, builds a copy in which only that block sees the signal 0.3 ns late and
one in which every other block does. A block that loads several registers under a
condition that reads the signal is also split by register, with each register's copy
late in turn. It runs ``reset_edges`` on each and fails on any error, a time-out, a
statement that it cannot read or a file in which no block reads the signal. On the RTL
of 4bbdeb9, 9 of 22 copies fail: the port hangs in DONE with ``reg_ack`` low,
``reg_rdata`` changes under ``reg_ack``, or ``input_hold`` is set with the core idle and
holds ``s_axis_tready`` low after a BIST_START write cut by a register-port reset. On
the RTL of this release no block reads either signal for more than one register, so it
builds 8 copies, and all pass in about 60 s with the builds. Continuous integration runs
it after the memory fault test.

Four-lane runs
--------------

The block is built with two lanes, so every run above elaborates only the two-lane
branches of the butterfly, metric unit, phase generator, crossbars and sequencer. The
sign-off coverage and mutant runs leave the four-lane branches out as code that a
parameter switches off. A fault there passes all of them.

``make four-lanes`` (``tests/lanes/four_lanes.py``) copies the RTL, sets the default of
``LANES`` in ``pingtung_af`` to 4 and builds the testbench with Verilator and the
assertions bound in, as the memory fault test does. Verilator overrides the parameters of
the top module only and does not take a ``defparam`` below the bench's first level, and
the bench is locked, so the copy's default is changed instead. The bench's ``dut`` is the
only instance of ``pingtung_af``. The script stops with a failure unless it finds the
default of 2 exactly once. The runs compare every result with the committed cases, bit
for bit, as they do at two lanes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - How it is judged at four lanes
   * - ``bracket``, ``tone``, ``framing``, ``resets``, ``bist``, ``reset_edges``
     - As at two lanes, by BENCH PASS with no error and no failed assertion. Their
       checks do not depend on the lane count.
   * - ``workload``
     - The bench checks the period against the two-lane rule (4,095 + 8 + T), which must
       fail. The run passes when that is its only error and the period that it measures
       at the ports, which also equals CANDIDATE_CYCLES, is 2,047 + 7 + T with T at most
       12 and the period at most 2,080 (Pingtung-AF specification, section Candidate
       period).
   * - ``search``, ``registers``
     - Not run. ``search`` checks CANDIDATE_CYCLES against the two-lane rule, and
       ``registers`` expects tables T2 and T3 to be absent, while at four lanes they read
       back as loaded. These were the only errors of the two runs at four lanes.

.. list-table:: Results
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - Outcome
   * - this tree
     - All seven runs pass. The candidate period is 2,062 cycles with a turnaround of 8.
   * - ``butterfly_four_lane_difference`` (see Mutants)
     - Five of seven runs fail. The ``bracket`` run reads LAST_METRIC 12,524,064,212
       after the first evaluation of ``chirp_r1k`` where the cases give 31,250,000,000.
       ``tone`` and ``reset_edges`` pass.

The script takes about 30 s on two cores, of which the Verilator build takes about 25 s
and the seven runs about 4 s. The period judgement fails on a two-lane workload log,
where the bench's own check passes, and on a four-lane log with the period raised to
2,063. A copy of the RTL whose default is already 4 stops the script. Continuous
integration runs it after the reset skew test.

Mutants
-------

The last mutant run (``signoff run --only mutants``, 273 s) drew 30 mutants over all
modules and 20 in control logic. It caught 27 of the 30 and 14 of the 20, which meets
both bars. One more mutant in each draw was proved to change no output and was
replaced. The survivors and the reason each one is left are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Reason
   * - clock gate ``test_en`` inverted (lane 0)
     - The gate then stays open in functional mode. Only power changes, which no
       output shows. The gate assertion catches it.
   * - BIST port-A enable of the spectrum and work banks (two mutants)
     - The march still passes on fault-free memories. The testbench cannot plant a
       memory fault without reaching inside the design. The memory fault test catches
       both.
   * - bit 63 of the metric stuck at 0 in the best-metric compare
     - The metric never exceeds 2^57, so the bit is always 0.
   * - bit 6 of the turnaround counter stuck at 0
     - The turnaround is 8 cycles, so the counter never reaches 64.
   * - ``metric_valid`` stuck at 1 for the best-rate register
     - The register is then also loaded while an evaluation runs, before the first
       metric of a search and whenever the running sum in the metric unit exceeds the
       best metric. That sum never exceeds the finished metric and the rate holds during
       an evaluation, so after every finished evaluation the register holds the
       design's value. It is read only when the search ends. A copy of the design that
       kept both registers side by side differed in thousands of cycles of every run
       but ``tone``, and never at the end of a search.
   * - search start ignored by the load of CANDIDATE_CYCLES
     - The mutant takes the start out of the register's own load condition, and the
       running count is still cleared at the start. The register loads only at a first
       spectrum read, and none falls in a start cycle, because a search launches its
       first candidate about 70 cycles after the start. No input can change the value.
       A copy of the design that flagged a first read in a start cycle passed every run
       without a flag.
   * - ``bist_done`` stuck at 0 for BIST_RESULT
     - BIST_RESULT then stays 0, which is also the right value for fault-free memories.
       The memory fault test catches it.
   * - spectrum read enable held in every pass
     - It reads a bank whose data no pass after the first uses. The spectrum enable
       assertion catches it.

Five of these survivors are reproduced as patches on a copy of the RTL
(``tests/mutants/``, each marked in its first line as a deliberate test bug). A sixth,
``butterfly_four_lane_difference``, adds point 2 to point 0 in the imaginary difference
of the four-lane butterfly. The sign-off draw never reaches it, because a parameter
switches that code off. ``python3 tests/mutants/run_mutants.py`` runs the memory fault
test, the testbench with the assertions and the four-lane runs on an unpatched copy,
where all ten runs at two lanes and all seven at four pass, and then on each patched
copy (7 min 36 s in all on three cores). The sign-off mutant run cannot count these
catches, because it runs its own testbench alone.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Patch
     - Memory fault test
     - Testbench with the assertions
     - Four-lane runs
   * - ``bist_spectrum_port_a_enable``
     - killed, the 8 spectrum bank faults are not flagged
     - survived
     - survived
   * - ``bist_work_port_a_enable``
     - killed, the 8 port-A faults are not flagged (the array faults still are, through
       port B)
     - survived
     - survived
   * - ``bist_result_never_loaded``
     - killed, none of the 36 faults is flagged
     - survived
     - survived
   * - ``clock_gate_test_en_lane0``
     - killed by ``af_gate_check``
     - killed by ``af_gate_check`` in all nine runs
     - killed by ``af_gate_check`` in all seven runs
   * - ``spectrum_enable_every_pass``
     - survived, no search runs
     - killed by ``af_spectrum_check`` in eight of nine runs (bank 0 read 512 cycles
       after the first read of a candidate)
     - killed by ``af_spectrum_check`` in six of seven runs (bank 0 read 256 cycles
       after the first read of a candidate)
   * - ``butterfly_four_lane_difference``
     - survived
     - survived, the branch is not built
     - killed, wrong results in five of seven runs

Known weaknesses
----------------

* Counts 11 to 15 are checked on one range each, not on all four ranges. Count 16 is
  followed evaluation by evaluation on every range.
* SEARCH_A and SEARCH_B are not checked after the last evaluation.
* ``s_axis_tready`` is checked low during BIST only over the part of the run that the
  STATUS polls confirm.
* No run shows the request synchronizer's reset value of 1 on the core side. A copy of
  the design with that value at 0 passed every run, because the register side drops its
  request during a core reset, so the core never sees the old request after it. The
  false low that the reset value guards against is therefore closed twice, and only
  the first guard is tested.
* The single tone cannot show a wrong table entry 0, because the impulse uses that
  entry on every point of every pass and the sign changes cancel. The chirp searches,
  compared bit for bit, show it.
* The memory fault test plants single stuck bits only. Coupling, transition and
  address-decoder faults, and a fault on one port's write path, are not planted.
* The two assertions run only in ``make memory-fault`` and ``make four-lanes``, so the
  sign-off mutant run still lists the clock gate and spectrum enable survivors.
* At four lanes the ``search`` and ``registers`` runs are left out, so the table
  readback of T2 and T3, the single-evaluation period registers and the search run's
  random back-pressure are not checked there. The searches read all four tables, so a
  wrong table load still shows in their results.
* The four-lane runs cover the RTL only. No synthesis, gate-level simulation, memory
  fault test or reset skew test runs at four lanes, and no mutant but the planted one
  is drawn from the four-lane branches.
* The ``tone`` and ``reset_edges`` runs cannot show the planted fault in the four-lane
  butterfly. The single tone at rate 0 keeps every imaginary part at zero, and
  ``reset_edges`` runs no search.
* ``af_spectrum_check`` takes any read a whole candidate (4,096 cycles at two lanes) after
  the last first read as the start of a new candidate. A stray read after such a pause
  is caught only by the rule that reads belong to a search.
* ``af_gate_check`` is silent while the test enable is high and before the first falling
  ``clk`` edge, where its model of the latch and the cell can differ.
* In the reset skew test some splits of the RTL of 4bbdeb9 pass, for example
  ``input_hold`` on time with the rest of its block late, because no beat is offered in
  the cycles that the start is decided. Each split adds two builds of about 25 s.
* ``reset_edges`` does not check the documented first edges after a reset (the fifth
  ``reg_clk`` edge for the port and the fourth ``clk`` edge for the core), and its
  ``reg_rdata`` rule is not watched in the other runs. It takes a reset less than 0.4 ns
  before an edge as falling on either side of it.
* The framing sweep cannot see a one-cycle lag for a start mark while loading, because
  INPUT_IDLE does not change there, and the clear pairs assume that a STATUS read and a
  write are decided the same number of ``clk`` edges after the port takes them.
* The bist sweep covers the end of the run only while the run keeps its length. The
  testbenches take 7,686 cycles as the nominal run length in a loose window.
* Until 75c672a the clock lead check timed a routed design without its wires, because it
  extracted them into the database and never read them back as SPEF. Its routed figures
  for route-12 (release 1.0) and route-15 were too short and too even. It passed route-15's
  fast corner, which fails with the wires timed, and route-12, which was not measured
  again. Its damaged input
  is a placed design, which does not reach the routed branch. The check uses the nominal
  extraction, while sign-off times the slow corner with capacitance 12% up.
* The scan trace of ``scripts/check_floorplan.tcl`` passes through buffers and delay
  cells only, so an inverter in a chain counts as a cut. It checks neither the clock
  domain of a chain nor that no chain ends on a synchronizer's first stage.

Coverage
--------

All runs together reach the line, branch and toggle bars of the sign-off command
(``signoff run --only coverage`` on commit 381caef: 3 of 3 items passed, with 8 points
in code that the lane parameter switches off left out). Continuous integration runs it
with the testbench.

Gate-level simulation
---------------------

Three scripts of the project's own simulate the netlist in Icarus Verilog 13 with the
kit's cell and SRAM models. Every flop and latch output is given 0.1 ns of delay in a
copy of the netlist, because in zero time a flop behind more clock buffers takes data
that another flop has already changed (without the delay, six of the eight chains lost
bits). Clock gates keep their own models.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Script
     - What it checks
     - Bad input that it rejects
   * - ``scripts/scan_shift.py``
     - traces every chain from ``scan_in`` to ``scan_out`` in the netlist, then shifts
       a pattern through all eight chains with ``test_mode`` and ``scan_en`` high and
       compares each output with its input delayed by the traced length
     - one flop's scan enable tied low (``--damage``), or one scan input cut
   * - ``scripts/gate_sim.py reset``
     - from unknown inputs and clocks, both resets at their minimum length, alone and
       together: ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``reg_ack``
       are never unknown after reset, and the documented reset values and register
       reads hold
     - the reset pin of the flop behind one control output tied inactive
       (``--damage``)
   * - ``scripts/gate_sim.py bist``
     - starts the memory BIST through the register port and checks BIST_DONE, the
       busy flag, BIST_RESULT 0 and a run length of about 7,687 cycles
     - bit 13 of one macro's read data held at 0 (``--inject-fault``), which must set
       exactly that macro's result bit

On the clock-tree netlist of run cts-4 (commit 1c2f126) the three pass: eight chains of
471, 471, 472, 471, 472, 471, 472 and 85 flops in 536 shift cycles, the reset check over
470 cycles, and the BIST done after 7,636 to 7,723 cycles (the polling bounds it) with
BIST_RESULT 0. Each fails on its bad input. On the final netlist of the trial layout
route-trial-2 (commit e0ec244) and of route-7 (commit c6c37b6) the three pass with the
same figures. The checks on the final netlist are part of ``make signoff``. On route-7,
``make final-sims`` ran BIST and scan shift with the delays of the slow and the fast SDF:
BIST passes at both corners and scan shift at slow. Scan shift at fast first failed, with
chain 1 shifting like 470 of its 471 flops. The lost bit was between lane 0's
``out_re[18]`` and ``out_re[9]``, 200 ps apart in clock arrival against 186 ps from clock
to the scan input, and the simulation sampled as if the capturing flop had no hold time
where its Liberty gives -0.10 ns. Static timing credits that limit: the pair holds by
37 ps without the OCV derate and misses by 4 ps with it, one of sign-off's hold misses at
fast. The simulation demanded 100 ps more than either. Once the negative
hold limits are modelled (see the integration notes' final-netlist simulations), scan
shift with the fast delays passes on route-7, and the damaged inputs still fail. On
route-11 (commit 12b00f2, after five ECO rounds) and on the released layout of route-12
(commit 7a1dd8f) BIST and scan shift pass with the delays of both corners.

Known weaknesses of these scripts: a swap of two flops inside one chain passes, because
the netlist is the only reference for the order. The reset check covers an idle host,
not resets during traffic, which the RTL testbench covers. The BIST fault is forced on a
macro's output pin, not inside its array.

Equivalence and the clock-domain crossing check belong to the full sign-off run of the
routed design.
