=====================
Pingtung-AF interface
=====================

Pingtung-AF takes a spectrum block on an AXI4-Stream input at its west edge, returns the
best Doppler rate and its metric on an AXI4-Stream output at its east edge, and is
configured through a request and acknowledge register port at its north edge. The core
runs on ``clk`` and the register port on ``reg_clk``, which is asynchronous to it. The
function, the numerics and the clocking are given in Pingtung-AF specification.

Ports
=====

A port's budget is its input or output delay against its clock, and it applies to both
directions on that edge, because a handshake output travels beside its data. Every
minimum delay is 0 ns. Every input is driven by ``sg13g2_buf_4`` and every output drives
20 fF. Every output comes straight from a flip-flop.

West edge
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - 3.5 ns
     - sample, re in bits 15:0, im in bits 31:16
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - 3.5 ns
     - beat valid
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - 3.5 ns
     - start mark, beat 0 of a block
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - 3.5 ns
     - end mark, beat 2,047 of a block
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - 3.5 ns
     - input open

East edge
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - 4.3 ns
     - result word
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - 4.3 ns
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - 4.3 ns
     - last beat of the result packet
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - 4.3 ns
     - downstream ready

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - source
     -
     - core clock, 115 MHz
   * - ``reg_clk``
     - in
     - 1
     - source
     -
     - register port clock, 25 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - crossing
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - crossing
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - 18 ns
     - transfer request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 18 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - 18 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 18 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 18 ns
     - transfer acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 18 ns
     - read data
   * - ``test_mode``
     - in
     - 1
     - static per mode
     - 18 ns where timed
     - 1 in scan test, selects the reset pins
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - 18 ns where timed
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - clock of its chain
     - 18 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clock of its chain
     - 18 ns
     - scan chain outputs, tied to 0 before scan insertion

The resets assert asynchronously and are released inside the block at the second edge
of the domain's own clock. Their paths into the other domain are bounded as crossings.

Spectrum input
==============

A beat is taken in a ``clk`` cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. A block is one packet of 2,048 beats, 8 lines of 256 bins in natural bin
order, line 0 first. Beat n is bin n[7:0] of line n[10:8]. ``s_axis_tuser`` marks beat 0
and ``s_axis_tlast`` marks beat 2,047. Neither mark is needed on any other beat.

``s_axis_tready`` is high exactly when the core is out of reset, no block is stored, no
search runs, no BIST runs and no BIST start is being decided, except that it rises one
cycle after the core leaves reset or a search or BIST run ends, and in the third cycle
after a refused BIST start is decided. It is low from the cycle after a block's beat
2,047 is taken until that block's search ends, so the stored block is never overwritten.
It is held low from the first core cycle of a write to BIST_START with bit 0 set (see
BIST start) until the start is refused or the BIST ends.

The input unit is either hunting for a start mark or loading a block. It hunts after
reset, after a complete block and after a framing error (STATUS.INPUT_IDLE is 1 while it
hunts). Malformed blocks are handled as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat taken
     - Outcome
   * - start mark while hunting
     - a block starts with this beat as beat 0
   * - no start mark while hunting
     - discarded without a flag
   * - start mark while loading (on any beat, beat 2,047 included)
     - the partial block is dropped, FRAMING_ERROR is set, and a block starts with this
       beat as beat 0
   * - end mark on a beat below 2,047
     - discarded with the partial block, FRAMING_ERROR is set, the unit hunts
   * - beat 2,047 without an end mark
     - discarded with the partial block, FRAMING_ERROR is set, the unit hunts
   * - beat 2,047 with an end mark
     - the block is stored (BLOCK_STORED), the unit hunts
   * - start and end mark on one beat
     - starts a block and ends it early, so it is discarded with FRAMING_ERROR set

A core reset in mid-block drops the partial block and the unit hunts, so the rest of
that block is discarded up to the next start mark. The reset clears FRAMING_ERROR and
sets CORE_RESET. A block is therefore never stored from two packets.

