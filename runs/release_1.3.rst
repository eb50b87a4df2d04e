Operating point and release 1.3
===============================

Release 1.3 runs the testbench's generated cases at the block's operating
point, so that the clip, error and constraint passes carry a real clipping
error, and measures power and IR drop on that workload. It also answers the
six findings of the release 1.2 review: the mask rule of the metal change,
the text against the release, the clock spread, the unchecked DRC draws and
four-state run, the picture footers and the memory of the release runs. The
RTL is that of release 1.2.

Operating point
---------------

The generated cases set their clip threshold from the quantile of the first
IFFT output's magnitudes. That output was computed with the users' unit
step at 16 bits, while the engine runs at ``SAMPLE_WIDTH`` 14 with the unit
step scaled down by four (specification, QAM mapping), so every threshold
lay about four times above the 1% point. The workload's 9,439 limited no
sample, nor did any case but the threshold and extreme ones (the model run
again at the 1.2 thresholds gives 0 in every clip pass of the workload,
single128, corners, worst, swap and framing cases).

The EVM near 75% in every record was a wrong reference scale in the
records, not a wrong signal level into the engine. The record divided the
port samples by four to bring them to the engine's scale, but compared them
with ideal points made with the 16-bit unit step, so the received symbols
came out at a quarter of the reference (1 − 1/4 = 75%). The engine's input
is right: the RTL and the model both scale the unit step with the sample
width, and the bench compares every sample bit for bit. The model's report,
whose receiver works at the port's scale, never had the fault.

The operating point is now stated in the specification (Symbol processing,
Operating point). With every user at ``power`` 128, the first IFFT output has
an RMS magnitude of R = 32 · sqrt(12 N_RB) at 14 bits, 1,254 for 128 RBs. The
radio programs the threshold 6.5 dB above R, where a clip pass limits about
1% of the samples. Each generated case takes R as measured on its own
symbols (within 1% of the formula), and its record gives per symbol the
samples limited in each clip pass, the PAPR before and after and the EVM of
every user, at the engine's scale. The model's report lists the same lines,
and the model's tests hold the records to a fresh run.

==========  ===============  ============  ====================  ===============
Case        Threshold        Limited per   EVM per user, %       PAPR after
            (1.2 → 1.3)      pass (1.3)    (1.2 → 1.3)           (1.3)
==========  ===============  ============  ====================  ===============
workload    9,439 → 2,652    16 to 29      74.9-75.0 → 1.1-3.2%  6.87-7.39 dB
single128   8,720 → 2,651    1 to 6        75.0 → 0.6-0.8%       6.48-7.56 dB
corners     8,552 → 2,626    16 to 17      74.9-75.1 → 0.5-5.0%  7.61-8.53 dB
worst       9,238 → 2,722    6             74.9-75.0 → 0.8-1.2%  6.61 dB
swap        9,537 → 2,632    7 to 17       75.0 → 0.6-3.8%       6.93-7.71 dB
framing     9,195 → 2,675    3 to 16       74.9-75.1 → 0.9-2.3%  7.09-8.64 dB
threshold   unchanged        0 to 206      75.0-75.9 → 0.6-7.7%  4.40-8.08 dB
extremes    unchanged        1,410-2,048   86.1-99.9 → 59-99.7%  8.97-23.40 dB
==========  ===============  ============  ====================  ===============

The framing case's short symbol, whose missing indices read as zero,
saturates and gives one user 66.6% (its record says so), and is left out of
the EVM column. Before the change the model's report gave EVM 0.77%
and PAPR 8.36 to 7.97 dB for 16 users of 8 RBs with a threshold 8 dB above
the ideal signal's RMS; at the operating point it gives 1.93% and 8.36 to
7.10 dB (three symbols of seeds 1000 to 1002).

Every case ran on the RTL of both revisions with the new vectors and
passed, so nothing went into ``tb/pending`` and the RTL did not change. The
bench figures stay 30,543 and 36,433 cycles, since the schedule does not
depend on the data. The testbench now compares ``CLIPPED`` with the model at
the end of every run that plays case symbols (and around its core resets),
then clears it, so on the metal revision the workload sets it and every run
sees it. On both revisions the main testbench gives the same coverage
(98.4% of lines, 97.9% of branches) and mutant counts as at 1.2 (27 of 30
and 20 of 20; 28 of 30 and 20 of 20 on revision 2), and no survivor is new
(run records, Mutant runs and survivors).

Power and IR drop at the operating point
----------------------------------------

The activity is that of the sign-off ``power`` check, which runs the
testbench's workload run (``+test=workload``, three symbols of
``tests/cases/workload``) on the final netlist at the signed-off clock. The
release 1.2 layout was built again from commit 552170f and judged with
``signoff run ... --only power,ir``, once with the 1.2 vectors (22.80 mW, as
at the 1.2 release) and once with the 1.3 vectors:

=========================================  =======  ==========  ==========  ==========
Group (mW, TT)                             Cells    1.2 layout  1.2 layout  1.3 layout
                                                    1.2 cases   1.3 cases   1.3 cases
