Memory edge diodes: runs grt-22 to grt-26
==========================================

The router's antenna check reads the memories' abstracts, which carry neither the metal
inside a memory nor the gates behind its pins. A stricter reading of release 1.1's GDS,
with the memories' cells read to their transistors and a diode or driver counted only
from the layer that joins it, puts five nets into memories over the rule: the Metal5
ratios of S1's ``A_BIST_ADDR[5]``, ``[4]`` and ``[0]`` at 258, 257 and 222, W1's
``B_BIST_ADDR[0]`` at 228 on Metal3 and W1's ``B_ADDR[7]`` at 220 on Metal4, against 200.
That reading was not run here on release 1.1, whose GDS was not rebuilt on this machine.
Every memory input and every gate on a memory output now gets an ``sg13g2_antennanp``
beside it. There are 2,164 memory inputs (28 of them clock pins) and, after placement,
about 600 gates on memory outputs.

These runs judged where the diodes go in, at the global route. Each starts from the
synthesis and floorplan of release 1.1's flow (64ebcb8), eight threads unless noted. Setup is the
repair hook's own figure on global-route parasitics, after its last repair. The
baseline is grt-12, release 1.1's global route, at -0.103 ns (TNS -0.596 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes
     - Setup after the repair (ns)
     - Pins without a diode within 25 um
   * - grt-22
     - release 1.1's placement, 1,749 diodes put at the pins ahead of the global route and
       legalized by the detailed placer, 714 more after the repair
     - -1.065 (TNS -3.16)
     - 983 of 2,768
   * - grt-23
     - release 1.1's placement, 1,919 diodes on the free site nearest each pin ahead of
       the global route, the blockages counted as taken
     - -0.093 (TNS -0.70)
     - 386 of 2,798, up to 61 um away (median 8.0 um, 90% within 32.6 um)
   * - grt-24
     - 1,197 memory input diodes fixed after global placement (at most 12.4 um from
       their pins) and 753 at the gates, legalized with the logic (seven threads to the
       tree); 444 new diodes ahead of the global route and 284 after it, on the nearest
       free site
     - -0.168 (TNS -0.34)
     - 191 of 2,753 (median 5.6 um, 90% within 21.3 um, farthest 84 um)
   * - grt-25
     - grt-24's tree; spare diodes taken over (163), new ones (262) on the nearest free
       site with the blockages cut for them, ahead of the global route
     - -2.995 (TNS -22.6)
     - not measured
   * - grt-26
     - grt-24's tree; spare diodes taken over before (167) and after (111) the repair, no
       new diodes until the ECO, which has 285 pins left to guard
     - -0.132 (TNS -2.39)
     - not measured; the ECO adds the rest

In grt-22 the legalizer moved the diodes up to 58 um and 126.8 um, and other cells
with them, and the repair ended 0.96 ns behind grt-12. Placing each diode on a free
site (grt-23) left timing as it was, but the free site nearest to a pin was up to 61 um
away where the memories' address and control pins crowd the rows in front of them.

From grt-24 on, the memory inputs' diodes stand firm after global placement, before the
logic is legalized, so the legalizer moves the logic around them. The detailed
placement's total displacement rose from 167,372 um to 178,891 um, its largest move
stayed at 216.9 um and the legalized wire length rose by 1%. The floorplan check passes,
with the channels 34% and 35% open. A diode on a memory clock net stopped the tree
builder with a segmentation fault in its latency balancer (``odb::dbITerm::getNet`` in
``cts::LatencyBalancer::buildGraph``), so the clock pins get their diodes later.

The repairs at placement, tree and global route move some pins to new nets, leaving
their diodes beside them on the old ones. In grt-25 the new diodes placed ahead of the
repair came with a repair that ended at -3.0 ns, each legalization moving up to 94 um;
the cause was not traced. grt-26 only reconnects the spare diodes and leaves the new ones
to the ECO, where the fill and decap are out. Its repair ended 0.03 ns behind grt-12,
with no overflow and 3.27 m of global route::

    global route repair: after final repair, setup -0.132 ns (tns -2.389 ns), hold 0.042 ns
    macro diodes, reuse: 2766 pins guarded, 111 diodes taken over, 0 added, 285 left to a later step, farthest 0.0 um from its pin, 0 blockages cut

grt-26 goes on to route-19.
