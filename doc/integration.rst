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

From route-20 at commit 541437c.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - SHA-256
   * - ``build/views/pingtung_af.gds``
     - ``fa88f9c17d964e864e4c8dfd2c8a3b0b053ae2646866046e82f907ded2ae2126``
   * - ``build/views/pingtung_af.v``
     - ``662bf3510d720866e6d90ef8dc0bec3d729f4fb5d42016db466bb17df6a8827d``
   * - ``build/views/pingtung_af_pg.v``
     - ``067cee8da0d5110a47fb56c14656f4f2dcec8dbcbe520bd684f97440365c3023``
   * - ``build/views/pingtung_af_slow.spef``
     - ``dbae9bad24cf712199934eaba2d8da924d541a2fbac91618d7062fb15ec07332``
   * - ``build/views/pingtung_af_typ.spef``
     - ``b5c217589ed8bb0a0c2a06f1e6f48a364f7e0fbbd0e6a2d7754e92767abbcf4f``
   * - ``build/views/pingtung_af_fast.spef``
     - ``0ee30308c9e75fd927ba4d7a8c3f40a5a30628a6e4c5b07521ab957c47a465b0``

.. end generated checksums

Pins
====

The table is generated from the abstract by ``scripts/integration_doc.py``. A position is
the centre of the pin along its edge, measured from the block's lower left corner.

.. generated pins

Generated from the abstract of route-20 at commit 541437c.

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
     - ``reg_addr[7:0]``
     - Metal2
     - 729.12 to 860.64
     - x
   * - north
     - ``reg_wdata[31:0]``
     - Metal2
     - 732.00 to 1027.68
     - x
   * - north
     - ``reg_we``
     - Metal2
     - 737.76
     - x
   * - north
     - ``scan_en``
     - Metal2
     - 742.56
     - x
   * - north
     - ``scan_out[7:0]``
     - Metal2
     - 743.52 to 750.24
     - x
   * - north
     - ``reg_rdata[31:0]``
     - Metal2
     - 824.16 to 1026.72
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
     - 987.36 to 995.04
     - x
   * - north
     - ``reg_ack``
     - Metal2
     - 996.00
     - x
   * - north
     - ``test_mode``
     - Metal2
     - 1014.24
     - x
   * - north
     - ``reg_req``
     - Metal2
     - 1021.92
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

Generated from the abstract of route-20 at commit 541437c.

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
     - 0.355% (4.26 mV)
     - 1.6%
     - route-20, sign-off run at 56.5 mW over the search loop
   * - ``VSS``
     - 0.373% (4.48 mV)
     - 1.6%
     - route-20, sign-off run at 56.5 mW over the search loop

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

The edge table of Pingtung-AF interface, section Register port, holds at 8.695 ns and
40 ns. Either clock may run slower, provided that the ``clk`` period stays at most half
the ``reg_clk`` period.

The insertion delays below are measured from each clock pin to the registers' clock
pins, and the memory clock lead is the registers' mean less the memory clock pins' mean.
They are taken from the same flat timing as the models.

.. generated clocks

From route-20 at commit 541437c.

.. list-table::
   :header-rows: 1
   :widths: 10 26 24 20 20

   * - Corner
     - ``clk`` registers, least / mean / most (ns)
     - ``reg_clk`` registers (ns)
     - ``clk`` memory pins, mean (ns)
     - Memory clock lead (ns)
   * - slow
     - 1.870 / 2.046 / 2.486
     - 0.369 / 0.403 / 0.475
     - 0.937
     - 1.109
   * - typ
     - 1.185 / 1.300 / 1.588
     - 0.235 / 0.256 / 0.302
     - 0.640
     - 0.660
   * - fast
     - 0.800 / 0.882 / 1.073
     - 0.163 / 0.175 / 0.204
     - 0.460
     - 0.422

.. end generated clocks

The resets need no order. Each asserts asynchronously and is released inside the block
at the second edge of its own clock, and each clock must run for its domain to leave
reset. After the later of the two releases, the register port takes no request before the
fifth ``reg_clk`` edge, and ``s_axis_tready`` rises no earlier than the third ``clk``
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

From route-20 at commit 541437c.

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
     - 0.378
     - 4.817 (93%)
     - 0.058
   * - west
     - ``s_axis_tready``
     - clk
     - 3.5
     - 5.195
     - 3.279
     - 1.916 (37%)
     - 0.438
   * - east
     - ``m_axis_t*`` out
     - clk
     - 4.3
     - 4.395
     - 2.322
     - 2.073 (47%)
     - 0.147
   * - east
     - ``m_axis_tready``
     - clk
     - 4.3
     - 4.395
     - 0.205
     - 4.190 (95%)
     - 0.372
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 18
     - 22.000
     - 17.945
     - 4.055 (18%)
     - 0.128
   * - north
     - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 18
     - 22.000
     - 20.783
     - 1.217 (6%)
     - 0.165

