# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Trial routed layout, run route-trial-2, commit e0ec244](runs/route-trial-2.png)

**Status: not signed off.** The RTL is frozen (Pingtung-AF specification, section RTL
freeze) and the outline is derived from it. No layout routes clean yet. The figures
below come from run route-trial-2: commit e0ec244 taken through the clock tree
(cts-5), a global route with an overflow of 2 (grt-9), 17 detailed router iterations,
fill and GDS, and a whole `signoff` run on that layout, whose verdict is SIGNOFF OPEN:
21 checks pass and every miss is listed in `signoff/pending`. The flow at the head of the repository adds routing blockages over
the memories, macro rows kept clear of the global route's tiles and TopMetal1 tracks at
their true pitch. With the tracks counted as they can be used, the global route
overflows by 116 to 152 at the ends of the south channel (runs grt-11 to grt-13), so
the floorplan must make room for the traffic between the south rows and the band before
a clean route is possible. The run records in [runs/](runs/) give the details.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | sign-off setup -1.280 ns in func and bist, 49 endpoints, butterfly into metric over the unfinished route; flow +0.001 ns at global route | route-trial-2, grt-9 |
| Hold, slow and fast | no violation | -0.012 ns at fast, 5 endpoints (lane 1 into the butterfly) | route-trial-2 |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast | 1.031 ns slow, 0.463 ns fast, extracted | route-trial-2 |
| Clock slew at typical | 150 ps at registers | 240.0 ps worst, 9 of 3,385 pins | route-trial-2 |
| Routing | no overflow, DRC clean | global route overflow 2 (grt-9); 1,070 router violations when ended | grt-9, route-trial-2 |
| Search turnaround | at most 12 cycles | 8 cycles | sign-off bench run, route-trial-2 |
| Candidate period | 2,048 cycles a candidate at four lanes, 4,096 at two | 4,111 cycles at two lanes (bound 4,128); the locked goal of 2,080 is the four-lane figure and is pending | sign-off bench run, route-trial-2 |
| Utilization | 56% (cells over core less macros) | 56.5% on the routed layout | route-trial-2 |
| Outline | rectangle near 1.5:1 | core 1,737.60 x 1,156.68 um, die 1,756.80 x 1,179.36 um (2.072 mm2) | derived at RTL freeze |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 47,691 | route-trial-2 |
| Static IR drop | 2% per rail at 1.25 x peak-loop power (1.6% at the workload) | 0.61% on VDD (7.38 mV), 0.42% on VSS | route-trial-2 |
| Antennas | none | 131 nets, router repair skipped in the trial | route-trial-2 |
| Fill, DRC, LVS | clean on the filled GDS | LVS: 2 shorts of the unfinished route; DRC: 16 rules, the route's spacing faults, NW.b1 along the north row and Metal2 to Metal5 density under 35% | route-trial-2 |
| Decap | every row gap wide enough | no gap left, 26,342 decap cells | route-trial-2 |
| Spares | within 150 um, at most 2% | 149.2 um, 1.85% (104 groups) | route-trial-2 |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the bit-exact model and its
cases, the full-size RTL (frozen), the testbench (eight runs passing, coverage and
mutant bars met, all three in CI), constraints for the `func`, `bist` and `shift`
modes with every clock-domain crossing listed by scheme, the derived outline, the
floorplan check in CI, the macro clock lead, the drop, and the project's own scripts:
utilization, decap, spare coverage, clock lead, scan shift through every chain,
four-state reset simulation and memory BIST on the final netlist, and the two-lane
candidate period. Each own script is seen to fail on a bad input
(`make own-checks-damaged`).

Open: a floorplan whose global route fits with TopMetal1 counted at its true pitch,
then a clean detailed route with antenna repair, and with it setup, hold, slew and
capacitance on the routed layout (the memory outputs' 64 fF limit among them), the
clock slew at typical on 9 pins, DRC (metal density and NW.b1 besides the route's own
faults) and LVS, and hand-off views of a signed-off layout. `make views` writes the
abstract LEF and a slow and a fast Liberty view, one session a corner, and has done so
for route-trial-2. The open items
are listed in `signoff/pending`.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which continuous integration runs through `.ci/run`:

    make test

It checks the committed cases against the model, runs `signoff` on the lock, design,
testbench, coverage and mutants, and beside it takes the flow through placement, the floorplan
check (also on a damaged copy, which must fail) and `signoff run --early` on the placed
database. It takes about 15 minutes on 15 cores.

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make detail-route`, `make final`, `make gds`, each starting from the database that the
stage before saved, in `build/flow` or the folder given as `WORK=`. `make signoff`
rebuilds from a clean checkout to the GDS and runs `signoff` and the own scripts
(`make own-checks`). At this commit its global route overflows and its detailed route
does not converge (runs/ record route-2), so it does not yet reach a GDS in useful
time. A trial layout is made with `make detail-route ROUTE_ITERATIONS=N`, which ends
the router after N iterations, followed by `make final gds` (runs/ record
route-trial-2). The gate-level scripts need Icarus Verilog 13 or later.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each mode |
| `flow/` | flow settings and Tcl hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, verification and review table |
| `runs/` | run table and run records |