Result output
=============

When a search ends the result unit sends one packet of three beats:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20

   * - Beat
     - ``m_axis_tdata``
     - ``m_axis_tlast``
   * - 0
     - best rate, 32-bit two's complement
     - 0
   * - 1
     - its metric, bits 31:0
     - 0
   * - 2
     - its metric, bits 63:32
     - 1

``m_axis_tvalid`` rises after the search ends and stays high until beat 2 is taken.
Data and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low. ``m_axis_tdata`` has no meaning while ``m_axis_tvalid`` is low. RESULT_PENDING is
high from the end of the search until beat 2 is taken, and no search starts while it is
high. A core reset drops a packet that has not been sent, and ``m_axis_tvalid`` falls.

Register port
=============

The register port is a four-phase handshake sampled on the rising edge of
``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid and
   keeps them stable until it sees ``reg_ack``.
2. The block raises ``reg_ack`` with ``reg_rdata`` valid.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises ``reg_req`` for the next transfer only
   after it has seen ``reg_ack`` low.

The port copies address, write enable and write data into holding registers when it
takes the request, and the core uses those copies. ``reg_rdata`` holds its value until
the next transfer's ``reg_ack`` or a register-port reset. A transfer that a core reset
cuts can load ``reg_rdata`` before the port raises its ``reg_ack`` with 0. After a write
its value is not defined and must be ignored. With both domains out of reset and a host that answers at
the next edge, a transfer runs as follows, counting ``reg_clk`` edges from the edge E0
at which the port takes the request:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - E0
     - The port takes ``reg_req`` and raises its internal request.
   * - between E0 and E2
     - The core sees the request after two ``clk`` synchronizer stages and performs the
       access in one ``clk`` cycle (three for a TABLE_DATA read). It then raises its
       internal acknowledge.
   * - E3 or E4
     - ``reg_ack`` rises with ``reg_rdata``, and the internal request falls.
   * - next edge
     - The host sees ``reg_ack`` and drops ``reg_req``.
   * - F0
     - The port first sees ``reg_req`` low.
   * - F0 to F0 + 2
     - ``reg_ack`` falls once the core has dropped its acknowledge.

The edge table holds at 8.695 ns on ``clk`` and 40 ns on ``reg_clk``. Either clock may
run slower, provided that the ``clk`` period stays at most half the ``reg_clk`` period.

With such a host a transfer takes about 8 to 10 ``reg_clk`` cycles from one request to the
next. The core decides every access (its write, refusal or index increment) in one
``clk`` cycle, so register accesses are ordered against everything else that the core
does in that cycle.

Register map
============

