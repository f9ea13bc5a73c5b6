# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Final layout, run route-11, commit 12b00f2](runs/route-11.png)

**Status: not signed off.** The figures below come from run route-11: `make signoff` of
commit 12b00f2 in a clean clone with an empty HOME, which rebuilt the layout from
synthesis through the detailed route, the ECO stage in five rounds, the final stage, the
filled GDS and `make views`, then ran `signoff`, the project's own checks and the
final-netlist simulations. With the views of that run committed (ad177ca), `signoff run`
on the same layout ends SIGNOFF OPEN, 29 checks passing and one open: the clock-pin slew
at the typical corner is 226 ps against 150 ps on one of 3,385 clock pins. Setup and hold
are met in every mode and corner, and every own check passes. The open item is listed in
`signoff/pending`, and the run records in [runs/](runs/) give the details.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | sign-off setup +0.008 ns in func and bist; -2.080 ns on 200 endpoints before the ECO | route-11 |
| Hold, slow and fast | no violation | met in every mode and corner, +0.050 ns at worst (fast) | route-11 |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast | 1.020 ns slow, 0.454 ns fast | route-11 |
| Clock slew at typical | 150 ps at registers | **missed**: 226 ps at the sequencer's `pipe_half[7]`, 1 of 3,385 pins; the rest met | route-11 |
| Slew and capacitance | the libraries' limits, 64 fF on memory outputs | met at every corner | route-11 |
| Routing | no overflow, no violation | router violations 0; the global route ended with six tiles over by one track | route-11 |
| Search turnaround | at most 12 cycles | 8 cycles | sign-off bench run, route-11 |
| Candidate period | at most 4,128 cycles at two lanes | 4,111 cycles | sign-off bench run, route-11 |
| Utilization | 56% (cells over core less macros) | 57.9% | route-11 |
| Outline | rectangle near 1.5:1, die area at most 2,072,000 um2 | core 1,737.60 x 1,156.68 um, die 1,756.80 x 1,179.36 um (2,071,900 um2) | derived at RTL freeze |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 48,752 | route-11 |
| Static IR drop | 2% per rail at 1.25 x peak-loop power (1.6% at the workload) | 0.40% on VDD, 0.43% on VSS (5.14 mV), at 67.2 mW over the search loop | route-11 |
| Antennas | none | none | route-11 |
| Fill, DRC, LVS | clean on the filled GDS | clean, density rules met with the memories counted | route-11 |
| Decap | every row gap wide enough | no gap left, 23,765 decap cells | route-11 |
| Spares | within 150 um, at most 2% | 140.4 um, 1.90% (109 groups) | route-11 |
| Final-netlist simulations | BIST and scan shift pass | BIST and scan shift pass at slow and fast | route-11 |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the bit-exact model and its
cases, the full-size RTL (frozen), the testbench (eight runs passing, coverage and
mutant bars met, all three in CI), the memory fault test and the bound assertions (in
CI), constraints for the `func`, `bist` and `shift` modes with every clock-domain
crossing listed by scheme, the derived outline, a clean detailed route with antenna
repair, the post-route ECO stage with its clock moves, setup and hold in every mode and
corner, the project's own fill, a clean DRC and LVS of the filled GDS, slew and
capacitance, the macro clock lead, the drop, spare coverage, the floorplan and
scan-chain check in CI, the hand-off views (`make views`, held by sign-off's rebuilt
check), and BIST and scan shift on the final netlist with back-annotated delays at slow
and fast. Each own script is seen to fail on a bad input (`make own-checks-damaged`,
`make final-sims-damaged`).

Open: the clock-pin slew of one register. The ECO's last rounds move register clock
pins on the last failing paths (specification, section Macro clocks), and the launch
move of route-11 hung `pipe_half[7]` on a net whose driver stands about 300 um away, so
its pin sees 226 ps at typical. The move's estimate had given 102 ps at slow against
255 ps once routed (run record route-11). A launch move that gives the register a buffer
of its own is the next step, tried once so far and not yet rebuilt. Release 1.0 has not
been made, because `signoff run --release` needs every check closed.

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
`make route` (or `make detail-route` on a saved global route), `make eco`, `make final`, `make gds`
(with the fill of `scripts/fill.py`), each starting from the database that the stage
before saved, in `build/flow` or the folder given as `WORK=`. `make views` writes the
hand-off views of the final layout to `build/views` (the LEF, Liberty and SDC are
committed under `views/`), and `make final-sims` runs BIST and scan shift on the final
netlist with its delays. `make signoff` rebuilds from a clean checkout to the GDS and
the views and runs `signoff` (recording `runs/signoff.csv`), the own scripts
(`make own-checks`) and the final-netlist simulations. Every stage runs on eight threads
(`THREADS=`), and `make eco` runs five repair rounds (`ECO_ROUNDS=`), the last two with
clock moves (`ECO_SKEW_FROM=`). In route-11, synthesis to the global route took 23
minutes, the detailed route 46, the five ECO rounds 47, the sign-off run 23 and each
final-netlist simulation about 8, and `make signoff` 3 hours 27 minutes in all. The gate-level
scripts need Icarus Verilog 13 or later.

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
