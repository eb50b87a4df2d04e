Core reset entry, split users and release 1.6
==============================================

Two faults of the RTL of release 1.5 (commit f6bb4f5), seen at the ports in
revision 1 and revision 2 alike, were mended in the RTL, and every
configuration built from the RTL was laid out again. This record covers the
two mends and their tests, the trial layouts that the new netlists needed,
the first release run of all five configurations, in which the metal
revision failed, the metal mapping's timing rule that mended it, the
second release run and its release bars.

Stream handshakes at the core reset
-----------------------------------

The core reset is the output of two retiming flops after the ``rst_n``
synchronizer, so it is asserted after the second ``clk`` edge after
``rst_n`` falls and acts from the third. ``sym_ready`` (input stage) and
``smp_valid`` (output reorder) were registers with a synchronous reset from
the core reset itself, so at the third edge they still held their old
values. A first beat offered after the second edge was taken at the third
and discarded with the input register, and the rest of its symbol, which
carries no ``sym_first``, was dropped after the reset. A paced sink could
take a sample at the edge that reset the output side.

The reset synchronizer now also gives ``port_reset``, its two retiming flops
ORed, which rises one edge before the core reset and falls with it, and the
two handshake registers are cleared by it. Both ports stay registered. The
AHB side was checked for the same cause and has none: it is reset by
``hresetn`` directly, and a transfer during a core reset ends with ERROR
through the synchronized core reset.

The reset testbench's new run ``ports`` (seed 3) makes twelve core resets of
minimum length from a random point of a ``clk`` cycle, six with the engine
idle and a first beat offered just after the second edge, six while a sink
ready in about one cycle in four reads a symbol out. It judges both ports at
every edge from the third after the fall to the fifth after the rise (288
edges), and the held beat's symbol must come out after the reset:

==========================================  ================  =============
Run ``ports``, seed 3                       RTL of f6bb4f5    mended RTL
==========================================  ================  =============
``sym_ready`` high at an edge in reset      12 of 12 resets   0
``smp_valid`` high at an edge in reset      6 of 6 resets     0
held first beat's symbol lost               6 of 6 resets     0
verdict                                     24 failed checks  BENCH PASS
==========================================  ================  =============

``make reset-bench-bad-ports`` keeps the failure as the run's bad input, on
a copy whose ``port_reset`` is the core reset alone. The top-level bench
(locked) checks the ports from the fourth edge, on the values that the third
leaves, and so did not see the fault.

Split users in the map check
----------------------------

``cfr_map_checker`` compared an entry's ``mod``, ``evm`` and ``power`` only
with the run that the entry continues. An entry that started a further run
of a user already seen set the not-contiguous reason and was never compared
with that user's fields, so REFUSAL read 0x1 where 0x5 was due.

A single read of the map that compares each later run with the user's first
needs the user's fields or table slot for every user ID. Synthesized apart
with Yosys and ABC on the typical library, that added about 112 um2 of cells
to the checker's 746, against the compact derivative's 27 um2 of margin at
release 1.5. The checker therefore reads the map again when a user is found
in a second run: one further read for each pair of user IDs, holding the
first entry of each of the two users and comparing every later entry of
theirs with it, until a difference is found (about 16 um2 by the same
estimate). A first version with one read per user ID took 2,349 cycles for a
split map with no difference, and the top-level bench's ``swap`` run failed
it, since it waits at most 2,000 ``clk`` cycles for a check.

The map checker's unit bench gained nine refused maps with split users: the
case of the fault with ``evm``, ``mod`` and ``power`` different, a difference
in the third run of user ID 15 and in the second of user ID 0, a difference
in either user of a pair whose partner is split with equal fields, and two
split users with equal fields. On the checker of f6bb4f5 all nine read
REFUSAL 0x1 (9 failed checks); on the mended one all pass, and the check
takes 141 cycles for a good map, 693 for the fault's case and 1,245 for split
users with equal fields. The survivor rule ``checker_one_read`` keeps the
failure on a copy that never reads the map again.

Laying out the mended RTL
-------------------------

The first build of the mended RTL (commit a800cb4, killed before the sign-off
runs) showed four things, each read on the layout rather than on the
settings.

**Pins.** The I/O placer places pins by the netlist, and it moved the base's
AHB-Lite group 21.2 um along the north edge and its symbol and sample groups
2.0 and 6.0 um, and the derivative's groups 23.7, 0.8 and 3.3 um. The base
and the derivative now take their release 1.5 pin files as the fast grade
already took the base's (``flow/base_pins.csv``, and
``flow/compact_pins.csv`` from the derivative's views of f6bb4f5 rebuilt at
8 threads), so the top's floorplan stays as it is.

