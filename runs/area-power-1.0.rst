Area and power 1.0: standard cells and power by origin
======================================================

Standard cells fill 57.9% of the core less the macros in route-12, the release 1.0
layout (commit 7a1dd8f): 48,751 cells and 698,310 um2 over 1,206,924 um2, against the
56% that the specification plans. The utilization check counts every standard cell but
fill (``sg13g2_fill_*``) and decap (``sg13g2_decap_*``), so antenna diodes, tie cells and
spares are in the figure, and the layout has no tap cells. The plan is about 22,400 um2
lower. Sign-off's power over the loop window at typical is 67.25 mW (clock network 20.8,
sequential 16.7, combinational 18.9, memories 10.9).

Method
------

``scripts/cell_origin.tcl`` reads the stage databases in flow order. An instance that
first appears at a stage was added by that stage, and its name prefix then gives the
step (``place*`` for timing-driven repair in global placement, ``input*``/``output*`` for
buffer_ports, ``hold*``, ``rebuffer*``, ``clkbuf_*``, ``clkload*``, ``eco_skew_*`` and so
on). A master change between stages is a resize, and its area change goes to that stage.
Resize rows therefore count resized instances and carry area only, and the power of a
resized instance stays with its origin. Power is sign-off's ``instances.tsv`` (typical,
loop window). The script stops with a message on a missing file, an instance that
matches no origin, or an instance without a power row.

Yosys names carry no unit, so each such cell was given the unit most common among the
cells on its nets (nets of more than 16 pins left out), in passes from the named cells
outwards. Every synthesis cell got a unit this way, but the split between units is an
estimate. Registers keep their synthesis size (``sg13g2_dfrbpq_1``), and the step to the
scan flop is the scan replacement row.

The stages read were ``1_synth``, ``2_1_floorplan``, ``3_3_place_gp``,
``3_4_place_resized``, ``4_1_cts``, ``5_1_grt``, ``5_2_route``, ``5_3_fillcell``, the ECO's
``round_1`` to ``round_5`` and ``6_final``::

    class                                         cells     area um2   power mW
    clock gates                                       7        215.9      0.037
    registers, u_bist                               500      24494.4       0.39
    registers, u_core_alive                           2         98.0      0.002
    registers, u_core_reset                           2         98.0       0.01
    registers, u_datapath.lane[0]                   188       9209.9      1.619
    registers, u_datapath.lane[1]                   188       9209.9      1.591
    registers, u_datapath.u_butterfly               313      15333.5      2.425
    registers, u_datapath.u_golden                  558      27335.8      2.468
    registers, u_datapath.u_metric                  414      20281.4       2.86
    registers, u_datapath.u_phase                    77       3772.1      0.462
    registers, u_datapath.u_read_xbar               320      15676.4      2.189
    registers, u_datapath.u_sequencer               139       6809.4      0.808
    registers, u_datapath.u_write_xbar              150       7348.3      1.086
    registers, u_input                               60       2939.3      0.303
    registers, u_port_alive                           2         98.0       0.01
    registers, u_port_reset                           2         98.0      0.002
    registers, u_reg_bank                           352      17244.1      0.178
    registers, u_reg_port                            81       3968.1      0.088
    registers, u_result                              37       1812.6      0.189
    synthesis, g_spectrum[0]                          1          7.3        0.0
    synthesis, g_spectrum[2]                          8         61.7      0.001
    synthesis, g_spectrum[3]                          1          7.3        0.0
    synthesis, g_table[0]                             1          9.1        0.0
    synthesis, u_bist                              2173      21439.0      0.766
    synthesis, u_core_alive                           1          5.4        0.0
    synthesis, u_core_reset                           2         16.3        0.0
    synthesis, u_datapath.lane[0]                  4518      46425.1      2.405
    synthesis, u_datapath.lane[1]                  3743      38162.3      1.959
    synthesis, u_datapath.u_butterfly              3600      34290.3      2.026
    synthesis, u_datapath.u_golden                 4344      38757.4      0.109
    synthesis, u_datapath.u_metric                 5928      56498.6      1.602
    synthesis, u_datapath.u_phase                  1548      15028.7      0.404
    synthesis, u_datapath.u_read_xbar              5222      53849.6      2.603
    synthesis, u_datapath.u_sequencer               942       9133.7      0.313
    synthesis, u_datapath.u_write_xbar             1928      18644.8      1.055
    synthesis, u_input                              105        889.1      0.005
    synthesis, u_port_alive                           1          5.4        0.0
    synthesis, u_port_reset                           2         14.5        0.0
    synthesis, u_reg_bank                          1160      10592.5      0.033
    synthesis, u_reg_port                           269       2153.7        0.0
    synthesis, u_result                              95        800.2       0.01
    scan replacement                               3385      49134.0        0.0
    tie cells, floorplan, memories                 1046       7591.4        0.0
    tie cells, floorplan, registers                 670       4862.6        0.0
    buffer_ports                                    148       1074.1        0.0
    global placement, repair_design                3172      26463.0       3.75
    global placement, resizes                        45         81.6        0.0
    scan chain port buffers                          16        145.2      0.001
    spares                                          872      13250.6        0.0
    placement, repair_design                       1019       9861.3      0.808
    clock load cells                                349       5895.0      1.041
    clock tree buffers                              953      43228.1      19.14
    clock, clkbuf_across                             22        518.9       0.17
    clock, memory clock buffers                      14        386.5      0.367
    post-tree hold                                  489       7985.2       0.21
    post-tree setup                                   1         14.5      0.001
    post-tree setup, resizes                          3          5.4        0.0
    global route, hold                              206       3363.9      0.099
    global route, repair_design                     371       7620.5      0.585
    global route, resizes                           310        800.2        0.0
    global route, setup                             116       1072.3      0.105
    antenna diodes                                  241       1311.8        0.0
    round_1, buffers                                 26        304.8      0.012
    round_1, hold                                    15        244.9      0.016
    round_1, resizes                                 24         68.9        0.0
    round_2, buffers                                  5         52.6      0.012
    round_2, resizes                                  3         14.5        0.0
    round_3, buffers                                  3         21.8      0.002
    round_3, resizes                                  2          7.3        0.0
    round_4, buffers                                  1          7.3        0.0
    round_4, clock moves                             11         79.8      0.038
    round_5, clock moves                              1          7.3      0.004
    decap                                         23769     284434.4      0.018
    fill                                          18089      47121.8        0.0
    memories                                         10          0.0     10.865
    standard cells less fill and decap            48751     698309.9     56.369
    all instances                                                        67.251