=========================================  =======  ==========  ==========  ==========
SRAMs, Liberty clock-pin power             17       50.86       50.86       50.86
SRAMs, fixed figures of the specification           32.00       32.00       32.00
Registers, u_engine                        3,579    5.89        5.89        5.89
Registers, u_sequencer                     1,608    1.31        1.31        1.31
Registers, u_clipper                       1,098    0.19        0.19        0.19
Registers, u_constraint                    730      0.080       0.081       0.081
Registers, other units                     2,429    0.49        0.49        0.49
Clock gates                                11       0.007       0.007       0.007
Clock tree buffers and inverters           699      3.97        3.97        3.97
Hold buffers                               1,472    0.094       0.094       0.094
Other combinational cells                  65,512   10.78       10.83       10.82
Standard cells together                    77,138   22.80       22.86       22.85
Static IR drop, worst rail                          1.906%      1.907%      1.907%
=========================================  =======  ==========  ==========  ==========

The new activity adds 0.06 mW, in the combinational cells (10.78 to 10.83
mW) and the constraint unit's registers: the clip passes now write limited
samples, and the error that the FFT, the inverse DFTs and the constraint
unit carry is the clipping error instead of rounding noise alone. The
clipper's lanes compute every sample's power and gain in every case, so
their activity hardly changes. The 1.3 layout, with the clock trim's ten
resized leaf drivers, gives 22.85 mW; the ECO and metal revisions give the
same (77,141 and 77,138 cells), with 24.5 mW as the limit. The drop at the
new activity is 1.907% on VDD and 1.723% on VSS, against 3% per rail. No
recovery was needed.

Findings of the release 1.2 review
----------------------------------

**Mask rule.** The third attempt that the 1.2 record named was made: a net
with wiring above M4 that gains a pin keeps its wiring as it is, and only a
branch from the new pin to the nearest of the net's own M1 cell pins is
routed, on M1 to M4, with every other shape held. The branch is routed as a
temporary net of the two pins and spliced in beside the old wiring. While
it is routed the shared pin belongs to the temporary net, so the router
took the net's own via on that pin for a short, then a minimum-area fault
and then an enclosure fault; the session therefore leaves out that via's M1
plate and V1 cut (two shapes) and the splice puts them back. Their spacing
is judged by the check of the whole patched layout and by the sign-off
``routing`` check. The outputs of ``u_engine.control[9][0]`` and
``u_regs.write_data[13]`` get branches, and no net changes on M5, M6, M7 or
V4 to V6. The metal configuration now holds all six layers in its [frozen]
``layers``, and ``metal_mask_layers`` is off the pending list. The former
behaviour stays selectable (``METAL_UPPER_TAPS = reroute``) and gives the
1.2 comparison again (V4 on two nets, nine shapes removed; M5 on two nets,
14). The branch method is tested on a hand-written case and on four bad
inputs (a branch left unrouted, a branch on a pin its net lacks, a net
without wiring, a branch in the routing session on an unwired net).

=====  ====  =====  =======
Layer  Nets  Added  Removed
=====  ====  =====  =======
M1     61    188    158
M2     61    821    592
M3     59    1296   345
M4     58    802    87
V4     0     0      0
M5     0     0      0
V5-V6  0     0      0
M6-M7  0     0      0
=====  ====  =====  =======

The layer comparison of the release run (``make metal-eco``) is above: 61
nets differ, all on M1 to M4, and the sign-off ``frozen`` check finds no
change on M5, M6, M7 or V4 to V6.

**Text against the release.** The specification's Metal revision section
now describes the branches and says that ``ID`` bit 1 takes bit 0's own
high tie and bit 0 another ``ID`` bit's own low tie; the revision table's
"M1 to M4 and V1 to V3" and the metal configuration's reason are now true
of the release, and the configuration's comment names no differing net.
The review table's fixes for S2 and S9 say the same. The 1.2 record gave
+245.4 ps for the setup of the paths from the flag; that figure is the
hold report at SS, and the setup from the flag is +321.7 ps.

**Clock spread.** The third attempt measured first: on the 1.2 layout with
the sign-off parasitics, the bulk of the ``clk`` registers lie within 19 ps
at SS and the ends are single leaves, which the tree builder's estimate
misses by 3.4 ps a leaf. The routed tree is now trimmed on extracted wires
after detailed routing, one end leaf's driver at a time (run records, Clock
trim). In its own trial the sign-off figure went from 21.9 to 18.2 ps with
setup, hold and hold buffers unchanged. In the release run the ``clk``
spread is 18.2 ps on the base and ECO revisions and 18.1 ps on the metal
revision (21.9, 21.1 and 21.9 ps at 1.2). Setup, hold and the hold buffers
stay at +29.0 ps, +9.3 ps and 1,472. The clock pins' slew rose from 24.1 to
30.4 ps (limit 60 ps), because a write delay line leaf of 18 registers went
from BUFx12f to BUFx6f. ``clock_skew_target`` is off the pending list. The
20 ps target is met by 1.8 ps, which a later change of the tree or the
spare pool can use up.

