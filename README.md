# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Trial routed layout, run route-trial, commit af6a39b](runs/route-trial.png)

**Status: not signed off.** The RTL is frozen (Pingtung-AF specification, section RTL
freeze) and the outline is derived from it. The design is placed, has its clock tree and
routes globally without overflow. The full detailed route (route-1) did not converge
within the session and stopped at 474 violations. A trial route ended after six
iterations (route-trial, 1,195 violations) was filled, streamed to GDS and taken
through a `signoff` run that was cut off in its DRC group when the machine stopped, so it
has no verdict. Every miss that it reported is listed in `signoff/pending`. Figures below come from commits 1c2f126 (runs cts-4 and grt-7),
af6a39b (runs route-1 and route-trial, and the sign-off run on route-trial) and the
testbench as run by that sign-off run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | sign-off setup -1.78 ns in func and bist (register-port read path into the core), 242 endpoints | route-trial, af6a39b |
| Hold, slow and fast | no violation | met in every mode and corner (sign-off) | route-trial, af6a39b |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast | 1.273 ns slow, 0.560 ns fast (extracted); 0.992 ns slow after the tree on placement parasitics | route-trial, af6a39b; cts-4, 1c2f126 |
| Routing | no overflow, DRC clean | global route overflow 0; detailed route 474 violations when stopped, 1,195 in the trial route | grt-7, grt-8, route-1, route-trial |
| Search turnaround | at most 12 cycles | 8 cycles | sign-off bench run, af6a39b |
| Candidate period | 2,048 cycles a candidate at four lanes, 4,096 at two | 4,111 cycles at two lanes (bound 4,128); the locked goal of 2,080 is the four-lane figure and is pending | sign-off bench run, af6a39b |
| Utilization | 56% (cells over core less macros) | 56.5% on the routed layout | route-trial, af6a39b |
| Outline | rectangle near 1.5:1 | core 1,737.60 x 1,156.68 um, die 1,756.80 x 1,179.36 um (2.072 mm2) | derived at RTL freeze |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 47,756 | route-trial, af6a39b |
| Static IR drop | 2% per rail at 1.25 x peak-loop power | see `signoff/pending` | route-trial, af6a39b |
| Antennas, fill, DRC, LVS | clean on the filled GDS | 153 antenna nets; DRC and LVS in `signoff/pending` | route-trial, af6a39b |
| Decap | every row gap wide enough | no gap left, 26,521 decap cells | route-trial, af6a39b |
| Spares | within 150 um, at most 2% | 145.0 um, 1.86% (104 groups) | route-trial, af6a39b |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the bit-exact model and its
cases, the full-size RTL (frozen), the testbench (eight runs passing, coverage and
mutant bars met, all three in CI), constraints for the `func`, `bist` and `shift` modes,
the derived outline, the flow through global routing without overflow, the floorplan
check in CI, and the project's own scripts: utilization, decap, spare coverage, clock
lead, scan shift through every chain, four-state reset simulation and memory BIST on
the final netlist, and the two-lane candidate period. Each own script is seen to fail on
a bad input (`make own-checks-damaged`).

Open: a clean detailed route (the wide pin straps' via arrays block the lower layers),
setup on the register-port read path, clock slew at the typical corner, slew and
capacitance repair on the routed layout, antennas, the clock-domain crossing list, the
macro clock lead on extracted parasitics, IR drop, DRC and LVS as the sign-off run
reports them, and the hand-off views. The open items are listed in `signoff/pending`,
and the run records in [runs/](runs/) give the figures.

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
(`make own-checks`). The gate-level scripts need Icarus Verilog 13 or later.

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
