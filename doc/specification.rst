=========================
Pingtung-AF specification
=========================

Design
======

Pingtung-AF estimates the azimuth Doppler rate of a SAR range block by contrast
optimization. It stores one block of 8 range lines by 256 Doppler bins. For each
candidate rate it multiplies the spectrum by a quadratic-phase filter, runs a
256-point inverse FFT of every line and sums the image intensity squared. The filter
is phase-only, so the image energy does not depend on the rate and the sum needs no
normalization. A golden-section search over the rate keeps the candidate with the
largest sum and returns it with its metric.

The block is one flat level, top module ``pingtung_af``, in IHP SG13G2 at 115 MHz. It
is built with two lanes and contains ten SRAM macros (twelve at four lanes):

.. list-table::
   :header-rows: 1
   :widths: 16 8 34 42

   * - Role
     - Count
     - Macro
     - Use
   * - spectrum bank S0 to S3
     - 4
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - written by the input unit, read by lane k in pass 1
   * - work bank W0 to W3
     - 4
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - port A reads and port B writes in every cycle of a search
   * - sine and cosine table T0, T1 (T0 to T3 at four lanes)
     - 2
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - one per lane, loaded through the register port, read by its lane in every cycle

The block is built from these units:

* The input unit frames the spectrum stream and writes the spectrum banks.
* Each lane owns a table. A lane looks up a phasor (pass 1) or a twiddle (passes 2 to 4)
  and multiplies one point of a radix-4 butterfly by it in every cycle. With two lanes a
  butterfly takes two cycles, points 0 and 1 in the first and points 2 and 3 in the
  second.
* The read and write crossbars connect the lanes to the work banks. Both are rotations.
* The butterfly unit combines the four lane outputs and scales them.
* The metric unit sums the squared intensity of the last pass.
* The search controller holds the bracket and chooses the next rate.
* The result unit sends the best rate and its metric.
* The register bank holds configuration and status, and the register port reaches it
  from the ``reg_clk`` domain.
* The memory BIST engine tests every macro through its BIST ports.

Each macro type sits behind its own wrapper (``af_spectrum_bank``, ``af_work_bank``,
``af_table_bank``), as do the clock gate (``af_clock_gate``) and the synchronizers
(``af_sync2``, ``af_reset_sync``). The ports, the register map and the outcome of every
request that can meet another are given in Pingtung-AF interface. The parameter
``LANES`` (2 or 4, default 2) sets the number of lanes, as described under Size and
LANES. The four-lane build is a working setting of the same RTL.

Function
========

A search starts when a complete block is stored, the tables are marked valid and
searching is enabled. The search copies the bracket and the evaluation count, then
evaluates up to 16 candidate rates one after the other. Each evaluation transforms both
groups of four lines and yields one 64-bit metric. When the last evaluation ends, the
block is released, so the next block can be loaded while the result is sent or held
by back-pressure. The next search starts only when the result has left.

Data formats
============

All values are two's complement unless marked unsigned. Rounding adds half an LSB and
shifts right arithmetically (round half up) everywhere.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Quantity
     - Format
     - Layout and notes
   * - input sample, spectrum word
     - 2 x 16 bit
     - re in bits 15:0, im in bits 31:16
   * - table entry i (0 to 255)
     - 2 x Q1.15
     - cos in bits 15:0, sin in bits 31:16, angle 2 pi i / 1024
   * - rate c
     - 32 bit
     - phase slope in units of 2 pi / 2^32 per squared bin
   * - lane product P
     - 2 x 33 bit
     - exact
   * - lane output u
     - 2 x 21 bit
     - P rounded by 13 bits
   * - butterfly output z, work word
     - 2 x 16 bit
     - re in bits 15:0, im in bits 31:16, saturated
   * - intensity I
     - 32 bit unsigned
     - re^2 + im^2 of z
   * - metric
     - 64 bit unsigned
     - sum of (I >> 8)^2 over a candidate

The table holds a quarter wave. The standard contents are c = round(32768 cos) and
s = round(32768 sin), each clipped to 32767. Only entry 0 is affected by the clip
(cos 0 is stored as 0x7FFF), because 0x8000 would read as -1.0 and negate every lane
product that looks up entry 0. The design and the reference model use the table exactly
as loaded, so a table with other contents gives the same result in both.

Phases
------

A 10-bit phase p stands for the angle 2 pi p / 1024. It is looked up as entry
i = p[7:0], which gives (c, s), and quadrant q = p[9:8], which is applied as an exact
rotation by q quarter turns.

The pass-1 phasor of bin n (0 to 255) at rate c takes g as n read as a signed 8-bit
index (n - 256 for n of 128 and above) and forms::

    v = (c * g * g) mod 2^32
    p = ((v + 2^21) >> 22) mod 1024

The phasor is exp(+j 2 pi c g^2 / 2^32) to 10-bit phase resolution. The twiddle of
point j in pass s + 1 (s = 1, 2, 3), for butterfly offset t, is::

    p = 4 * ((j * t * 4^(3 - s)) mod 256)

which is exp(+j 2 pi j t 4^(3-s) / 256), so the transform is an inverse DFT without the
1/N factor.

Lane product
------------

A lane multiplies a point x by the table entry and rotates the product::

    Pr = xr * c - xi * s
    Pi = xr * s + xi * c
    q = 0: ( Pr,  Pi)    q = 1: (-Pi,  Pr)
    q = 2: (-Pr, -Pi)    q = 3: ( Pi, -Pr)
    u = (rotated + 2^12) >>> 13