The other three were read on trial layouts at 8 threads. The ``clk`` spread
was taken by the project's clock report on the sign-off's extraction: the
hand-off SPEF, or, for the first build of the fast grade, the flow's last
extraction by the same extractor, and "(trim)" marks the flow's own reading
at its last round:

=======================  ==========================================  ====================  ============
Layout                   Settings                                    ``clk`` spread        Cells (um2)
                                                                     SS / TT / FF (ps)
=======================  ==========================================  ====================  ============
Base                     as at release 1.5, pins kept                36.8 at SS            11,028.1
Base                     with the closure settings (below)           16.7 / 13.9 / 15.4    11,015.3
Fast grade               as at release 1.5                           20.5 / 19.5 / 20.6    not read
Fast grade               gates copied at 120 um                      14.1 / 13.5 / 14.2    11,336.1
Compact derivative       as at release 1.5, pins kept                16.9 / 17.2 / 17.8    11,101.5
Compact derivative       synthesis at high effort                    17.5 at FF (trim)     10,980.4
Compact derivative       high effort for area                        24.9 at SS (trim)     10,788.6
Compact derivative       high effort for area, gates at 120 um       18.0 / 14.8 / 14.4    10,772.2
=======================  ==========================================  ====================  ============

**Base clock tree.** With one round of trim on the router's extraction, the
base's tree spread 36.8 ps on the sign-off's extraction: the output
reorder's leaves earliest (332.6 ps at SS, nine levels but with short hops
at the end), the register file's latest (369.3 ps). The trim resized no
leaf, since no single size moved the spread. The base now takes the closure
settings that the derivative and the grade were built with
(``flow/closure.mk``, included by ``flow/config.mk`` for every layout):
setup repaired 10 ps past zero after the tree and on global-route wires, the
trim on the sign-off's extraction in up to three rounds with parent steps and
BUFx16f and BUFx24, and the routed slew repair. Its trim then went from 27.7
to 16.7 ps at SS.

