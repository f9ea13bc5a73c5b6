# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Final layout, run route-12, commit 7a1dd8f](runs/route-12.png)

**Status: signed off, release 1.0.** The figures below come from run route-12: `make signoff` of
commit 7a1dd8f in a clean clone with an empty HOME, which rebuilt the layout from
synthesis through the detailed route, the ECO stage in five rounds, the final stage, the
filled GDS and `make views`, then ran `signoff`, the project's own checks and the
final-netlist simulations. With the views of that run committed (409ef5a), `signoff run`
on the same layout ends SIGNOFF PASS (30 checks passed, none open), and so does
`signoff run --release`. Setup and hold are met in every mode and
corner, every clock pin is within its slew limit, and every own check passes. The run
records in [runs/](runs/) give the details.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | sign-off setup +0.025 ns in func and bist; -2.080 ns on 200 endpoints before the ECO | route-12 |
| Hold, slow and fast | no violation | met in every mode and corner, +0.053 ns at worst (fast) | route-12 |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast | 1.020 ns slow, 0.454 ns fast | route-12 |
| Clock slew at typical | 150 ps at registers | 87.6 ps at worst, 0 of 3,385 pins over | route-12 |
| Slew and capacitance | the libraries' limits, 64 fF on memory outputs | met at every corner | route-12 |
| Routing | no overflow, no violation | router violations 0; the global route ended with six tiles over by one track | route-12 |
| Search turnaround | at most 12 cycles | 8 cycles | sign-off bench run, route-12 |
| Candidate period | at most 4,128 cycles at two lanes | 4,111 cycles | sign-off bench run, route-12 |
| Utilization | 56% (cells over core less macros) | 57.9% | route-12 |
| Outline | rectangle near 1.5:1, die area at most 2,072,000 um2 | core 1,737.60 x 1,156.68 um, die 1,756.80 x 1,179.36 um (2,071,900 um2) | derived at RTL freeze |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 48,751 | route-12 |
| Static IR drop | 2% per rail at 1.25 x peak-loop power (1.6% at the workload) | 0.40% on VDD, 0.43% on VSS (5.14 mV), at 67.3 mW over the search loop | route-12 |
| Antennas | none | none | route-12 |
| Fill, DRC, LVS | clean on the filled GDS | clean, density rules met with the memories counted | route-12 |
| Decap | every row gap wide enough | no gap left, 23,769 decap cells | route-12 |
| Spares | within 150 um, at most 2% | 140.4 um, 1.90% (109 groups) | route-12 |
| Final-netlist simulations | BIST and scan shift pass | BIST and scan shift pass at slow and fast | route-12 |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the bit-exact model and its
cases, the full-size RTL (frozen), the testbench (eight runs passing, coverage and
mutant bars met, all three in CI), the memory fault test and the bound assertions (in
CI), constraints for the `func`, `bist` and `shift` modes with every clock-domain
crossing listed by scheme, the derived outline, a clean detailed route with antenna
repair, the post-route ECO stage with its clock moves, setup and hold in every mode and
corner, the project's own fill, a clean DRC and LVS of the filled GDS, slew and
capacitance, the clock-pin slew at typical, the macro clock lead, the drop, spare coverage, the floorplan and
scan-chain check in CI, the hand-off views (`make views`, held by sign-off's rebuilt
check), and BIST and scan shift on the final netlist with back-annotated delays at slow
and fast. Each own script is seen to fail on a bad input (`make own-checks-damaged`,
`make final-sims-damaged`).

Open: no sign-off item is pending, so there is no `signoff/pending` list. The listed misses that remain are the mutant
survivors and the known weaknesses of the testbench and the own scripts, given with
their reasons in [doc/verification.rst](doc/verification.rst) and in the release notes
([doc/release_notes.rst](doc/release_notes.rst)). Release 1.0 is
the layout of route-12 with the views committed at 409ef5a.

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
clock moves (`ECO_SKEW_FROM=`). In route-12, synthesis to the global route took 27
minutes, the detailed route 45, the five ECO rounds 49, the sign-off run 22 and each
final-netlist simulation about 8, and `make signoff` 3 hours 35 minutes in all.

A release is judged on the layout that `make signoff` built, with the release bars:

    signoff run signoff/pingtung_af.toml -D flow=build/flow --release --out build/signoff/release

The gate-level scripts need Icarus Verilog 13 or later.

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
| `doc/` | specification, interface, integration notes, verification, review table and release notes |
| `runs/` | run table and run records |
| `views/` | hand-off LEF, Liberty and SDC of the final layout, written by `make views` |