Each product term is at most 2^30 in magnitude, so Pr and Pi are at most 2^31 and the
rotation needs 33 bits. The lane output is at most 2^18 in magnitude and is held in 21
bits. Pass 1 applies the phasor of each point and passes 2 to 4 its twiddle. Pass-1
butterflies have t = 0, so their twiddles would all be 1 and only the phasor is applied.

Radix-4 transform
-----------------

Each line is transformed in place by a radix-4 decimation-in-time FFT over positions 0
to 255. Pass s + 1 (s = 0 to 3) has span q = 4^s and 64 butterflies b, taken in
increasing order. For butterfly b, t = b mod q and base = (b div q) * 4q + t, and point j
(0 to 3) is position base + j q. With i the imaginary unit, the butterfly forms::

    y0 = u0 +   u1 + u2 +   u3
    y1 = u0 + i u1 - u2 - i u3
    y2 = u0 -   u1 + u2 -   u3
    y3 = u0 - i u1 - u2 + i u3

and scales each part::

    pass 1:      z = (y + 2^4) >>> 5,  saturated to [-32768, 32767]
    passes 2-4:  z = (y + 2^3) >>> 4,  saturated to [-32768, 32767]

Output k goes to position base + k q. Passes 1 to 3 write it back to the work banks and
pass 4 sends it to the metric unit. Pass 1 reads the spectrum in digit-reversed order
(point j of butterfly b is bin 64 j + rev3(b), where rev3 reverses the three base-4
digits of b), so the pass-4 outputs of a line are its image in natural order.

The scaling keeps every part within 16 bits. Counting the 2 extra fractional bits of u,
pass 1 scales the butterfly sum by 1/8 and passes 2 to 4 by 1/4. A full-scale input has
a magnitude of at most 2^15 sqrt(2), and the sum of four rotated points at most four
times that, so the pass-1 output magnitude stays below 2^15 / sqrt(2). A radix-4 pass
at most quadruples the magnitude, so the 1/4 scaling keeps that bound through passes 2
to 4, apart from a rounding excess of a few LSB. The total scaling is 1/512 against the
transform gain of 256. A constant line of (12000, 0) at rate 0 therefore gives an
impulse of 6000 at position 0. With the standard table the parts stay near 23,200 at
most, so saturation acts only for a table loaded with entries of larger magnitude.

Bank addressing
---------------

The spectrum and work banks are addressed so that the four reads of a butterfly come
from four different banks and its four writes go to four different banks. With two
lanes they are spread over the two cycles of the butterfly, two in each.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Memory
     - Bank
     - Address
   * - spectrum, beat n of a block
     - bin[7:6]
     - {line[2:0], bin[5:0]}, where line = n[10:8] and bin = n[7:0]
   * - work bank, position p
     - (sum of the four base-4 digits of p) mod 4
     - {line[1:0], p[7:2]}, where line[1:0] is the line within its group

In pass 1, point j of butterfly b is bin 64 j + rev3(b), so point j is always read from
spectrum bank j at address {line, rev3(b)} and needs no crossbar.

A spectrum bank is enabled only for these pass-1 reads of a search, for the input unit's
writes outside a search and during a BIST run (BIST_MEN, while BIST_EN is high). Its
enables stay low in passes 2 to 4, between candidates and while the block is idle.

The four points of a work-bank butterfly differ only in base-4 digit s, which is j,
because base has digit s equal to 0. Their digit sums are therefore r + j, where r is
the digit sum of base, and they lie in banks (r + j) mod 4, which are four different
banks. Both crossbars are rotations by r. The writes of a butterfly go to the same four
positions as its reads. Within one line, two positions with equal p[7:2] differ only in
digit 0 and so lie in different banks, which makes the address unique within a bank:
each bank holds 64 positions of each of the four lines of a group.

A read and a write never meet on one address in one cycle. Two butterflies of one pass
and one line touch disjoint positions, and different lines of a group differ in
line[1:0]. A meeting would need a read of line l in pass s + 1 and a write of line l from
pass s in the same cycle. The write of the last butterfly of a line trails the first
read of the same line in the next pass by 385 - LW = 376 cycles at two lanes and by
193 - LW = 185 cycles at four (see Schedule and pipeline). The same margin shows that
every read of a position follows its write from the previous pass. Pass 4 writes
nothing, and the next group's pass 1 writes its first line 512 cycles (256 at four
lanes) after pass 4 of the last group read it.

Metric
------

For each of the 2,048 pass-4 outputs z of a candidate:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Quantity
     - Definition
     - Width and bound
   * - I
     - re^2 + im^2
     - 32 bits unsigned, at most 2 * 2^30 = 2^31
   * - I'
     - I >> 8 (floor)
     - 24 bits, at most 2^23
   * - term
     - I'^2
     - 48 bits, at most 2^46
   * - lane sum
     - sum of the terms of one cycle (2 at two lanes, 4 at four)
     - 49 bits, at most 2^47 (50 bits, at most 2^48, at four lanes)
   * - metric
     - sum of all 2,048 terms of a candidate
     - 64 bits unsigned, at most 2^11 * 2^46 = 2^57

The bounds hold for any input and any table contents, because every part of z is
saturated to 16 bits. The metric cannot overflow, with 6 bits of margin.

Schedule and pipeline
=====================

