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

![Placement with the SRAM rows, the M7 bands kept for the branch buses and the placement density](runs/placement.png)

The block is **not signed off**. This revision has the specification, the
model, the RTL, the testbench and the flow through placement; the clock tree,
routing, GDS and the full sign-off run are the next work (see Status).

## Targets and results

Figures are from the runs named in the last column; `runs/` keeps the
records. Placement figures are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty, before the clock tree.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | WNS >= 0 at sign-off; >= -47 ps at placement | +2.5 ps after placement | `make timing-place`, 5cef424 |
| Hold at SS | >= 0 | +39.2 ps after placement (ideal clocks) | `make timing-place`, 5cef424 |
| Symbol cycles, two iterations | <= 37,800 | 30,543 (workload), 36,433 (heaviest allocation) | `signoff run --only bench`, 78685e2 |
| Cell count | about 50,000 | 56,293 without buffers, inverters and ties (73,184 in all) at SAMPLE_WIDTH 14 | synthesis, 5cef424 |
| Utilization at the floorplan | 52% | 52% (core 260.0 x 162.0 um, 1.60:1) | `make timing-place`, 5cef424 |
| SLVT share | <= 28% of cells | 8.0% after placement | `make timing-place`, 5cef424 |
| Port budgets, derates, exceptions | limits file | early sign-off run passes | `signoff run --early`, 5cef424 |
| Static IR drop | <= 3% per rail | not measured yet | |
| Setup and hold in both modes, SS and FF, extracted | >= 0 | not measured yet (no routed layout) | |

## Status

Closed in this revision:

* the specification (`doc/specification.rst`), the interface specification
  (`doc/interface.rst`) and the design review table (`doc/design_review.rst`);
* the bit-exact model (`model/cfr_model.py`), which also checks the bank
  mapping of every size and reports EVM and PAPR;
* the RTL at full size, `SAMPLE_WIDTH` set to 14 from the first synthesis;
* the testbench (twelve runs, every output sample compared with the model),
  coverage and mutants;
* constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  swap and stitching, and placement within the placement timing target, with
  the placed netlist proved equal to the RTL.

* the four-state reset check (`make fourstate`): from an unknown start, no
  control output and no sample of one symbol is unknown after the resets.

Open: clock trees, routing, GDS, the full sign-off run in both modes, the
scan shift simulation, and RTL freeze.
`signoff/pending` lists what the sign-off command still fails.

## Use

The test command, run by continuous integration:

    make ci

It runs the model's tests (`pytest`), the bank check and the size-table check,
the unit testbenches, the four-state reset check, the sign-off command's
function checks (`lock`,
`design`, `bench`, `coverage`, `mutants`), and the flow from synthesis to
global placement with the floorplan check, the early sign-off run and the
equivalence proof of the placed netlist. Other targets: `make synth`,
`floorplan`, `place`, `timing-place`, `congestion`, `equivalence`, `early`,
`check-floorplan`, `picture`. Each stage restarts only when the content of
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
