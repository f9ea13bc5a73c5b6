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

``make views`` writes every view of the final layout to ``build/views``. The small views
are also committed under ``views/``, and the sign-off command checks that the committed
copies equal the ones just built. They are refreshed by copying the built files over them
after the layout changes.

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - View
     - File
     - Committed
     - Contents
   * - layout
     - ``pingtung_af.gds``
     - no
     - the flow's filled GDS, copied
   * - netlist
     - ``pingtung_af.v``
     - no
     - the flow's final netlist, without supply pins or fill cells
   * - netlist with supplies
     - ``pingtung_af_pg.v``
     - no
     - every cell of the final database with its ``VDD`` and ``VSS`` pins
   * - parasitics
     - ``pingtung_af_slow.spef``, ``_typ``, ``_fast``
     - no
     - extracted with the kit's rules, capacitance scaled by 1.12 at slow and 0.88 at fast
       as in sign-off
   * - delays
     - ``pingtung_af_slow.sdf``, ``_typ``, ``_fast``
     - no
     - cell and wire delays for gate-level simulation
   * - abstract
     - ``pingtung_af.lef``
     - yes
     - outline, pins and obstructions
   * - timing models
     - ``pingtung_af_slow.lib``, ``_typ``, ``_fast``
     - yes
     - one Liberty view a corner, at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C, memories at -55 C)
   * - constraints
     - ``pingtung_af_func.sdc``, ``_bist``, ``_shift``
     - yes
     - each mode as the block was signed off with it

Abstract
--------

The abstract is OpenROAD's, with an obstruction over the whole block on every layer from
Metal1 to TopMetal1. TopVia2 and TopMetal2 are free. A script checks the outline, every
signal pin of the design on a block edge, and the six TopMetal1 pins of each supply, then
cuts the obstruction back to the shape of each pin, so that no pin lies under an
obstruction of its own layer. The cut is not widened, because the block's own wires pass
within one spacing of the edge pins (on route-trial-2, ``reg_rdata[9]`` runs 0.23 um
beside ``reg_addr[2]`` on Metal2). The script fails where a cut would uncover another
net.

The abstract carries no antenna areas. A top-level antenna check therefore does not see
the gates behind the block's inputs, so the integrator places an ``sg13g2_antennanp``
beside each input pin and beside each gate that an output drives.

Timing models
-------------

Each corner's model is written by ``write_timing_model`` in an OpenROAD session of its
own, with that corner's cell and memory views and parasitics, because a session with
several corners gives the fast view slow delays. The model is of the functional mode.
It is written without driving cells, loads, derates, uncertainty and port delays, since
the top applies its own and a driving cell would be counted into every arc. The cell
views are the flow platform's, which the sign-off command reads too, and not the kit's
later revision (0.1.4 against 0.1.3), whose tables differ. The scan
ports therefore carry hold arcs alone, and ``test_mode`` and ``scan_en`` none, so scan
shift is timed at the top on the netlist and parasitics with the shift constraints.

``write_timing_model`` drives each output buffer with the external load alone and leaves
out the buffer's wire to the pin. On route-trial-2, whose output buffers stand up to
712 um from their pins, its clock-to-output of ``s_axis_tready`` was 0.69 ns short at
slow. Every output table is therefore timed again on the flat design at each load of the
table, and the model's area is set to the outline. The flow's own abstract target, run on
route-trial-2 with the driving cells of the functional SDC, gave setups up to 0.25 ns
(17.6%) away from flat timing as well.

Constraints
-----------

Each mode's SDC contains the common constraints, and each port reference is the
register clock pin nearest the mean clock arrival at all three corners. The sign-off
command picks that register at each corner on its own, so its reference may be another
register of nearly the same arrival. The files name the block's instances flat, and the
integrator prefixes them with the block's instance path.

Checksums
---------

The views that stay in the build are identified by their SHA-256, which
``scripts/integration_doc.py`` writes here when ``make views`` runs. The parasitics carry
the date at which they were written, so their checksums change with every run.

.. generated checksums