Over every path the worst setup slack is 0.064 ns at slow and the worst hold slack 0.058 ns at fast.

.. end generated budgets

Models against flat timing
==========================

Each model is compared with flat timing of the block at its corner, on the final database
with that corner's parasitics and the model's own constraints. Setup and hold are given
against the clock edge at the block's clock pin, clock-to-output at the model's second
load point (23.4 fF), and the latencies to every register and memory clock pin. A
difference above 2% fails ``make views``.

.. generated liberty

From route-20 at commit 541437c.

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
     - -1.424 / -1.421
     - -1.424 / -1.421
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tdata[0]``
     - 1.502 / 1.528
     - 1.502 / 1.528
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``s_axis_tdata[31]``
     - -1.422 / -1.410
     - -1.422 / -1.410
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tdata[31]``
     - 1.500 / 1.517
     - 1.500 / 1.517
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``s_axis_tvalid``
     - 0.569 / 1.732
     - 0.569 / 1.732
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tvalid``
     - 0.845 / 0.942
     - 0.845 / 0.942
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``s_axis_tlast``
     - -0.247 / -0.266
     - -0.247 / -0.267
     - +0 ps (0.0%)
   * - slow
     - hold
     - ``s_axis_tlast``
     - 1.171 / 1.163
     - 1.171 / 1.163
     - -0 ps (0.0%)
   * - slow
     - setup
     - ``m_axis_tready``
     - 1.476 / 1.026
     - 1.476 / 1.026
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``m_axis_tready``
     - 0.150 / 0.590
     - 0.150 / 0.590
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``reg_req``
     - 3.095 / 2.200
     - 3.095 / 2.200
     - +0 ps (0.0%)
   * - slow
     - hold
     - ``reg_req``
     - -0.441 / -0.350
     - -0.441 / -0.350
     - -0 ps (0.0%)
   * - slow
     - setup
     - ``reg_addr[0]``
     - 0.192 / 0.230
     - 0.192 / 0.230
     - -0 ps (0.0%)
   * - slow
     - hold
     - ``reg_addr[0]``
     - -0.108 / -0.111
     - -0.108 / -0.111
     - +0 ps (0.0%)
   * - slow
     - setup
     - ``reg_wdata[31]``
     - 0.279 / 0.374
     - 0.279 / 0.374
     - +0 ps (0.0%)
   * - slow
     - hold
     - ``reg_wdata[31]``
     - -0.138 / -0.240
     - -0.138 / -0.240
     - -0 ps (0.0%)
   * - slow
     - clock to output
     - ``s_axis_tready``
     - 3.648 / 3.473
     - 3.648 / 3.473
     - +0 ps (0.0%)
   * - slow
     - clock to output
     - ``m_axis_tdata[0]``
     - 2.819 / 2.784
     - 2.819 / 2.784
     - +0 ps (0.0%)
   * - slow
     - clock to output
     - ``m_axis_tdata[31]``
     - 2.650 / 2.626
     - 2.650 / 2.626
     - +0 ps (0.0%)
   * - slow
     - clock to output
     - ``m_axis_tvalid``
     - 3.782 / 3.598
     - 3.782 / 3.598
     - -0 ps (0.0%)
   * - slow
     - clock to output
     - ``reg_ack``
     - 1.319 / 1.269
     - 1.319 / 1.269
     - +0 ps (0.0%)
   * - slow
     - clock to output
     - ``reg_rdata[0]``
     - 1.233 / 1.181
     - 1.233 / 1.181
     - -0 ps (0.0%)
   * - slow
     - min latency
     - ``clk``
     - 0.865 / 0.865
     - 0.865 / 0.865
     - +0 ps (0.0%)
   * - slow
     - max latency
     - ``clk``
     - 2.486 / 2.486
     - 2.486 / 2.486
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tdata[0]``
     - -0.931 / -0.920
     - -0.931 / -0.920
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tdata[0]``
     - 0.975 / 0.984
     - 0.975 / 0.984
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tdata[31]``
     - -0.918 / -0.901
     - -0.918 / -0.901
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tdata[31]``
     - 0.962 / 0.964
     - 0.962 / 0.964
     - +0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tvalid``
     - 0.278 / 0.916
     - 0.278 / 0.916
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tvalid``
     - 0.554 / 0.628
     - 0.554 / 0.628
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``s_axis_tlast``
     - -0.171 / -0.186
     - -0.172 / -0.186
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``s_axis_tlast``
     - 0.730 / 0.735
     - 0.731 / 0.735
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``m_axis_tready``
     - 0.763 / 0.524
     - 0.763 / 0.523
     - +0 ps (0.0%)
   * - typ
     - hold
     - ``m_axis_tready``
     - 0.202 / 0.423
     - 0.202 / 0.423
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``reg_req``
     - 1.778 / 1.280
     - 1.778 / 1.280
     - +0 ps (0.0%)
   * - typ
     - hold
     - ``reg_req``
     - -0.256 / -0.206
     - -0.256 / -0.206
     - -0 ps (0.0%)
   * - typ
     - setup
     - ``reg_addr[0]``
     - 0.107 / 0.137
     - 0.107 / 0.137
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``reg_addr[0]``
     - -0.059 / -0.070
     - -0.059 / -0.070
     - -0 ps (0.1%)
   * - typ
     - setup
     - ``reg_wdata[31]``
     - 0.151 / 0.214
     - 0.151 / 0.214
     - -0 ps (0.0%)
   * - typ
     - hold
     - ``reg_wdata[31]``
     - -0.068 / -0.138
     - -0.068 / -0.138
     - +0 ps (0.0%)
   * - typ
     - clock to output
     - ``s_axis_tready``
     - 2.261 / 2.127
     - 2.261 / 2.127
     - +0 ps (0.0%)
   * - typ
     - clock to output
     - ``m_axis_tdata[0]``
     - 1.761 / 1.735
     - 1.761 / 1.735
     - -0 ps (0.0%)
   * - typ
     - clock to output
     - ``m_axis_tdata[31]``
     - 1.669 / 1.653
     - 1.669 / 1.653
     - +0 ps (0.0%)
   * - typ
     - clock to output
     - ``m_axis_tvalid``
     - 2.309 / 2.179
     - 2.309 / 2.179
     - -0 ps (0.0%)
   * - typ
     - clock to output
     - ``reg_ack``
     - 0.810 / 0.773
     - 0.810 / 0.773
     - -0 ps (0.0%)
   * - typ
     - clock to output
     - ``reg_rdata[0]``
     - 0.762 / 0.724
     - 0.762 / 0.724
     - -0 ps (0.0%)
   * - typ
     - min latency
     - ``clk``
     - 0.599 / 0.599
     - 0.599 / 0.599
     - -0 ps (0.0%)
   * - typ
     - max latency
     - ``clk``
     - 1.588 / 1.588
     - 1.588 / 1.588
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tdata[0]``
     - -0.641 / -0.641
     - -0.641 / -0.641
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``s_axis_tdata[0]``
     - 0.668 / 0.677
     - 0.668 / 0.677
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tdata[31]``
     - -0.627 / -0.624
     - -0.627 / -0.624
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``s_axis_tdata[31]``
     - 0.654 / 0.661
     - 0.654 / 0.661
     - -0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tvalid``
     - 0.094 / 0.514
     - 0.094 / 0.514
     - +0 ps (0.0%)
   * - fast
     - hold
     - ``s_axis_tvalid``
     - 0.403 / 0.439
     - 0.403 / 0.439
     - -0 ps (0.0%)
   * - fast
     - setup
     - ``s_axis_tlast``
     - -0.151 / -0.154
     - -0.151 / -0.154
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``s_axis_tlast``
     - 0.501 / 0.504
     - 0.501 / 0.504
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``m_axis_tready``
     - 0.390 / 0.236
     - 0.390 / 0.236
     - +0 ps (0.0%)
   * - fast
     - hold
     - ``m_axis_tready``
     - 0.188 / 0.343
     - 0.188 / 0.343
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``reg_req``
     - 1.057 / 0.777
     - 1.057 / 0.777
     - +0 ps (0.0%)
   * - fast
     - hold
     - ``reg_req``
     - -0.162 / -0.123
     - -0.162 / -0.123
     - +0 ps (0.0%)
   * - fast
     - setup
     - ``reg_addr[0]``
     - 0.066 / 0.078
     - 0.066 / 0.078
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``reg_addr[0]``
     - -0.035 / -0.039
     - -0.035 / -0.039
     - -0 ps (0.1%)
   * - fast
     - setup
     - ``reg_wdata[31]``
     - 0.089 / 0.114
     - 0.089 / 0.114
     - -0 ps (0.0%)
   * - fast
     - hold
     - ``reg_wdata[31]``
     - -0.037 / -0.069
     - -0.037 / -0.069
     - +0 ps (0.1%)
   * - fast
     - clock to output
     - ``s_axis_tready``
     - 1.466 / 1.402
     - 1.466 / 1.402
     - -0 ps (0.0%)
   * - fast
     - clock to output
     - ``m_axis_tdata[0]``
     - 1.166 / 1.153
     - 1.166 / 1.153
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``m_axis_tdata[31]``
     - 1.121 / 1.112
     - 1.121 / 1.112
     - -0 ps (0.0%)
   * - fast
     - clock to output
     - ``m_axis_tvalid``
     - 1.482 / 1.419
     - 1.482 / 1.419
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``reg_ack``
     - 0.521 / 0.502
     - 0.521 / 0.502
     - +0 ps (0.0%)
   * - fast
     - clock to output
     - ``reg_rdata[0]``
     - 0.495 / 0.475
     - 0.494 / 0.475
     - -0 ps (0.0%)
   * - fast
     - min latency
     - ``clk``
     - 0.433 / 0.433
     - 0.433 / 0.433
     - +0 ps (0.0%)
   * - fast
     - max latency
     - ``clk``
     - 1.073 / 1.073
     - 1.073 / 1.073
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
2. Poll STATUS (0x02) until BIST_DONE (bit 8) is set, 7,687 ``clk`` cycles after the
   cycle in which the start is accepted. BIST_REFUSED (bit 11) set instead means the
   start was refused.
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

