Fast speed grade and release 1.5
================================

Release 1.5 adds a faster speed grade of the block, configuration
``ittiri_cfr-fast``: revision 2's function with ``clk`` at 833.3 ps (1.2
GHz) at SS, in the base's outline with the base's pins, M7 bands and feed
points. It is built by the base's scripts with the settings of
``flow/fast.mk`` into ``build/fast`` (``make fast``, ``make views-fast``).
The base, ECO, metal and compact configurations are built by the same
scripts, and none of their settings changed: the base's synthesized netlist
from this release's scripts equals release 1.4's byte for byte. The release
also answers the three findings of the release 1.4 review.

This record covers the grade's plan, its placement trial and closure, its
sign-off run on its own, and the release run of all five configurations
(one clean ``make signoff SIGNOFF_ARGS=--record``, then ``make
signoff-release``).

Plan and review
---------------

The specification's section Fast speed grade derives where the time comes
from. The base's routed layout of release 1.4 (sign-off run of commit
ac899f2), timed at 833.3 ps on that run's SS parasitics, fails by 77.8 ps
on 1,053 endpoints, with 1,715 within 50 ps. The multiply lanes, the
clipper's four magnitude-limit lanes, the twiddle generator, the butterfly
and the constraint unit each fail by 64 to 78 ps; the SRAM paths keep 30 ps
and more, and ``sym_valid`` fails by 10.8 ps through hold buffers that serve
the data bits.

The section was reviewed by a reviewer who had only the requirements, the
section and the released layout. The six findings (F1 to F6 of the design
review) were put into the plan: the gain is credited to synthesis at the
shorter period and not to the threshold, since the worst paths were already
LVT and SLVT (F1); the flow controls the SLVT share, which nothing did
(F2); the power limit is named at risk (F3); the RTL change held in reserve
for ``sym_valid`` is dropped (F4); figures and text corrected (F5, F6). The
grade's first layout (attempt A below) was placed, routed and signed off
while the review ran, and confirmed F2 at 30.0% SLVT.

Placement trial
---------------

The grade's netlist is synthesized at 833.3 ps and mapped to LVT alone. Its
placement was timed as the base's was, by ``flow/report_place.tcl`` at SS
with ideal clocks, against the base's own placement timed at 833.3 ps. The
first placement (attempt A, flow of commit 461b2d8) had its pins placed by
the I/O placer; the final one (attempt D, commit 4ba55fb) takes the base's
pins:

==========================  =================  =================  =================
Figure (placement, SS)      Base at 833.3 ps   Grade, attempt A   Grade, attempt D
==========================  =================  =================  =================
Worst setup slack           -117.3 ps          -42.3 ps           -24.8 ps
Total negative slack        -47,429 ps         -92.8 ps           -142.4 ps
Endpoints failing           1,081              5                  14
Endpoints within 50 ps      1,639              790                734
Worst hold slack            +40.5 ps           +26.9 ps           +29.3 ps
Design area with SRAMs      21,980 um2         22,251 um2         22,251 um2
SLVT cells                  6,967 (9.3%)       15,796 (20.4%)     15,604 (20.1%)
==========================  =================  =================  =================

Attempt A's failing endpoints were the constraint unit's ``scaled_re_1[0]``
and ``scaled_im_1`` registers (-42.3 to -7.3 ps) and one bit of the
clipper's ``y_im``; attempt D's are ``scan_out[0]`` (-24.8 ps, an output
that the repair after the tree buffers) and the multiply lanes' and the
butterfly's rounding registers (-20.4 ps and better). After the clock tree
and its repair to a 10 ps margin, with propagated clocks, the layout report
read +3.97 ps at SS with 902 endpoints within 50 ps on attempt A, and +13.8
ps with 567 on attempt D, none failing, and hold at FF +10.1 and +10.0 ps.
Global routing overflowed by one track on one gcell edge on attempt A, as
the base's does, and by nine tracks on nine edges on attempt D, which
detailed routing cleared (0 router violations). So both went on to
routing.

Closure
-------