A candidate is group 0 (lines 0 to 3) followed by group 1 (lines 4 to 7). Each group
runs passes 1 to 4, and each pass takes lines 0 to 3 of the group in order, 64
butterflies a line. One butterfly enters the pipeline every cycle at four lanes and
every second cycle at two, without a gap across lines, passes and groups. A candidate
therefore takes 2,048 butterfly cycles at four lanes and 4,096 at two.

The schedule at two lanes is shown below. At four lanes every cycle figure is halved.

::

    cycle      0       512     1024     1536     2048     2560     3072     3584     4096
               |--------|--------|--------|--------|--------|--------|--------|--------|
    group 0    | pass 1 | pass 2 | pass 3 | pass 4 |
    group 1                                        | pass 1 | pass 2 | pass 3 | pass 4 |
    a pass     |line 0|line 1|line 2|line 3|             (64 butterflies a line)
    metric                                |group 0 terms   |         |group 1 terms   |
    end        last read at 4095, last output at 4095 + LB, next first read T cycles later

A butterfly's reads are presented to the banks in cycle r. Its result is in the
butterfly output register in cycle r + LB, and its writes are presented to the work
banks in cycle r + LW. With two lanes the reads and the results of a butterfly take two
cycles, and r is the cycle of its second-half read. The pipeline runs in this order:

::

    r         bank and table address, enable      registers at the macro pins
    r + 1     bank and table DOUT                 captured at the macro pins
              read crossbar, phase alignment
              partial products                    two stages
              product sums, quarter-turn rotation, rounding to u
              butterfly additions                 two stages
              scaling, rounding, saturation
    r + LB    butterfly output register
              write crossbar
    r + LW    work-bank address, data, enable     registers at the macro pins

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - LANES = 2
     - LANES = 4
     - Limit
   * - LB, read to butterfly output
     - 8
     - 7
     - below LW
   * - LW, read to write
     - 9
     - 8
     - 20 at most

Every macro input comes from a flip-flop and every DOUT is captured by a register with
nothing else in that cycle, because the slow-corner clock-to-output of the macros
leaves no room for logic.

Turnaround
----------

The next rate depends on the finished metric, so candidates are separated by the
pipeline drain and a turnaround T. T runs from the cycle in which the last pass-4
butterfly leaves the butterfly unit to the cycle in which the next candidate's first
spectrum read is presented to a bank. The specification's limit is 12 cycles, and
pipelining cannot absorb it. T is 8 cycles at both lane settings:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - metric unit (intensity, square and lane sum of the last outputs)
     - 4
   * - accumulate of the 64-bit sum in two 32-bit halves
     - 2
   * - compare and select of the next rate in the search controller
     - 1
   * - first phase generator stage
     - 1
   * - total
     - 8

The compare and select is the only search step in the turnaround, because both
possible next rates are computed during the candidate (see Golden-section search). The
first spectrum read does not depend on the rate, so it needs no more of the phase
generator ahead of it.

Candidate period
----------------

The candidate period P runs from one candidate's first spectrum read to the next one's::

    P = 2,047 + LB + T     (four lanes)
    P = 4,095 + LB + T     (two lanes)

The figures measured in simulation are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - LANES
     - T
     - P
     - Bound
   * - 2
     - 8
     - 4,111 (4,095 + 8 + 8)
     - 4,128
   * - 4
     - 8
     - 2,062 (2,047 + 7 + 8)
     - 2,080

The bound is the candidate's butterfly cycles plus 20 cycles of pipeline and the
12-cycle turnaround limit. The locked sign-off goal is the two-lane bound of 4,128
cycles, which the two-lane build meets at 4,111. The first candidate of a search is
preceded by about 70 cycles from the start, in which the search controller forms its
first two points with two serial products. They are not part of P.

The design measures T and P itself and shows the last values in TURNAROUND_CYCLES and
CANDIDATE_CYCLES, as given in Pingtung-AF interface, section Register map. The
testbench's workload run checks them against the periods that it measures at the ports
and reports them as ``candidate_cycles`` and ``turnaround_cycles``.

Golden-section search
=====================

The search keeps a bracket [a, b] in 33 bits, two interior points x1 <= x2 and their
metrics f1 and f2. Every new point is computed from the current bracket with::

    RHO  = 6408326                      (round(0.3819660112501051 * 2^24))
    R(d) = (d * RHO + 2^23) >> 24       for 0 <= d <= 2^32 - 1, 56-bit product

and the search with N = EVAL_COUNT runs as follows::

    a = min(RATE_LO, RATE_HI), b = max(RATE_LO, RATE_HI)    (signed compare)
    r = R(b - a), x1 = a + r, x2 = b - r
    evaluation 1: f1 = metric(x1)
    evaluation 2 (N >= 2): f2 = metric(x2)
    evaluation e = 3 to N:
      if f1 >= f2:  b = x2, x2 = x1, f2 = f1, x1 = a + R(b - a), f1 = metric(x1)
      else:         a = x1, x1 = x2, f1 = f2, x2 = b - R(b - a), f2 = metric(x2)

The point kept from the last step is never derived from a + b. That shortcut carries the
rounding error of the first placement forward and multiplies it by about 2.6 per step,
which crosses the interior points after about eleven evaluations. Computed from the
bracket, the points cannot cross: R(d) <= d / 2 for every d, and R is monotonic, so the
new point never passes the kept one. The bracket shrinks by R(d) at every step until it
is 1 wide.

The tie rules are:

* In the update, f1 >= f2 keeps the lower part of the bracket, so equal metrics discard
  the part above x2.
