# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Placed design, commit ed274d7](runs/place-lanes2.png)

**Status: not signed off.** The RTL, testbench, constraints and flow through the clock
tree are in place. Global routing still overflows, so detailed routing, GDS and the whole
sign-off run are still to come. Figures below come from commits ed274d7 (placement run
place-lanes2), c311c58 (clock tree run cts-2) and 73ce723 (testbench).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | WNS -0.05 ns after placement (ideal clocks); -0.65 ns after the tree, one path | place-lanes2, ed274d7; cts-2, c311c58 |
| Hold, slow and fast | no violation | +0.24 ns slow, +0.02 ns fast after the tree (placement parasitics) | cts-2, c311c58 |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast | 1.072 ns slow, 0.423 ns fast | cts-2, c311c58 |
| Routing | no overflow, DRC clean | global route overflow 156 | grt-4, c311c58 |
| Search turnaround | at most 12 cycles | 8 cycles | bench `workload`, 73ce723 |
| Candidate period | 2,048 cycles a candidate at four lanes, 4,096 at two | 4,111 cycles at two lanes; the sign-off goal of 2,080 is the four-lane figure and is pending | bench `workload`, 73ce723 |
| Utilization | 56% (cells over core less macros) | 55.0% placed, 61.0% after the tree | place-lanes2, ed274d7; cts-2, c311c58 |
| Outline | rectangle near 1.5:1 | core 1,692.48 x 1,130.22 um | place-lanes2, ed274d7 |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 45,001 | place-lanes2, ed274d7 |
| Static IR drop | 2% per rail at 1.25 x peak-loop power | not run | |
| Antennas, fill, DRC, LVS | clean on the filled GDS | not run | |
| Decap, spares | every row gap; within 150 um, at most 2% | decap not run on the design; spares 1.2% of cell area but 222.9 um from the farthest point | cts-2, c311c58 |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the bit-exact model and its
cases, the full-size RTL with `LANES` set from the trial synthesis counts, the testbench
(eight runs passing, coverage and mutant bars met), constraints for the `func`, `bist` and `shift`
modes, and the flow through placement with its floorplan check.

Open: the global-route overflow at the gap between the south work banks, the input
unit's clock-gate enable (-0.65 ns), utilization after the tree, spare coverage, detailed
routing, fill and GDS, the hand-off views, a whole `signoff` run, gate-level simulation,
the scan shift simulation and RTL freeze. The open items are listed in `signoff/pending`,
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

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, each starting from the database that the stage before saved.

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
