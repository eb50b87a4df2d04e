Compact derivative and release 1.4
==================================

Release 1.4 adds a compact derivative of the block, configuration
``ittiri_cfr-compact``: revision 2's function synthesized from the RTL and
taken through the whole flow in an outline 16% smaller than the base's, at
the same clock, pin edges and port budgets. The base, ECO and metal
revisions are built by the same scripts as at release 1.3 and their
layouts did not change (the base's final DEF, rebuilt from this release's
flow, equals release 1.3's line for line). The release also answers the
first three findings of the release 1.3 review.

Plan and review
---------------

The specification's section Compact derivative derives the outline (62%
at the floorplan, 1.6:1, the same 2.16 um ring: die 241.164 x 152.280 um,
36,725 um2) and the floorplan. Two of its figures came from the flow's own
scripts run on the new outline before the plan was written:

* The symbol input's 67 pins did not fit on the west edge between the
  macro rows at the base's 1 um spacing (56 slots); the derivative's pins
  stand 0.8 um apart, which the pin placer takes as 17 M4 tracks.
* With the base's south row, the channel mouths of the two macro rows, which
  lie 8 to 17 um apart, left 76.0 um of M7 between the strap pairs for the
  79.1 um of bands (``M7 bands fall short of the reserved share``). Set B
  now stands bank by bank under set A, mirrored, so that both banks of a
  column face one channel; the windows clear of mouths then give about
  100 um, and the flow lays 16 bands with 1,238 of 3,701 tracks (33.5%).

The section was then reviewed, before any placement, by a reviewer who had
only the requirements, the section and the kit's LEFs. The nine findings
(C1 to C9 of the design review, none of high severity) were put into the
plan before the layout: the VSS feed points carry 1.45 times the base's
current, not 1.27, and the strip north of the top's last VSS strap is fed
from one side, so the 3% limit was named at risk (C1); the derivative's
budgets and utilization were stated (C2, C3); channel, pin, band and clock
figures were corrected (C4 to C8); the spare count is given from the layout
(C9).

Placement trial
---------------

The floorplan was judged at placement and global route, on the placed
layout of the derivative's first run (the flow as of commit 055ec97; the
later changes of this record touch only the clock tree and routing
stages):

==========================  =================  =================
Figure (placement, SS)      Base (1.3 flow)    Derivative
==========================  =================  =================
Utilization                 53%                63%
Worst setup slack, ideal    -10.5 ps           -47.5 ps
clocks, before repair
Total negative slack        -10.5 ps           -160.0 ps
Worst hold slack            +40.5 ps           +40.6 ps
Global-route usage          17.8%              22.8%
Overflow                    1 (M6)             0
Global-route wire           653,690 um         672,066 um
==========================  =================  =================

``runs/compact_congestion.png`` is the derivative's congestion map (drawn
by ``make picture-congestion``; the map is OpenROAD's own global route of
the placed DEF, the figures above the layout tool's). The SRAMs read full,
since their tracks are blocked; the middle band, the aligned channels and
the band below the outgoing stack are busy but nowhere over capacity; the
input stage's region in the west of the middle band and the output
reorder's corner in the south-east are the emptiest parts of the core.

The worst paths before repair were in the twiddle generator and the twiddle
multiply, the worst ``u_engine.u_twiddle.second_5[21]`` to
``u_engine.u_twiddle.w_re[75]`` (913 ps of arrival against 866 ps required),
whose last stage was a NOR2x1 driving 13.3 fF at 167 ps of slew, and then
the multiply's ``low_im_1`` and the clipper's ``limit_square_1``
registers. These are paths that sizing mends, and after the clock tree the
repair met setup with +24.3 ps at SS and hold with +10.1 ps at FF (base
1.3 flow: +19.2 ps after routing), with no overflow, so the layout went on
to routing.

Closure
-------

**Scan order.** The first clock tree stage stopped in the scan re-order:
the placement repair had put a clock inverter (CKINVDCx16) on a scan hop,
and the trace of a hop accepted only BUF, INV and HB cells. Clock inverters
are now traced like other inverters (commit ca3b830); the base never met
one, and its layout is unchanged.