From route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - SHA-256
   * - ``build/views/pingtung_af.gds``
     - ``09ddb723ca5f2ef9aec9a8e1e7bcd8dfd8cf6ea2beed6956bd9e7f8e82589f76``
   * - ``build/views/pingtung_af.v``
     - ``859be66ff595da34f18c51d1043e25255318831d65df1f423664a0bcaa992151``
   * - ``build/views/pingtung_af_pg.v``
     - ``12523314cc3e5e5e3ff98b051b0522be25c89caca937af2ecd6119c695c1efc1``
   * - ``build/views/pingtung_af_slow.spef``
     - ``73e5c4f05221b53d7ebd84fabb3d23ac6bb0dffc465ce00372f4ed8b7960e147``
   * - ``build/views/pingtung_af_typ.spef``
     - ``68958cad6e075cda2387e87cf7297b28516770635c22ea2dcd12789a69e25c79``
   * - ``build/views/pingtung_af_fast.spef``
     - ``f61e9c75cc703494bae72700d1ea56561d685300ee1e9db925289f75b92f3217``

.. end generated checksums

Pins
====

The table is generated from the abstract by ``scripts/integration_doc.py``. A position is
the centre of the pin along its edge, measured from the block's lower left corner.

.. generated pins

Generated from the abstract of route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 30 8

   * - Edge
     - Pins
     - Layer
     - Centre positions (um)
     - Axis
   * - west
     - ``s_axis_tdata[31:0]``
     - Metal3
     - 700.14 to 729.54
     - y
   * - west
     - ``s_axis_tvalid``
     - Metal3
     - 706.02
     - y
   * - west
     - ``s_axis_tready``
     - Metal3
     - 716.10
     - y
   * - west
     - ``s_axis_tlast``
     - Metal3
     - 722.82
     - y
   * - west
     - ``s_axis_tuser``
     - Metal3
     - 723.66
     - y
   * - north
     - ``reg_wdata[31:0]``
     - Metal2
     - 729.12 to 1027.68
     - x
   * - north
     - ``scan_en``
     - Metal2
     - 739.68
     - x
   * - north
     - ``scan_out[7:0]``
     - Metal2
     - 740.64 to 748.32
     - x
   * - north
     - ``reg_rdata[31:0]``
     - Metal2
     - 750.24 to 1025.76
     - x
   * - north
     - ``reg_addr[7:0]``
     - Metal2
     - 806.88 to 1026.72
     - x
   * - north
     - ``reg_we``
     - Metal2
     - 835.68
     - x
   * - north
     - ``rst_n``
     - Metal2
     - 872.64
     - x
   * - north
     - ``clk``
     - Metal2
     - 876.48
     - x
   * - north
     - ``reg_clk``
     - Metal2
     - 880.32
     - x
   * - north
     - ``reg_rst_n``
     - Metal2
     - 884.16
     - x
   * - north
     - ``scan_in[7:0]``
     - Metal2
     - 990.24 to 996.96
     - x
   * - north
     - ``reg_ack``
     - Metal2
     - 997.92
     - x
   * - north
     - ``test_mode``
     - Metal2
     - 1004.64
     - x
   * - north
     - ``reg_req``
     - Metal2
     - 1014.24
     - x
   * - east
     - ``m_axis_tdata[31:0]``
     - Metal3
     - 700.14 to 728.70
     - y
   * - east
     - ``m_axis_tvalid``
     - Metal3
     - 700.98
     - y
   * - east
     - ``m_axis_tready``
     - Metal3
     - 701.82
     - y
   * - east
     - ``m_axis_tlast``
     - Metal3
     - 702.66
     - y

.. end generated pins

Supply pins
===========

``VDD`` and ``VSS`` are pins on TopMetal1, three per rail on the north edge and three on
the south edge. They sit on the 20 um vertical TopMetal1 straps nearest a sixth, a half
and five sixths of the width, which run the full height, and they reach 10 um into the
block. The chip's TopMetal2 grid lands on these pins. The macros' array supply is joined
to ``VDD`` inside the block, and the block draws nothing on TopMetal2. The table is
generated from the abstract.

.. generated supply