* The result is the evaluated point with the largest metric. On equal metrics the one
  evaluated first is kept.

Every point lies in the starting bracket, so the result rate fits 32 bits. A reversed
bracket (RATE_LO above RATE_HI) is searched as if the ends were swapped. An empty
bracket (RATE_LO equal to RATE_HI) evaluates that rate N times and returns it with its
metric. A search of count N evaluates exactly the first N points of a search of count
16 on the same bracket.

Both possible next points are computed while the current candidate runs. The two 33 x 23
multiplies have a whole candidate (4,096 cycles, 2,048 at four lanes), so a serial
multiplier is enough, and the turnaround keeps only the compare and select. SEARCH_A and
SEARCH_B show the bracket in use for the evaluation in progress, after the update that
chose it. They take the new bracket, and SEARCH_INDEX 0, in the cycle in which a search
starts, and keep the last evaluation's bracket until the next search starts.
SEARCH_INDEX counts finished evaluations, and LAST_RATE and LAST_METRIC show the last
finished one. All of them change in one cycle.

Memory BIST
===========

The BIST engine runs March C- at 115 MHz on all macros at once through their BIST
ports::

    up(w0)  up(r0, w1)  up(r1, w0)  down(r0, w1)  down(r1, w0)  any(r0)

The backgrounds are all zeros and all ones. Each macro has one fail bit, and a work
bank fails when either port fails. A run has two passes at one operation a cycle and
ten operations a word:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Addresses
     - Cycles
   * - port-A pass, the 256-word macros taking part below address 256
     - 512
     - 5,120
   * - port-B pass on the work banks
     - 256
     - 2,560
   * - enable-edge sequence
     -
     - 7
   * - accepted start to BIST_DONE
     -
     - 7,687

Both ports' BIST_EN stay high for the whole run.

The macro datasheet requires every MEN and BIST_MEN to be low in the cycle before and
the cycle after each BIST_EN edge. The engine raises BIST_EN with all enables low, waits
one cycle, runs the march, waits one cycle, drops BIST_EN and waits one more cycle
before it reports the end. Each macro wrapper contains an immediate assertion of the
datasheet rule, which is checked in every testbench run while the core is out of reset.

BIST destroys the memory contents. Its acceptance therefore clears the stored block and
TABLES_VALID, and the host loads the tables again after the run. The conditions for a
start and the registers are given in Pingtung-AF interface, section Register map.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Case analysis
   * - func
     - 8.695 ns
     - 40 ns
     - test_mode 0, scan_en 0
   * - bist
     - 8.695 ns
     - 40 ns
     - test_mode 0, scan_en 0, macro BIST_EN 1
   * - shift
     - 40 ns
     - 40 ns
     - test_mode 1, scan_en 1

``clk`` and ``reg_clk`` are asynchronous. Uncertainty is 0.26 ns for setup and 0.05 ns
for hold on every clock, with 5% OCV, at the slow corner (1.08 V, 125 C) and the fast
corner. Hold is checked at both corners in every mode.

Crossings
---------

The only crossing is between ``clk`` and ``reg_clk``, through the register port:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - internal request
     - reg to core
     - two-flop synchronizer, reset value 1
   * - internal acknowledge
     - core to reg
     - two-flop synchronizer, reset value 0
   * - address, write enable, write data
     - reg to core
     - holding registers without reset, loaded only when a transfer starts, stable while
       the request is high
   * - read data
     - core to reg
     - holding register without reset, stable while the acknowledge is high
   * - ``rst_n`` state (``core_alive``)
     - core to reg
     - reset synchronizer in the ``reg_clk`` domain
   * - ``reg_rst_n`` state (``port_alive``)
     - reg to core
     - reset synchronizer in the ``clk`` domain

The read data is bounded by a maximum delay of one core period, because it is stable
for at least two ``reg_clk`` edges before the register port uses it. The request's
address, write enable and write data are bounded by two core periods. The core uses
them first on its step out of idle, one core cycle after the request has left the second
synchronizer stage, so at least two core periods pass between the first stage seeing the
request and that use.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain. Both are
active low and pass through a reset synchronizer with asynchronous assertion and
release at the second rising edge of the domain's clock. In test_mode the synchronized
resets are replaced by the pins, so scan controls every reset. Each domain also carries
the other's reset state through a reset synchronizer of its own, as listed above.

A core reset alone stops any search or BIST at once and returns every core register to
its reset value. The stored block, a block being loaded and a result not yet sent are
lost, and ``s_axis_tready`` and ``m_axis_tvalid`` fall. TABLES_VALID is cleared. The
macro contents are kept, except a word being written at the moment of the reset, so the
host reloads a table whose write may have been cut. STATUS.CORE_RESET is set. The
register port keeps its own state and treats a transfer in progress as described in the
Pingtung-AF interface, section Resets and register transfers.

A register-port reset alone clears the register port, so ``reg_ack`` falls and
``reg_rdata`` reads 0. The core goes on with its search, BIST or load, ignores requests
while the register port is in reset, and keeps all its registers.

The specification's minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk``
cycles for ``reg_rst_n``. Every flop takes its reset asynchronously, and the other
domain sees the reset through an asynchronously asserted synchronizer that stays
asserted for two of its own edges after the release, so no handshake depends on the
reset lasting longer. The clocks must run for a domain to leave reset. The testbench
applies the resets at these lengths, alone and together, from a random state and in each
cycle of a register transfer.

Clock gating
------------