**Routed trim without a resize.** The trim after detailed routing ran the
legalizer even when it resized nothing. On a routed layout that moves about
2,200 decap and logic cells, up to 85 um (the base's trim moved 1,262), and
since nothing had been resized no second detailed route followed, so the
stage ended with unrouted nets. The legalizer now runs only when a cell
changed, and on the derivative only the changed cells are legalized.

**First sign-off.** The first routed layout of the derivative passed every
check but two: ``record`` (no recorded row yet) and ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst rebuffer833/A 0.3292 ns (at most 0.32)

The net is part of the ``scan_en`` tree: an INVx1 that power recovery had
sized down drives four INVx4 and six smaller inverters, 21 fF at 329 ps.
The flow's timer reported 23 ps there, because both modes' constraints hold
``scan_en`` constant and the timer gives a constant net no slew, so neither
repair had seen it. The derivative now repairs slew once more after
detailed routing, on the extracted wires and with ``scan_en`` free; the
repair changes two cells. Die 36,724 um2, standard cells 10,870 um2, setup
+29.8 ps, hold +8.8 ps at FF and the drop 2.71% on VSS all passed on that
layout.

**Clock spread.** The routed ``clk`` tree spread 24.8 ps at SS on the
flow's extraction, and the base's leaf trim resized nothing: the earliest
registers' leaf got worse with every size, and the latest registers hang on
leaves one level deeper than the rest, whose drivers and feeding buffers
are BUFx12f already, the largest size of the tree's list. Three changes were
tried:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spread at SS, flow
     - Spread at SS, sign-off
   * - first routed layout
     - 24.8 ps
     - not measured
   * - tree builder's ``-max_skew`` 15 in place of 20
     - 24.8 ps, the same tree
     - not measured
   * - trim with BUFx16f, and a leaf that cannot be trimmed passing its step
       up the tree
     - 19.3 ps
     - 23.2 ps
   * - the same, the cuts given the platform's via resistances before the
       trim's extraction
     - 19.3 ps, no change: the final database already held them
     - not measured

The builder's skew limit counts a reserve for routing (55 ps by its own
report), so at 15 it built the same tree; that change was taken back, as
was the via resistance. The trim up the tree resized seven buffers, among
them two feeding buffers two and three levels above the leaves, and is
kept (``CLOCK_TRIM_PARENTS`` and ``CLOCK_TRIM_BUFFERS`` in
``flow/compact.mk``). On the sign-off extraction the same layout spread
23.2 ps, and the release run of commit a90baa8 signed off with that figure.

**Clock spread on the sign-off's extraction.** Two effects hid the miss
from the trim. Extracting the final layout of that run with the sign-off's
own commands (OpenROAD's extractor, the same rules and cut resistances)
gives the sign-off's SPEF unchanged, and on it the write delay line's leaf
``clknet_leaf_65_clk`` arrives at 339.4 ps, against 335.7 ps on the router's
extraction of the same layout: the two extractors differ, by up to 3.7 ps on
these leaves. The router's extraction of the final layout also reads
21.1 ps, not the 19.3 ps that the trim saw, because legalizing and routing
the resized buffers after the trim moved the spread by 1.8 ps.

So the trim now reads the sign-off's extractor (``CLOCK_TRIM_EXTRACTOR``,
``flow/extract_spef.tcl``, 36 s for each extraction) and runs in rounds: the
changed cells are legalized and routed, the layout is extracted again, and
the next round trims while the spread is over 18 ps
(``CLOCK_TRIM_ROUNDS``, ``CLOCK_TRIM_TARGET``). Both runs below started from
the routed database of the a90baa8 run, so that only the trim differs; the
first ran the router at 4 threads, the second at the release's 8.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Round 1, trimmed / routed
     - Round 2, trimmed / routed
     - Sign-off, SS / TT / FF
   * - sign-off's extraction, three rounds
     - 24.0 to 18.5 ps / 20.2 ps
     - 19.7 ps / 20.1 ps; round 3 found no step
     - not measured
   * - the same, BUFx24 in the trim's list
     - 24.0 to 15.7 ps / 17.8 ps (FF)
     - within 18 ps, no step
     - 17.4 / 16.8 / 17.8 ps

In the first attempt the trim ended with the map checker's check-gate
leaves earliest. Those seven leaves share one driver, a BUFx24, which was
outside the trim's list, so no step could move them together; a single
leaf's resize only moved its siblings the other way through their common
driver's load. With BUFx24 in the derivative's list the trim resized 16
drivers in the first round, ten of them to BUFx24 (three of the check
gate's leaves, five leaves of the register block's and input stage's
registers, and two buffers above them), and the second round had nothing
to do. The base keeps its one round on the
router's extraction, and its final DEF is unchanged.

