=============================
Pingtung-AF integration notes
=============================

Pingtung-AF is one hard block, top module ``pingtung_af``, built with two lanes and ten
SRAM macros in IHP SG13G2. It runs its core on ``clk`` at 115 MHz and its register port
on ``reg_clk`` at 25 MHz, which is asynchronous to it. The ports and registers are given
in Pingtung-AF interface, and the function, floorplan and power grid in Pingtung-AF
specification.

Views
=====

The flow writes every view to ``build/flow/results/ihp-sg13g2/pingtung_af/base``.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - File
     - Built by
   * - netlist
     - ``6_final.v``
     - ``make final``
   * - SPEF
     - ``6_final.spef``
     - ``make final``, extraction with the kit's RCX rules
   * - SDC, functional mode
     - ``6_final.sdc``, from ``constraints/func.sdc``
     - ``make final``
   * - SDC, every mode
     - ``constraints/func.sdc``, ``constraints/bist.sdc``, ``constraints/shift.sdc``
     - sources, each reading ``constraints/pingtung_af.sdc``
   * - GDS
     - ``6_final.gds``
     - the flow's ``gds`` target, which the Makefile does not call
   * - LEF
     - ``pingtung_af.lef``
     - the flow's ``generate_abstract`` target, which the Makefile does not call
   * - Liberty
     - ``pingtung_af_slow.lib``, ``pingtung_af_fast.lib``
     - the flow's ``generate_abstract`` target, which the Makefile does not call

The flow's own targets are run with the settings of ``flow/config.mk``, for example
``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow
generate_abstract``. The mode SDC files take their port reference from a procedure of
the sign-off command (``at_mean_arrival``), so they are read with that command
installed.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Pin
     - Period or kind
     - Use
   * - ``clk``
     - 8.695 ns, 40 ns in shift
     - core, macros, input and result ports, BIST
   * - ``reg_clk``
     - 40 ns
     - register port
   * - ``rst_n``
     - asynchronous, active low
     - core reset, at least 4 ``clk`` cycles
   * - ``reg_rst_n``
     - asynchronous, active low
     - register-port reset, at least 4 ``reg_clk`` cycles

The block contains its own clock tree, clock gates and reset synchronizers. Both resets
assert asynchronously and are released inside the block at the second edge of their own
clock, and the clocks must run for a domain to leave reset. ``clk`` and ``reg_clk`` are
unrelated, and the only paths between them are the register crossing and the reset
synchronizers, which the block's SDC bounds to one receiving period. The clock and reset
pins stand together at the middle of the north edge.

Port budgets
============

Every budget is the input and the output delay on its edge, against the clock named.
Every minimum delay is 0 ns, every input is driven by ``sg13g2_buf_4``, every output
drives 20 fF, and every output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - Edge
     - Ports
     - Clock
     - Budget
     - Placement
   * - west
     - ``s_axis_*``
     - ``clk``
     - 3.5 ns
     - at the height of the band
   * - east
     - ``m_axis_*``
     - ``clk``
     - 4.3 ns
     - at the height of the band
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``test_mode``, ``scan_en``
     - ``reg_clk``
     - 18 ns
     - within 150 um of the middle
   * - north
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 18 ns
     - within 150 um of the middle

Supply pins
===========

``VDD`` and ``VSS`` are pins on TopMetal1, three per rail on the north edge and three on
the south edge. They sit on the vertical TopMetal1 straps nearest a sixth, a half and
five sixths of the width, which run the full height, and they reach 10 um into the
block. The chip's TopMetal2 grid lands on these pins. The macros' array supply is joined
to ``VDD`` inside the block, and the block draws nothing on TopMetal2.

Register port
=============

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises
with ``reg_rdata``. It then drops ``reg_req``, and raises it again only after it has seen
``reg_ack`` low. A transfer takes about 8 to 10 ``reg_clk`` cycles. ``reg_ack`` never
rises while the core is in reset, and STATUS.CORE_RESET tells the host that a core
reset has occurred. The outcome of a transfer cut by either reset is given in
Pingtung-AF interface, section Resets and register transfers.

Test pins and modes
===================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Operation
   * - func
     - 0
     - 0
     - normal operation at 115 MHz
   * - bist
     - 0
     - 0
     - memory BIST at 115 MHz, started by a write to BIST_START, 7,686 ``clk`` cycles
   * - shift
     - 1
     - 1
     - scan shift at 40 ns on both clocks, the reset pins drive the resets directly

Scan is full and muxed-D in eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each
within one clock domain. ``scan_en`` is also the test enable of every clock gate.

Restrictions
============

The integrator must not:

* hold ``test_mode`` or ``scan_en`` high outside scan test,
* drive ``clk`` or ``reg_clk`` from a gated or stopped source while a domain must leave
  reset,
* time ``clk`` and ``reg_clk`` as related clocks or add paths between them,
* hold ``reg_req`` through a register-port reset from host logic that is not reset with
  it, because such a request is performed again,
* connect the supplies anywhere but on the TopMetal1 pins,
* route signals over the block on TopMetal1 or below.
