Tree, ties and global-route repair for release 1.1
==================================================

Release 1.0 (route-12) placed 57.9% of the core less the macros against the 56% planned,
and its global route wrote a database at -2.210 ns. The record of its cells by origin
(area-power-1.0) puts the clock tree first: 953 ``sg13g2_buf_16`` of 45.4 um2 each,
43,228 um2 and 19.1 mW, where a leaf drives about 37 fF. Tie cells follow, one to a
pin, 1,716 cells and 12,454 um2. The record of wire estimates (correlation-1.0) found
that the global route's repair reported -0.048 ns and the database that the stage wrote
timed at -2.210 ns. The runs below were judged at the tree or the global route, on
route-12's synthesis, with the figures of the flow's own estimates at slow unless a
line says otherwise.

Clock tree
----------

Left to choose, the tree builder characterized and used ``sg13g2_buf_16`` alone::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0097] Characterization used 1 buffer(s) types.

Five trees were built from route-12's placed database (``3_place.odb``) with the stage's
hooks, four threads each. Clock cells count every driver of a clock net. Slew is the
worst register clock pin, latency the mean register clock arrival and the port offset
the largest distance of a register on a west or east port path from the mean arrival of
``clk``, all on placement parasitics. cts-5 to cts-7 also size the buffers after the tree
(a buffer whose loads see more than 0.15 ns at slow takes the next size).

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Clock cells (um2)
     - Slew typ / slow (ps)
     - Latency, slow (ns)
     - Port offset, slow (ns)
     - Setup after repair, slow (ns)
   * - route-12's tree
     - ``buf_16`` alone, 100 um, dummy loads
     - 43,963 and 5,895 of dummy loads
     - 57 / 86
     - 2.32
     - 0.370
     - -0.28
   * - cts-3
     - ``buf_4``, ``buf_8``, ``buf_16``, sink ``buf_4``
     - 29,511
     - 180 / 274
     - 2.28
     - not measured
     - -0.34
   * - cts-4
     - ``buf_2``, ``buf_4``, ``buf_8``, root ``buf_16``, sink ``buf_4``
     - 19,717 and 3,863 of dummy loads
     - 180 / 274
     - 2.54
     - 0.372
     - -0.15
   * - cts-5
     - as cts-4, sized, no dummy loads
     - 19,831
     - 101 / 153
     - 2.51
     - 0.306
     - -0.16
   * - cts-6
     - as cts-4, sized, a buffer every 200 um
     - 18,735 and 3,968 of dummy loads
     - 99 / 150
     - 2.18
     - 0.211
     - -0.12
   * - cts-7
     - as cts-6, no dummy loads
     - 18,719
     - 98 / 148
     - 2.18
     - 0.217
     - -0.18

With ``buf_16`` in the list the builder still used it for every branch (cts-3). Without
it, branches are ``buf_8`` and leaves ``buf_4``, a fifth of the area less, but a few leaves
drive registers far off and reach 274 ps at slow (cts-4), which the sizing pass mends
with 7 to 13 upsized buffers. A buffer every 200 um in place of 100 removed about 130
branch buffers and made the tree shorter and its port registers closer together
(cts-6). The dummy loads balance nothing that the port offset shows (cts-5, cts-7),
so cts-7 is the flow's tree.

Tie cells
---------

Floorplanning gives each constant pin a tie cell, 65 at each single-port memory and 164
at each two-port memory, 670 at register reset pins. After global placement the flow
now merges cells of one kind within 20 um, up to the fanout limit of 8. In grt-19::

    tie cells: 136 sg13g2_tielo cells merged into 80
    tie cells: 1580 sg13g2_tiehi cells merged into 449

That is 1,187 cells and 8,615 um2 less. The placed design went from 51.81% (route-12)
to 51.08% of the core less the macros.

Timing-driven placement
-----------------------