Clock gates are ``sg13g2_slgcp_1`` inside ``af_clock_gate``, with the scan enable on the
test input. The gated groups are each lane, the metric unit, the phase generators, the
input unit, the BIST engine and the register bank. The macro clock pins are never gated.
``scan_en`` and ``test_mode`` reach the logic only through the clock gates and the reset
synchronizers.

Clock tree
----------

The register tree is built by the flow's tree builder from clusters of up to eight
registers. Leaf buffers are ``sg13g2_buf_4`` and branch buffers ``sg13g2_buf_8``, with
one every 200 um along a branch and ``sg13g2_buf_16`` at the root. A leaf of eight
registers loads its buffer with about 40 fF, which ``sg13g2_buf_4`` drives with about
60 ps of slew at typical, so the largest buffer is kept for the root. After the tree is
built, each clock buffer whose loads see more than 0.15 ns of slew at the slow corner
(about 100 ps at typical, against the 150 ps allowed) takes the next size, and a clock
net over the fanout limit of 8 is split between copies of its driver. The builder's
dummy loads are not used, because they did not narrow the spread of the port registers.

Tie cells
---------

Floorplanning gives each constant input its own tie cell. After global placement, tie
cells of one kind within 20 um of each other are merged into one that drives up to eight
pins, the fanout limit, and stands at their centre. Most of them hold the byte masks and
delay pins of the memories high, one every 1.9 um along the pin edge, so a two-port
memory's 164 tied pins need about 40 cells. The spare groups keep their own two ties.

Macro clocks
------------

At the slow corner the macro clock-to-output is 5.19 ns (256x32 single-port), 5.32 ns
(two-port) and 6.45 ns (512x32). The input hold is 0.85 to 1.00 ns on the address,
0.91 ns on single-port data and mask, and 1.03 ns on two-port data and mask (0.34 to
0.41 ns at the fast corner). Address, data and mask have 0.74 ns of negative setup.
MEN, REN and WEN have a positive setup of 0.31 to 0.97 ns.

The macro clock pins hang on a short branch near the root of the tree, so that they
receive the clock about 1.0 ns ahead of the registers at the slow corner and about
0.45 ns ahead at the fast corner. With a register clock-to-output of 0.31 ns, the
two-port data hold then has 1.0 + 0.31 - 1.03 - 0.05 = 0.23 ns of slack at the slow
corner. The advance shortens the read paths, leaving about 2.8 ns for the wire from a
512x32 DOUT to its capture register, and costs setup on the enables, where about
5.8 ns remain. Delay cells cover the hold that the advance leaves, and they are counted
in the size.

The tree builder balances each clock gate's branch with a chain of delay buffers ahead
of the gate, judged on its own estimate of the branch. After the leaf steps, a buffer of
such a chain is removed while the registers behind it come later than the core
registers' mean by more than half the buffer's delay.

The clock tree stage then sets the lead with a delay cell at the root of the branch,
measured on placement parasitics, which read the routed lead about 0.2 ns short at slow.
Once routed, the lead at fast is about 0.37 of the lead at slow, so the stage aims at
1.14 ns, for about 1.1 ns at slow and 0.4 ns at fast once routed.

The post-route ECO ends with two rounds that also move register clock pins on the last
failing paths. A register that launches such a path from a late leaf takes its clock
from an earlier leaf of the same clock root whose buffer stands within 60 um of it, so
the new branch is short. The net ahead of its own leaf buffer is also a choice, but only
where that net's routed slew is within 0.1 ns at the slow corner, because those nets
run up to 400 um from their driver and one such move ended with 226 ps of clock slew at
typical. A register that captures a path within 0.05 ns of failing gets a buffer of its
own ahead of its clock pin. A move is kept only where the register's other side keeps
0.3 ns of setup and 0.1 ns of hold and its clock slew stays within 0.1 ns, and never on
a register that a port path starts or ends at, because the port budgets are referred to
the mean register arrival. The clock lead script holds every register within 0.3 ns of
that mean after the moves. Each ECO round also sizes up one step a clock buffer whose core
registers come more than 0.25 ns after the mean on the routed design's extraction,
which leaves 0.05 ns for what later rounds change.

Scan
----

Scan is full and muxed-D, inserted by the flow, in eight chains declared as
``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain holds flops of one clock domain. No
chain ends on the first stage of a synchronizer. In the shift mode both clocks run at
40 ns.

Floorplan
=========

The outline is a rectangle near 1.5:1. Utilization is the standard-cell area as placed
(fill and decap excluded) over the core area less the macro area, and the
specification's 56% is that figure. The sign-off command's ``utilisation_pct`` counts
the macros as well and reads 73% to 75% on the same outline. Routing uses Metal1 to
TopMetal1.

The macro sizes are 416.64 x 191.34 um (512x32 single-port), 416.64 x 118.78 um (256x32
single-port) and 702.83 x 136.97 um (256x32 two-port). The ten macros cover
4 x (79,720 + 96,267) + 2 x 49,488 um^2 = 0.803 mm^2.

The outline is derived from the netlist frozen at RTL freeze. With its clock tree,
scan-enable and hold buffers and spare groups, that netlist places 677,263 um^2 of
standard cells (run cts-2 in the run records, before the last change to the input
unit's clock-gate enable, which alters a few cells). At 56% these need 1.209 mm^2 of
core less macros, so the core is 2.012 mm^2. The core is set to 3,620 sites by 306 rows.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm^2)
   * - core
     - 1,737.60
     - 1,156.68
     - 2.010
   * - die
     - 1,756.80
     - 1,179.36
     - 2.072