**DRC draws and four-state check.** ``make signoff`` now runs four further
draws of the ``drc`` check on the metal revision (seeds 11 to 14) and counts
the windows as at 1.1 (``make drc-windows``). ``make fourstate`` now runs
both revisions and reads ``STATUS`` after the resets, which must be known
with ``CLIPPED`` clear: 663 checks pass on each. With the flag's core reset
taken out of a copy of the RTL, revision 2 fails on ``STATUS read
0000X000 after the resets``.

The draws of the release run on the metal revision (``make drc-windows``):

=========  ==========  ===========  ==========  =============
Draw       Windows     New          Violations  Stock markers
=========  ==========  ===========  ==========  =============
release    92          92           0           41,281
seed 11    92          58           0           41,171
seed 12    92          40           0           40,758
seed 13    92          23           0           42,102
seed 14    92          20           0           41,799
=========  ==========  ===========  ==========  =============

The five draws covered 233 distinct windows of 459 (50.8%) and found no
violation beyond the 14 rules that stock blocks break too. The other 226
windows were not checked, and the base and ECO revisions had only the
sign-off run's own draw this time.

**Picture footers.** The footer named the layout by the build folder's link
target. ``make picture-layout`` now names it by its path under the
checkout's ``build/``, also when it is given through the link target, and
refuses a layout outside the checkout. The pictures in ``runs/`` are drawn
again from the release run.

**Memory.** Three release runs side by side ran out of the machine's 47 GB
at 1.2. ``make signoff-release`` now runs the three configurations in turn,
and it and ``make signoff`` sample the memory in use every 10 s and print
each run's peak. In the release run each sign-off run peaked at 28.1, 29.0
and 28.9 GB of memory in use (base, ECO, metal; the base run's figure
includes a continuous-integration run that shared its first minutes), so
two side by side would not fit and the runs go one at a time.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
d95935a with an empty build folder (12 threads, 113 minutes). It built the
three revisions to GDS and their views, and the sign-off command gave:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check in the same run passed: the SLVT share and cell count
on each revision, the spare-cell check, the scan shift of all three
netlists (17 of 17 chains each), the ECO check and its bad inputs, the
four-state check of both revisions, the testbench in the four-state
simulator, the metal routing's checks and bad inputs, the power and hold
breakdowns, the proof of 1.1 against 1.0 and its bad input, and the four
DRC draws with their window count. ``runs/signoff.csv`` holds the run's
figures (commit 90ef79c).

``make signoff-release`` then ran ``signoff run ... --release`` on each
configuration in turn, on the same build folder at commit 90ef79c (12
threads, 56 minutes), each once:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their memory peaks were 25.9, 29.1 and 32.4 GB in use (a continuous
integration run shared the ECO and metal runs' time).

=============================  ============  ============  ============
Figure                         Base          ECO           Metal
=============================  ============  ============  ============
setup (SS)                     +29.0 ps      +29.0 ps      +29.0 ps
hold (FF)                      +9.3 ps       +9.3 ps       +9.3 ps
``clk`` spread                 18.2 ps       18.2 ps       18.1 ps
port register from the mean    10.9 ps       10.9 ps       10.8 ps
IR drop VDD, VSS               1.91, 1.72%   same          same
standard-cell power            22.85 mW      22.85 mW      22.85 mW
power with the SRAMs           105.7 mW      105.7 mW      105.7 mW
cells (SLVT)                   77,138        77,141        77,138
                               (14.3%)       (14.3%)       (14.3%)
ECO cells added, moved                       4, 38
mutants, all and control       27/30,        27/30,        28/30,
                               20/20         20/20         20/20
coverage, lines, branches      98.4, 97.9%   same          98.4, 97.9%
=============================  ============  ============  ============

The new paths of the metal change, timed on the release layout with
extracted wires (``eco/metal/report_patch.tcl``, as ``make
metal-patch-timing`` runs it): setup at SS +39.0 ps into the flag, +158.3
ps into read data bit 13 and +321.7 ps from the flag; hold at FF +39.7,
+23.7 and +96.6 ps.

What failed or went unchecked
-----------------------------

* The DRC deck judged 233 of the metal revision's 459 windows over five
  draws, and 92 on each of the base and ECO revisions; the rest of each die
  was not checked.
* The branch routing leaves the shared pin's M1 plate and V1 cut out of its
  own session, so their spacing to the branch is judged only by the check
  of the whole patched layout and by the sign-off ``routing`` check (both
  found nothing).
* Outside the threshold run every case's symbols limit samples, so the
  ``CLIPPED`` checks there always see the flag set and cannot tell which
  symbol set it; the threshold run does.
* The reset testbench has no ``CLIPPED`` check.
* The activity for power is from a simulation without cell delays, so
  glitch power is left out, and the SRAM power is the specification's
  assumption: power and drop are estimates.
* Setup stays at +29.0 ps against +34.4 ps at release 1.0; a repair margin
  was not tried.
* No test pattern set exists for any revision.

