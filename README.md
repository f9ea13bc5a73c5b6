# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Layout of run route-14, commit ae7f3ce](runs/route-14.png)

**Status: release 1.0 signed off; release 1.1 not yet released.** Release 1.0 is the
layout of run route-12 (commit 7a1dd8f, views at 409ef5a), signed off with SIGNOFF PASS
and every own check passing. Release 1.1 recovers area and power at the same outline:
its candidate, run route-14 (`make signoff` of commit ae7f3ce in a clean clone with an
empty HOME, then `signoff run --record` on the same layout with its views committed at
1d15857), ends SIGNOFF PASS, as does `signoff run --release` on it, and brings the standard cells to 53.86% of the core less the
macros, but its spare groups take 2.04% of the cell area against 2%. The spare grid is
changed to fit (9 by 5 points, judged at placement and global route) and the layout has to be rebuilt
with it before 1.1 is released. The figures below come from route-14 and route-12.

Release 1.1 builds the clock tree from `sg13g2_buf_4` leaves and `sg13g2_buf_8`
branches sized to their load in place of 953 `sg13g2_buf_16`, shares tie cells between
nearby pins, and keeps the global route's repair in the database it writes, so the
routed layout needs almost nothing from the ECO. The function, outline, macros, clocks,
uncertainty, OCV and limits are those of 1.0.

## Targets

| Target | Specification | route-14 (1.1 candidate) | Met | route-12 (release 1.0) |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | setup +0.135 ns in func and bist; +0.137 ns before the ECO | yes | +0.025 ns; -2.080 ns on 200 endpoints before the ECO |
| Hold, slow and fast | no violation | +0.072 ns at worst (fast), every mode and corner | yes | +0.053 ns |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast | 0.972 ns slow, 0.426 ns fast | yes | 1.020 ns, 0.454 ns |
| Clock slew at typical | 150 ps at registers | 91.7 ps at worst, 0 of 3,385 pins over | yes | 87.6 ps |
| Slew and capacitance | the libraries' limits, 64 fF on memory outputs | met at every corner | yes | met |
| Routing | no overflow, no violation | no global-route overflow, router violations 0 | yes | six tiles over by one track in the global route (not met), router violations 0 |
| Search turnaround | at most 12 cycles | 8 cycles | yes | 8 cycles |
| Candidate period | at most 4,128 cycles at two lanes | 4,111 cycles | yes | 4,111 cycles |
| Utilization | 56% (cells over core less macros) | 53.86% | yes | 57.86% (over) |
| Outline | rectangle near 1.5:1, die area at most 2,072,000 um2 | core 1,737.60 x 1,156.68 um, die 1,756.80 x 1,179.36 um (2,071,900 um2), unchanged | yes | the same |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 46,598 | yes, as corrected | 48,751 |
| Static IR drop | 2% per rail at 1.25 x peak-loop power (1.6% at the workload) | 0.41% on VDD and on VSS (4.91 mV) at 55.2 mW | yes | 0.40% and 0.43% at 67.3 mW |
| Power over the search loop, typical | reported | 55.15 mW, clock network 9.94 mW (18%) | reported | 67.25 mW, clock network 20.80 mW (31%) |
| Antennas | none | none | yes | none |
| Fill, DRC, LVS | clean on the filled GDS | clean with the kit's extra rules, density rules met | yes | clean |
| Decap | every row gap wide enough | no gap left, 27,696 decap cells | yes | 23,769 decap cells |
| Spares | within 150 um, at most 2% of cell area | 140.4 um, 2.04% (109 groups) | no | 140.4 um, 1.90% |
| Final-netlist simulations | BIST and scan shift pass | BIST and scan shift pass at slow and fast | yes | pass at slow and fast |

## Closed and open

