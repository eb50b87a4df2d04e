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

![Routed layout: the SRAM rows, the outgoing buffer's stack in the north-east corner, and the placement density](runs/layout.png)

The base revision is **signed off**: the full run of the sign-off command on
the routed layout of commit db4b23a ends with SIGNOFF PASS (28 checks
passed, six not applicable), and the project's own checks pass on the same
layout. The ECO revision (the sample output moved to the south edge at a 52%
budget) is not started.

## Targets and results

Figures are from the full sign-off run on commit db4b23a (`make final gds`,
then `signoff run signoff/ittiri_cfr.toml`), unless the last column names
another run; `runs/` keeps the records and `runs/signoff.csv` the recorded
figures.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV, extracted | >= 0 | +31.1 ps (func, SS) | sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | +9.4 ps (FF) | sign-off |
| Port budgets, drivers, loads, derates | limits file | sdc, constrained and exceptions pass | sign-off |
| Port registers near the mean clock arrival | 30 ps | 29.0 ps | sign-off |
| Clock skew, insertion, slew (`clk`) | | 36.2 ps, 300 ps, 26.8 ps | sign-off |
| Slew, capacitance | Liberty | no violation | sign-off |
| Static IR drop | <= 3% per rail | 1.82% VDD, 1.80% VSS | sign-off |
| DRC, LVS, routing | clean | 0 markers beyond the stock blocks' rules, 0 router violations | sign-off |
| Symbol cycles, two iterations | <= 37,800 | 30,543 (workload), 36,433 (heaviest allocation) | sign-off |
| Coverage | 90% | 98.4% lines, 97.9% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off |
| SLVT share | <= 28% of cells | 11.7% | `flow/check_targets.py` on the final DEF |
| Cell count | about 50,000 | 56,293 without buffers, inverters and ties at synthesis; 80,846 placed cells after repair and the clock tree | synthesis, `flow/check_targets.py` |
| Utilization and outline | 52%, 1.6:1 | 51.6% at the floorplan, core 260.0 x 162.0 um | `make check-floorplan` |
| M7 third kept free | 1/3 of the core width | 86.9 of 260.0 um in 15 bands | `make check-floorplan` |
| Scan chains | 16 on `clk`, 1 on `hclk`, balanced | 581 or 582 flops, 88 on `hclk`; all 17 shift correctly on the routed netlist | `make scan-shift` |
| No unknown control output after reset | | none | `make fourstate` |
| Power at the workload | | 110.6 mW (82.9 mW SRAMs, an estimate) | sign-off |

## Status

Closed: the specification (`doc/specification.rst`), interface
(`doc/interface.rst`), design review (`doc/design_review.rst`), verification
plan (`doc/verification.rst`) and integration notes (`doc/integration.rst`);
the bit-exact model; the RTL at `SAMPLE_WIDTH` 14; the testbench; constraints
for `func` and `shift`; synthesis, floorplan, power grid, scan, placement,
clock trees, routing and GDS; the full sign-off.

Open:

* the RTL is frozen at commit db4b23a (see the specification), but the
  outline was not derived again from it: the frozen netlist gives 51.6% in
  the 260.0 x 162.0 um core, and an exact 52% would be 258.6 x 161.6 um;
* five mutants survive the testbench (one of them not yet explained), listed
  in `runs/mutants.rst`;
* the ECO revision.

The level is flat, so no separate flat-timing script is needed.

## Use

The test command, run by continuous integration:

    make ci

It runs the model's tests (`pytest`), the bank check and the size-table check,
the unit testbenches, the four-state reset check, the sign-off command's
function checks (`lock`,
`design`, `bench`, `coverage`, `mutants`), and the flow from synthesis to
global placement with the floorplan check, the early sign-off run and the
equivalence proof of the placed netlist. `make signoff` builds the layout to
GDS from a clean checkout, runs the full sign-off and the project's own checks
on the final layout. Other targets: `make synth`, `floorplan`, `place`,
`timing-place`, `cts`, `route`, `final`, `gds`, `congestion`, `equivalence`,
`early`, `check-floorplan`, `check-targets`, `scan-shift`, `fourstate`,
`bench-four-state`, `picture`. Each stage restarts only when the content of
one of its inputs changes.

The model writes the testbench's vectors:

    python3 model/cfr_model.py cases          # every case under tests/cases
    python3 model/cfr_model.py banks          # bank mapping of every size
    python3 model/cfr_model.py report         # EVM, PAPR and cycle estimates

## Tools

The installed `signoff` command is the project's sign-off and must be on the
path; `signoff/ittiri_cfr.toml` configures it, and
`signoff/ittiri_cfr.limits.toml` holds the specification's locked limits.
The synthesis, layout, simulation and equivalence tools are named only in
`tools/`, whose `README.rst` gives their versions and which tool runs each
step. OpenROAD and KLayout draw the pictures; Verilator runs the testbench
as the sign-off command does. Python 3 with NumPy and pytest runs the model.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file; `cfr_pkg.sv` holds the shared types and the size table |
| `model/` | reference model and vector generators |
| `tb/` | top-level testbench, unit testbenches, SRAM and clock-gate simulation models |
| `tests/` | model tests; `tests/cases/` holds the vectors the project generates |
| `constraints/` | SDC per mode |
| `flow/` | layout settings and hooks, floorplan check, picture script |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
