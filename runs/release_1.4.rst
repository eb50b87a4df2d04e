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
``flow/compact.mk``). On the sign-off extraction the same layout spreads
23.2 ps: the address generator's write delay line leaves read 3.5 ps later
there than on the flow's extraction, and the trim cannot see it.

The spread stays over the tree builder's 20 ps target on the derivative and
stands in ``signoff/pending`` (``compact_clock_spread``). In answer to the
review's finding on the spread: the base and the ECO and metal revisions
keep 1.8 ps of the 20 ps (18.2 ps), and the derivative misses it by 3.2 ps.
On the sign-off extraction its earliest registers are the map checker's
check-gate leaves (``u_regs.u_checker``, 316.3 ps at SS) and its latest the
address generator's write delay line leaves (``u_sequencer.u_generator``,
339.4 ps). The spread is 20.1 ps at TT and 17.9 ps at FF. Port registers
lie within 9.7 ps of the mean arrival (47.2 ps allowed), and every setup and
hold check passes; a trim that reads the sign-off's own extraction, as an
ECO on the routed database, was not tried.

Worst setup endpoints
---------------------

The ten worst setup endpoints of the derivative at SS, by ``make
worst-setup`` on its final database with the sign-off run's SS parasitics
(the layout tool's timer reads the worst at +34.0 ps, where the sign-off
reads +30.8 ps). The clipper's magnitude-limit lanes, which set the base's
ten worst at 1.3, now have two entries; the engine's butterfly and twiddle
multiply lanes lead, all within 2 ps of each other, so the 10 ps repair
margin left no single path behind.

=================================================  ==================================================  ==========
Endpoint                                           Start point                                         Slack, ps
=================================================  ==================================================  ==========
``u_engine.u_butterfly.pair_first_v_2[53]``        ``u_engine.u_butterfly.difference_second_1[15]``    +33.95
``u_clipper.g_shared[1].u_limit.power_1[26]``      ``u_sequencer.u_generator.kind[1]``                 +34.23
``u_engine.u_multiply.g_lane[1].low_im_1[15]``     ``u_engine.u_twiddle.w_re[19]``                     +34.28
``u_engine.u_multiply.g_lane[1].low_im_1[26]``     ``u_engine.u_twiddle.w_im[18]``                     +34.39
``u_engine.u_multiply.g_lane[1].low_im_1[25]``     ``u_engine.u_twiddle.w_im[18]``                     +34.41
``u_clipper.g_shared[1].u_limit.power_1[23]``      ``u_sequencer.u_generator.kind[1]``                 +34.78
``u_input.beat_data[14]``                          ``sym_valid`` (input port)                          +35.04
``u_engine.u_multiply.g_lane[1].low_im_1[17]``     ``u_engine.u_twiddle.w_re[19]``                     +35.60
``u_engine.u_butterfly.pair_first_v_2[21]``        ``u_engine.u_butterfly.difference_first_1[0]``      +35.63
``u_engine.u_twiddle.w_re[63]``                    ``u_engine.u_twiddle.second_5[7]``                  +35.79
=================================================  ==================================================  ==========

Beside the base
---------------

Figures of the release run below (base and derivative, sign-off, SS for
setup, FF for hold, TT for power, extracted wires).

=========================================  ================  ================
Figure                                     Base              Derivative
=========================================  ================  ================
Die                                        43,659 um2        36,725 um2
Core                                       258.6 x 161.7 um  236.8 x 148.0 um
Utilization, floorplan / routed            52.0% / 53.2%     61.5% / 63.5%
Wire length, routed                        524,379 um        537,983 um
Global-route overflow at placement         1                 0
Standard cells                             10,843 um2        10,870 um2
of which logic                             6,625 um2         6,671 um2
of which registers (scan share)            3,430 (688) um2   3,428 (688) um2
of which clock tree                        147.4 um2         141.3 um2
of which clock gates                       2.9 um2           2.9 um2
of which hold buffers                      120.6 um2         108.9 um2
of which repair buffers                    408.2 um2         425.7 um2
of which port buffers                      17.1 um2          16.8 um2
of which spares                            92.3 um2          75.8 um2
Standard-cell power                        22.85 mW          23.04 mW
of which registers                         7.96 mW           7.93 mW
of which clock tree                        3.97 mW           3.99 mW
of which hold buffers                      0.094 mW          0.12 mW
of which other combinational cells         10.82 mW          11.00 mW
Setup slack                                +29.0 ps          +30.8 ps
Hold slack                                 +9.3 ps           +9.3 ps
``clk`` spread                             18.2 ps           23.2 ps
IR drop, VDD / VSS                         1.91% / 1.72%     1.97% / 2.71%
SLVT share                                 14.3%             16.0%
=========================================  ================  ================

The area tables come from ``make area-breakdown`` (``flow/area_breakdown.py``),
whose sum equals the sign-off's ``cell_area_um2``; power from ``make
power-breakdown``. The derivative has 27 um2 more standard cells than the
base: revision 2's flag (about 46 um2 of logic) and more repair buffers
(+18 um2), against fewer spares (-16.5 um2) and hold buffers (-11.7 um2). Its
wire is 2.6% longer although the core is smaller; the placement spreads
less, but the aligned channels send the four banks of a column through one
mouth, and the routed tree and repair add buffers. Both goals are met: the
die at 36,724 um2 against 36,800 and the standard cells at 10,870 um2
against 10,900.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
a90baa8 with an empty build folder (179 minutes, 8 threads). It built all
four revisions to GDS with their hand-off views, and the sign-off command
gave SIGNOFF PASS on each:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Peak memory in use was 24.5, 26.7, 28.4 and 26.0 GB. Every project script
of the run passed: SLVT share and spare reach on each layout, scan shift of
all 17 chains on all four netlists, the ECO check, the four-state check of
both RTL revisions (663 passed each), the testbench in the four-state
simulator, the reset testbench on both revisions and on the bad copy, the
metal routing's bad inputs, the power and hold tables, the release 1.1
proof and its bad case, and four further DRC draws on the base, the
derivative and the metal revision, run side by side:

.. code-block:: text

   5 draws covered 233 distinct windows of 459 (50.8%), with 0 violations beyond the stock blocks' rules
   5 draws covered 205 distinct windows of 400 (51.2%), with 0 violations beyond the stock blocks' rules
   5 draws covered 233 distinct windows of 459 (50.8%), with 0 violations beyond the stock blocks' rules

(base, derivative, metal). The figures of the run are recorded in
``runs/signoff.csv``. Mutants on the derivative: 28 of 30 and 20 of 20;
coverage 98.4% of lines and 97.9% of branches.

What failed or went unchecked
-----------------------------

* ``make signoff-release`` was not run on release 1.4. Only the derivative
  was judged at the release bars, on the run's layout of commit a90baa8
  (``signoff run signoff/ittiri_cfr_compact.toml --release``, 17 minutes):
  ``SIGNOFF PASS ittiri_cfr-compact: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``. The three earlier revisions' layouts
  are unchanged from release 1.3, where they passed the release bars, but
  they were not judged at the bars again.
* The derivative's ``clk`` spread, 23.2 ps against the 20 ps target, is
  open (``signoff/pending``).
* DRC is judged on draws: about half of each die's windows.
* The reset testbench sets ``CLIPPED`` only in its restart test, so its
  short-reset checks would pass on a short pulse that fails to clear the
  flag; it has no point at which the AHB reset alone acts with the flag set
  (the main testbench's threshold run covers that rule).
* SRAM timing and power rest on typical-only views and the specification's
  figures; glitch power is left out.
