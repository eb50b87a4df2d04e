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

Five configurations are delivered. The base revision has the sample output
on the east edge at a 40% budget and holds a pool of 840 spare cells. The ECO revision, for the next stepping, moves the sample
interface's 34 pins to the east half of the south edge at a 52% budget, by a
script on the base revision's routed database (`runs/layout_eco_labelled.png`
shows it). The metal revision adds the `STATUS.CLIPPED` flag and a new `ID`
on the base's spare cells, in metal alone (`make metal-eco`). The compact
derivative is revision 2 synthesized from the RTL and laid out anew in a 16%
smaller outline (`make compact`, `runs/layout_compact_labelled.png`). The
fast speed grade is revision 2 closed at 1.2 GHz (833.3 ps) in the base's
outline with the base's pins, M7 bands and feed points, so that the top can
take either grade without a change to its floorplan (`make fast`,
`runs/layout_fast_labelled.png`).

Release 1.6 (commit 5e7d7ea) is the released version of all five: its
release run gave SIGNOFF PASS on each with every project script passing,
and the release bars passed on each.

| Revision | `CFR_REVISION` | `ID` | For | Differs from the base in |
|---|---|---|---|---|
| base | 1 | 0x43465201 | the present stepping | |
| ECO (pin-moved) | 1 | 0x43465201 | the next stepping, predistortion farther away | sample interface pins and budget, 14 cells added and 70 moved |
| metal | 2 | 0x43465202 | a change of function on the base's cells, with new masks for M1 to M4 and V1 to V3 only | `STATUS` bit 13 `CLIPPED`; 42 spare cells wired in on M1 to M4 (23 for the logic, 19 as repeaters); no cell added, removed, moved or resized |
| compact | 2 | 0x43465202 | a new mask set in a smaller die | outline 241.2 x 152.3 um (36,724 um2), set B under set A, pins 0.816 um apart, its own M7 bands and feed points, synthesis at high effort for area, clock gates copied at 120 um; same pin edges and budgets |
| fast | 2 | 0x43465202 | a 1.2 GHz speed grade, a new mask set in the base's outline | `clk` at 833.3 ps with the port budgets as shares of it; synthesized to LVT, at most 26% SLVT, clock gates copied at 120 um; outline, pins, M7 bands and feed points the base's |