The core's aspect ratio is 1.502:1 and it gives 56.1% on the cts-2 cell area. The die
adds 9.60 um on the west and east sides and 11.34 um (three rows) on the north and south
sides for the pins.

Macros stand in four rows, all in R0 or MX, with their pins toward a central datapath
band. No macro is rotated.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 14 22

   * - Row, north to south
     - Contents
     - Orientation
     - Height (um)
     - Pins face
   * - north strip
     - register port, test pins, reset synchronizers, spare groups
     -
     - 45.36
     -
   * - outer north
     - tables T0, T1 and spectrum bank S0
     - R0
     - 191.34
     - south, into a channel
   * - north channel
     - read capture registers, address registers
     -
     - 56.70
     -
   * - inner north
     - work banks W0, W1
     - R0
     - 136.97
     - south, into the band
   * - band
     - lanes, crossbars, butterfly, metric, search controller, BIST engine
     -
     - about 288
     -
   * - inner south
     - work banks W2, W3
     - MX
     - 136.97
     - north, into the band
   * - south channel
     - read capture registers, input unit's write registers
     -
     - 56.70
     -
   * - outer south
     - spectrum banks S1 to S3
     - MX
     - 191.34
     - north, into a channel
   * - south strip
     - spare groups, decap
     -
     - 45.36
     -

The strips are twelve rows (45.36 um) clear of the macro halo, the north channel fifteen
rows (56.70 um) and the south channel seventeen (64.26 um), so the fixed rows take about
885 um of the height and the band takes the rest, about 271 um. The channels are wider
than first planned, because the outer rows' buses run along them to the middle gap (run
grt-4). The south channel carries 200 to 225 nets across each of its sections, against
about 220 horizontal tracks in fifteen rows, and global routes at fifteen rows overflowed
at its ends (runs grt-16 to route-6). The north outer row is as tall as a spectrum bank,
because it holds S0.

A row of macros then moves away from the core edge by whole cell rows until each of its
edges leaves at least 2 um of the global route's tile (7.2 um, 15 Metal2 pitches)
outside the macro. Where an edge left less, the router placed that tile's vias inside
the macro, and routes route-2 and route-3 left over 400 shorts along the south rows'
edges. The rule moves the south outer row and the south work banks up by one row each
(S1 to S3 at y = 64.26 um, W2 and W3 at 321.30 um with the wider south channel), so the south strip holds thirteen
free rows and the band is 3.78 um shorter. The north rows already meet it.

Each outer row holds three macros, which take 1,249.92 um and leave 487.68 um of
the width for cells. The inner rows take 1,405.66 um, and the space beside the work
banks holds cells as well.

Lane k sits in the band under table Tk. The work banks carry both crossbars in every
cycle, so they face the band. The
read data of each outer row is registered in its channel and crosses the inner row on
TopMetal1, which is vertical. A 416.64 um column has 127 TopMetal1 tracks at 3.28 um. The
power straps take 14, which leaves about 112 for the roughly 90 signals of a column
(read data, write data, address and enables, BIST controls).

The channels carry hard placement blockages 28 um wide on a 40 um pitch, which leave
columns of 12 um for cells and hold the channels near 30% density, for pin escape and the
capture registers. Gaps under 60 um between macros of a row are blocked as well. The
blockages keep logic out from placement to global routing. The ECO's few cells and the
antenna diodes are legalized without them. Decap and fill take every row gap before the
detailed route, so the antenna repair after it first takes them out of a window 10 um
to each side of each violated pin and one row above and below, and the diodes go in
there. The
strips hold the north-edge logic and spares at a lower density. The placer's target
density is 0.82, so that the band's logic stays in the band and the middle gaps and
does not spread south of the work banks, where its nets would cross the south work row
(870 crossings at a density of 0.68 against 1,192 tracks, run grt-16). The band and the
areas beside the work banks then run near 80%, and the crossbar congestion is judged at
that density.

The input unit is at the west end of the band, and the result unit and the search
controller at the east end. The spectrum input pins are on the west edge and the result
pins on the east edge, both at the height of the band. The register port, the test pins,
the clocks and the resets are at the middle of the north edge, and the clock trunk drops
to the centre of the band before it branches.

The tree builder leaves some registers on branch nets that also feed the next level's
buffers, and some leaf buffers of the gated branches far from their registers. Both
give a clock slew above the 150 ps allowed at the typical corner. After the tree is
built, each such register moves to the nearest leaf buffer on its net that has room
under the fanout limit of 8, or to the nearest one when every leaf is full, since the
fanout split then clones that leaf. Each leaf buffer more than 50 um from its registers'
centre moves to that centre.

Spare groups and decap
----------------------

A spare group is a scan flop, a mux, a NAND, a NOR and two inverters with their inputs
tied by a tie-low and a tie-high cell, 121.6 um^2 in all. A group stands in one row,
about 36 um long, except in a capped channel, where it stands one cell a row in a gap
between two blockage columns, widened by 6 um for the flop.