``reg_addr`` is a word address. Unmapped addresses read 0 and ignore writes. Unused bits
read 0 and ignore writes. A write to a read-only register is ignored without a flag.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 14 46

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x5041_4631
     - block identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0000_0000
     - bit 0 ENABLE, bit 1 TABLES_VALID
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000_2010
     - see STATUS bits
   * - 0x03
     - BIST_START
     - WO
     - reads 0
     - a write with bit 0 set requests a BIST run
   * - 0x04
     - BIST_RESULT
     - RO
     - 0x0000_0000
     - bits 11:0, fail bit per macro of the last run
   * - 0x08
     - RATE_LO
     - RW
     - 0x0000_0000
     - one bracket end, 32-bit two's complement
   * - 0x09
     - RATE_HI
     - RW
     - 0x0000_0000
     - the other bracket end
   * - 0x0A
     - EVAL_COUNT
     - RW
     - 0x0000_0010
     - bits 4:0, evaluations per search, 1 to 16
   * - 0x0C
     - TABLE_INDEX
     - RW
     - 0x0000_0000
     - bits 7:0 entry, bits 9:8 table selected for reads
   * - 0x0D
     - TABLE_DATA
     - RW
     - none
     - table entry at TABLE_INDEX, see Table access
   * - 0x10
     - RESULT_RATE
     - RO
     - 0x0000_0000
     - best rate of the last finished search
   * - 0x11
     - RESULT_METRIC_LO
     - RO
     - 0x0000_0000
     - its metric, bits 31:0
   * - 0x12
     - RESULT_METRIC_HI
     - RO
     - 0x0000_0000
     - its metric, bits 63:32
   * - 0x13
     - CANDIDATE_CYCLES
     - RO
     - 0x0000_0000
     - bits 15:0, last measured candidate period, in ``clk`` cycles
   * - 0x14
     - TURNAROUND_CYCLES
     - RO
     - 0x0000_0000
     - bits 7:0, last measured turnaround, in ``clk`` cycles
   * - 0x18
     - SEARCH_INDEX
     - RO
     - 0x0000_0000
     - bits 4:0, evaluations finished in the running or last search
   * - 0x19
     - SEARCH_A
     - RO
     - 0x0000_0000
     - low bracket end in use, bits 31:0
   * - 0x1A
     - SEARCH_B
     - RO
     - 0x0000_0000
     - high bracket end in use, bits 31:0
   * - 0x1B
     - LAST_RATE
     - RO
     - 0x0000_0000
     - rate of the last finished evaluation
   * - 0x1C
     - LAST_METRIC_LO
     - RO
     - 0x0000_0000
     - its metric, bits 31:0
   * - 0x1D
     - LAST_METRIC_HI
     - RO
     - 0x0000_0000
     - its metric, bits 63:32

TURNAROUND_CYCLES is loaded at a candidate's first spectrum read with the cycles since
the previous candidate's last butterfly output, and CANDIDATE_CYCLES with the cycles
between two first spectrum reads within one search. Both keep their last value until the
next measurement, and a search of count 1 updates neither. The start of a search and its
first candidate are not measured. The 64-bit values are read in two transfers and are
not read atomically. RESULT_METRIC changes only when a search ends and LAST_METRIC only
when an evaluation ends, so a host that reads SEARCH_INDEX before and after the two
halves, and reads again on a change, gets a consistent pair, provided that its first and
last reads of SEARCH_INDEX lie less than one candidate period apart (Pingtung-AF
specification, section Candidate period).

STATUS bits
-----------

Bits 0 to 5 follow the state. Bits 8 to 13 are sticky and are cleared by writing 1.
When the event that sets a sticky bit meets a write that clears it in one cycle, the bit
stays set. A read decided in the next cycle shows the bit set together with the state
that the event left (for FRAMING_ERROR, INPUT_IDLE set), and a clear decided then clears
it.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 10 52

   * - Bit
     - Name
     - Type
     - Reset
     - Meaning
   * - 0
     - BLOCK_STORED
     - RO
     - 0
     - a complete block is stored and not yet released
   * - 1
     - SEARCH_BUSY
     - RO
     - 0
     - a search runs
   * - 2
     - RESULT_PENDING
     - RO
     - 0
     - a result packet waits or is being sent
   * - 3
     - BIST_BUSY
     - RO
     - 0
     - a BIST run is in progress
   * - 4
     - INPUT_IDLE
     - RO
     - 1
     - the input unit is between blocks (hunting)
   * - 5
     - BIST_FAIL
     - RO
     - 0
     - OR of BIST_RESULT
   * - 8
     - BIST_DONE
     - W1C
     - 0
     - a BIST run ended
   * - 9
     - FRAMING_ERROR
     - W1C
     - 0
     - a malformed block was dropped
   * - 10
     - TABLE_REFUSED
     - W1C
     - 0
     - a table access was refused
   * - 11
     - BIST_REFUSED
     - W1C
     - 0
     - a BIST start was refused
   * - 12
     - CONFIG_REFUSED
     - W1C
     - 0
     - an EVAL_COUNT or CTRL write was refused
   * - 13
     - CORE_RESET
     - W1C
     - 1
     - the core has been reset since this bit was last cleared

BIST_RESULT bits
----------------