On that layout the sign-off gave setup +33.1 ps at SS (+30.8 ps before) and
hold +6.8 ps at FF (+9.3 ps). The worst hold check is now the write enable
of an outgoing-buffer SRAM from the address generator
(``u_sequencer.u_generator.write_ce_outgoing[2]`` to ``u_outgoing2.u_macro``),
+9.6 ps before the trim moved the generator's leaves; no hold repair runs
after the trim. The standard cells grew by 2.2 um2 to 10,872.5 um2.

In answer to the review's finding on the spread: the base and the ECO and
metal revisions keep 1.8 ps of the 20 ps (18.2 ps), and the derivative now
keeps 2.2 ps (17.8 ps at FF, its widest corner; 17.4 ps at SS and 16.8 ps at
TT). At SS its earliest registers are still the map checker's check-gate
leaves (``u_regs.u_checker``, 319.1 ps) and its latest the sequencer's
registers in the channel below the clock pin (``clknet_leaf_61_clk``,
336.5 ps). At FF the earliest are the engine's leaves (173.0 ps) and the
latest the register file's leaves that the trim made BUFx24 (190.8 ps).
``make clock-spread`` now holds both layouts to the 20 ps at every corner on
the sign-off run's SPEF, and ``make clock-spread-bad`` sees the check fail
at 15 ps on the base.

Worst setup endpoints
---------------------

The ten worst setup endpoints of the derivative at SS, by ``make
worst-setup`` on the second release run's final database with that run's SS
parasitics (the layout tool's timer reads the worst at +33.95 ps, where the
sign-off reads +33.1 ps). The clipper's magnitude-limit lanes, which set the
base's ten worst at 1.3, are no longer among them (two entries, +34.2 and
+34.8 ps, before the trim on the sign-off's extraction); the engine's
butterfly and twiddle multiply lanes and the symbol input's valid lead, all
within 3.2 ps of each other, so the 10 ps repair margin left no single path
behind.

=================================================  ==================================================  ==========
Endpoint                                           Start point                                         Slack, ps
=================================================  ==================================================  ==========
``u_engine.u_butterfly.pair_first_v_2[53]``        ``u_engine.u_butterfly.difference_second_1[15]``    +33.95
``u_engine.u_multiply.g_lane[1].low_im_1[15]``     ``u_engine.u_twiddle.w_re[19]``                     +34.28
``u_engine.u_multiply.g_lane[1].low_im_1[26]``     ``u_engine.u_twiddle.w_im[18]``                     +34.39
``u_engine.u_multiply.g_lane[1].low_im_1[25]``     ``u_engine.u_twiddle.w_im[18]``                     +34.41
``u_input.beat_data[14]``                          ``sym_valid`` (input port)                          +35.51
``u_engine.u_multiply.g_lane[1].low_im_1[17]``     ``u_engine.u_twiddle.w_re[19]``                     +35.60
``u_engine.u_butterfly.pair_first_v_2[21]``        ``u_engine.u_butterfly.difference_first_1[0]``      +35.63
``u_engine.u_twiddle.w_re[63]``                    ``u_engine.u_twiddle.second_5[7]``                  +35.79
``u_input.beat_data[23]``                          ``sym_valid`` (input port)                          +36.52
``u_engine.u_butterfly.pair_second_v_2[21]``       ``u_engine.u_butterfly.difference_first_1[0]``      +37.14
=================================================  ==================================================  ==========

Beside the base
---------------

Figures of the second release run below (commit ac899f2; base and
derivative, sign-off, SS for setup, FF for hold, TT for power, extracted
wires).

=========================================  ================  ================
Figure                                     Base              Derivative
=========================================  ================  ================
Die                                        43,659 um2        36,725 um2
Core                                       258.6 x 161.7 um  236.8 x 148.0 um
Utilization, floorplan / routed            52.0% / 53.2%     61.5% / 63.5%
Wire length, routed                        524,379 um        537,999 um
Global-route overflow at placement         1                 0
Standard cells                             10,843 um2        10,872 um2
of which logic                             6,625 um2         6,671 um2
of which registers (scan share)            3,430 (688) um2   3,428 (688) um2
of which clock tree                        147.4 um2         143.4 um2
of which clock gates                       2.9 um2           2.9 um2
of which hold buffers                      120.6 um2         108.9 um2
of which repair buffers                    408.2 um2         425.7 um2
of which port buffers                      17.1 um2          16.8 um2
of which spares                            92.3 um2          75.8 um2
Standard-cell power                        22.85 mW          23.07 mW
of which registers                         7.96 mW           7.93 mW
of which clock tree                        3.97 mW           4.02 mW
of which hold buffers                      0.094 mW          0.12 mW
of which other combinational cells         10.82 mW          11.00 mW
Setup slack                                +29.0 ps          +33.1 ps
Hold slack                                 +9.3 ps           +6.8 ps
``clk`` spread, widest corner              18.2 ps           17.8 ps
IR drop, VDD / VSS                         1.91% / 1.72%     1.97% / 2.71%
SLVT share                                 14.3%             16.0%
=========================================  ================  ================