Closed (release 1.0, and for 1.1 on route-14 unless the open items say otherwise): the specification and interface ([doc/](doc/)), the bit-exact model and its
cases, the full-size RTL (frozen), the testbench (eight runs passing, coverage and
mutant bars met, all three in CI, and locked with its cases at release 1.0), the memory
fault test and the bound assertions (in CI), constraints for the `func`, `bist` and
`shift` modes with every clock-domain crossing listed by scheme, the derived outline,
the clock tree sized to its load and the shared tie cells, a global route without
overflow, a clean detailed route with antenna repair, the post-route ECO stage with its
clock moves, setup and hold in every mode and corner, the project's own fill, a clean
DRC (with the kit's extra rules) and LVS of the filled GDS, slew and capacitance, the
clock-pin slew at typical, the macro clock lead, the drop, spare coverage, utilization
within the 56% planned, the floorplan and scan-chain check in CI, the hand-off views
(`make views`, held by sign-off's rebuilt check, with a GDS and SPEF that carry no
dates and came out byte for byte the same when written again from route-14's layout), and BIST and scan shift on the final netlist with
back-annotated delays at slow and fast. Each own script is seen to fail on a bad input
(`make own-checks-damaged`, `make final-sims-damaged`).

Open: release 1.1. Route-14 misses the specification's 2% for spare groups (2.04%), so
its own spare check fails and it is not released. The spare grid is now 9 by 5 points,
which a model of the step gives as 101 groups (1.89%). A placement with it (101 groups,
142.7 um) and its global route (no overflow, -0.262 ns on the flow's estimate after a
second setup pass that the hook now makes) are in route-14's record. The next work is
`make signoff` with it and the release steps below.
No sign-off item is pending, so there is no `signoff/pending` list, and no testbench run
is pending (`tb/pending` is absent). The other listed misses are the mutant survivors
and the known weaknesses of the testbench and the own scripts, given with their reasons
in [doc/verification.rst](doc/verification.rst) and in the release notes
([doc/release_notes.rst](doc/release_notes.rst)).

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
`signoff run --early` on the placed database. It took 9 minutes 9 seconds on a clean
clone of 81b3b4d with an empty HOME on 15 cores.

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
clock moves (`ECO_SKEW_FROM=`). In route-14, synthesis to the global route took 21
minutes, the detailed route 40, the five ECO rounds 34, the final stage, GDS and views
17, the sign-off run 23 and each final-netlist simulation about 10.

A release runs in three steps, which route-14 followed up to its failing spare check:

1. `make signoff` in a clean clone of the release commit, with an empty HOME. Its
   sign-off run (in `build/signoff/full`, with `--record`) compares the views that it
   rebuilt with the committed ones, so on a layout that differs from the last release it
   fails the `rebuilt` check alone, and `make signoff` exits nonzero. Everything else in
   it must pass.
2. Copy `build/views/pingtung_af.lef`, `pingtung_af_*.lib` and `pingtung_af_*.sdc` into
   `views/`, regenerate the integration notes with
   `python3 scripts/integration_doc.py --run "route-N at commit X" --views build/views --check checksums pins supply clocks budgets liberty chains simulations`,
   and commit.
3. Pull that commit into the same clone and run sign-off again on the same layout, once
   with `--record` (which writes `runs/signoff.csv`, committed next) and then with the
   release bars, each in its own folder:

        signoff run signoff/pingtung_af.toml -D flow=build/flow --record --out build/signoff/final
        signoff run signoff/pingtung_af.toml -D flow=build/flow --release --out build/signoff/release

   Both must end SIGNOFF PASS, and every own check of `make signoff` must pass. A release of over 10,000 cells leaves the kit's extra DRC
   rules out, so the first of the two is the run that covers them.

The GDS and the SPEF carry no dates, so their checksums in the integration notes identify
the hand-off files. On route-14, `scripts/fill.py` run again on the same merged GDS and
the views' extraction run again on the same database gave files equal byte for byte to
the first. A whole rebuild was not repeated to compare them.

Release 1.0 is commit 7a1dd8f (flow) with its views at 409ef5a and its notes at
b13edbc. It is rebuilt the same way from a clean clone of b13edbc
(`git clone REPO pingtung-af-1.0 && cd pingtung-af-1.0 && git checkout b13edbc && make signoff`).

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