Releases: 1.0 is commit 28d5488, with the figures of its release run on
commit 472595e. 1.1 (clock gates for power) is commit acb0136, with figures
from a run on dad335f. 1.2 (spare cells and the metal revision) is commit
552170f, with its release run on b0aa8ed. 1.3 (the test cases at the
block's operating point, the metal change with M5 and V4 unchanged, the clock
trim; run records, Operating point and release 1.3) is the commit that
records its release run: one `make signoff` on a clean checkout of commit
d95935a with an empty build folder, which built all three revisions to GDS,
wrote their hand-off views and ran the sign-off command and every project
check on each, all passing; `signoff run --release` then passed on each
configuration (`make signoff-release`, commit 90ef79c). 1.4 (the compact
derivative, the reset testbench's `CLIPPED` check, DRC draws on three
revisions, the derivative's leaf trim on the sign-off's extraction) has its
release run on a clean clone of commit ac899f2: one `make signoff
SIGNOFF_ARGS=--record` with an empty build folder built all four revisions
and gave SIGNOFF PASS on each with every project script passing, the
20 ps clock spread check included; `make signoff-release` then passed on
all four configurations (run records, release 1.4). 1.5 (the fast speed
grade, the hand-off SPEF from the sign-off's extractor, the reset
testbench's `CLIPPED` check through an AHB reset alone, hold after the fast
grade's trim) has its release run on a clean clone of commit f6bb4f5: one
`make signoff SIGNOFF_ARGS=--record` with an empty build folder built all
five configurations and gave SIGNOFF PASS on each with every project script
passing; `make signoff-release` then passed on all five configurations
(run records, release 1.5). 1.6 (the stream handshakes held low from the
first `clk` edge at which the core reset acts, the map check's `REFUSAL`
bit 2 for a user in several runs, every configuration laid out again with
the released pins kept, the metal revision's spares, taps and repeaters
chosen by a delay estimate) has its release run on a clean clone of commit
09d297a, brought to 5e7d7ea, which only removes the last row of
`signoff/pending`, before the sign-off runs began: one `make signoff
SIGNOFF_ARGS=--record` with an empty build folder built all five
configurations and gave SIGNOFF PASS on each with every project script
passing and all four further DRC draws clean on each layout; `make
signoff-release` then passed on all five configurations (run records,
release 1.6).

## Targets and results

Figures are from the release 1.6 run (`make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 09d297a, signed off at
5e7d7ea), recorded in
`runs/signoff.csv`, on the layouts of the present RTL. The compact derivative's limits are the
specification's with a die of at most 36,800 um2 and standard cells of at
most 10,900 um2. The fast grade's limits are the specification's at 833.3
ps, with standard-cell power at most 27.7 mW. The last column names the check. Slack is at SS for
setup and FF for hold, on extracted wires with 5% OCV. Power is at the
operating point: the sign-off `power` check's run of the testbench's
workload (`+test=workload`, three symbols of 16 users of 8 RBs whose clip
passes limit 16 to 29 samples each) on the final netlist.

| Target (specification) | Limit | Base revision | ECO revision | Metal revision | Compact derivative | Fast grade | Check |
|---|---|---|---|---|---|---|---|
| Standard-cell power at the workload (all but the SRAMs) | <= 24.5 mW (release 1.1) | 23.23 mW at the operating point, the spare cells in | 23.24 mW | 23.24 mW | 23.39 mW | 27.52 mW at 1.2 GHz (limit 27.7 mW) | `make power-breakdown` |
| Setup, both modes | >= 0 | +32.6 ps | +32.6 ps | +32.6 ps | +39.0 ps | +20.8 ps at 833.3 ps | sign-off `slack` |
| Hold, both modes, SS, TT and FF | >= 0 | +8.5 ps (FF) | +8.5 ps (FF) | +8.5 ps (FF) | +7.6 ps (FF) | +10.1 ps (FF) | sign-off `slack` |
| New paths of the metal change (SS setup, FF hold) | >= 0 | | | setup +204.7 ps into the flag (from `u_regs.state[2]`), +59.9 ps into read data bit 13, +468.4 ps from the flag; hold at FF +33.2, +17.4 and +65.5 ps |  |  | `make metal-patch-timing` |
| Sample interface budget | 40%, 52% after the ECO | 40% | 52%; `smp_ready` +30.8 ps, outputs +88.7 ps (flow reports, SS) | 40% | 40% | 40% of 833.3 ps | `make eco`, `make check-eco` |
| Port budgets, drivers, loads, derates | limits file | pass | pass | pass | pass | pass | sign-off `sdc`, `constrained` |
| Port registers near the mean clock arrival | 47.2 ps (5%) | 6.0 ps | 6.0 ps | 6.1 ps | 7.4 ps | 7.3 ps (limit 41.7) | sign-off `clocks` |
| Clock spread, `clk` insertion at SS, slew | 20 ps, the tree builder's target | 16.7 ps, 349 ps, 25.7 ps | 16.7 ps | 17.2 ps | 18.0 ps, 325 ps, 32.0 ps | 14.2 ps, 329 ps, 29.2 ps | sign-off `clocks`, `make clock-spread` |
| SRAM clock lead at SS | about 40 ps | 30 to 54 ps at the tree stage, every SRAM leading | same | same | 25 to 55 ps, every SRAM leading | 29 to 51 ps, every SRAM leading | flow reports |
| Hold buffers | | 1,402 | | | 1,167 | 2,007 | `make hold-breakdown` |
| Static IR drop at the operating point | <= 3% per rail | 1.93% VDD, 1.73% VSS | same | same | 1.96% VDD, 2.73% VSS | 2.02% VDD, 1.95% VSS | sign-off `ir` |
| DRC, LVS, routing | clean | 0 beyond the stock blocks' rules in the windows drawn, 0 router violations; five draws over 235 of 459 windows (51.2%) | same | same, five draws over 235 of 459 windows | 0 beyond the stock blocks' rules, five draws over 207 of 400 windows (51.8%); 0 router violations | 0 beyond the stock blocks' rules, five draws over 234 of 459 windows (51.0%); 0 router violations | sign-off `drc`, `lvs`, `routing`, `make drc-seeds` |
| Die area | <= 43,700 um2 | 43,659 um2 | 43,659 um2 | 43,659 um2 | 36,724 um2 (limit 36,800) | 43,659 um2 | sign-off `goals` |
| Standard-cell area | <= 10,900 um2 on the derivative | 11,015 um2 | 11,017 um2 | 11,015 um2 | 10,772 um2 | 11,336 um2 | sign-off `goals`, `make area-breakdown` |
| Cells added and moved by the ECO | <= 1,500 each | | 14 added, 70 moved | |  |  | sign-off `frozen`, `goals` |
| Cells added, removed, moved or resized by the metal change | 0 | | | 0 added, 0 removed, 0 moved, 0 resized; 83 nets changed |  |  | sign-off `frozen`, `goals` |
| Masks M5 to M7 and V4 to V6 unchanged by the metal change | unchanged | | | unchanged; 4 nets branched on M1 to M4 |  |  | sign-off `frozen`, `make metal-eco` |
| Logic, clock tree, macros, other pins frozen | unchanged | | 0 changes; proved equal to the RTL | cells, pins, outline, tree unchanged; proved equal to the revision 2 RTL and its synthesis | proved equal to the revision 2 RTL | proved equal to the revision 2 RTL; footprint, pins and M7 bands equal to the base's | sign-off `frozen`, `equiv`, `rtl` |
| Spare cells | about 1%, each kind within 30 um | 840 (1.07%), within 27.8 um | same cells | 42 in use: 23 for the logic, 17 BUFx4 and 2 INVx1 as repeaters | 690 (0.91%), each kind within 30.0 um | 840 (1.04%), each kind within 27.8 um | `make check-spares` |
| Symbol cycles, two iterations | <= 37,800 | 30,543 (workload), 36,433 (users of 54, 54, 24 and 1 RBs; the model puts users of 1, 81, 6, 18 and 27 RBs 20 cycles higher, a case the bench does not run) | same RTL | same, with `ID` and `CLIPPED` checked in every run | 30,543, 36,433 | 30,543, 36,433 | sign-off `bench` |
| Coverage | 90% | 98.2% lines, 97.9% branches | same | 98.2% lines, 97.9% branches | 98.2% lines, 97.9% branches | 98.2% lines, 97.9% branches | sign-off `coverage` |
| Mutants | 85% and 70% | 28 of 30, 20 of 20 | same | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| SLVT share | <= 28% of cells | 13.2% of 78,415 | 13.3% of 78,426 | 13.2% of 78,415 | 16.6% of 75,526 | 21.8% of 80,813 | `flow/check_targets.py` |
| Utilization and outline | 52%, 1.6:1 | outline derived at 52% from the frozen netlist, core 258.6 x 161.7 um | same | same | 61.1% at the floorplan (62% target), core 236.8 x 148.0 um | the base's outline | `make check-floorplan` |
| M7 tracks kept for the top | one third | 1,350 of the core's 4,041 (33.4%) in 15 bands | same | same | 1,238 of 3,701 (33.5%) in 16 bands | the base's 15 bands | `make check-floorplan`, `flow/m7_bands.py` |
| Scan chains | 16 on `clk`, 1 on `hclk` | 586 or 587 flops, 88 on `hclk`; all 17 shift | same | same | 585 or 586 flops; all 17 shift | 586 or 587 flops; all 17 shift | `make scan-shift` |
| No unknown control output after reset | | none | same RTL | none | none (revision 2 RTL) | none (revision 2 RTL) | `make fourstate` |
| Power at the workload | | 106.1 mW (82.9 mW SRAMs, an estimate) | 106.1 mW | 106.1 mW | 106.3 mW | 121.1 mW (93.6 mW SRAMs, an estimate) | sign-off `power` |
| Cell count | about 50,000 | 78,415 standard cells, 1.57 times the plan | 78,426 | 78,415 | 75,526 standard cells | 80,813 standard cells | `flow/check_targets.py` |

## Status

Closed: the specification, interface specification, design review,
verification plan and integration notes (`doc/`); the bit-exact model and
its test cases at the operating point; the RTL, frozen at commit 5cef424
and reopened for the clock gates of release 1.1 and the metal revision's
function of release 1.2; the testbench and a second testbench for short
resets and restarts; constraints for `func` and `shift`; synthesis,
floorplan on the outline of the frozen netlist, power grid, scan, spare
cells, placement, designed clock trees with placed gates, leading SRAM
clocks and a leaf trim after routing, routing and GDS; the ECO revision;
the metal revision; the hand-off views of all three; the sign-off of all
three revisions at release 1.3; the compact derivative, built by the same
scripts with `flow/compact.mk`, signed off by the release 1.4 run with
every target met; the fast grade's plan, its review and its layout at
833.3 ps with every target met, signed off by the release 1.5 run of all
five configurations and their release bars, the hand-off SPEF
from the sign-off's extractor, the reset testbench's `CLIPPED` check through
an AHB reset alone and a minimum-length core reset, and the hold read and
repair after the fast grade's trim; the mends of the stream handshakes at
the core reset and of the map check of split users, with their tests, and
the layouts of all five configurations from the mended RTL with the
released pins kept, and the metal mapping's choice of spares, taps and
repeaters by a delay estimate; all five signed off by the release 1.6 run
and their release bars.

Open, and noticed:

* the metal mapping's delay estimate is rough: its figures were read off one
  layout's paths, and in its trials it put one path about 180 ps later
  than the flow's timing did, so only the timing reports judge a mapping; the
  release mapping takes 17 of the pool's 56 BUFx4 as repeaters, which
  leaves fewer for a later change in metal;
* the fast grade's standard cells draw 27.52 mW against the 27.7 mW limit;
* the compact derivative's cells stand at 10,772 um2 against 10,900 um2
  only after synthesis at high effort for area; at the default effort the
  mended RTL's routed layout came out 201.5 um2 over, so the margin depends on the
  synthesis draw;
* the fast grade's `sym_valid` hold buffers and the nine overflow edges of
  release 1.5 were not read again on the new layout;
* the hold repair after the fast grade's trim leaves TT to the read after
  it and makes one round;
* the model's map check judges a split user's size on its total RB count,
  where the design judges each run; both refuse such a map as not
  contiguous, and only `REFUSAL` bit 1 can differ;
* the input stage's header comment says that `sym_ready` drops for one
  cycle after a first beat; after a beat that closes a short symbol it
  drops for two, as the interface specification says;
* the DRC deck runs on draws of the die's windows, so part of each die is
  not checked (run records, release 1.3);
* the cell count is 1.57 times the planned 50,000, at 14-bit samples; the
  clipper's magnitude-limit lanes and the twiddle multiply dominate;
* outside the threshold run every case's symbols limit samples, so the
  `CLIPPED` checks there see the flag set and cannot tell which symbol set
  it;
* no test pattern set exists for any revision;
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
off run and the equivalence proof of the placed netlist for the base
revision, the compact derivative and the fast grade side by side (about 5
minutes each), the reset testbench on both RTL revisions and on three bad
copies, the mutant proofs,
the supply feed-point check, the ECO check, the power and hold breakdowns,
the spare-cell check and the metal revision's splice on bad inputs, and the
metal revision's, the derivative's and the fast grade's design files and
configurations.

    make signoff                         # all five configurations from a clean checkout
    make signoff SIGNOFF_ARGS=--record   # the same, writing runs/signoff.csv
    make signoff-release                 # then the release bars, one configuration at a time

`make signoff` builds the base revision to GDS, the compact derivative
(`make compact`, in `build/compact`), the fast grade (`make fast`, in
`build/fast`), the ECO revision on its
routed database (`make eco`), the metal revision on the same database
(`make metal-eco`), the hand-off views of all five (`make views-base`,
`make views-eco`, `make views-metal`, `make views-compact`, `make
views-fast`, into `build/views/`), runs the sign-off command on
`signoff/ittiri_cfr.toml`, `signoff/ittiri_cfr_eco.toml`,
`signoff/ittiri_cfr_metal.toml`, `signoff/ittiri_cfr_compact.toml` and
`signoff/ittiri_cfr_fast.toml`, and then the project's own checks: the
hand-off SPEF of every configuration against its sign-off run's (`make
check-parasitics`), the fast grade's abstract against the base's (`make
check-fast-lef`), the committed pin files of the base and the derivative
against their layouts' (`make check-base-pins`, `make check-compact-pins`), SLVT
share, spare cells, scan shift of every revision, the ECO check, the
four-state check of both RTL revisions, the testbench in the four-state
simulator, the reset testbench, the metal routing's checks on bad inputs,
the power and hold breakdowns, the clock spread of the base, the
derivative and the fast grade, the proof of release 1.1 against 1.0 and
four further DRC draws on the base, the derivative, the metal revision and
the fast grade. The
sign-off runs go one after another, since
each takes about 29 GB of the machine's 47 GB; `make signoff-release` does
the same.
Each stage restarts only when the content of one of its inputs changes.
Other targets: `synth`, `floorplan`, `place`, `timing-place`, `cts`,
`route`, `final`, `gds`, `eco`, `eco-before`, `check-eco`, `metal-eco`,
`metal-patch-timing`, `check-spares`, `hold-breakdown`, `worst-setup`, `views`,
`congestion`, `equivalence`, `early`, `check-floorplan`, `check-targets`,
`scan-shift`, `fourstate`, `bench-four-state`, `proofs`, `supply-sources`,
`picture`, `picture-layout`, `picture-congestion`, `area-breakdown`,
`reset-bench`, `compact`, `views-compact`, `compact-TARGET` for any flow
target on the derivative (such as `compact-timing-place`), `fast`,
`views-fast`, `base-pins`, `compact-pins` and `fast-TARGET` likewise for the
fast grade.

The model writes the testbench's vectors:

    python3 model/cfr_model.py cases          # every case under tests/cases
    python3 model/cfr_model.py banks          # bank mapping of every size
    python3 model/cfr_model.py report         # EVM, PAPR and cycle estimates

## Tools

The installed `signoff` command is the project's sign-off and must be on the
path; `signoff/ittiri_cfr.toml`, `signoff/ittiri_cfr_eco.toml`,
`signoff/ittiri_cfr_metal.toml`, `signoff/ittiri_cfr_compact.toml` and
`signoff/ittiri_cfr_fast.toml` configure it. `signoff/ittiri_cfr.limits.toml`
holds the specification's locked limits,
`signoff/ittiri_cfr_compact.limits.toml` those of the compact derivative and
`signoff/ittiri_cfr_fast.limits.toml` those of the fast grade. The synthesis, layout, simulation and equivalence tools are named
only in `tools/`, whose `README.rst` gives their versions and which tool runs
each step. OpenROAD and KLayout draw the pictures and merge the GDS,
OpenROAD's extractor writes the hand-off SPEF and the parasitics of the
trims (the layout tool's own extraction was seen to differ from the
sign-off's),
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
| `eco/` | the ECO revision's script, constraints share and check; `eco/metal/` the metal revision's patch, mapping and routing |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations of the four revisions, shared parts, feed points, locked limits |
| `runs/` | run table, records, recorded sign-off figures and pictures |
