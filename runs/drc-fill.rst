Fill, density and the well rules beside the memories
====================================================

Run drc-fill added the fill of ``scripts/fill.py`` (commit f977c9d with the script
added, three layers at a time) to three layouts, and held each to the kit's density deck
(``run_drc.py --density_only``, three threads) and to the kit's fill rules:

* the GDS of route-trial-2 as streamed (commit e0ec244, with the flow's density fill),
* the same GDS with the flow's fill cell removed, which is what the flow streams with
  ``USE_FILL = 0``,
* a GDS streamed from the placed database of commit f977c9d with the platform's layer
  file, which has no routing, no decap and no filler cells.

The whole DRC decks, LVS and a sign-off run were not run on a filled layout. The fill is
called with the unfilled GDS, the output GDS and the top cell::

    python3 scripts/fill.py 6_1_merged.gds 6_final.gds pingtung_af --jobs 3

Memories
--------

The flow streams the memories' own GDS into ``6_final.gds``, and the density deck counts
their shapes: the density run of route-trial-2's sign-off read 4.5 million Activ
polygons, nearly all of them the memories'. The record of route-trial-2 takes the
memories as empty for density, which is not the case. The sign-off's back-end and well
runs do read them as black boxes, which keep the memories' NWell, SRAM marker and metal
but no Activ or Cont. Their density, measured on the kit's GDS over each outline:

.. list-table::
   :header-rows: 1

   * - Layer
     - 512x32 single-port
     - 256x32 two-port
     - 256x32 single-port
   * - Activ
     - 35.3%
     - 41.1%
     - 37.0%
   * - GatPoly
     - 20.0%
     - 19.4%
     - 19.7%
   * - Metal1
     - 38.6%
     - 38.1%
     - 39.1%
   * - Metal2
     - 37.3%
     - 40.2%
     - 36.5%
   * - Metal3
     - 41.0%
     - 44.7%
     - 40.2%
   * - Metal4
     - 47.8%
     - 45.6%
     - 47.3%
   * - Metal5, TopMetal1, TopMetal2
     - none
     - none
     - none

The ten memories cover 39% of the die, so outside them route-trial-2 held 8.7% Metal2
and 6.7% Metal4. That is why Metal2 to Metal5 stood under 35%, and the flow's fill
(2 x 5 um shapes 1.2 um apart, 1 um from wires) added only 3.7% on Metal2.

Density
-------

Figures from the kit's density deck. The first column is the density run of
route-trial-2's sign-off.

.. list-table::
   :header-rows: 1

   * - Layer
     - route-trial-2
     - filled
     - without flow fill
     - filled
     - placed f977c9d
     - filled
   * - Activ
     - 36.00%
     - 41.23%
     - 36.00%
     - 41.23%
     - 28.32%
     - 39.92%
   * - GatPoly
     - 19.12%
     - 19.12%
     - 19.12%
     - 19.12%
     - 12.21%
     - 12.21%
   * - Metal1
     - 36.19%
     - 41.70%
     - 36.06%
     - 41.79%
     - 30.14%
     - 43.00%
   * - Metal2
     - 24.00%
     - 38.59%
     - 20.30%
     - 39.70%
     - 15.07%
     - 47.38%
   * - Metal3
     - 28.29%
     - 37.77%
     - 25.68%
     - 38.53%
     - 16.63%
     - 48.23%
   * - Metal4
     - 31.12%
     - 41.60%
     - 22.23%
     - 43.42%
     - 18.20%
     - 49.00%
   * - Metal5
     - 32.86%
     - 42.09%
     - 16.26%
     - 45.43%
     - 9.43%
     - 49.99%
   * - TopMetal1
     - 41.72%
     - 43.43%
     - 31.26%
     - 41.74%
     - 24.59%
     - 44.35%
   * - TopMetal2
     - 46.22%
     - 47.51%
     - 0.00%
     - 36.09%
     - 0.00%
     - 36.09%
   * - rules broken
     - M2.j to M5.j, M2Fil.h (8 windows), M3Fil.h, M4Fil.h
     - none
     - M2.j to M5.j, M2Fil.h, M4Fil.h, M5Fil.h (8 windows each), M3Fil.h (3), TM2.c
     - none
     - AFil.g, GFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h (8 windows each), TM1.c, TM2.c
     - GFil.g

The placed database has no decap and no filler cells, so its GatPoly stays at 12.2%. The
routed layout carries 19.1% with its 26,342 decap cells, and GatPoly is not filled.
Without the flow's fill the own fill reaches about one point more on Metal2 and Metal3,
because the flow's widely spaced shapes no longer take the room.

Activ fill stands only where no cell stands: 108,000 um^2 on route-trial-2, 73% of it in
the channels' blocked columns and the rest in the die margin.

Fill rules
----------

The kit's fill tables (metalnfiller, topmetal1filler, topmetal2filler, activfiller and
gatpolyfiller of the main deck) and the filler sections of its maximal rule set (M1Fil.a1
to TM2Fil.d, AFil.a to AFil.i, GFil.a to GFil.j) found nothing on any of the three filled
layouts. The maximal sections ran from a copy of its layer definitions and filler
sections in the build folder. A version of the fill without the last spacing check within
each tile broke M2Fil.b 428 times, M3Fil.b 82 times and M4Fil.b 11 times, where two free
areas met at a corner. Fill lies only on the fill datatype, and the kit's back-end rules
for drawn layers do not read it, so it adds no spacing fault to them.