Generated from the abstract of route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 30 30

   * - Net
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - VDD
     - north
     - TopMetal1
     - 283.10 to 303.10
     - 1169.36 to 1179.36
   * - VDD
     - north
     - TopMetal1
     - 887.90 to 907.90
     - 1169.36 to 1179.36
   * - VDD
     - north
     - TopMetal1
     - 1417.10 to 1437.10
     - 1169.36 to 1179.36
   * - VDD
     - south
     - TopMetal1
     - 283.10 to 303.10
     - 0.00 to 10.00
   * - VDD
     - south
     - TopMetal1
     - 887.90 to 907.90
     - 0.00 to 10.00
   * - VDD
     - south
     - TopMetal1
     - 1417.10 to 1437.10
     - 0.00 to 10.00
   * - VSS
     - north
     - TopMetal1
     - 245.30 to 265.30
     - 1169.36 to 1179.36
   * - VSS
     - north
     - TopMetal1
     - 850.10 to 870.10
     - 1169.36 to 1179.36
   * - VSS
     - north
     - TopMetal1
     - 1454.90 to 1474.90
     - 1169.36 to 1179.36
   * - VSS
     - south
     - TopMetal1
     - 245.30 to 265.30
     - 0.00 to 10.00
   * - VSS
     - south
     - TopMetal1
     - 850.10 to 870.10
     - 0.00 to 10.00
   * - VSS
     - south
     - TopMetal1
     - 1454.90 to 1474.90
     - 0.00 to 10.00

.. end generated supply

The block's own static drop at the workload's power is given below, with the pins as the
only sources.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Rail
     - Drop
     - Limit
     - Run
   * - ``VDD``
     - 0.51% (6.09 mV)
     - 1.6%
     - route-7, sign-off run at 66.6 mW over the search loop
   * - ``VSS``
     - 0.45% (5.38 mV)
     - 1.6%
     - route-7, sign-off run at 66.6 mW over the search loop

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

The block contains its own clock tree, clock gates and reset synchronizers. ``clk`` and
``reg_clk`` are unrelated, and the only paths between them are the register crossing
and the reset synchronizers, which the block's SDC bounds to one receiving period. The
clock and reset pins stand together at the middle of the north edge.

The insertion delays below are measured from each clock pin to the registers' clock
pins, and the memory clock lead is the registers' mean less the memory clock pins' mean.
They are taken from the same flat timing as the models.

.. generated clocks

From route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 10 26 24 20 20

   * - Corner
     - ``clk`` registers, least / mean / most (ns)
     - ``reg_clk`` registers (ns)
     - ``clk`` memory pins, mean (ns)
     - Memory clock lead (ns)
   * - slow
     - 1.939 / 2.206 / 2.646
     - 0.540 / 0.606 / 0.655
     - 1.422
     - 0.784
   * - typ
     - 1.266 / 1.447 / 1.772
     - 0.358 / 0.408 / 0.449
     - 0.975
     - 0.472
   * - fast
     - 0.886 / 1.023 / 1.271
     - 0.250 / 0.295 / 0.328
     - 0.708
     - 0.316

.. end generated clocks

The resets need no order. Each asserts asynchronously and is released inside the block
at the second edge of its own clock, and each clock must run for its domain to leave
reset. After the later of the two releases, the register port takes no request before the
third ``reg_clk`` edge, and ``s_axis_tready`` rises no earlier than the third ``clk``
edge after ``rst_n`` rises.

Port budgets
============

Every budget is the input and the output delay on its edge, against the mean clock
arrival at the block's registers. Every minimum delay is 0 ns, every input is driven by
``sg13g2_buf_4``, every output drives 20 fF, and every output comes straight from a
flip-flop. The block's share of a period is what the budget leaves, and the used part
of it is that share less the worst setup slack at slow in the functional mode, timed as
in sign-off with derates and uncertainty. The worst slacks over every path are given as
well, and on route-trial-2 they equal those of its sign-off run.

.. generated budgets

From route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 8 26 8 9 10 11 14 11

   * - Edge
     - Ports
     - Clock
     - Budget (ns)
     - Block's share (ns)
     - Setup slack, slow (ns)
     - Used of the share (ns)
     - Hold slack, fast (ns)
   * - west
     - ``s_axis_t*`` in
     - clk
     - 3.5
     - 5.195
     - -0.311
     - 5.506 (106%)
     - 0.010
   * - west
     - ``s_axis_tready``
     - clk
     - 3.5
     - 5.195
     - 3.268
     - 1.927 (37%)
     - 0.461
   * - east
     - ``m_axis_t*`` out
     - clk
     - 4.3
     - 4.395
     - 3.351
     - 1.044 (24%)
     - 0.143
   * - east
     - ``m_axis_tready``
     - clk
     - 4.3
     - 4.395
     - 0.822
     - 3.573 (81%)
     - 0.163
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 18
     - 22.000
     - 17.345
     - 4.655 (21%)
     - 0.078
   * - north
     - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 18
     - 22.000
     - 20.598
     - 1.402 (6%)
     - 0.149

