# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Final layout, run route-7, commit c6c37b6](runs/route-7.png)

**Status: not signed off.** The figures below come from run route-7: commit c6c37b6
built from synthesis to the filled GDS by the flow of this repository (placement
density 0.82, a global route without overflow, a detailed route without violations),
then `make views`, a whole `signoff run` on that layout and the project's own checks.
The sign-off verdict is SIGNOFF OPEN: routing, antennas, DRC and LVS of the filled GDS
are clean, and setup, hold, slew and capacitance, and the clock-pin slew at typical are
open, with spare coverage and the fast scan-shift simulation from the own checks. Every open item is listed in
`signoff/pending` with its figure. The run records in [runs/](runs/) give the details.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | sign-off setup -2.526 ns in func and bist, 398 endpoints (metric result into the search controller, long routed nets); flow -0.43 ns at global route | route-7 |
| Hold, slow and fast | no violation | -0.034 ns at fast, 8 endpoints (sequencer address into S0) | route-7 |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast | 1.042 ns slow, 0.464 ns fast | route-7 |
| Clock slew at typical | 150 ps at registers | 349.9 ps worst, 49 of 3,385 pins | route-7 |
| Slew and capacitance | the libraries' limits, 64 fF on memory outputs | 38 slew and 27 capacitance pins at slow; S0 read data 77.2 fF at fast | route-7 |
| Routing | no overflow, no violation | global route overflow 0, router violations 0 | route-7 |
| Search turnaround | at most 12 cycles | 8 cycles | sign-off bench run, route-7 |
| Candidate period | at most 4,128 cycles at two lanes | 4,111 cycles | sign-off bench run, route-7 |
| Utilization | 56% (cells over core less macros) | 56.9% | route-7 |
| Outline | rectangle near 1.5:1, die area at most 2,072,000 um2 | core 1,737.60 x 1,156.68 um, die 1,756.80 x 1,179.36 um (2,071,900 um2) | derived at RTL freeze |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 48,051 | route-7 |
| Static IR drop | 2% per rail at 1.25 x peak-loop power (1.6% at the workload) | 0.51% on VDD (6.09 mV), 0.45% on VSS, at 66.6 mW over the search loop | route-7 |
| Antennas | none | none | route-7 |
| Fill, DRC, LVS | clean on the filled GDS | clean, density rules met with the memories counted | route-7 |
| Decap | every row gap wide enough | no gap left, 24,602 decap cells | route-7 |
| Spares | within 150 um, at most 2% | 165.1 um over W1, 1.93% (109 groups) | route-7 |
| Final-netlist simulations | BIST and scan shift pass | BIST passes at slow and fast; scan shift passes at slow and fails at fast (chain 1 shifts like 470 of its 471 flops) | route-7 |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the bit-exact model and its
cases, the full-size RTL (frozen), the testbench (eight runs passing, coverage and
mutant bars met, all three in CI), the memory fault test and the bound assertions (in
CI), constraints for the `func`, `bist` and `shift` modes with every clock-domain
crossing listed by scheme, the derived outline, a floorplan whose global route fits,
a clean detailed route with antenna repair, the project's own fill, DRC and LVS of the
filled GDS, the macro clock lead, the drop, the floorplan and scan-chain check in CI,
the hand-off views (`make views`, held by sign-off's rebuilt check), and BIST on the
final netlist with back-annotated delays at slow and fast and scan shift at slow.
Each own script is seen to fail on a bad input (`make own-checks-damaged`,
`make final-sims-damaged`).

Open: setup, hold, slew and capacitance on the routed and extracted layout, the clock
slew at typical on 49 pins, spare coverage over W1, and scan shift on the final netlist
with the fast delays, where one flop of chain 1 races its neighbour (a hold miss). The repair at global route
works on estimates that the extracted long nets miss by about 2 ns, and a repair stage
on the routed database was tried and did not converge (runs/ record route-4). These
items are listed in `signoff/pending`.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which continuous integration runs through `.ci/run`:

    make test

It checks the committed cases against the model, runs the memory fault test and the
testbench with the bound assertions, runs `signoff` on the lock, design, testbench,
coverage and mutants, and beside it takes the flow through placement, the floorplan and
scan-chain check (also on a damaged copy and a cut chain, which must fail) and
`signoff run --early` on the placed database. It took 7 minutes 46 seconds on a clean
clone with an empty HOME on 15 cores.

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route` (or `make detail-route` on a saved global route), `make final`, `make gds`
(with the fill of `scripts/fill.py`), each starting from the database that the stage
before saved, in `build/flow` or the folder given as `WORK=`. `make views` writes the
hand-off views of the final layout to `build/views` (the LEF, Liberty and SDC are
committed under `views/`), and `make final-sims` runs BIST and scan shift on the final
netlist with its delays. `make signoff` rebuilds from a clean checkout to the GDS and
the views and runs `signoff` and the own scripts (`make own-checks`); route-7 took
about two hours on seven threads. The gate-level scripts need Icarus Verilog 13 or later.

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
| `views/` | hand-off LEF, Liberty and SDC of the final layout, written by `make views` |