Grouped, with the share of the 698,310 um2 (decap and fill are outside the figure):

=============================== ====== ========== ====== ==========
Origin                          Cells  Area um2   Share  Power mW
=============================== ====== ========== ====== ==========
Synthesis logic, all units      35,592    346,792  49.7%      13.29
Registers, synthesis size        3,385    165,827  23.7%      16.68
Scan replacement (resize)            -     49,134   7.0%          -
Clock tree buffers (buf_16)        953     43,228   6.2%      19.14
Global placement repair          3,172     26,545   3.8%       3.75
Spares                             872     13,251   1.9%       0.00
Global route repair                693     12,857   1.8%       0.79
Tie cells                        1,716     12,454   1.8%       0.00
Placement repair_design          1,019      9,861   1.4%       0.81
Post-tree hold                     489      7,985   1.1%       0.21
Clock load cells                   349      5,895   0.8%       1.04
Antenna diodes                     241      1,312   0.2%       0.00
buffer_ports                       148      1,074   0.2%       0.00
ECO rounds 1 to 4 (all steps)       50        722   0.1%       0.04
Other clock cells                   55      1,208   0.2%       0.62
Memories                            10          -      -      10.87
Decap (not in the figure)       23,769    284,434      -       0.02
Fill (not in the figure)        18,089     47,122      -       0.00
=============================== ====== ========== ====== ==========

