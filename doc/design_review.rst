=========================
Pingtung-AF design review
=========================

The design was worked through concrete cases before implementation, and its budgets
were recomputed. Each row gives a fault that a case showed, or a hazard that the design
already settles, with the fix and the testbench run, model case or flow run that covers
it. Testbench runs are those of the top-level testbench. Runs that have not been made
yet are marked as still to come.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With each new point taken as a + b minus the kept point, a search of [0, 1,048,576]
       with count 16 and a single peak at 734,003 crosses its interior points at
       evaluation 12 and ends 2,095 LSB off.
     - High
     - Every new point is computed from the current bracket with RHO to 24 fractional
       bits and the bracket in 33 bits. Both candidates are precomputed, so the
       turnaround keeps one compare and select.
     - ``search`` and ``bracket`` runs at counts 11 to 16 on ranges of 1,000, 2^16, 2^20
       and the full 32-bit range, from cases written by ``model/gen_cases.py``. The
       chirp's metric is nearly flat near 37,000 (about 0.013% over 36,000 to 38,000),
       so the testbench compares every evaluation bit for bit with the model rather than
       a distance to 37,000. In the model the bracket never widened and stayed ordered
       (a <= x1 <= x2 <= b) at counts 1 to 16 on every chirp range, over all 16,384
       sequences of comparison results per range, every width from 0 to 2,999 and 300
       random widths up to 2^32 - 1. The final widths at count 16 are 1 (range 1,000),
       78 (2^16), 1,243 (2^20) and 5,094,811 (full range).
   * - R2
     - A core reset at beat 100 of line 3 while the upstream keeps sending makes the
       input unit take beats 100 to 255 as bins 0 to 155 of line 0, and every later block
       is shifted without a flag.
     - High
     - A start mark on beat 0 and an end mark on beat 2,047 frame each block. After a
       reset or a misplaced mark the input unit discards beats up to the next start mark,
       and a misplaced mark sets FRAMING_ERROR.
     - ``framing`` run (early, missing and mid-block marks) and ``resets`` run (core reset
       in mid-block), each followed by a clean block with a correct result
   * - R3
     - A BIST start at cycle 1,000 of a candidate breaks the MEN rule at the BIST_EN edge
       and overwrites the work banks. A BIST run during a block load ends with the search
       running on cleared tables and returning metric 0 without a flag.
     - High
     - A BIST start is accepted only with no search, no result waiting and the input
       between blocks, and is refused and flagged otherwise. Its acceptance clears the
       block and TABLES_VALID. MEN and BIST_MEN are low around every BIST_EN edge, and
       each macro wrapper asserts it.
     - ``bist`` run (start during a search, during a load and when idle, then a correct
       search after reloading), wrapper assertion in every run, and the memory fault test
       (38 BIST runs through the register port, each stuck bit flagged for its macro
       alone)
   * - R4
     - A table write at index 100 is performed, then ``rst_n`` alone asserts before
       ``reg_clk`` samples the acknowledge. The index resets while the request is still
       high, so the write is replayed into entry 0. A reset just after the acknowledge is
       captured raises ``reg_ack`` while the core is in reset.
     - High
     - Each domain's reset state is carried into the other, ``reg_ack`` never rises while
       the core is in reset (one already raised closes its handshake normally, so the
       host never sees an acknowledge withdrawn under a held request), and the core takes a
       request only after seeing it low since its reset. Pingtung-AF interface, section
       Resets and register transfers, gives the outcome of a cut transfer.
     - ``resets`` run (each reset alone in each cycle of a write and a read, and an
       access in the first cycle after each reset)
   * - R5
     - The two-port data hold is 1.03 ns at the slow corner. A register at the pin with
       0.31 ns clock-to-output and a 0.6 ns clock advance gives -0.17 ns of hold slack,
       and the fast corner fails as well. MEN, REN and WEN have a positive setup.
     - High
     - The macro clock branch runs about 1.0 ns ahead at the slow corner (0.45 ns at the
       fast corner), delay cells cover the rest and are counted in the size, and the macro
       figures are corrected.
     - The clock lead script (``scripts/check_clock_lead.tcl``) at both corners on the
       routed design, and sign-off hold at both corners in every mode. The script timed
       routed designs without their wires until 75c672a. With them, route-15 missed at
       fast (0.293 ns of lead) and in register spread at slow (0.511 ns). Release 1.1
       (route-18, equal to route-17) passes both corners, with 1.072 and 0.396 ns of lead
       and the latest register 0.248 ns after the mean, and sign-off hold passes on it.
       Route-20, with the memory edge diodes, misses in register spread at slow
       (0.400 ns, the register bank's registers) and passes at fast (runs/ records
       route-15, route-16, route-17, route-18 and route-20)
   * - R6
     - The size estimate counted 31,800 logic cells against a target counted as placed,
       which with tree, delay cells, ties, spares and repair is about 36,500.
     - Medium
     - The size is counted as placed for both lane settings. Synthesis gives 62,904
       logic cells at four lanes and 39,734 at two, about 72,000 and 46,000 as placed,
       so ``LANES`` is 2 and the planned size is corrected to about 46,000 cells in
       Pingtung-AF specification, section Size and LANES.
     - The run trial-synthesis in runs/
   * - R7
     - A core point on the south edge under the middle of S1 is 191 um from any cell site
       when the outer row touches the core edge, more than 150 um from any spare.
     - Medium
     - A strip of twelve rows (45.36 um) between each outer row and the core edge holds
       spare groups.
     - The spare coverage script (``scripts/check_spares.tcl``) on the routed design of
       run route-12, sampling every core point on a 5 um grid, over macros too. It passes
       there at 140.4 um, after failing on route-7 at 165.1 um over W1.
   * - R8
     - Table entry 0 cannot hold cos 0 = 1.0 in Q1.15. Rounded to 0x8000 it reads as
       -1.0 and negates every lane product that looks up entry 0. On the chirp block at
       rate 37,000 all 2,048 outputs differ and the metric falls from 31,250,000,000 to
       1,818,640,556. A single tone cannot show the fault, because its impulse uses
       entry 0 for all four points of a butterfly in every pass and the sign flips cancel.
     - Medium
     - Entry 0 is stored as 0x7FFF, and the model and the RTL use the table as loaded.
     - ``search`` and ``bracket`` runs (chirp, bit-exact against the model), table
       readback in the ``tone`` and ``registers`` runs. The ``tone`` run checks the
       image position and gain (an impulse of (6000, 0) at position 0 of every line,
       metric 158,203,125,000).
   * - R9
     - The candidate period is 2,047 + LB + T cycles, while 2,048 cycles were also stated
       as the period.
     - Low
     - 2,048 is the butterfly count of a candidate, and the period has its own limit.
     - ``workload`` run. On commit 45d29e3 at two lanes it reports
       ``candidate_cycles`` 4111 and ``turnaround_cycles`` 8, and all eight runs of
       the testbench pass.
   * - R10
     - The specification's 56% is cells over the core less the macros, while the sign-off
       command's ``utilisation_pct`` counts the macros and reads about 75%.
     - Low
     - The project's own figure carries the 56%.
     - ``scripts/check_floorplan.tcl`` in CI (at most 52.5% at placement) and
       ``scripts/check_utilization.tcl`` on the final layout (at most 56%, 53.86% on
       route-14)
   * - R11
     - At two lanes the core (Pingtung-AF specification, section Size and LANES) is
       narrower than the 1,666.56 um of four spectrum banks in one row.
     - Low
     - The outer rows hold three macros each, T0, T1 and S0 in the north and S1 to S3
       in the south.
     - The placement runs place-lanes2 and place-4 in runs/, whose outer rows hold
       three macros each on the derived outline
   * - R12
     - At 0.60 mm^2 of cells the capped channels and blocked gaps leave the band and the
       areas beside the work banks at 63% to 69%, not the 56% at which congestion was
       judged.
     - Medium
     - The channel width and cap are fixed, and crossbar congestion is judged at the
       band's own density.
     - Density and congestion maps of the trial placement in runs/, and the global
       route of the first full pass: 156 overflows at the middle gap in grt-4, none in
       grt-7 after the channels were widened (runs/ record outline-grt), 2 in grt-9 and
       137 and 152 in grt-11 and grt-12, where the south rows were moved and TopMetal1
       counted at its true pitch (runs/ record route-2)
   * - A
     - ``core_alive`` falls asynchronously with ``rst_n`` and was plain data in decisions
       that load several flops. A core reset 0.1 ns before the ``reg_clk`` edge at which
       the port raises ``reg_ack`` can leave the state in DONE with ``reg_ack`` low, which
       hangs the port under a held request. One before the edge that takes a request can
       raise the internal request with the state still idle, so the core never sees the
       request low and never arms. ``port_alive`` gates the core's step out of idle in
       the same way. A request synchronizer cleared to 0 by the reset would show a false
       low.
     - High
     - The port's state is one-hot with idle as none. Only ``req_int`` (starting a
       transfer) and ``reg_ack`` read ``core_alive``, one flop each, and every other
       decision reads a copy synchronized for both edges. A done transfer whose
       acknowledge a core reset held back closes through cut with ``reg_rdata`` 0. The
       core's step out of idle reads a synchronized copy of ``port_alive``. The request
       synchronizer resets to 1, so the core arms only on a sampled low.
     - ``reset_edges`` run (each reset 0.1, 0.5 and 5 ns before every ``reg_clk`` edge of
       a read and a write, the register-port reset also before 28 ``clk`` edges and
       before ten of a BIST_START write), and
       ``tests/faults/reset_skew.py``, which runs it on copies of the RTL in which the
       reset state reaches each block or register 0.3 ns later than the others (it fails
       on the RTL of 4bbdeb9 on both sides of the crossing). Also the ``resets`` and ``registers`` runs. The sign-off crossing
       check finds the reset pins reaching only the reset synchronizers, on the netlist
       of 4bbdeb9 as well, since it does not follow a reset state through a register.
   * - B
     - A search could start while BIST runs, with a block stored, tables valid and
       searching enabled.
     - High
     - Settled. BIST acceptance clears the stored block and TABLES_VALID, TABLES_VALID
       cannot be set during BIST, and BIST idle is a start condition.
     - ``bist`` run
   * - C
     - A stored block is not protected before its search and never released after it.
     - High
     - Settled. ``s_axis_tready`` is low from the acceptance of beat 2,047 until that
       block's search ends, and the end of the search releases the block.
     - ``workload`` and ``search`` runs (blocks offered during a search and while a
       result waits)
   * - D
     - A register-port reset during a transfer could change the address and data while
       the core samples them.
     - Medium
     - Settled. The holding registers have no reset and are loaded only when a transfer
       starts, and so is the read data register on the core side.
     - ``resets`` run
   * - E
     - A core reset lands in the ``reg_clk`` period after ``reg_ack`` rose. If the
       acknowledge were forced low and given again after the reset, a host that had
       already closed the transfer and raised its next request would take the second
       acknowledge as the answer to a transfer that never ran.
     - Medium
     - An acknowledge already raised stays high through a core reset and closes its
       handshake as usual. It never rises while the core is in reset.
     - ``resets`` run (the monitor fails on an acknowledge that rises in a core reset,
       and the sweep cuts transfers in every ``reg_clk`` cycle)
