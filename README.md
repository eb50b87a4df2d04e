# Ittiri-CFR

Ittiri-CFR is the crest-factor-reduction block of a small-cell radio's
DFT-spread OFDM transmitter, one instance per transmit branch. For every
symbol it spreads up to 16 users' QAM symbols with DFTs of their own sizes,
maps them to 1,596 subcarriers and runs a 2,048-point IFFT, then twice clips
the sample magnitude, returns the clipped signal through an FFT and each
user's inverse DFT, limits each symbol's error to its user's EVM allowance
and spreads again. One memory-based mixed-radix (2, 3, 4, 5) engine runs
every transform at four samples a cycle over 17 SRAM macros. The block is
flat, in ASAP7, clocked at 1.06 GHz, with an AMBA AHB-Lite register port on
a 400 MHz clock.

![Routed layout of the base revision: the SRAM macros by instance, the standard cells, the 15 M7 bands kept for the top's buses and the pin groups](runs/layout_labelled.png)

Two revisions are delivered, and **both are signed off**. The base revision
has the sample output on the east edge at a 40% budget. The ECO revision,
for the next stepping, moves the sample interface's 34 pins to the east half
of the south edge at a 52% budget, by a script on the base revision's routed
database (`runs/layout_eco_labelled.png` shows it).

Releases: 1.0 is commit 28d5488, with the figures of its release run on
commit 472595e. 1.1 adds clock gates for power (specification, Clock gating;
run records, Power recovery, release 1.1) and is the commit that records its
release run; that run was one `make signoff` on a clean checkout of commit
dad335f with an empty build folder, which built both revisions to GDS, wrote
the hand-off views and ended with SIGNOFF PASS for each configuration, with
the project's own checks passing; `signoff run --release` then passed on
both.

## Targets and results

Figures are from the release 1.1 run (`make signoff SIGNOFF_ARGS=--record`,
commit dad335f), recorded in `runs/signoff.csv`; release 1.0's are given
where they changed. The last column names the check. Slack is at SS for
setup and FF for hold, on extracted wires with 5% OCV.

| Target (specification) | Limit | Base revision | ECO revision | Check |
|---|---|---|---|---|
| Standard-cell power at the workload (all but the SRAMs) | <= 24.5 mW (release 1.1) | 22.38 mW (28.01 mW at 1.0) | 22.38 mW | `make power-breakdown` |
| Setup, both modes | >= 0 | +21.6 ps (+34.4 at 1.0) | +21.6 ps | sign-off `slack` |
| Hold, both modes, SS, TT and FF | >= 0 | +9.7 ps (FF) | +9.7 ps (FF) | sign-off `slack` |
| Sample interface budget | 40%, 52% after the ECO | 40% | 52%; `smp_ready` +107.5 ps, outputs +113.8 ps | `make eco`, `make check-eco` |
| Port budgets, drivers, loads, derates | limits file | pass | pass | sign-off `sdc`, `constrained` |
| Port registers near the mean clock arrival | 47.2 ps (5%) | 6.9 ps (8.9 at 1.0) | 6.9 ps | sign-off `clocks` |
| Clock spread, `clk` insertion at SS, slew | 20 ps is the tree builder's target | 22.2 ps (23.3 at 1.0), 310 ps, 26.9 ps | same | sign-off `clocks` |
| Static IR drop | <= 3% per rail | 1.62% VDD, 1.73% VSS | same | sign-off `ir` |
| DRC, LVS, routing | clean | 0 beyond the stock blocks' rules in 233 of 459 windows (five draws), 0 router violations | same | sign-off `drc`, `lvs`, `routing`; `make drc-windows` |
| Die area | <= 43,700 um2 | 43,659 um2 | 43,659 um2 | sign-off `goals` |
| Cells added and moved by the ECO | <= 1,500 each | | 7 added, 48 moved | sign-off `frozen`, `goals` |
| Logic, clock tree, macros, other pins frozen | unchanged | | 0 changes; proved equal to the RTL | sign-off `frozen`, `equiv`, `rtl` |
| Same function as release 1.0 | equal at the ports | four changed units proved equal, the rest unchanged | same RTL | `make equivalence-release` |
| Symbol cycles, two iterations | <= 37,800 | 30,543 (workload), 36,433 (heaviest allocation) | same RTL | sign-off `bench` |
| Coverage | 90% | 98.4% lines, 97.9% branches | same | sign-off `coverage` |
| Mutants | 85% and 70% | 27 of 30, 20 of 20 (26 of 30 and 20 of 20 by the main testbench alone, which binds at a release) | same | sign-off `mutants` |
| SLVT share | <= 28% of cells | 13.2% of 78,567 (16.4% at 1.0) | 13.4% of 78,574 | `flow/check_targets.py` |
| Utilization and outline | 52%, 1.6:1 | 51.3% at the floorplan, on the outline derived at 52% from the frozen netlist, core 258.6 x 161.7 um | same | `make check-floorplan` |
| M7 tracks kept for the top | one third | 1,350 of the core's 4,041 (33.4%) in 15 bands | same | `make check-floorplan`, `flow/m7_bands.py` |
| Scan chains | 16 on `clk`, 1 on `hclk` | 581 or 582 flops, 88 on `hclk`; all 17 shift | same | `make scan-shift` |
| No unknown control output after reset | | none | same RTL | `make fourstate` |
| Power at the workload | | 105.2 mW (82.9 mW SRAMs, an estimate) | 105.2 mW | sign-off `power` |
| Cell count | about 50,000 | 78,567 standard cells, 1.57 times the plan | 78,574 | `flow/check_targets.py` |

## Status

Closed: the specification, interface specification, design review,
verification plan and integration notes (`doc/`); the bit-exact model; the
RTL, frozen at commit 5cef424 and reopened once for the clock gates of
release 1.1; the testbench and a second testbench for short resets and
restarts; constraints for `func` and `shift`; synthesis, floorplan on the
outline of the frozen netlist, power grid, scan, placement, designed clock
trees with placed gates and leading SRAM clocks, routing and GDS; the ECO
revision; the hand-off views; the sign-off of both revisions at release 1.1.

Open, and noticed:

* the cell count is 1.57 times the planned 50,000, at 14-bit samples; the
  clipper's magnitude-limit lanes and the twiddle multiply dominate;
* three mutants survive the sign-off run: 4 and 31 are proved equivalent
  (`make proofs`), and 7 (slot 15 of user table 1) is caught by the map
  checker's unit bench, since no case of the locked top-level bench reaches
  it (`runs/mutants.rst`);
* the `clk` arrivals spread over 22.2 ps, above the tree builder's 20 ps
  target; a tree of smaller buffers showed 12.9 ps at the tree stage and was
  not yet taken to sign-off;
* the DRC deck has run on 233 of the die's 459 windows over five draws;
* the SRAMs' timing and power rest on typical-only views and the
  specification's 2 mW and 1 mW, so the SRAM paths, power and IR drop are
  estimates.

The level is flat, so no separate flat-timing script is needed.

## Use

The test command, run by continuous integration:

    make ci

It runs the model's tests (`pytest`), the bank and size-table checks, the
unit testbenches with their clock-gate mutants, the four-state reset check
and the testbench in the four-state simulator, the sign-off command's
function checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
from synthesis to global placement with the floorplan check, the early sign-
off run and the equivalence proof of the placed netlist, the mutant proofs,
the supply feed-point check, the ECO check and the power breakdown on bad
inputs.

    make signoff                         # both revisions from a clean checkout
    make signoff SIGNOFF_ARGS=--record   # the same, writing runs/signoff.csv

`make signoff` builds the base revision to GDS, the ECO revision on its
routed database (`make eco`), the hand-off views of both (`make views-base`,
`make views-eco`, into `build/views/`), runs the sign-off command on
`signoff/ittiri_cfr.toml` and `signoff/ittiri_cfr_eco.toml`, and then the
project's own checks on both final layouts: SLVT share, scan shift, the ECO
check, the four-state check and the testbench in the four-state simulator.
Each stage restarts only when the content of one of its inputs changes.
Other targets: `synth`, `floorplan`, `place`, `timing-place`, `cts`,
`route`, `final`, `gds`, `eco`, `eco-before`, `check-eco`, `views`,
`congestion`, `equivalence`, `early`, `check-floorplan`, `check-targets`,
`scan-shift`, `fourstate`, `bench-four-state`, `proofs`, `supply-sources`,
`picture`, `picture-layout`.

The model writes the testbench's vectors:

    python3 model/cfr_model.py cases          # every case under tests/cases
    python3 model/cfr_model.py banks          # bank mapping of every size
    python3 model/cfr_model.py report         # EVM, PAPR and cycle estimates

## Tools

The installed `signoff` command is the project's sign-off and must be on the
path; `signoff/ittiri_cfr.toml` and `signoff/ittiri_cfr_eco.toml` configure
it, and `signoff/ittiri_cfr.limits.toml` holds the specification's locked
limits. The synthesis, layout, simulation and equivalence tools are named
only in `tools/`, whose `README.rst` gives their versions and which tool runs
each step. OpenROAD and KLayout draw the pictures and merge the GDS,
Verilator runs the testbench as the sign-off command does and the scan shift
simulation, and Yosys runs the mutant proofs. Python 3 with NumPy and pytest
runs the model.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `cfr_pkg.sv` holds the shared types and the size table |
| `model/` | reference model and vector generators |
| `tb/` | testbenches, unit testbenches, SRAM and clock-gate models, scan shift simulation, mutant proofs |
| `tests/` | model tests; `tests/cases/` holds the inputs the project writes |
| `constraints/` | SDC per mode |
| `flow/` | layout settings and hooks, outline, feed points, floorplan check, views, pictures |
| `eco/` | the ECO revision's script, constraints share and check |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations of both revisions, shared parts, feed points, locked limits |
| `runs/` | run table, records, recorded sign-off figures and pictures |