The area tables come from ``make area-breakdown`` (``flow/area_breakdown.py``),
whose sum equals the sign-off's ``cell_area_um2``; power from ``make
power-breakdown``. The derivative has 30 um2 more standard cells than the
base: revision 2's flag (about 46 um2 of logic) and more repair buffers
(+18 um2), against fewer spares (-16.5 um2), hold buffers (-11.7 um2) and
clock tree (-4.0 um2, with the 2.1 um2 that the trim's larger buffers
added). Its wire is 2.6% longer although the core is smaller; the placement spreads
less, but the aligned channels send the four banks of a column through one
mouth, and the routed tree and repair add buffers. Both goals are met: the
die at 36,724 um2 against 36,800 and the standard cells at 10,872 um2
against 10,900.

Release runs
------------

The first ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
commit a90baa8 with an empty build folder (179 minutes, 8 threads) and gave
SIGNOFF PASS on all four revisions with every project script passing, with
the derivative's spread at 23.2 ps. Of the release bars, the derivative and
the base passed ``signoff run --release`` on that run's layouts; the ECO
revision's run was stopped to free memory for the second release run.

The second ran the same way on a clean clone of commit ac899f2, which adds
the trim on the sign-off's extraction and ``make clock-spread`` (208
minutes, 8 threads, with the continuous-integration run beside it for the
first 22 minutes). The base's final DEF equals the first run's, and the
derivative's equals the trial above. The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Peak memory in use was 26.2, 27.9, 27.4 and 24.3 GB. Every project script
of the run passed: SLVT share and spare reach on each layout, scan shift of
all 17 chains on all four netlists, the ECO check, the four-state check of
both RTL revisions (663 passed each), the testbench in the four-state
simulator, the reset testbench on both revisions and on the bad copy, the
metal routing's bad inputs, the power and hold tables, the release 1.1
proof and its bad case, the clock spread on the sign-off's SPEF files and
its bad case, and four further DRC draws on the base, the derivative and
the metal revision, run side by side:

.. code-block:: text

   PASS clk spread at SS: 17.1 ps, limit 20 ps      (base; TT 17.4, FF 18.1)
   PASS clk spread at SS: 17.4 ps, limit 20 ps      (derivative; TT 16.8, FF 17.8)
   5 draws covered 233 distinct windows of 459 (50.8%), with 0 violations beyond the stock blocks' rules
   5 draws covered 205 distinct windows of 400 (51.2%), with 0 violations beyond the stock blocks' rules
   5 draws covered 233 distinct windows of 459 (50.8%), with 0 violations beyond the stock blocks' rules

(the draws: base, derivative, metal). The spread script counts registers
only; the sign-off's ``clock_skew_ns`` reads 18.2 ps on the base and
17.8 ps on the derivative. The figures of the run are recorded in
``runs/signoff.csv``. Mutants on the derivative: 28 of 30 and 20 of 20;
coverage 98.4% of lines and 97.9% of branches.

Then ``make signoff-release`` ran the release bars on the four
configurations in turn, on that run's build:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 105 minutes, with peaks of 34.2, 27.1, 27.2 and 25.7 GB in use.
Release 1.4 is released on commit ac899f2.

What failed or went unchecked
-----------------------------

* The ``make signoff-release`` run started while the release run's last
  DRC draws were still running, so its first configuration's memory peak
  (34.2 GB) counts them too.
* The hand-off SPEF of every revision (``make views``) is the router's own
  extraction, which reads the derivative's latest clock leaves up to 3.7 ps
  earlier than the sign-off's. The sign-off run's SPEF files are the ones
  signed off.
* DRC is judged on draws: about half of each die's windows.
* The reset testbench sets ``CLIPPED`` only in its restart test, so its
  short-reset checks would pass on a short pulse that fails to clear the
  flag; it has no point at which the AHB reset alone acts with the flag set
  (the main testbench's threshold run covers that rule).
* SRAM timing and power rest on typical-only views and the specification's
  figures; glitch power is left out.
