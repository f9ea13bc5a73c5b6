# Pingtung-AF

Pingtung-AF is the contrast-optimization autofocus estimator of a radar satellite's SAR
processor. It stores a range block of 8 lines by 256 Doppler bins, and for each candidate
Doppler rate applies a quadratic-phase filter, runs a 256-point inverse FFT of every line
and sums the image intensity squared. A golden-section search over the rate returns the
best rate and its metric. The block is one flat level, `pingtung_af`, in IHP SG13G2 at
115 MHz, with two lanes and ten SRAM macros.

![Layout of release 1.1, runs route-17 and route-18](runs/route-17.png)

**Status: release 1.1 signed off, with five antenna faults found after it. The flow now
mends them, and its layout (run route-20) passes the sign-off command and the strict
antenna check, but misses the memory clock lead target at slow, so it is not a
release.** Release 1.1 is the layout that `make signoff` of commit ef3adbf built from a
clean checkout with an empty HOME (run route-18). Its sign-off run ends SIGNOFF PASS, the
views that it rebuilt equal those committed at 331de35, every own check and
final-netlist simulation passes, including the memory clock lead at both corners, and
`signoff run --release` on the same layout also ends SIGNOFF PASS.

Release 1.1 puts no antenna diode at the memories' pins, and the sign-off command and the
router's antenna check read the memories' abstracts, which have neither the metal inside
a memory nor the gates behind its pins. On the strict antenna reading (the kit's deck
with the memories read to their transistors and a diode or driver counted only from the
layer that joins it), five nets into memories are over the rule, up to 258 against 200
(release notes, Listed misses of 1.1). The flow now puts an `sg13g2_antennanp` beside
every memory input and every gate on a memory output, and in each ECO round makes room
beside any such pin still without one (specification, section Antenna diodes).
`make signoff` runs the strict check (`scripts/antenna_strict.py`) and a check that each
such pin has a diode within 25 um (`scripts/check_macro_diodes.tcl`).

Route-20 is `make signoff` of this flow (commit 541437c) in a clean clone with an empty
HOME (runs/route-20.rst). Its layout holds 2,182 diodes at the memories' edges. The
strict check flags no gate on its filled GDS, and every one of the 2,764 guarded pins
has a diode within 25 um. The sign-off run inside `make signoff` compared its rebuilt
views with release 1.1's and failed that item alone. With route-20's views committed
(f38c58f), the sign-off run on the same layout ends SIGNOFF PASS (29 passed, setup
+0.064 ns, hold +0.060 ns), and so does `signoff run --release` with its recorded
figures committed (1aeea87). The own clock lead check fails at slow: the register bank's
registers come up to 0.400 ns after the registers' mean, against 0.3 ns allowed (0.248
ns on release 1.1). Every other own check and all four final-netlist simulations pass.
The views under `views/` are route-20's (f38c58f), so a clean `make signoff` of this
commit rebuilds them, and release 1.1's are those of 331de35.

Release 1.1 recovers area and power at the outline of 1.0. It also mends three
faults of 1.0:

* a reset of one domain at a register transfer's edge could hang the register port;
* STATUS could show a framing error's dropped block one cycle before FRAMING_ERROR;
* no decap went into the rows under the placement blockages.

Release 1.0 is the layout of run route-12 (commit 7a1dd8f, views at 409ef5a), whose
figures are in the release notes. The figures below come from the sign-off runs and own
checks of route-18 (runs/route-18.rst) and route-20 (runs/route-20.rst).

Release 1.1 builds the clock tree from `sg13g2_buf_4` leaves and `sg13g2_buf_8`
branches sized to their load, in place of 953 `sg13g2_buf_16`. It shares tie cells
between nearby pins, and keeps the global route's repair in the database it writes, so
the routed layout needs almost nothing from the ECO. Its antenna rounds make room for the
diodes beside the pins that they guard, and its ECO sizes up a clock leaf whose registers
come late. The outline, macros, clocks, uncertainty, OCV and limits are those of 1.0.

## Targets