Over every path the worst setup slack is -2.526 ns at slow and the worst hold slack -0.034 ns at fast.

.. end generated budgets

Models against flat timing
==========================

Each model is compared with flat timing of the block at its corner, on the final database
with that corner's parasitics and the model's own constraints. Setup and hold are given
against the clock edge at the block's clock pin, clock-to-output at the model's second
load point (23.4 fF), and the latencies to every register and memory clock pin. A
difference above 2% fails ``make views``.

.. generated liberty

From route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 20 20 20

   * - Corner
     - Check
     - Port
     - Liberty rise / fall (ns)
     - Flat timing rise / fall (ns)
     - Worst difference
   * - slow
     - setup
     - ``s_axis_tdata[0]``
     - -1.197 / -1.159
     - -1.198 / -1.159
     - +0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tdata[0]``
     - 1.275 / 1.266
     - 1.275 / 1.266
     - -0 ps (0.0%)
   * - slow
     - setup
     - ``s_axis_tdata[31]``
     - -0.981 / -0.976
     - -0.981 / -0.976
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tdata[31]``
     - 1.058 / 1.083
     - 1.058 / 1.083
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``s_axis_tvalid``
     - 0.476 / 1.410
     - 0.476 / 1.411
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tvalid``
     - 1.024 / 1.160
     - 1.024 / 1.160
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``s_axis_tlast``
     - -0.548 / -0.569
     - -0.548 / -0.569
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tlast``
     - 1.575 / 1.547
     - 1.575 / 1.547
     - -0 ps (0.0%)
   * - slow
     - setup
     - ``m_axis_tready``
     - 0.716 / 0.468
     - 0.717 / 0.468
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``m_axis_tready``
     - 1.244 / 1.369
     - 1.244 / 1.369
     - -0 ps (0.0%)
   * - slow
     - setup
     - ``reg_req``
     - 3.430 / 2.941
     - 3.430 / 2.941
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``reg_req``
     - 0.036 / 0.013
     - 0.036 / 0.013
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``reg_addr[0]``
     - -0.080 / -0.030
     - -0.080 / -0.030
     - +0 ps (0.2%)
   * - slow
     - hold
     - ``reg_addr[0]``
     - 0.167 / 0.151
     - 0.167 / 0.151
     - -0 ps (0.0%)
   * - slow
     - setup
     - ``reg_wdata[31]``
     - 0.214 / 0.506
     - 0.214 / 0.506
     - +0 ps (0.0%)
   * - slow
     - hold
     - ``reg_wdata[31]``
     - -0.082 / -0.374
     - -0.082 / -0.374
     - -0 ps (0.0%)
   * - slow
     - clock to output
     - ``s_axis_tready``
     - 3.822 / 3.672
     - 3.822 / 3.672
     - -0 ps (0.0%)
   * - slow
     - clock to output
     - ``m_axis_tdata[0]``
     - 2.764 / 2.745
     - 2.764 / 2.745
     - -0 ps (0.0%)
   * - slow
     - clock to output
     - ``m_axis_tdata[31]``
     - 2.791 / 2.767
     - 2.791 / 2.767
     - +0 ps (0.0%)
   * - slow
     - clock to output
     - ``m_axis_tvalid``
     - 2.851 / 2.822
     - 2.851 / 2.822
     - +0 ps (0.0%)
   * - slow
     - clock to output
     - ``reg_ack``
     - 1.443 / 1.404
     - 1.443 / 1.404
     - +0 ps (0.0%)
   * - slow
     - clock to output
     - ``reg_rdata[0]``
     - 1.346 / 1.317
     - 1.346 / 1.317
     - +0 ps (0.0%)
   * - slow
     - min latency
     - ``clk``
     - 1.284 / 1.284
     - 1.284 / 1.284
     - +0 ps (0.0%)
   * - slow
     - max latency
     - ``clk``
     - 2.646 / 2.646
     - 2.646 / 2.646
     - +0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tdata[0]``
     - -0.828 / -0.800
     - -0.828 / -0.800
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tdata[0]``
     - 0.872 / 0.863
     - 0.872 / 0.863
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tdata[31]``
     - -0.733 / -0.727
     - -0.733 / -0.727
     - +0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tdata[31]``
     - 0.777 / 0.789
     - 0.777 / 0.789
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tvalid``
     - 0.170 / 0.674
     - 0.170 / 0.674
     - +0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tvalid``
     - 0.733 / 0.836
     - 0.733 / 0.836
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tlast``
     - -0.416 / -0.432
     - -0.416 / -0.432
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tlast``
     - 1.036 / 1.026
     - 1.036 / 1.026
     - +0 ps (0.0%)
   * - typ
     - setup
     - ``m_axis_tready``
     - 0.298 / 0.130
     - 0.298 / 0.130
     - +0 ps (0.0%)
   * - typ
     - hold
     - ``m_axis_tready``
     - 0.858 / 0.932
     - 0.858 / 0.932
     - +0 ps (0.0%)
   * - typ
     - setup
     - ``reg_req``
     - 1.920 / 1.664
     - 1.920 / 1.664
     - +0 ps (0.0%)
   * - typ
     - hold
     - ``reg_req``
     - 0.049 / 0.025
     - 0.049 / 0.025
     - +0 ps (0.0%)
   * - typ
     - setup
     - ``reg_addr[0]``
     - -0.097 / -0.059
     - -0.097 / -0.059
     - +0 ps (0.0%)
   * - typ
     - hold
     - ``reg_addr[0]``
     - 0.147 / 0.128
     - 0.147 / 0.128
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``reg_wdata[31]``
     - 0.061 / 0.235
     - 0.061 / 0.235
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``reg_wdata[31]``
     - 0.016 / -0.162
     - 0.016 / -0.163
     - -0 ps (0.2%)
   * - typ
     - clock to output
     - ``s_axis_tready``
     - 2.419 / 2.305
     - 2.419 / 2.305
     - -0 ps (0.0%)
   * - typ
     - clock to output
     - ``m_axis_tdata[0]``
     - 1.789 / 1.775
     - 1.789 / 1.775
     - -0 ps (0.0%)
   * - typ
     - clock to output
     - ``m_axis_tdata[31]``
     - 1.801 / 1.784
     - 1.801 / 1.784
     - -0 ps (0.0%)
   * - typ
     - clock to output
     - ``m_axis_tvalid``
     - 1.838 / 1.819
     - 1.838 / 1.819
     - +0 ps (0.0%)
   * - typ
     - clock to output
     - ``reg_ack``
     - 0.928 / 0.900
     - 0.928 / 0.900
     - +0 ps (0.0%)
   * - typ
     - clock to output
     - ``reg_rdata[0]``
     - 0.853 / 0.832
     - 0.853 / 0.832
     - +0 ps (0.0%)
   * - typ
     - min latency
     - ``clk``
     - 0.870 / 0.870
     - 0.870 / 0.870
     - +0 ps (0.0%)
   * - typ
     - max latency
     - ``clk``
     - 1.772 / 1.772
     - 1.772 / 1.772
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tdata[0]``
     - -0.607 / -0.602
     - -0.607 / -0.602
     - +0 ps (0.0%)
   * - fast
     - hold
     - ``s_axis_tdata[0]``
     - 0.634 / 0.639
     - 0.634 / 0.639
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tdata[31]``
     - -0.577 / -0.578
     - -0.577 / -0.578
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``s_axis_tdata[31]``
     - 0.604 / 0.614
     - 0.604 / 0.614
     - -0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tvalid``
     - -0.020 / 0.326
     - -0.020 / 0.326
     - +0 ps (0.2%)
   * - fast
     - hold
     - ``s_axis_tvalid``
     - 0.583 / 0.634
     - 0.583 / 0.634
     - -0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tlast``
     - -0.355 / -0.362
     - -0.355 / -0.362
     - +0 ps (0.0%)
   * - fast
     - hold
     - ``s_axis_tlast``
     - 0.753 / 0.745
     - 0.753 / 0.745
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``m_axis_tready``
     - 0.051 / -0.051
     - 0.051 / -0.051
     - +0 ps (0.0%)
   * - fast
     - hold
     - ``m_axis_tready``
     - 0.643 / 0.696
     - 0.643 / 0.696
     - -0 ps (0.0%)
   * - fast
     - setup
     - ``reg_req``
     - 1.119 / 0.958
     - 1.119 / 0.958
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``reg_req``
     - 0.053 / 0.040
     - 0.053 / 0.040
     - +0 ps (0.1%)
   * - fast
     - setup
     - ``reg_addr[0]``
     - -0.095 / -0.081
     - -0.095 / -0.081
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``reg_addr[0]``
     - 0.127 / 0.120
     - 0.127 / 0.120
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``reg_wdata[31]``
     - -0.001 / 0.079
     - -0.002 / 0.079
     - +0 ps (2.0%)
   * - fast
     - hold
     - ``reg_wdata[31]``
     - 0.053 / -0.039
     - 0.053 / -0.039
     - -0 ps (0.0%)
   * - fast
     - clock to output
     - ``s_axis_tready``
     - 1.623 / 1.568
     - 1.623 / 1.567
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``m_axis_tdata[0]``
     - 1.247 / 1.240
     - 1.247 / 1.240
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``m_axis_tdata[31]``
     - 1.253 / 1.244
     - 1.253 / 1.244
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``m_axis_tvalid``
     - 1.276 / 1.265
     - 1.276 / 1.265
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``reg_ack``
     - 0.631 / 0.616
     - 0.631 / 0.616
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``reg_rdata[0]``
     - 0.573 / 0.561
     - 0.573 / 0.561
     - +0 ps (0.0%)
   * - fast
     - min latency
     - ``clk``
     - 0.627 / 0.627
     - 0.627 / 0.627
     - -0 ps (0.0%)
   * - fast
     - max latency
     - ``clk``
     - 1.271 / 1.271
     - 1.271 / 1.271
     - +0 ps (0.0%)

