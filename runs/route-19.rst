Route-19: memory edge diodes, through the first ECO round
=========================================================

Route-19 takes the memory edge diodes (specification, section Antenna diodes) through
the detailed route and into the ECO. It was built stage by stage in the working tree
(``WORK=build/flow-p``), not by ``make signoff``. Placement and the tree ran 704c1f7's
flow on seven threads, the global route e1a07fd's on eight (run grt-26, see
runs/grt-diodes.rst), and the stages after it e1a07fd's on eight.

Placement put 1,197 diodes firm beside 2,136 memory inputs, at most 12.4 um from their
pins, and 753 at the gates on memory outputs. The floorplan check passes. The placement
of the CI run of e1a07fd, on eight threads, wrote the same diode figures.

Detailed route
--------------

The router's first pass took 26 minutes and ended with no violation. The antenna rounds
took room beside 120 pins and inserted 175 diodes for 114 antenna violations in round
one, and one diode in round two. The router of round two ended its 64 iterations at three
shorts over work bank W2::

    violation type: Short  srcs: net:net13161 net:net13165  bbox = (238.2200, 322.1600) - (239.8600, 353.6200) on Layer TopMetal1
    violation type: Short  srcs: net:VDD net:net13165       bbox = (240.9800, 361.6000) - (241.1800, 364.6000) on Layer Metal5
    violation type: Short  srcs: net:net14296 net:VDD       bbox = (244.7000, 361.6000) - (244.9000, 364.6000) on Layer Metal5
    antennas: 2 rounds, 3 router violations after the last, 0 antenna violations

``flow/antennas.tcl`` stopped the flow on them. It now stops only on an antenna
violation and leaves router violations to the ECO, whose own route must end with none.
The fill and the routed database were then written by the flow's own steps (``do-5_3_fillcell
do-5_route do-5_route.sdc``), as ``make detail-route`` does after the rounds.

ECO, first round
----------------

Before the repair the routed design met setup by 0.004 ns at slow and hold by 0.048 ns at
fast, on the ECO's own extraction. The round took over 48 spare diodes, added 240 new ones
(the memory clock pins' and those of the pins that the repairs had moved) and 277 cells
in all, and routed 369 nets again. Its route ended with no violation, so the three shorts
were gone.

Its antenna session then stopped. Three antenna rounds repaired 8, 1 and 3 pins, and the
placement check after the fill failed::

    [WARNING DPL-0005] Overlap check failed (20).
    [ERROR DPL-0033] detailed placement checks failed.
    Error: eco.tcl, 369 antenna session ended without its figures

This was the first run in which the ECO's antenna session had anything to repair
(route-17 and route-18 found no violation there). The session's steps were run again on
the round's routed database. Run as in the ECO, on seven threads, they fail the same way,
with 15,403 fill cells, and the check names the 20 cells that the fill covers. They are
the 13 decap and 7 fill cells that ``decap.tcl`` added in the third round::

    [WARNING DPL-0005] Overlap check failed (20).
     decap_10463 (sg13g2_decap_8) overlaps FILLER_72_2867 (sg13g2_fill_8)
     decap_fill_539 (sg13g2_fill_2) overlaps FILLER_72_2879 (sg13g2_fill_1)

The antenna repair legalizes its diodes through the placer, which keeps the rows as it
read them then, and ``decap.tcl`` adds its cells through the database afterwards, so the
fill of the same session went by the placer's old view of the rows. In the router's own
antenna rounds (``flow/antennas.tcl``) the fill is a later stage in a session of its
own, which reads the rows afresh. With ``check_placement``, which reads the rows again,
ahead of the fill, the same steps placed 15,386 fill cells and the check passed (also on
six and eight threads with a check after every step). The ECO's antenna session now
runs that check ahead of its fill.

The first ECO round was then run again with a0f89cc's ECO (``make eco ECO_ROUNDS=1``,
seven threads). It added the same 240 diodes and 277 cells, and its antenna session
repaired the same 8, 1 and 3 pins, placed 15,386 fill cells and passed::

    eco antennas: 0 violations, 0 antenna violations
    eco: after func: setup slow -0.081 ns (tns -0.109), setup fast 2.707 ns (tns 0.000), hold slow 0.186 ns, hold fast 0.057 ns, 2 setup and 0 hold endpoints, 7 slew and 1 capacitance pins
    eco: router ends with 0 violations, 0 antenna violations

The four rounds after it, which repair what this one leaves, did not run.

Diodes and antennas
-------------------

On the ECO round's routed database, ``scripts/check_macro_diodes.tcl`` fails::

    FAIL  memory edge diodes: 2765 pins of 10 memories, 71 without a diode within 25 um, farthest guarded 24.9 um

Most of the 71 are work-bank pins and the buffers and capture flops on work-bank outputs,
in the band's rows in front of the work banks, where the diodes of the other pins and the
band's logic take the free sites. Their diodes stand up to 87.3 um away.

To see the diodes on a streamed layout before the ECO's antenna session, the round's routed
database was filled (``filler_placement``), finished and streamed by the flow's own steps
in a separate folder (``build/flow-x``), and ``scripts/antenna_strict.py`` was run on that
GDS (14.7 minutes on six threads)::

    FAIL  strict antennas: 16 gates flagged in 6_final.gds (78 markers), 14.7 min

The 16 gates are the inputs of 8 cells on 7 nets, and they are exactly the 7 nets that
the router's own check flags on that database, which the ECO's antenna session repairs:
two fanout buffers of ``net14206``, a fanout buffer of ``net9997``, ``_147046_/A1``, the
input buffer of ``s_axis_tdata[17]``, and the ``SCD`` or ``D`` pins of three flops. No
flagged gate is in a memory or on a memory output, so the five memory nets of release 1.1
and every other memory pin pass on this reading. The layout picture
(``runs/route-19.png``) is of this database. It is not a sign-off layout: its ECO has
run one round without its antenna repair.

The damaged input of the diode check, this database with the diodes on work bank W1's
nets removed, raises the count from 71 to 472.

Not done
--------

ECO rounds two to five, the final stage, the views, the sign-off run, the own checks and
the final-netlist simulations did not run on route-19, so none of its sign-off timing,
power, DRC or LVS figures is known.
Route-20 took this flow, with the ECO's room for the 71 pins, from synthesis to sign-off
(runs/route-20.rst).