| Target | Specification | route-18 (release 1.1) | Met | route-20 (this flow) | Met |
| --- | --- | --- | --- | --- | --- |
| Core clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C with OCV | setup +0.141 ns in func and bist; +0.204 ns before the ECO, on its extraction | yes | setup +0.064 ns; +0.004 ns before the ECO, on its extraction | yes |
| Hold, slow and fast | no violation | +0.056 ns at worst (fast), every mode and corner | yes | +0.060 ns at worst | yes |
| Macro clock lead | about 1.0 ns slow, 0.45 ns fast, every register within 0.3 ns of the registers' mean | 1.072 ns slow, 0.396 ns fast; registers 0.154 ns early and 0.248 ns late at slow | yes | 1.131 ns slow, 0.436 ns fast; registers 0.183 ns early and 0.400 ns late at slow | no |
| Clock slew at typical | 150 ps at registers | 103.3 ps at worst, 0 of 3,387 pins over | yes | 95.2 ps, 0 of 3,387 pins over | yes |
| Slew and capacitance | the libraries' limits, 64 fF on memory outputs | met at every corner | yes | met at every corner | yes |
| Routing | no overflow, no violation | no global-route overflow, router violations 0 | yes | no global-route overflow, router violations 0 | yes |
| Search turnaround | at most 12 cycles | 8 cycles | yes | 8 cycles | yes |
| Candidate period | at most 4,128 cycles at two lanes | 4,111 cycles | yes | 4,111 cycles | yes |
| Utilization | 56% (cells over core less macros) | 54.37% | yes | 55.95% | yes |
| Outline | rectangle near 1.5:1, die area at most 2,072,000 um2 | core 1,737.60 x 1,156.68 um, die 1,756.80 x 1,179.36 um (2,071,900 um2) | yes | the same | yes |
| Cells as placed | about 32,000 planned; corrected to about 46,000 at two lanes | 46,983 | yes, as corrected | 49,735, of them 2,383 antenna diodes | yes, as corrected |
| Static IR drop | 2% per rail at 1.25 x peak-loop power (1.6% at the workload) | 0.36% on VSS and 0.34% on VDD (4.30 mV) at 56.1 mW | yes | 0.37% on VSS and 0.35% on VDD (4.48 mV) at 56.5 mW | yes |
| Power over the search loop, typical | reported | 56.06 mW, clock network 10.39 mW (19%) | reported | 56.55 mW, clock network 10.50 mW (19%) | reported |
| Antennas | none | none by the sign-off command and the router's check; on the strict reading five nets into memories over the rule, up to 258 against 200 (not run on this GDS here) | no | none by the sign-off command, the router's check and the strict reading; a diode within 25 um of each of 2,764 memory pins and gates on memory outputs | yes |
| Fill, DRC, LVS | clean on the filled GDS | clean with the kit's extra rules, density rules met | yes | clean with the kit's extra rules, density rules met | yes |
| Decap | every row gap wide enough, the rows under placement blockages included | no gap left, 37,311 decap cells | yes | no gap left, 35,798 decap cells | yes |
| Spares | within 150 um, at most 2% of cell area | 142.7 um, 1.87% (101 groups) | yes | 142.7 um, 1.82% (101 groups) | yes |
| Final-netlist simulations | BIST and scan shift pass | BIST and scan shift pass at slow and fast | yes | BIST and scan shift pass at slow and fast | yes |

## Closed and open

Closed (release 1.0, and release 1.1 on route-18): the specification and interface
([doc/](doc/)), the bit-exact model and its cases, the full-size RTL with the register
crossing, STATUS and framing-clear mends, the testbench (nine runs passing, coverage and
mutant bars met, all in CI), the memory fault test, the reset skew test and the bound
assertions (in CI), the testbench runs at four lanes (in CI), constraints for the `func`, `bist` and `shift` modes with every
clock-domain crossing listed by scheme, the derived outline, the clock tree sized to its
load and the shared tie cells, a global route without overflow, a clean detailed route
with antenna diodes beside their pins, decap in every row gap including those under the
placement blockages, the post-route ECO stage, setup and hold in every mode and corner,
the memory clock lead at both corners with the wires timed, the project's own fill, a
clean DRC (with the kit's extra rules) and LVS of the filled GDS, slew and capacitance,
the clock-pin slew at typical, the drop, spare coverage and share, utilization within
the 56% planned, the floorplan and scan-chain check in CI, the hand-off views
(`make views`, held by sign-off's rebuilt check, with a GDS and SPEF that carry no
dates), and BIST and scan shift on the final netlist with back-annotated delays at slow
and fast. Closed on route-20, the layout of this flow: a diode beside every memory
input and every gate on a memory output, and no gate over the antenna rule on the strict
reading. Each own script is seen to fail on a bad input (`make own-checks-damaged`,
`make final-sims-damaged`), the clock lead check's routed branch only on route-15 and
route-16 themselves.

Open:

* Release 1.1's five antenna faults on the strict reading stand on its layout. Route-20,
  which mends them, is not a release.
* The memory clock lead target on route-20: at slow the register bank's registers come up
  to 0.400 ns after the registers' mean, against 0.3 ns (0.248 ns on release 1.1). Their
  clock leaves are already at `sg13g2_buf_16`, so the ECO's late-leaf step leaves them.
  The register bank's clock gate drives the first buffer of its tree over 212 um, which
  the tree builder put at the core's north edge, and takes 0.525 ns there with a slew of
  0.645 ns (runs/route-20.rst). No ECO was tried on it. `signoff/pending` lists it
  under the project's own key `clock_lead`. No testbench run is pending (`tb/pending` is
  absent).