Every figure agrees within 2% or 1 ps.

.. end generated liberty

Register port
=============

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises
with ``reg_rdata``. It then drops ``reg_req``, and raises it again only after it has seen
``reg_ack`` low. A transfer takes about 8 to 10 ``reg_clk`` cycles. ``reg_ack`` never
rises while the core is in reset, and STATUS.CORE_RESET tells the host that a core
reset has occurred. The outcome of a transfer cut by either reset is given in
Pingtung-AF interface, section Resets and register transfers.

Test
====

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
     - memory BIST at 115 MHz, started by a write to BIST_START
   * - shift
     - 1
     - 1
     - scan shift at 40 ns on both clocks, the reset pins drive the resets directly

Memory BIST
-----------

The BIST runs March C- on all ten macros at once from the register port:

1. Wait until STATUS reads SEARCH_BUSY, RESULT_PENDING and BIST_BUSY low and INPUT_IDLE
   high, then write 0x1 to BIST_START (0x03).
2. Poll STATUS (0x02) until BIST_DONE (bit 8) is set, 7,686 ``clk`` cycles after the
   accepted start. BIST_REFUSED (bit 11) set instead means the start was refused.
3. Read BIST_RESULT (0x04) and write 0x100 to STATUS to clear BIST_DONE.

A good block reads BIST_RESULT 0x000 and STATUS 0x2110 after a run from reset (CORE_RESET,
BIST_DONE and INPUT_IDLE set, BIST_FAIL clear). A set bit of BIST_RESULT names the failing
macro: bits 0 to 3 the spectrum banks S0 to S3, bits 4 to 7 the work banks W0 to W3
(either port), bits 8 and 9 the tables T0 and T1. The run destroys the memory contents
and clears TABLES_VALID and any stored block, so the host loads the tables again.