Bits 0 to 3 are spectrum banks S0 to S3, bits 4 to 7 work banks W0 to W3, and bits 8
and 9 tables T0 and T1. Bits 10 and 11 read 0 (tables T2 and T3 at four lanes). A work
bank fails when either of its ports fails.

Table access
------------

A TABLE_DATA write stores ``reg_wdata`` at entry TABLE_INDEX[7:0] of every table. A
TABLE_DATA read returns entry TABLE_INDEX[7:0] of table TABLE_INDEX[9:8]. Both then
increment TABLE_INDEX[7:0], which wraps from 255 to 0 and leaves bits 9:8 unchanged. A
read of table 2 or 3 returns 0 and increments as usual (at four lanes it returns that
table). The entry
format is given in Pingtung-AF specification, section Data formats.

Search start and block release
------------------------------

A search starts in the first cycle in which all of these hold: BLOCK_STORED,
TABLES_VALID, ENABLE, and none of RESULT_PENDING, BIST_BUSY and SEARCH_BUSY. It is also
held off in the cycle in which the core decides a register access, in the next cycle
after a TABLE_DATA write and in the next three cycles after a TABLE_DATA read, so a
search waiting for a read decided in cycle D starts in D + 4. It copies RATE_LO,
RATE_HI and EVAL_COUNT in the cycle in which it starts. When it ends, the RESULT
registers are loaded, RESULT_PENDING is set and BLOCK_STORED is cleared, which releases
the block and opens the input.

BIST start
----------

A BIST start is accepted only when no search runs, no result waits, no BIST runs, and
the input unit is between blocks. From the first core cycle of a write to BIST_START
with bit 0 set ``s_axis_tready`` is held low, so no beat is taken while the start is
decided and the check sees a settled input. On acceptance BLOCK_STORED and TABLES_VALID
are cleared at once. BIST_RESULT is loaded, BIST_BUSY is cleared and BIST_DONE is set
7,687 ``clk`` cycles after the cycle in which the start is accepted, and the block and
TABLES_VALID stay cleared.
Any other start is refused and sets BIST_REFUSED, and nothing else changes. A write to
BIST_START with bit 0 clear does nothing.

Meeting requests
================

The table gives the outcome wherever two requests can meet on one address or resource.
"At once" means in the cycle in which the core performs the access.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - RATE_LO, RATE_HI or EVAL_COUNT written during a search, or in its start cycle
     - taken at once, used from the next search
   * - ENABLE cleared during a search, or in its start cycle
     - the search runs to its end, and no new search starts
   * - TABLES_VALID cleared during a search
     - the search runs to its end, and no new search starts
   * - TABLES_VALID set in CTRL during a BIST run
     - TABLES_VALID stays 0 and CONFIG_REFUSED is set, while ENABLE from the same write is
       taken
   * - TABLE_DATA access during a search or a BIST run
     - refused: nothing is written, the read returns 0, TABLE_INDEX is unchanged and
       TABLE_REFUSED is set
   * - TABLE_DATA access while a search is ready to start
     - taken, and the search starts after the access and reads the table after it
   * - TABLE_INDEX written at any time
     - taken
   * - BIST start during a search, a block load, a BIST run or with a result waiting
     - refused, BIST_REFUSED is set
   * - BIST start while a search is ready to start
     - the search does not start in the cycle of the decision, so the BIST start meets
       either a running search (refused) or none
   * - BIST start while beats are offered
     - no beat is taken while the start is decided, and the start is accepted only if
       the input unit is between blocks
   * - BIST start with a block stored but no search running
     - accepted, and the block is discarded
   * - result held by back-pressure while the next block arrives
     - the input is open from the end of the search, so the next block is loaded and
       stored, and its search starts once beat 2 of the result is taken
   * - EVAL_COUNT written with 0 or with a value above 16 (the whole 32-bit word is
       compared)
     - refused: the register keeps its value and CONFIG_REFUSED is set
   * - RATE_LO above RATE_HI
     - searched as the bracket [RATE_HI, RATE_LO]
   * - RATE_LO equal to RATE_HI
     - every evaluation is at that rate, and it is the result with its metric
   * - equal metrics in a search
     - the earlier evaluated point is the result, and f1 >= f2 keeps the lower part of
       the bracket (Pingtung-AF specification, section Golden-section search)
   * - sticky STATUS bit set and cleared in one cycle
     - the bit stays set
   * - core reset during a search or with a result waiting
     - the search and the result are lost, the block is discarded, and CORE_RESET is set
   * - core reset during a BIST run
     - the run ends at once, BIST_RESULT and BIST_DONE are 0, and the macro contents are
       undefined until the tables are loaded again
   * - register-port reset during a search, a load or a BIST run
     - no effect on them