"Other clock cells" are the seven clock gates, 22 ``clkbuf_across_*``, 14 memory clock
buffers and the ECO's 12 ``eco_skew_*`` buffers. Every one of the 3,385 registers was
resized from ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` at the floorplan (14.5 um2 each).
The global route rows are repair_design (371 cells, 7,620 um2), setup (116, 1,072),
206 cells named ``hold*`` (3,364) and 310 resizes (800). The route log reports one hold
buffer inserted at that stage, and where the other 205 came from was not traced.

Power by the same classes adds to 67.251 mW. The clock network of 20.8 mW is tree
buffers 19.14, clock load cells 1.04, memory clock buffers 0.37, ``clkbuf_across`` 0.17,
ECO clock buffers 0.04 and clock gates 0.04. The internal power at the registers' clock
pins was not separated from the flops' other internal power (it stays in the 16.68 mW of
the register rows).

Clock tree
----------

The tree builder used ``sg13g2_buf_16`` alone (root, sink and characterization buffer,
``4_1_cts.log``). Timing at typical and slow used sign-off's extraction of the final
layout (``typ_1p20V_25C`` and ``slow_1p08V_125C`` parasitics), one corner a session.
Levels count clock cells from the clock source or gate, so they differ between clocks.

======= ====== ===== ============= ============== =============== ====== =================
Buffers Level  Count Slew typ ps   Slew slow ps   Load fF         Loads  Wire um
                     median / max  median / max   median / max    median median / max
======= ====== ===== ============= ============== =============== ====== =================
leaf    15     261   25 / 43       38 / 62        37 / 89         7      76 / 513
leaf    7      153   24 / 53       38 / 111       37 / 241        7      78 / 1,259
leaf    10     88    26 / 79       40 / 118       39 / 170        7      81 / 790
leaf    6      50    23 / 52       35 / 93        33 / 171        6      87 / 711
leaf    3      32    24 / 32       37 / 51        32 / 75         6      79 / 317
leaf    14     1     53            85             161             5      436
branch  14     63    44 / 88       74 / 155       141 / 409       5      322 / 1,598
branch  others 305   26 to 52 / 82 40 to 86 / 132 44 to 174 / 502 1 to 6 76 to 500 / 2,555
======= ====== ===== ============= ============== =============== ====== =================

The register clock pins see 25 ps median and 88 ps at worst at typical, against the
specification's 150 ps. A leaf ``buf_16`` drives about 37 fF, where ``sg13g2_buf_4``
gives about 56 ps at 40 fF and 30 ps input slew (typical library).

Estimate of a tree sized to its load: each tree buffer given the smallest buffer whose
output slew from the typical library tables, at its routed load and input slew, is at or
below 75 ps (half the limit). Wire resistance and the smaller input capacitance seen by
the level above are left out. The result is 4 ``buf_1``, 137 ``buf_2``, 605 ``buf_4``,
112 ``buf_8`` and 95 ``buf_16`` in place of 953 ``buf_16``, about 26,200 um2 less and
about 10.5 mW less internal power (library energy at 115 MHz). Both are estimates and
need a tree built and timed that way.

Repair buffers
--------------

Limits are those of the slow library that repair used (0.3 pF default and the cell's
``max_capacitance``, 2.507 ns default transition), less the flow's 20% slew and
capacitance margin. At the slow corner of sign-off's extraction:

============================= ======= ========== =============== ================
Stage                         Buffers Driven net Net before also Both nets as one
                                      under 50%  under 50%       under 50% (est.)
============================= ======= ========== =============== ================
Global placement (``place*``)   3,172      3,024           2,901            2,335
Placement repair_design         1,019        994             749              631
Global route repair_design        371        371             297              199
Global route setup                116        116             116              115
buffer_ports                      148        147             116              115
ECO rounds (all)                   35         30              29               25
============================= ======= ========== =============== ================

The last column adds the two nets' capacitance less the buffer's input pin and compares
it with the upstream driver's limit. It says where removal is worth a trial, and delay
was not checked.

Hold cells and upsized cells
----------------------------

Of the 710 hold cells (489 after the tree, 206 ``hold*`` at global route, 15 in round 1),
all 710 show more than 50 ps of hold slack at their output at the fast corner
(sign-off's ``fast_1p32V_m40C`` extraction), 706 more than 100 ps. This slack includes the
cell's own delay, which was not subtracted, so the count is an upper bound on the cells
that could be removed, not a list.

Upsized cells after the floorplan were 45 at global placement, 3 after the tree, 310 at
global route (all up in its log) and 29 in the ECO rounds. At the slow corner 45, 0, 75
and 1 of them have more than 1 ns of setup slack at their output.

Tie cells at the memories
-------------------------

Repair_tie_fanout at the floorplan gave every tied input its own tie cell: 1,046 at the
memories (65 at each single-port memory, 164 at each work memory, 130 high and 34 low)
and 670 on the reset pins of flops without reset. Synthesis' own two ties were removed.
The memory ties stand at a median pitch of 1.92 um, one pin each. Grouping each memory's
tied pins (by the pin positions in the memory's abstract) so that one tie serves the
pins within 20 um along the pin edge needs 17 ties for a single-port memory and 42 for a
work memory, 270 in all instead of 1,046, about 5,600 um2 less (estimate, routing
not checked).

Reading
-------

The 22,400 um2 over the plan come first from the clock tree, whose 953 ``buf_16`` take
43,228 um2 and 19.1 mW while driving 37 fF at a typical leaf. A tree sized to its load
is estimated at 26,200 um2 and 10.5 mW less, which alone covers the excess. The tie
cells come next (about 5,600 um2 by sharing ties along the memory pin edges), then the
timing-driven repair in global placement (26,545 um2, most of its buffers driving nets
under half the limits), and the hold cells (11,594 um2 with slack left at fast after
routing, pending a check of their own delay). The spares (13,251 um2) and the scan
replacement (49,134 um2) are by design. The scan replacement alone is 4.1% of the free
core. All savings above
are estimates from the route-12 layout and were not tried in a build.

Not checked
-----------

The register clock-pin power, wire resistance in the tree estimate, delay in the repair
buffer and hold cell counts, and the origin of 205 of the global route ``hold*`` cells.
Units of yosys-named cells are assigned by their neighbours and can be off at unit
boundaries.

Commands
--------

Run from the project directory (paths of route-12's build)::

    R=build/flow/results/ihp-sg13g2/pingtung_af/base
    E=build/flow/eco
    ORIGIN_STAGES="$R/1_synth.odb $R/2_1_floorplan.odb $R/3_3_place_gp.odb \
      $R/3_4_place_resized.odb $R/4_1_cts.odb $R/5_1_grt.odb $R/5_2_route.odb \
      $R/5_3_fillcell.odb $E/round_1.odb $E/round_2.odb $E/round_3.odb $E/round_4.odb \
      $E/round_5.odb $R/6_final.odb" \
    ORIGIN_POWER=build/signoff/final/power/instances.tsv \
      openroad -threads 2 -no_init -exit scripts/cell_origin.tcl