Run times on three cores:

.. list-table::
   :header-rows: 1

   * - Step
     - route-trial-2
     - placed f977c9d
   * - fill, wall clock
     - 93 s
     - 110 s
   * - slowest layers (Activ, Metal2, Metal1)
     - 89 s, 60 s, 55 s
     - 109 s, 49 s, 48 s
   * - density deck
     - 200 to 249 s, 1.4 GB
     - 91 to 160 s, 1.1 GB
   * - fill tables of the main deck
     - 146 to 152 s
     - 114 s
   * - filler sections of the maximal rule set
     - 14 to 17 s
     - 6 s

Each fill process takes about 300 MB. The GDS of route-trial-2 grows from 56 MB to 69 MB.

NW.b1 beside the memories
-------------------------

NW.b1 asks for 1.8 um of PWell between NWell regions of different nets. The memories'
NWell reaches their outline: the single-port arrays have upright well stripes, 1.15 um
wide at a 2.81 um pitch, that end on the top edge, and the periphery well reaches both
side edges and 0.225 um below the outline. A cell's NWell reaches 0.39 um past its row
edge and 0.24 um past its ends. In the sign-off's black-box view the memory wells have no
taps, so they are never the net of the cells' wells, and NW.b1 holds between them.

The 561 NW.b1 markers of route-trial-2 lie in three places. There are 264 along the top
edges of T0 and T1, where the flipped row at 1,118.88 um put its NWell 1.79 um above the
stripes, and 260 between the stripes of T0 and T1 themselves, over their full height.
The other 37 lie west of W1 and W3, where the rows ended 2.0 um from the macros and their
NWell came within 1.76 um of the periphery well. The kit's deck on the full GDS of
route-trial-2, with the memories' layout in place, finds no NW.b1 (134 s).

A scratch layout of one memory and two cell rows, run through the kit's nwell table:

.. list-table::
   :header-rows: 1

   * - Memory and rows
     - NW.b1
   * - 256x32 single-port, flipped row 2.18 um above, rows not tied to the memory
     - 132
   * - the same, flipped row 2.19 or 2.20 um above
     - 0
   * - the same, first row removed (upright row 5.96 um above)
     - 0
   * - the same at 2.18 um, row supply tied to VDDARRAY! on Metal4
     - 0
   * - black box (NWell and SRAM marker only), no rows
     - 130
   * - black box, flipped row 2.18 um above
     - 394
   * - black box, flipped row 2.20 um above, or first row removed
     - 130
   * - two-port black box, rows ending 2.00 um west of it
     - 36
   * - two-port black box, rows ending 2.48 um west of it
     - 0
   * - two-port with its layout, rows ending 2.00 um west of it
     - 0

The scratch black box keeps 130 markers between its own stripes without any row, where
route-trial-2 showed none on S0 to S3, so only its differences are read. They match
route-trial-2: the flipped row 2.18 um above the tables adds 264 markers, and rows ending
2.0 um beside the two-port memory add markers along its side, which 2.48 um removes.

On the floorplan of commit f977c9d, whose halo is 2.5 um above and below the macros and
2.0 um beside them, 72 rows end 1.76 um from the wells of W1 and W3. A halo of 2.3 um
beside the macros ends them at 1,041.60 um, 2.24 um from the wells, shortens the 76 rows
between the work banks by one site at each end (276 um^2), and leaves no row within
1.8 um of a memory well.

pSD.k
-----

pSD.k asks for 0.25 um^2 of pSD in each region. Its one marker in route-trial-2, at
(1,089.05, 253.08), is the pSD tie strip (0.62 x 0.36 um, 0.22 um^2) of a lone
``sg13g2_fill_1``. The row east of S2 starts at 1,089.12 um, one site before the
channel's blocked column at 1,089.60 um, so the filler placement put a one-site filler
there with no neighbour to merge its strip with. In the kit's rule a lone
``sg13g2_fill_1`` breaks pSD.k, while a lone ``sg13g2_fill_2`` or two abutting
``sg13g2_fill_1`` do not. On the placed database of commit f977c9d the same one-site
pieces stand in rows ROW_64_3 and ROW_65_3, and the filler placement puts an
``sg13g2_fill_1`` in each. With a hard placement blockage over every row piece narrower
than two sites beside a blockage, it puts none there.