**Attempt A, first routed layout.** Routed, trimmed (clk spread 27.5 to
15.7 ps at SS on the sign-off's extraction) and signed off, the layout
passed every check of the sign-off command but ``record``, which wants a
recorded row: setup +16.2 ps at SS, hold +7.5 ps at FF. The project's own
target check failed on it:

.. code-block:: text

   FAIL SLVT share: 23792 of 79319 cells, 30.0% (limit 28%); RVT 35308, LVT 20219

Standard cells drew 27.09 mW against the 27.7 mW limit. The repair after
the tree had taken the share from 20.4% at placement to 28.3%, and the
repair on global-route wires to 30.0%, as finding F2 of the review said.

**Attempt B, hold after the trim.** The stage that reads hold at SS, TT and
FF on the sign-off's extraction after the last trim (``ROUTED_HOLD_MARGIN``,
10 ps on the grade) read 8.2 ps at FF on the same layout and repaired it to
10.1 ps with 11 cells, setup unchanged.

**Attempt C, threshold recovery.** After the global-route repair the flow
swaps SLVT cells whose paths keep 25 ps back to their LVT twins, most slack
first, until 26% are SLVT (``VT_SLVT_SHARE``, ``flow/vt_recover.tcl``). On
attempt A's global-route database two means were compared: the layout
tool's power recovery at a 10 ps setup margin swapped no cell, because the
worst slack at global route (7.3 ps) was under the margin, while the swap
took the share to 26.0% in 27 s with the worst slack unchanged. The routed
layout of commit 75e93d6 gave SIGNOFF PASS (setup +16.1 ps, hold +10.1 ps,
26.97 mW, 26.0% SLVT). Its pins, however, were not the base's: the grade's
abstract compared with the base's (``make check-fast-lef``) failed on 124 of
the 233 pins, the AHB-Lite and sample interfaces, which the I/O placer had
put up to 9 um from the base's places, since it places pins by the netlist.

**Attempt D, the base's pins.** The grade's floorplan now puts every signal
pin on the base's shape from the base's hand-off pin file
(``PIN_PLACEMENT``, ``flow/base_pins.csv``, generated by ``make base-pins``
and checked against the base in ``make signoff``). The flow's reads on the
routed layout of commit 4ba55fb:

.. code-block:: text

   Threshold recovery: 6593 cells to LVT, 155 swaps undone, 20626 SLVT of 79334 cells (26.0%)
   Leaf trim: 18 leaf drivers resized, clk spread 24.8 to 16.9 ps (fast, extracted wires)
   Routed hold: worst 3.0 ps at FF (SS 10.7, TT 10.7, FF 3.0 ps; setup at SS 30.8 ps), under the 10 ps margin, repair follows
   Routed hold: worst 10.3 ps at FF (SS 27.7, TT 16.5, FF 10.3 ps; setup at SS 30.8 ps), over the 10 ps margin after repair of 13 cells

Its sign-off run (``signoff run signoff/ittiri_cfr_fast.toml --record`` on
the build of commit 4ba55fb) gave SIGNOFF PASS, and this is the grade's
release candidate:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ============  ============  ============  ============
SLVT share by stage            Placement     Clock tree    Global route  Routed
=============================  ============  ============  ============  ============
Base (release 1.4)             9.3%          14.2%                       14.3%
Fast grade, attempt A          20.4%         28.3%         30.0%         30.0%
Fast grade, attempt C          20.4%         28.3%         26.0%         26.0%
Fast grade, attempt D          20.1%         31.3%         26.0%         26.0%
=============================  ============  ============  ============  ============

833.3 ps was met at the first attempt, so no further attempt at the period
was needed; B to D answered the SLVT bar, hold after the trim and the pins.

Worst setup endpoints
---------------------