**Fast grade clock tree.** The clipper's gated branch, 1,098 registers over
155 um of the core's height behind one gate, arrived 10 to 14 ps after the
mean at FF, behind the engine's branch over 217 um, and the three rounds of
trim stopped at 20.5 ps. With gates copied at 120 um (the clipper's in two,
the engine's in three) the routed tree spread 17.9 ps at SS before the trim.
The SLVT share before the threshold recovery fell from 29.5% to 21.8%.

**Compact derivative area.** The derivative's limit is 10,900 um2 of
standard cells, and release 1.5 left it 10,872.5. Synthesis draws its cells
anew on any change of the text, by some 2% either way, and the mended RTL
came out 160 um2 larger (73,110 cells, 20,835 um2 with the SRAMs, against
71,696 and 20,675), mostly full adders mapped as XOR and majority gates. The
routed layout had 11,101.5 um2. At high effort the netlist was 162 um2
smaller and the layout 10,980.4 um2. High effort for area took 360 um2 off
the default netlist (69,033 cells, 20,475 um2, meeting the clock with no
time to spare by the synthesis estimate), but its tree spread 34.9 ps at SS
and 24.9 ps after two rounds of trim; with gates copied at 120 um, as on the
grade, it spread 18.0 ps and the layout came to 10,772.2 um2.

First release run
-----------------

The first release 1.6 candidate was commit c972700. It was cloned into a fresh
folder with an empty build folder, and one ``make signoff
SIGNOFF_ARGS=--record`` was run there with 8 threads from 17:29 UTC. The
continuous-integration run of the same commit (``.ci/run`` on another clean
clone with an empty HOME) ran beside it from 17:42 to 18:18 and passed:

=================================================  ==============  ========
Step                                               Time (UTC)      Minutes
=================================================  ==============  ========
Base, ECO, metal, compact and fast layouts to GDS  17:29 to 18:04  35
Hand-off views of all five                         18:04 to 18:11  7
Sign-off runs, one at a time                       18:12 to 20:14  122
Project scripts                                    20:15 to 20:40  25
DRC draws, four seeds on four configurations       20:40 to 21:28  stopped
=================================================  ==============  ========

The layouts came out equal to the trial layouts above (the same trim lines,
cell areas and spreads). The sign-off runs, each within 31 GB of memory:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ittiri_cfr-metal (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========  ==========  ==========  ==========  ==========
Figure (sign-off)           Base        ECO         Metal       Compact     Fast
==========================  ==========  ==========  ==========  ==========  ==========
Setup at SS                 +32.6 ps    +32.6 ps    -123.0 ps   +39.0 ps    +20.8 ps
Hold at FF                  +8.5 ps     +8.5 ps     +8.5 ps     +7.6 ps     +10.1 ps
Standard cells              11,015 um2  11,017 um2  11,015 um2  10,772 um2  11,336 um2
``clk`` spread              16.7 ps     16.7 ps     16.6 ps     17.9 ps     14.2 ps
Static IR drop, VDD / VSS   1.93/1.73%  1.93/1.73%  1.93/1.73%  1.96/2.73%  2.02/1.95%
Power at the workload       106.1 mW    106.1 mW    106.1 mW    106.3 mW    121.1 mW
==========================  ==========  ==========  ==========  ==========  ==========

Release 1.5's base had +29.0 ps of setup and 10,843 um2 of cells; the
repair margin of the closure settings gave the base 3.6 ps more slack for
172 um2 more cells. ``runs/signoff.csv`` holds the run's recorded figures,
the metal revision's failing setup included.

The metal revision's failure is one endpoint:

.. code-block:: text

   FAIL  setup/func/SS -0.12305 ns (at least 0), u_regs.write$_DFFE_PP_/QN to spare_18_register_0/D; 1 of 20018 endpoints miss

On the new base the mapping put the flag's register on cluster 18 at
(67.3, 69.5) um, between the clipper's lanes and the register file, and the
clear term's gates on clusters 36, 29, 30 and 25. The path leaves
``u_regs.write`` through an INVx2 and an INVx1 with 16 loads (257 ps of
slew), which the mapping chose as the copy nearest the loads, and runs
through NOR2, NAND2, NOR2, NAND2, AO22 and AND2 spares back and forth over
the north-west quarter, 965 ps against 843 ps available. At release 1.5 the
same change kept +39.0 ps. The mapping places gates by wire length and taps
by distance alone, and a tap behind a weak driver or a chain over four
clusters is nowhere judged by time. It is listed in ``signoff/pending``;
the mend is a timing rule in the mapping, then a new run.

Every project script up to the DRC draws passed. ``make metal-patch-timing``
reports the patch's paths without judging them, and printed the flag's path
at -166.5 ps on the flow's extraction. Some lines:

.. code-block:: text

   PASS pins: 233 of 233 equal in direction, use, layer and shape
   PASS fast total capacitance at SS: 83.483975 pF in 87414 nets on the hand-off SPEF and 83.483975 pF in 87414 nets on the sign-off's, 0.0000% apart (limit 0.001%), the files are equal but for the date
   PASS SLVT share: 17595 of 80813 cells, 21.8% (limit 28%); RVT 31126, LVT 32092
   PASS cells: 14 added and 70 moved, at most 1500 together (73 resized in place, 3 removed, 439 fillers new or changed)
   revision 1, ports,+seed=3: BENCH PASS
   revision 2, ports,+seed=3: BENCH PASS
   the reset bench failed on stream handshakes cleared one clk edge late, as it must
   standard cells draw 27.52 mW, within the limit of 27.7 mW
   PASS clk spread at SS: 18.0 ps, limit 20 ps
   17 passed, 0 failed

The pin-file checks of the base and the derivative passed silently (their
copies equal the layouts' pin files), the scan shift passed 17 of 17 chains
on all five netlists, the four-state check 663 of 663 on both revisions,
and the ECO revision's sample interface keeps +30.8 ps at ``smp_ready`` and
+88.7 ps at the outputs (flow reports, SS). The release bars
(``make signoff-release``) were not run.

The four further DRC draws of the base, the derivative, the metal revision
and the fast grade were stopped at 21:28, before the landing of this
record: seeds 11 and 12 on the base, the metal revision and the fast grade
and seeds 11 to 13 on the derivative had passed (each ``drc`` 1 passed,
92 of 459 or 80 of 400 windows a draw), and seeds 13 and 14 and the
derivative's 14 were not finished. The window count over all draws was not
taken. With the metal revision's failure the run could not have ended with
exit status 0 in any case.

Metal mapping by delay
----------------------

The mapping (``eco/metal/map_patch.py``) now judges its choice by a rough
delay estimate at the slow corner: a stage's delay from its cell's kind and
drive strength and a load from the net's extent, the patch's paths from the
base registers to the flag's register and to the read data register, each
tap's arrival behind the base's own buffers, and the delay a tap adds to the
base's paths through its net. It starts from the wire-length choice and
anneals over the free spares; a long net may take a spare BUFx4 as a
repeater, a copy of the other polarity a spare INVx1, and a net above M4 is
branched only for a gain of more than 60 ps. Three settings were tried on the
first run's base database (clone of c972700, 8 threads), each with ``make
metal-eco`` (about 2 minutes) and the flow's patch timing at SS:

=============================================  ===========  ============  ==========
Mapping                                        Estimated    Flag setup    Read data
                                               worst (ps)   (ps)          bit 13 (ps)
=============================================  ===========  ============  ==========
By wire length (first release run)                          -166.5        +125.1
Estimate, gates moved, no repeaters            892          -30.4         not read
Estimate with repeaters and branches           722          +292.2        -13.6
As above, the read logic's arrival and the     769          +204.7        +59.9
added delay in the estimate, four seeds
=============================================  ===========  ============  ==========

With gates moved alone the worst path came from the clip lane 0 comparison,
which the mapping took behind the base's INVx1 with eight loads and a spare
inverter (148 and 155 ps). With repeaters the flag met its setup by 292 ps,
but the OR2 of the read term went to cluster 18, about 70 um from the read data
register, and ``u_regs.mailbox_error``'s own QN took a tap that slowed it to
177.6 ps, so read data bit 13 missed by 13.6 ps. The last setting gives the
read data register's old input its late arrival (580 ps at its driver's
input, read off the first run's path) and weighs what each tap adds to the
base's paths; the OR2 stays in cluster 30 by the register. Two weightings
were judged on the estimate alone and dropped (808 and 812 ps). The last
setting is commit 09d297a. On the first run's base it gave +26.6 ps setup
over the whole metal revision in the flow's timing and +32.6 ps setup,
+8.5 ps hold in the sign-off's ``slack`` group alone
(``signoff run --only slack``, 277 s). The mapping still refused a branch on
a net that loses a pin (``make metal-map-branch-bad``).

The flag's register is now spare 55's, at (129.8, 88.2) um between the
register file and the clipper. The mapping takes 42 spares: the 23 cells of
the synthesized logic, 17 BUFx4 and 2 INVx1 as repeaters, and it branches
four nets above M4 (the QN nets of ``u_regs.write``, ``u_regs.write_data[13]``
and ``u_regs.target[2]``, and the first inverter behind clip lane 0's
comparison). 83 nets change. The delay estimate is rough: on the second
setting it put the flag's worst path about 180 ps later than the flow's
timing did.

Second release run
------------------

The second release 1.6 candidate is commit 09d297a, the mapping above on the
tree of c972700. It was cloned into a fresh folder with an empty build
folder, and one ``make signoff SIGNOFF_ARGS=--record`` was run there with 8
threads from 22:40 UTC. At 23:09, while the hand-off views were written, the
clone was brought to commit 5e7d7ea, which only removes the metal revision's
row from ``signoff/pending`` (a row under which nothing fails must go); no
input of a layout or a view changed, and the sign-off runs began at 23:13.
The continuous-integration run of 09d297a (``.ci/run`` on another clean clone
with an empty HOME) ran beside it from 22:41 to 23:04 and passed.

=================================================  ==============  ========
Step                                               Time (UTC)      Minutes
=================================================  ==============  ========
Base, ECO, metal, compact and fast layouts to GDS  22:40 to 23:07  27
Hand-off views of all five                         23:07 to 23:13  6
Sign-off runs, one at a time                       23:13 to 01:14  121
Project scripts                                    01:14 to 01:38  24
DRC draws, four seeds on four configurations       01:38 to 02:49  71
=================================================  ==============  ========

The base, ECO, compact and fast layouts came out equal to those of the first
run (the same figures to the last digit in ``runs/signoff.csv``), and the
metal mapping equal to the last trial above (the same spares). The sign-off
runs, each within 31 GB of memory:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========  ==========  ==========  ==========  ==========
Figure (sign-off)           Base        ECO         Metal       Compact     Fast
==========================  ==========  ==========  ==========  ==========  ==========
Setup at SS                 +32.6 ps    +32.6 ps    +32.6 ps    +39.0 ps    +20.8 ps
Hold at FF                  +8.5 ps     +8.5 ps     +8.5 ps     +7.6 ps     +10.1 ps
Standard cells              11,015 um2  11,017 um2  11,015 um2  10,772 um2  11,336 um2
``clk`` spread at SS        16.7 ps     16.7 ps     17.2 ps     18.0 ps     14.1 ps
Static IR drop, VDD / VSS   1.93/1.73%  1.93/1.73%  1.93/1.73%  1.96/2.73%  2.02/1.95%
Power at the workload       106.1 mW    106.1 mW    106.1 mW    106.3 mW    121.1 mW
Peak memory in use          24.3 GB     29.1 GB     30.3 GB     25.1 GB     22.9 GB
==========================  ==========  ==========  ==========  ==========  ==========

The metal revision's ``clk`` spread rose from 16.6 to 17.2 ps (project clock
report on the sign-off's extraction; 14.0 ps at TT, 15.5 ps at FF), since
the flag's register moved to spare 55. Its wire grew by 750 um to
539,262 um. The patch's own paths (``make metal-patch-timing``, flow
extraction):

========================================================  ==========  ==========
Path                                                      SS          FF
========================================================  ==========  ==========
Setup into the flag (from ``u_regs.state[2]``)            +204.7 ps   +564.0 ps
Setup into read data bit 13 (from ``u_regs.state[0]``)    +59.9 ps    +510.0 ps
Setup from the flag                                       +468.4 ps   +696.4 ps
Hold into the flag's scan input                           +83.7 ps    +33.2 ps
Hold into read data bit 13                                +54.0 ps    +17.4 ps
Hold from the flag                                        +160.7 ps   +65.5 ps
========================================================  ==========  ==========

Every project script up to the DRC draws passed, each check on a bad input
failing as it must: the pin files, the abstract comparisons, the hand-off
SPEF against the sign-off's on all five, the targets and spare checks, the
scan shift (17 of 17 chains on all five netlists), the ECO check, the
four-state check (663 of 663 on both revisions), the reset bench with its
``ports`` run on both revisions and its three bad copies, the metal routing's
tests, the power breakdowns (23.23, 23.24, 23.24, 23.39 and 27.52 mW of
standard-cell power), the release equivalence proofs, the hold breakdowns,
the fast grade's worst setup paths and the spread check.

The four further DRC draws (seeds 11 to 14) passed on the base, the
derivative, the metal revision and the fast grade, and ``make signoff``
ended with exit status 0 at 02:49. With the sign-off's own draw, five draws
covered 235 of the base's 459 windows (51.2%), 235 of the metal revision's,
234 of the fast grade's and 207 of the derivative's 400 (51.8%), with no
violation beyond the stock blocks' rules.

The release bars then ran on the base alone, in the same clone brought to
commit 99cbe62 (which only adds this run's records) and on the same build
folder, from 02:53 to 03:22 (``make signoff-release
RELEASE_CONFIGS=ittiri_cfr``, 25.6 GB of memory at most):

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The continuous-integration run of 99cbe62 on a clean clone with an empty
HOME ran beside it and passed.

Release bars of the other four
------------------------------

The release bars of the other four configurations ran in the same clone,
brought to commit 3fca73e (which only records the base's bars), on the same
build folder, from 04:10 to 06:17 (``make signoff-release
RELEASE_CONFIGS="ittiri_cfr_eco ittiri_cfr_metal ittiri_cfr_compact
ittiri_cfr_fast"``, exit status 0):

.. code-block:: text

   SIGNOFF PASS ittiri_cfr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 31.2, 29.6, 25.6 and 25.0 GB of memory at most. With the base's,
every configuration has passed its release bars, and this run is release
1.6. The continuous-integration run of 841e015 on a clean clone with an
empty HOME ran beside them, from 04:47 to 05:19, and passed.

What failed or went unchecked
-----------------------------

* In the first release run the metal revision failed setup by 123.0 ps at
  SS, and its further DRC draws were stopped; the second run replaces it.
* The metal mapping's delay estimate was compared with the flow's timing on
  three trial mappings only; it put the worst flag path about 30 ps later
  than the flow's timing on the first and about 180 ps later on the second,
  so the estimate orders choices and the timing reports judge them.
* The annealing's weights, steps and seeds were set by the three trials
  above, not by a search.
* The DRC deck runs on draws of windows: about half of each die's windows
  were checked over the five draws, and the rest were not.
* The first build of the mended RTL was stopped once its layouts had shown
  the moved pins, the fast grade's spread and the derivative's area; its
  sign-off runs did not start.
* The trial layouts' spreads were read with the project's clock report on
  the hand-off SPEF at each corner, before the sign-off runs; the base's
  first trial was read at SS alone, where it already failed.
* The cell areas of the trials were summed from the routed DEFs with the
  kit's cell sizes, leaving out fill, tap and decap cells. That sum gave
  10,872.5 um2 on the release 1.5 derivative rebuilt at f6bb4f5, the
  sign-off's figure.
* The area figures of the checker's alternatives are estimates from a
  synthesis of the checker alone with another tool and the typical library.
* The model's map check judges a split user's size on its total RB count,
  where the design judges each run (specification, User map). Both refuse
  such a map as not contiguous; only REFUSAL bit 1 can differ.