Resets and register transfers
=============================

No port takes a transfer while the logic behind it is in reset. ``reg_ack`` never rises
while the core is in reset. An acknowledge already raised when the core reset asserts
stays high and closes its handshake as usual, so the host never sees an acknowledge
withdrawn under a held request. The core takes a request
only after it has seen the request low once since its own reset, so a transfer cut by a
core reset is performed at most once and never replayed. A register-port reset leaves
the holding registers as they are, so the core never performs an access with a mixed
address or data. A reset that asserts close to a ``reg_clk`` edge gives the outcome of
the phase before that edge or of the phase after it.

The phases of a transfer are:

* waiting: ``reg_req`` high, not yet taken by the port,
* in progress: taken, ``reg_ack`` low,
* acknowledged: ``reg_ack`` high, ``reg_req`` still sampled high by the port,
* closing: ``reg_req`` sampled low, ``reg_ack`` still high.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Phase
     - Core reset alone
     - Register-port reset alone
   * - waiting
     - ``reg_ack`` stays low. The port takes the request once the core is out of
       reset and serves it normally.
     - ``reg_ack`` stays low. A request still high when the port leaves reset is taken
       then as a new transfer.
   * - in progress
     - The access is performed at most once. The port drops its internal request and,
       once the core is out of reset and has dropped its acknowledge, raises
       ``reg_ack`` with ``reg_rdata`` equal to 0. The transfer then closes normally.
     - ``reg_ack`` stays low and ``reg_rdata`` reads 0. The core takes no request from
       the fourth ``clk`` edge after ``reg_rst_n`` asserts, so the access is performed at
       most once. A request still high when the port leaves reset is taken then as a new
       transfer.
   * - acknowledged
     - ``reg_ack`` stays high with the read data already given. The access was
       performed once, and the transfer closes normally when the host drops ``reg_req``.
     - ``reg_ack`` falls at once and ``reg_rdata`` reads 0. The access was performed
       once. A request still high when the port leaves reset is taken as a new transfer.
   * - closing
     - ``reg_ack`` falls as in any transfer. The access is complete.
     - ``reg_ack`` falls at once.

In every case the host learns of a core reset from STATUS.CORE_RESET. A write
performed just before a core reset is overwritten by the register's reset value,
except a table write. A host whose own logic is not reset with ``reg_rst_n`` must drop
``reg_req`` during a register-port reset, because a request held through it is
performed again. Both resets together clear the transfer, and a request still high
afterwards is taken as a new transfer once both domains are out of reset.

After a reset ends:

* The register port takes no request before the fifth ``reg_clk`` edge after the last of
  ``rst_n`` and ``reg_rst_n`` rises. A request raised in the first cycle after a reset
  therefore waits with ``reg_ack`` low and is then served normally.
* ``s_axis_tready`` stays low until the core is out of reset and rises no earlier than
  the third ``clk`` edge after ``rst_n`` rises. The first block must begin with a start
  mark.
* ``m_axis_tvalid`` is low, and ``m_axis_tready`` has no effect until a search ends.

The minimum reset lengths are given in Pingtung-AF specification, section Clocks,
resets and modes.