Route-12 kept the buffers of the placer's first timing pass, made at an overflow of
0.63 (3,692 buffers in 892 nets, 497 of them for fanout). grt-18 kept only the passes
below an overflow of 0.3. The second pass, at 0.195, then inserted 3,534 buffers in 845
nets and 35,928 um2 (route-12's two passes together: 24,901 um2), because most of them
are fanout repair that the limit of 8 needs at any overflow. grt-18 was stopped after
placement and the setting left out.

Global route
------------

The flow's global route stage now skips its own repair, and a hook repairs on the
global route's parasitics in steps, each followed by legalization and an incremental
route, and prints the slack after each.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Wire (mm)
     - Setup as written (ns)
     - Hold (ns)
     - Cells (% of core less macros)
   * - route-12
     - stock repair, one call for setup and hold
     - 6 tiles
     - 3.78
     - -2.210
     - not measured
     - 57.68
   * - grt-19
     - tree cts-7, shared ties, repair hook (setup twice, then hold)
     - 0
     - 3.20
     - -0.300
     - +0.033
     - 53.93
   * - grt-20
     - grt-19, clock net over the fanout limit split, setup repaired again after hold
     - 1 track on 2 tiles
     - 3.49
     - stopped
     - stopped
     - n/a
   * - grt-21
     - grt-20 with 70% of the Metal3 tracks (60% before)
     - 0
     - 3.19
     - -0.101
     - +0.062
     - 53.95

In grt-19 the hook repaired setup to +0.003 ns, and the hold cells that followed,
with their legalization, left -0.300 ns on the input port path from ``s_axis_tuser`` and
nine slew limits broken at memory inputs. So the hook now repairs limits and setup once
more after hold. grt-19 also left ``clkbuf_0_u_datapath.phase_clk`` driving 16 branches
against the fanout limit of 8, which the tree stage now splits. That one change moved the
global route of grt-20 to another solution, with 3.5% of TopMetal1 used in place of
13.8%, and it ended on one track over on Metal5 at the south channel's ends::

    Metal5          513881        122653           23.87%             1 /  0 /  2
    bbox = (1080.0000, 309.6000) - (1087.2000, 316.8000) on Layer -

The stock stage then stops on GRT-0116 in its incremental route. On the same tree, 100
extra iterations cleared it at the 45th, with 3.51 mm of wire and -0.631 ns after the
first two setup repairs (not carried on). With 70% of the Metal3 tracks in place of 60%
(grt-21), the route has no overflow after five iterations, 3.19 mm of wire and TopMetal1
back at 13.8%, and the repair ends at -0.101 ns. Fifty extra iterations are kept as the
flow's setting.

grt-21 after the hook, timed again on its database (func, slow and fast)::

    worst slack max -0.101
    worst slack min 0.062
    tns max -0.375
    g_spectrum[0].u_bank.u_macro/A_BIST_ADDR[2]    0.60    0.76   -0.17 (VIOLATED)
    g_work[1].u_bank.u_macro/A_BIST_ADDR[2]    0.60    0.76   -0.16 (VIOLATED)

The two slew limits left are repaired by the ECO stage.

Memory clock lead
-----------------

The own lead check reads the smaller tree faster. On the databases of the global route,
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Lead set at the tree stage (ns)
     - Lead at the global route, slow / fast (ns)
     - Lead routed, slow / fast (ns)
   * - route-12
     - 0.844
     - 0.718 / 0.233
     - 1.019 / 0.454 (before the ECO)
   * - grt-21
     - 0.734
     - 0.507 / 0.085
     - not routed

With route-12's difference between the two stages (+0.30 ns slow, +0.22 ns fast), grt-21
would lead by about 0.81 and 0.31 ns once routed, and the global route's own estimate
gives 0.85 and 0.30. Both are under the 0.36 ns allowed at fast. The tree stage now sets
the branch to 0.95 ns in place of 0.75, one delay cell shorter, which is expected to give
about 1.0 and 0.37 ns. This rests on route-12's correlation. Route-13 below routed the tree of grt-19.

Route-13: grt-19 routed
-----------------------

grt-19's database was detail-routed (six threads, 1 hour 23 minutes with three rounds of
antenna repair, 0 violations) and given one ECO round (``make eco ECO_ROUNDS=1`` with
release 1.0's ECO script). The ECO's extraction of the routed layout, made as sign-off
makes it, is the first figure below, against route-12's -2.080 ns::

    eco: before func: setup slow 0.251 ns (tns 0.000), setup fast 2.929 ns (tns 0.000), hold slow 0.224 ns, hold fast 0.049 ns, 0 setup and 0 hold endpoints, 3 slew and 1 capacitance pins
    eco: after bist: setup slow 0.255 ns (tns 0.000), setup fast 2.934 ns (tns 0.000), hold slow 0.239 ns, hold fast 0.054 ns, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
    eco: router ends with 0 violations, 0 antenna violations

The global route had estimated -0.300 ns, so on this layout extraction is 0.55 ns better
than the estimate, where route-12's was 0.13 ns better than its database's estimate and
2 ns worse than what its repair had reported. After the round the cells take 54.05% of
the core less the macros, and the worst register clock pin sees 84 ps at typical (a
diagnostic report on the round's nominal extraction).

The routed lead of the memories, by the own lead check, was 0.724 ns at slow and
0.319 ns at fast with the ``sg13g2_dlygate4sd2_1`` that the tree stage chose at 0.73 ns,
so the fast corner is 0.04 ns short, as predicted above. The stage now aims at 0.95 ns
and chooses ``sg13g2_buf_2`` (0.987 ns at the tree stage in route-14), which is 0.17 ns
shorter than that delay cell at slow and 0.08 ns at fast by the library, and is expected
to give about 0.9 to 1.0 ns at slow and 0.40 ns at fast. Route-14 measured 0.972 ns and
0.426 ns on its routed layout, both inside the own check's bounds.

Not checked
-----------

The trees were judged on placement parasitics alone. grt-20 and grt-21 were not
detail-routed before the rebuild, and route-13 ran one ECO round only.