The ten worst setup endpoints of the grade at SS, by ``make worst-setup`` on
attempt D's final database with its sign-off run's SS parasitics (the
layout tool's timer reads the worst at +30.77 ps, the sign-off +30.8 ps):

.. code-block:: text

   Endpoint                                         Slack    Start point
   u_regs.symbols[31]                               30.77    u_regs.symbols[2]
   u_sequencer.u_setup.product[22]                  33.31    u_sequencer.u_setup.product[11]
   u_engine.u_multiply.g_lane[3].low_im_1[16]       33.92    u_engine.u_twiddle.w_im[51]
   u_sequencer.u_generator.twiddle_phase[23]        34.03    u_sequencer.u_generator.current[122]
   u_clipper.g_clip[3].u_limit.power_1[24]          34.16    u_engine.u_butterfly.y_re[52]
   u_clipper.g_clip[2].u_limit.power_1[26]          34.22    u_engine.u_butterfly.y_im[40]
   u_clipper.g_clip[2].u_limit.y_im[13]             34.29    u_clipper.g_clip[2].u_limit.x_im_3[2]
   u_clipper.g_shared[1].u_limit.y_re[19]           36.26    u_clipper.g_shared[1].u_limit.gain_3[4]
   u_clipper.g_shared[1].u_limit.over_2             36.53    u_clipper.g_shared[1].u_limit.limit_square_1[3]
   u_clipper.g_clip[3].u_limit.y_re[9]              36.66    u_clipper.g_clip[3].u_limit.x_re_3[3]

The repair's 10 ps margin left no single group behind: the register file's
symbol counter, the segment setup, the multiply lanes, the address
generator and the clipper's lanes all lie within 6 ps of each other, and
308 endpoints within 50 ps. The symbol input keeps +45.4 ps from
``sym_valid``, which still passes four hold buffers that serve the data
bits (finding F4): the repair did not move that delay onto the data legs,
and the input closed as it is.

The grade beside the base
-------------------------

Base: release 1.4 sign-off run (commit ac899f2). Fast grade: attempt D's
sign-off run (build of commit 4ba55fb). Slack at SS for setup and at FF for
hold, on the sign-off's extraction; power at the workload.

==========================================  ==================  ==================
Figure                                      Base                Fast grade
==========================================  ==================  ==================
``clk`` period                              943.4 ps            833.3 ps
Setup slack, SS                             +29.0 ps            +30.8 ps
Hold slack, FF / TT / SS                    +9.3 / +16.8 /      +10.3 / +16.5 /
                                            +28.2 ps            +27.7 ps
Endpoints within 50 ps of failing           210                 308
Standard-cell area                          10,843 um2          11,132 um2
of which logic                              6,625 um2           6,804 um2
of which registers                          3,430 um2           3,434 um2
of which repair buffers                     408 um2             561 um2
of which clock tree                         147 um2             118 um2
of which hold buffers                       121 um2 (1,472)     103 um2 (1,301)
Cells RVT / LVT / SLVT                      42,848 / 23,273 /   34,931 / 23,778 /
                                            11,017 (14.3%)      20,642 (26.0%)
Standard-cell power                         22.85 mW            26.88 mW
of which registers                          7.96 mW             8.99 mW
of which clock tree                         3.97 mW             4.27 mW
of which other logic                        10.82 mW            13.51 mW
of which SLVT cells                         3.35 mW             6.30 mW
Leakage, whole block at TT                  2.32 mW             2.44 mW
Block power with SRAMs                      105.7 mW            120.5 mW
``clk`` spread, SS / TT / FF                17.1 / 17.4 /       16.8 / 14.2 /
                                            18.1 ps             16.9 ps
``clk`` mean insertion, SS / FF             326 / 181 ps        321 / 176 ps
Clock pin slew, TT                          30.4 ps             49.4 ps
Port registers from the mean                10.9 ps             7.1 ps
Static IR drop, VDD / VSS                   1.91% / 1.72%       2.19% / 1.96%
Wire length                                 524,379 um          542,222 um
Utilization (cells and SRAMs)               53.2%               53.9%
Global-route overflow                       1 track, 1 edge     9 tracks, 9 edges
==========================================  ==================  ==================

The RVT and LVT counts are of the final DEFs (``flow/check_targets.py``).
The leakage row is the sign-off's for the whole block, the SRAMs' Liberty
leakage included. The grade draws 4.0 mW more in standard cells, of which
3.0 mW is the 13% higher clock at the base's energy per cycle and the rest
the larger and faster cells. The clock pin slew rose to 49.4 ps (limit 60)
at a user-table register whose leaf the trim resized.

Project checks on the grade
---------------------------

On attempt D's layout: the 17 scan chains shift (``make scan-shift``, 17
passed); the ``clk`` spread is 16.8, 14.2 and 16.9 ps at SS, TT and FF on
the sign-off's SPEF (``make clock-spread``); the SLVT share is 26.0%; the
bench's cycle counts are release 1.4's, 30,543 and 36,433; mutants 28 of
30 and 20 of 20; coverage 98.4% of lines and 97.9% of branches; every
spare kind lies within 30 um of every site. Its abstract equals the base's
in footprint, all 233 pins and the 15 M7 bands (``make check-fast-lef``;
the same check fails on the compact derivative's abstract), the committed
pin file equals the base's (``make check-base-pins``), and its hand-off
SPEF equals its sign-off run's but for the date, with the same ``clk``
arrivals at every corner (``make check-parasitics``).

Scripts of the release run, rehearsed
-------------------------------------

Ahead of the release run, the project's steps of ``make signoff`` were run
on the release 1.4 build of the four earlier configurations (sign-off runs
of commit ac899f2) and attempt D of the grade, with the scripts of commit
8a6d955 (the tidying below was made while it ran): the
hand-off views of all five written anew, the IR maps, the pin file and
abstract comparisons with their bad case, the SPEF comparison of all five
with its three bad cases, the SLVT share of the five layouts, the ECO
check, the four-state checks, the reset testbench with both bad copies,
the metal routing's bad inputs, the power tables (the grade's at 27.7
mW), the grade's hold table and worst endpoints, the clock spread of the
base, the derivative and the grade with its bad case, and the area table.
Every step passed. One further DRC draw of the grade (seed 11) passed as
well, in 31 minutes on two threads with 3.5 GB. The sign-off runs of the
four earlier configurations, their scan shifts, the proof of release 1.1
and the other DRC draws were not run again here.