Scan
----

Scan is full and muxed-D in eight chains. In shift mode both clocks run at 40 ns,
``rst_n`` and ``reg_rst_n`` drive every reset directly and are held high, and
``scan_in`` is changed and ``scan_out`` sampled at the falling clock edge. ``scan_en`` is
also the test enable of every clock gate. The chains have no lockup latches, and each
holds flops of one clock domain:

.. generated chains

Traced in the netlist of route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` carries
   * - ``scan_in[0]`` to ``scan_out[0]``
     - clk
     - 471
     - as shifted in
   * - ``scan_in[1]`` to ``scan_out[1]``
     - clk
     - 471
     - as shifted in
   * - ``scan_in[2]`` to ``scan_out[2]``
     - clk
     - 472
     - as shifted in
   * - ``scan_in[3]`` to ``scan_out[3]``
     - clk
     - 471
     - as shifted in
   * - ``scan_in[4]`` to ``scan_out[4]``
     - clk
     - 472
     - as shifted in
   * - ``scan_in[5]`` to ``scan_out[5]``
     - clk
     - 471
     - as shifted in
   * - ``scan_in[6]`` to ``scan_out[6]``
     - clk
     - 472
     - as shifted in
   * - ``scan_in[7]`` to ``scan_out[7]``
     - reg_clk
     - 85
     - as shifted in

.. end generated chains

A bit shifted into ``scan_in[n]`` appears unchanged on ``scan_out[n]`` after as many
shift cycles as chain n has flops, which is the flush signature that the gate-level
simulation checks.

Gate-level simulations
======================

``make final-sims`` runs the memory BIST and a scan flush of every chain on the final
netlist in Icarus Verilog, with the delays of the slow and of the fast SDF file.
``make final-sims-damaged`` runs them on a held read data bit of W2, on a flop of chain 0
whose scan enable is tied low, which cuts the chain in shift, and on an SDF file left
unread, and each must fail.

Icarus reads neither escaped names nor bus bits from an SDF file and stops reading the
file at the first construct that it does not parse. The scripts therefore give the
simulation copy of the netlist plain instance names, turn every wire delay into a
delayed assign in the netlist, and pass the cells' unconditional paths to
``$sdf_annotate``, with each memory's data outputs at the mean of their bits. The
memories' Liberty has no arc from the BIST clock, which shares the functional clock's net,
so the BIST clock takes the functional clock's path. Wire delays to the output ports are
left out, and the scan run keeps port models of the memories, so their delays are not
annotated there. A run fails on any SDF message from the simulator, and a few flops and a
memory are probed to show that their delays in the simulation are the annotated ones.
Icarus performs no timing checks, so a setup or hold miss shows only where it changes a
result. The standard cells' hold limits are negative at both corners (down to -0.23 ns
at fast), and a simulator that honours negative limits samples the data that much later.
Each negative hold limit is therefore added to the delay of its data pin inside the cell,
rising data from the rising limit and falling data from the falling one. The script
stops on a timing check that it cannot read or on a setup and hold window that would
turn negative. The memories' negative limits and the reset pins' removal limits are not
modelled.

.. generated simulations

From route-7 at commit c6c37b6.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Simulation
     - Result
   * - memory BIST, slow
     - PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 45952 cells and 104286 wire delays from pingtung_af_slow.sdf, 76 wire delays to output ports left out, 175 wire delays to antenna diodes left out, 8 probed transitions as annotated (399 s)
   * - memory BIST, fast
     - PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 45952 cells and 104286 wire delays from pingtung_af_fast.sdf, 76 wire delays to output ports left out, 175 wire delays to antenna diodes left out, 8 probed transitions as annotated (293 s)
   * - scan shift, slow
     - PASS  scan shift: 8 chains, 3385 flops, traced and observed lengths 471 471 472 471 472 471 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 536 shift cycles, 45942 cells and 104286 wire delays from pingtung_af_slow.sdf, 10 cells with port models alone not annotated, 76 wire delays to output ports left out, 175 wire delays to antenna diodes left out, 4 probed transitions as annotated, 366 s
   * - scan shift, fast
     - FAIL  scan shift: chain 1 of 471 flops shifts like a chain of 470

.. end generated simulations

Fill and density
================

The flow places decap and fill cells in every row gap, and ``scripts/fill.py`` adds
metal, Activ and top-metal fill to the GDS on the fill datatype, in 80 um tiles, as the
Pingtung-AF specification gives in section Fill and density. The sign-off DRC run of
route-7 found no fault on the filled GDS, the density rules included, with the
memories' own shapes counted.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - setup at slow
     - -2.526 ns on 398 endpoints in func and bist (route-7)
   * - hold at fast
     - -0.034 ns on 8 endpoints (route-7)
   * - slew and capacitance
     - 38 slew and 27 capacitance pins at slow, S0 read data 77.2 fF at fast (route-7)
   * - clock-pin slew at typical
     - 349.9 ps on 49 of 3,385 pins (route-7)
   * - spare coverage
     - 165.1 um over W1 against 150 um (route-7)
   * - scan shift with the fast delays
     - chain 1 shifts like 470 of its 471 flops (route-7)

The sign-off pending list, ``signoff/pending``, holds each of them.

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