Traced in the netlist of route-20 at commit 541437c.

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
     - 474
     - as shifted in
   * - ``scan_in[2]`` to ``scan_out[2]``
     - clk
     - 470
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
     - 472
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

From route-20 at commit 541437c.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Simulation
     - Result
   * - memory BIST, slow
     - PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 46610 cells and 104978 wire delays from pingtung_af_slow.sdf, 10478 data pins delayed by their negative hold limits, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 8 probed transitions as annotated (1027 s)
   * - memory BIST, fast
     - PASS gate bist: March C- on 10 macros, BIST_DONE after 7636 to 7723 clk cycles, BIST_RESULT 0x000, 46610 cells and 104978 wire delays from pingtung_af_fast.sdf, 10478 data pins delayed by their negative hold limits, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 8 probed transitions as annotated (1104 s)
   * - scan shift, slow
     - PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 46600 cells and 104978 wire delays from pingtung_af_slow.sdf, 10478 data pins delayed by their negative hold limits, 10 cells with port models alone not annotated, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 4 probed transitions as annotated, 1101 s
   * - scan shift, fast
     - PASS  scan shift: 8 chains, 3387 flops, traced and observed lengths 471 474 470 471 472 472 472 85, chains 0 1 2 3 4 5 6 on clk and 7 on reg_clk, 0 lockup latches, 538 shift cycles, 46600 cells and 104978 wire delays from pingtung_af_fast.sdf, 10478 data pins delayed by their negative hold limits, 10 cells with port models alone not annotated, 76 wire delays to output ports left out, 2383 wire delays to antenna diodes left out, 4 probed transitions as annotated, 1127 s