The flow's scripts were then tidied (the derivative's and the grade's
closure settings in one include, shared procedures for the routed
stages' legalization and the endpoint counts). The base's, the
derivative's and the grade's final DEFs, rebuilt by make from commit
a894d3f in scratch folders, equal those of release 1.4 and of attempt D
line for line but for the header.

Release run
-----------

The release candidate is commit f6bb4f5. It was cloned into a fresh folder
with an empty build folder, and one ``make signoff SIGNOFF_ARGS=--record``
was run there with 8 threads. It ended with exit status 0 after 225
minutes:

=================================================  ==============  ========
Step                                               Time (UTC)      Minutes
=================================================  ==============  ========
Base, ECO, metal, compact and fast layouts to GDS  02:06 to 02:25  19
Hand-off views of all five                         02:25 to 02:30  5
Sign-off runs, one at a time                       02:30 to 04:26  116
Project scripts                                    04:26 to 04:45  19
DRC draws, four seeds on four configurations       04:45 to 05:51  66
=================================================  ==============  ========

Every sign-off run gave SIGNOFF PASS, each within 31 GB of memory:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures came out equal to those already in ``runs/signoff.csv``
(release 1.4's for the four earlier configurations, the grade's own run
for the grade), so the file is unchanged; every other figure in the five
reports equals that of the earlier runs as well. The five final DEFs equal
release 1.4's and attempt D's line for line but for the header.

Every project script passed, each bad case failing as it must. Some lines:

.. code-block:: text

   fast: the hand-off SPEF matches the sign-off run's at SS, TT, FF
   PASS fast total capacitance at SS: 81.367295 pF in 86814 nets on the hand-off SPEF and 81.367295 pF in 86814 nets on the sign-off's, 0.0000% apart (limit 0.001%), the files are equal but for the date
   the parasitics comparison failed on a net scaled by 1%, on the router's extraction and on a missing sign-off run, as it must
   PASS pins: 233 of 233 equal in direction, use, layer and shape
   the abstract comparison failed on the compact derivative's abstract, as it must
   PASS SLVT share: 20642 of 79351 cells, 26.0% (limit 28%); RVT 34931, LVT 23778
   17 passed, 0 failed
   standard cells draw 26.88 mW, within the limit of 27.7 mW
   PASS clk spread at FF: 16.9 ps, limit 20 ps
   5 draws covered 233 distinct windows of 459 (50.8%), with 0 violations beyond the stock blocks' rules