Groups start on a grid of 9 by 5 points, about 193 by 231 um apart. A point that falls
on a macro or a blockage moves to the nearest free place, outside the channels if one
lies within 60 um. Groups are then
added at the free place nearest to the farthest core point until every core point is
within 145 um of the farthest cell of some group, which leaves 5 um for legalization
within the specification's 150 um. The channels need groups of their own, because their
west and east ends lie 200 um or more from the strips and the band. The run records give
the number of groups and their share of the cell area, which the specification holds to
2%. Most groups are those added beside the macros, so a finer grid buys little coverage:
a grid of 10 by 7 needed 109 groups, 2.04% of route-14's cell area, and 9 by 5 needs
101, 1.87% of route-17's.

Decap cells go into every row gap of at least 1.92 um (the smallest decap cell) before
detailed routing, the rows under the placement blockages included, and plain fill takes
the rest. The blockages are removed at that step, because the placement check takes a
cell under one as a cell outside the rows, and plain fill completes each gap that took
decap, because the filler does not fill rows that lay under a blockage.

Antenna diodes
--------------

The memories' abstracts give the router neither the metal inside a memory nor the gates
behind its pins, so ``check_antennas`` passes a net into a memory that breaks the antenna
rule in the GDS, and a new route moves such a fault to another net. Every memory input,
and every cell input on a net that a memory output drives, therefore has an
``sg13g2_antennanp`` on its net beside it (``flow/macro_diodes.tcl``). A diode counts
only from the layer that joins it to the gate, so it must join the net close to the pin,
below the long upper-metal routes.

After global placement the memory inputs' diodes stand firm on the free sites nearest
their pins, and each box is cut out of the channel blockage that it stands in, which
keeps the rest of the channel capped. The gates' diodes go in at the gates and are
legalized with them. A repair that moves a pin to a new net leaves its diode beside it
on the old one, and the global route stage, before and after its repair, connects such a
spare diode to the pin's new net. The pins still without a diode, the memory clock pins
among them, get a new one on the nearest free site in each ECO round, where the fill is
out. The clock pins wait because a diode on a memory clock net stops the tree builder,
and new diodes wait because, placed at the global route, they came with a repair that
ended 2.9 ns worse (runs grt-25 and grt-26). A pin counts as guarded with a diode on its
net within 25 um. With the fill out, the rows in front of the work banks are full of
logic, and the nearest free site can lie farther away than that. After the ECO's
legalization, each pin still unguarded therefore gets a diode at the cell boundary nearest
it in its own row or a row beside it, and the cells between that boundary and the row's
nearest gap move by at most the diode's width (``flow/diode_room.tcl``). The round's new
diodes that guard no pin are then taken out.

The diodes are checked twice on the final layout. ``scripts/check_macro_diodes.tcl``
requires the diode within 25 um of each such pin, and ``scripts/antenna_strict.py`` runs
the kit's antenna deck on the filled GDS with the memories' cells read to their
transistors and a diode or driver counted only on the layers that join it. Any gate
that it flags fails.

Fill and density
----------------

Metal, Activ and top-metal fill is added to the streamed GDS by ``scripts/fill.py``, as
shapes on the fill datatype in the top cell. The filled GDS must meet the kit's density
rules, taken over the die with the memories' own shapes counted:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the die
     - In every 800 um window, stepped by 400 um
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - at least 15%
     -
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1, TopMetal2
     - 25% to 70%
     -

The memories cover 39% of the die. They hold 37% to 48% on Metal1 to Metal4 and nothing
above, so Metal1 to Metal4 are not filled over them, while Metal5 and both top metals
are. Activ fill is placed only where no cell stands, because no device layer may lie
over a cell. GatPoly is not
filled, since the decap cells carry it.

The die is filled in tiles of 80 um, each up to half its area with its drawn shapes
counted, so that sparse tiles stay far below the maxima.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes
     - Clearance to drawn shapes
   * - Metal1 to Metal3
     - the free area cut into pieces of 1.0 to 4.5 um, 0.5 um apart
     - 0.5 um
   * - Metal4, Metal5
     - 3 um squares, then strips of 1.2 x 4.0 um and 1.0 x 1.6 um along the routing
       direction, 0.5 um apart
     - 0.5 um
   * - TopMetal1, TopMetal2
     - 6 um squares, 3 um apart
     - 3.0 um
   * - Activ
     - 3.0 um and 1.2 um squares, 0.5 um apart
     - 0.5 um to Activ, 1.1 um to GatPoly and Cont, 1.0 um to NWell

Run drc-fill in the run records gives the densities that this fill reaches.

Power
=====

The core grid has these layers:

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Layer
     - Direction
     - Width, pitch
     - Role
   * - Metal1
     - horizontal
     - 0.44 um, every row
     - cell rails
   * - Metal5
     - horizontal
     - 3 um per net at 25.2 um, over the memories only
     - joins the memories' Metal4 power pins, lateral spread along the macro rows
   * - TopMetal1
     - vertical
     - 6 um per net at 75.6 um, 12 um in the gaps of the outer rows, 20 um under the
       supply pins
     - main distribution, block supply pins

The memory Metal5 pitch is below half the height of the lowest macro, so several pairs
cross the power pins of every macro. ``VDDARRAY`` joins ``VDD``. The memory grid keeps
1 um clear above and below each macro, so that the first cell rail beside an outer row
still gets its vias. The standard-cell area has no Metal5 straps, because a Metal5
strap over a cell rail of the other net cuts that rail off from TopMetal1, and because
Metal5 is the horizontal layer that the crossing buses need near the middle gap.