.. end generated simulations

Fill and density
================

The flow places decap and fill cells in every row gap, and ``scripts/fill.py`` adds
metal, Activ and top-metal fill to the GDS on the fill datatype, in 80 um tiles, as the
Pingtung-AF specification gives in section Fill and density. The sign-off DRC run of
route-20 found no fault on the filled GDS, the density rules and the kit's extra rules
included, with the memories' own shapes counted.

Open items
==========

The views are those of route-20, the layout that ``make signoff`` of commit 541437c built
from a clean checkout (views committed at f38c58f). Its sign-off run with these views
ends SIGNOFF PASS, with setup at slow met by 0.064 ns, hold at fast by 0.060 ns and the
worst clock-pin slew at typical 95.2 ps. Every memory input and every gate on a memory
output has an antenna diode within 25 um, and the strict antenna check flags no gate.
Route-20 is not a release: the own clock lead check gives 1.131 ns of lead at slow and
0.436 ns at fast, but the register bank's registers come up to 0.400 ns after the
registers' mean at slow, where 0.3 ns is allowed. Release 1.1 (route-18, views at
331de35) is the signed-off layout. Its views have no diode at the memories' pins, and on
the strict antenna reading five of its nets into memories are over the rule. Release
1.0's views are those of commit 409ef5a. The misses that the verification notes list
are summarized in the release notes.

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