The first line pair is repeated for the base, ECO, metal and compact
revisions, the scan line for all five, and the DRC line for the base, the
metal revision and the derivative (205 of 400 windows there). The four
extra draws of the grade added 141 windows to the sign-off run's 92, with
no violation beyond the stock blocks' rules.

Then ``make signoff-release`` was run on the same build, one configuration
at a time, the grade first:

==============================  ==============  ===================================================
Configuration                   Time (UTC)      Verdict
==============================  ==============  ===================================================
``ittiri_cfr_fast``             05:53 to 06:20  SIGNOFF PASS, 29 passed, ``record`` 17 of 17
``ittiri_cfr``                  06:20 to 06:47  SIGNOFF PASS, 29 passed
``ittiri_cfr_eco``              06:47 to 07:12  SIGNOFF PASS, 30 passed
``ittiri_cfr_metal``            07:12 to 07:36  SIGNOFF PASS, 30 passed
``ittiri_cfr_compact``          07:55 to 08:12  SIGNOFF PASS, 29 passed, ``record`` 17 of 17
==============================  ==============  ===================================================

The derivative's release bars were first started at 07:36 and stopped a
minute later, before any verdict, because they could not end in time for
the first version of this record. They were run again from the start on the
same build (26.9 GB of memory at most) and passed, so
release 1.5 is released on commit f6bb4f5:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ittiri_cfr-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Findings of the release 1.4 review
----------------------------------

1. Hand-off SPEF. Every revision's hand-off SPEF is now written by the
   sign-off's extractor from a DEF of its database, and ``make
   check-parasitics`` (in ``make signoff``) compares it with the sign-off
   run's: total capacitance within 0.001% and the ``clk`` arrivals and
   spread within 0.1 ps at each corner. On the release 1.4 build every new
   SPEF equalled its sign-off run's byte for byte but for the date; the old
   ones held about 8.5% more capacitance, and the metal revision's read its
   clock arrivals up to 8.8 ps off, because its database, read from a DEF,
   holds no cut resistances. The check fails on a net scaled by 1%, on the
   router's own extraction and on a missing sign-off run.
2. Reset testbench. The short-reset run now sets ``CLIPPED`` with a
   clipping symbol, checks it kept in the first access after an AHB reset
   alone of minimum length and cleared after a core reset of exactly the
   minimum length (20 ns). It fails once, there, on an RTL copy whose flag
   clears only after 28 cycles of core reset (``make
   reset-bench-bad-short``, in CI).
3. Hold after the trim. The grade's flow reads hold at SS, TT and FF on the
   sign-off's extraction after the last trim and repairs it to 10 ps there
   (``flow/route_hold.tcl``). On the compact derivative's release layout it
   read 29.36, 17.17 and 6.82 ps against the sign-off's 29.32, 17.17 and
   6.75 ps, and at a 12 ps margin repaired FF to 12.2 ps with 30 buffers.
   The other configurations do not set the margin.

What failed or went unchecked
-----------------------------

* The compact derivative's release bars were interrupted once and passed
  on the second start (see Release run).
* The hold repair after the trim runs in the flow's two-corner session with
  the flow's constraints, so data inputs get the flow's extra 10 ps there,
  and TT is read but not repaired. It makes one round and reports a corner
  still under the margin without stopping.
* The threshold recovery judges a cell by the worst path through its output
  on global-route wires; the routed slack of the swapped cells was not read
  apart from the whole layout's.
* The valid's hold buffers stay on its shared segment (see Worst setup
  endpoints); the input keeps +45.4 ps all the same.
* Attempt D's global route overflowed by nine tracks where the base's
  overflowed by one; detailed routing cleared them. The placed congestion
  maps of the grade and the base (``make fast-picture-congestion`` and
  ``make picture-congestion`` at commit f6bb4f5, on placements equal to the
  release run's) show the same hot areas between the two macro rows, the
  grade's no larger. That points to the tree and the repairs after
  placement, but the nine edges were not located.
* SRAM timing and power rest on typical-only views and the specification's
  scaled figures, so they are estimates.