The block's supply pins are on TopMetal1, three per rail on the north edge and three on
the south edge, where the chip's TopMetal2 grid lands. They sit on the straps nearest a
sixth, a half and five sixths of the die width, which run the full height and are 20 um
wide. Every rail is fed only at those pins, so a third of its current runs along each
pin strap. The cells in the gaps between the outer rows' macros have no memory Metal5
beside them, so the straps there are 12 um wide. The block draws nothing on TopMetal2.
Each cell rail joins a TopMetal1 strap through a via stack four cuts wide, whatever the
strap's width, because a stack as wide as a 20 um strap walls off Metal2 to Metal5 under
it and left the first full route with 802 supply shorts in those columns.

The specification's drop limit is 2% per rail at 1.25 times the peak-loop power, so the
drop at the workload's own power must stay within 1.6%. There is one level, so the limit
is not divided between levels. The workload's power window covers the search loop alone,
with all lanes busy on full-scale noise spectra. An estimate on the placed design, with
144 mW from an input activity of 0.2 and the voltage sources at the six pins of each
rail, gave 25.5 mV (2.1%) on VDD with 6 um straps throughout, and 12.6 mV (1.05%) on
VDD and 12.1 mV (1.01%) on VSS with the widths above. The worst points lie in the gap
between S2 and S3. The sign-off IR check on the routed design with the workload's power
decides.

Size and LANES
==============

The specification plans about 32,000 cells as placed, which counts ties, buffers, the
clock tree, delay cells and spares as well as logic, and allows two lanes when trial
synthesis runs over. The first synthesis (the flow's Yosys with ABC area mapping,
buffers from ABC excluded) counts both settings, recorded as the run trial-synthesis in
runs/:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Figure
     - LANES = 4
     - LANES = 2
   * - logic cells after synthesis
     - 62,904
     - 39,734
   * - logic area after synthesis (mm^2)
     - 0.784
     - 0.518
   * - expected as placed, with tree, repair and scan
     - about 72,000
     - about 46,000
   * - macros
     - 12
     - 10
   * - butterfly cycles of a candidate
     - 2,048
     - 4,096

Two lanes come nearer the planned 32,000, so ``LANES`` is 2, and the planned size is
corrected to about 46,000 cells as placed. The design is never padded or cut to meet
it. With two lanes a radix-4 butterfly takes two cycles, each lane carries two of its
points, there are two tables, and the outer macro rows hold three macros each (T0, T1
and S0 in the north, S1 to S3 in the south).

RTL freeze
==========

The RTL is frozen at the commit that first took it through routing and the whole
sign-off run. The last change before the freeze moved the input unit's clock-gate
enable off the beat-count compare, because that path missed setup by 0.65 ns after the
clock tree (run cts-2). A later RTL change needs a reason from a report, a review or a
failing test, and the outline is derived again if the placed cell area moves by more
than 2%. From the freeze on, coverage runs in continuous integration beside the
testbench and the mutants.

Sign-off and checks
===================

The design is signed off when one ``make signoff`` from a clean checkout gives SIGNOFF
PASS and the project's own checks pass. Until then every miss stands in the pending list with
its figure.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Check
     - Where
     - When
   * - lock, design rules of the sources, every testbench run on the RTL
     - ``signoff run --only lock,design,bench``
     - CI
   * - mutants (from the first passing testbench), coverage (from RTL freeze)
     - sign-off command
     - CI
   * - flow through global placement, with no unconstrained endpoint, unmatched
       constraint, illegal macro or unconnected supply
     - flow
     - CI
   * - SDC, constraints, exceptions and taps on the placed design
     - ``signoff run --early``
     - CI
   * - utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers
     - ``scripts/check_floorplan`` on the placed design
     - CI
   * - testbench on the netlists, equivalence, structure, crossings, size
     - sign-off command
     - full run
   * - setup, hold and port budgets in every mode at both corners, slew, capacitance,
       fanout, clocks
     - sign-off command
     - full run
   * - placement, macros, grid, routing, antennas, power, static IR drop
     - sign-off command
     - full run
   * - DRC and LVS on the filled GDS, fill and density
     - sign-off command
     - full run
   * - turnaround limit
     - sign-off command, figure of the workload run
     - full run
   * - candidate period against the locked goal of 4,128 cycles at two lanes
     - sign-off command, figure of the workload run, also checked by
       ``scripts/check_bench_period.py``
     - full run
   * - scan shift simulation through every chain of the final netlist
     - ``scripts/scan_shift.py``
     - full run
   * - four-state reset simulation (Icarus) of the final netlist, no control output
       unknown after reset
     - ``scripts/gate_sim.py reset``
     - full run
   * - memory BIST simulated on the final netlist
     - ``scripts/gate_sim.py bist``
     - full run
   * - utilization of the final layout
     - ``scripts/check_utilization.tcl``
     - full run
   * - decap in every row gap wide enough for one
     - ``scripts/check_decap.tcl``
     - full run
   * - spare coverage over every core point, including those over macros, and share
     - ``scripts/check_spares.tcl``
     - full run
   * - macro clock lead and register skew at both corners
     - ``scripts/check_clock_lead.tcl``
     - full run
   * - a diode beside every memory input and every gate on a memory output
     - ``scripts/check_macro_diodes.tcl``
     - full run
   * - antenna ratios with the memories' own metal and gates, a diode counted from the
       layer that joins it
     - ``scripts/antenna_strict.py`` on the filled GDS
     - full run
   * - bit-exact agreement of the RTL with the reference model
     - test cases written by ``model/gen_cases.py``, checked by the testbench
     - CI

There is one level, so no flat timing across a hierarchy is needed.