* In route-20's `make signoff` the failing clock lead check stopped the make before
  `make own-checks-damaged`, which was run on its own in the same clone and passed.
  The four simulations with delays pass, with the SDF mend of 1586a03 pulled in ahead of
  them. The make's three damaged-input simulations had not ended at this commit; the same
  three, run beside it, each failed as they must.
* Release 1.0's clock lead figures were taken without wires, and its layout was not
  measured again.

The other listed misses are the mutant survivors and the known weaknesses of the
testbench and the own scripts, given with their reasons in
[doc/verification.rst](doc/verification.rst) and in the release notes
([doc/release_notes.rst](doc/release_notes.rst)). The sign-off crossing check does not
follow a reset state through a register, so it passed on the RTL before the register
crossing mend as well; the testbench's `reset_edges` run and the reset skew test
(`make reset-skew`) cover that crossing.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which continuous integration runs through `.ci/run`:

    make test

It checks the committed cases against the model, runs the memory fault test and the
testbench with the bound assertions, runs the reset skew test, runs `signoff` on the
lock, design, testbench, coverage and mutants, runs the testbench at four lanes, and
beside it takes the flow through placement, the floorplan and scan-chain check (also on
a damaged copy and a cut chain, which must fail) and `signoff run --early` on the placed
database. It took 18 minutes 48 seconds on a clean clone of ec74772 with an empty HOME on
15 cores, beside the final-netlist simulations and a sign-off run of route-20.

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route` (the global route and `make detail-route`, whose antenna rounds run on the
router's first pass read from its file), `make eco`, `make final`, `make gds`
(with the fill of `scripts/fill.py`), each starting from the database that the stage
before saved, in `build/flow` or the folder given as `WORK=`. `make views` writes the
hand-off views of the final layout to `build/views` (the LEF, Liberty and SDC are
committed under `views/`), and `make final-sims` runs BIST and scan shift on the final
netlist with its delays. `make signoff` rebuilds from a clean checkout to the GDS and
the views and runs `signoff` (recording `runs/signoff.csv`), the own scripts
(`make own-checks`) and the final-netlist simulations, with the strict antenna check
(`make strict-antennas`) beside them. Every stage runs on eight threads
(`THREADS=`), and `make eco` runs five repair rounds (`ECO_ROUNDS=`), the last two with
clock moves (`ECO_SKEW_FROM=`). In route-18, synthesis to the global route took 19
minutes, the router's first pass 29, the antenna rounds and fill cells 16, the five ECO
rounds 50, the final stage, GDS and views 19, the sign-off run 27, and the own checks and
final-netlist simulations 92, 4 hours 12 minutes in all.

A release runs in three steps. Release 1.1 needed step 1 and the release run of step 3
only, because route-18 rebuilt the committed views and recorded the committed figures
(runs/route-18.rst):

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

   Both must end SIGNOFF PASS, and every own check of `make signoff` must pass. The
   release run compares its figures with the committed `runs/signoff.csv`, so it runs
   only after the recorded file is committed and pulled in: beside the recording run,
   route-17's release run failed its record item on route-15's figures. A release of
   over 10,000 cells leaves the kit's extra DRC rules out, so the first of the two is
   the run that covers them.

Where an earlier build of the same commit's flow has already written the views, as
route-15a did for route-15, steps 2 and 3 can come first: the views are committed and
pulled into the clone while `make signoff` is still routing, and its own sign-off run is
then the recorded one.

The GDS and the SPEF carry no dates, so their checksums in the integration notes identify
the hand-off files. Route-15 and route-15a, two builds in separate clones, wrote the same
GDS, netlists, SPEF, LEF, Liberty and SDC byte for byte, and so did route-17 and
route-18. Route-15a's stages up to the
detailed route ran the decap step of 9f69b44, which differs from ffb0d10's only in not
keeping the removed blockages in a property.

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
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, verification, review table and release notes |
| `runs/` | run table and run records |
| `views/` | hand-off LEF, Liberty and SDC of the final layout, written by `make views` |
