Spare cells and the metal revision, release 1.2
===============================================

Release 1.2 puts a pool of spare cells into the base revision and makes a
change of function on it in metal alone, as a third revision: ``STATUS`` bit
13 ``CLIPPED`` and ``ID`` 0x43465202 (specification, Revisions, Spare cells
and Metal revision). It also answers four findings of the release 1.1 review:
the clock skew, the hold buffers, the setup margin and the wording of the
1.1 proof. This record gives each decision with its cause and the figures of
the layouts that decided it. The release figures are those of the release
run (the last section).

Layouts were judged after detailed routing by the flow's own reports, and
for the clock tree and the metal revision by the sign-off command's
``parasitics``, ``electrical``, ``slack``, ``clocks``, ``frozen``, ``equiv``
and ``rtl`` checks on a copy of the configuration pointed at the trial
layout.

Spare cells
-----------

**Count and mix.** The first pool had 18 cells a cluster (two registers,
three NAND2 and three NOR2) on a staggered 27 um grid whose centres, where
they fell on a macro, moved to the nearest free rows. That grid left row
sites up to 31.7 um from a spare along the macro rows (``make check-spares``
failed on 8 of 12 kinds), because the moved centres no longer cover what
they covered. Filling the gaps (a cluster at the site farthest from all,
until none lies beyond 27 um) reached every site, with 59 clusters of 18
cells, 1.4% of the standard cells. Smaller pitches of the grid gave more
clusters, not fewer, since the fill then adds its own. The mix was cut to 15
cells (one register, two NAND2, two NOR2), which gives 56 clusters, 840
cells and 1.05% of the standard cells, with every kind within 27.8 um of
every row site. The metal change then took spares from eleven clusters, with a
cluster's single register enough for the flag.

**Keeping them.** The spares are created after the first global placement
at fixed places, so the placer, legalizer and fill leave them; the gates and
tie nets are marked don't-touch, so no repair touches them. The first trial
stopped in the scan stitch, which deletes tie cells that drive nothing and
met the spare TIEHIx1; the stitch now leaves don't-touch ties alone. The ID
byte's eight tie cells were replaced by the flow's tie repair with new ties
beside their loads (``_112711__10`` for bit 0, for example); they are now
marked don't-touch before that repair, which then keeps them and their
names. The read path of the revision byte stays in gates: bit 0's TIEHIx1
drives two inputs of a read multiplexer gate, and no bit is a constant in
the netlist.

Metal revision
--------------

**Patch.** The flag's RTL, synthesized alone in the spare kinds inside a
wrapper that takes the registers' inverted outputs, is 22 gates and one
register (6 AND2, 7 NAND2, 6 NOR2, one each of INV, OR2 and AO22). The
mapping script placed each gate at the mean of what it joins and took the
nearest spare of its kind: the flag on ``spare_55_register_0`` in the
middle band, the lane gates in clusters 20, 32, 52 and 54 by the clipper,
the clear and read decode in clusters 25, 29, 30, 35, 36 and 42 by the
register file, and four spare inverters where a register's only copy on M1
to M4 has the other polarity: 27 spare cells from 11 clusters. The ID bits
moved to other bits' own ties, so no spare tie was needed. The spare-cell map
of the integration notes lists them.

The changed nets were routed with the 84,688 other nets held as 1,483,012
special shapes: 60 nets (26 new, 34 existing that gained or lost pins),
no router violation and no open, in about 10 seconds. The layer comparison
of the release run (``make metal-eco``):

=====  ====  =====  =======
Layer  Nets  Added  Removed
=====  ====  =====  =======
M1     61    188    160
M2     61    835    601
M3     59    1338   356
M4     58    830    107
V4     2     0      9
M5     2     0      14
V5-V6  0     0      0
M6-M7  0     0      0
=====  ====  =====  =======

The new paths on the extracted metal layout (``make metal-patch-timing``):

=====================================================  ===========  ==========
Path                                                   Setup at SS  Hold at FF
=====================================================  ===========  ==========
into the flag's register (worst hold: scan input)     +39.0 ps     +39.2 ps
into read data bit 13 (from ``u_regs.target[3]``)      +158.3 ps    +23.7 ps
from the flag                                          +245.4 ps    +95.9 ps
=====================================================  ===========  ==========

No new net breaks a slew or capacitance limit (sign-off ``electrical`` of
the metal revision), so no spare buffer was needed.

**Mask rule.** The aim was to leave M5, M6, M7 and V4 to V6 as in the base,
which means that every net that gains or loses a pin must be routed on M1
to M4 alone in the base, since it is routed again.

1. Taps only on a register's QN net or a copy of it behind buffers, of the
   same polarity: three registers had no such net on M1 to M4 alone
   (``u_engine.control[9][8]``, ``u_regs.target[3]``,
   ``u_regs.write_data[13]``).
2. Copies of the other polarity through a spare inverter, and for the lane
   control's issue bits the next stage's data input, which holds the same
   bit outside the core reset, when the flag's next state is zero anyway:
   on the layout of the release, two registers are left,
   ``u_engine.control[9][0]`` and ``u_regs.write_data[13]``, whose output
   nets and inverter copies both run on M5. The spare register of the first
   choice had its own chain hop on M6 and is now passed over for one whose
   hop stays on M1 to M4.
3. A branch added to such a net's existing wiring, without routing it again,
   was not tried.

So the two nets are routed again on M2 to M4 and lose their M5 segments:
M5 and V4 differ from the base on those two nets, and M6, M7, V5 and V6 do
not. The mask target is listed in ``signoff/pending`` as a miss.

**Added cell.** In the first full trial the sign-off ``frozen`` check
counted one added cell while every cell and place was the base's: the ID
bit 1 had been moved to a spare TIEHIx1 that drove no net before. Bit 1 now
takes bit 0's own high tie and bit 0 the nearest low tie of another ID bit,
as the review suggested (S9), and ``cells_added`` is 0.

**Configuration.** The first release attempt failed every layout check of
the metal revision because its configuration named the wrong folder; a
second was stopped for the added cell above. The release run is the third.

Findings of the release 1.1 review
----------------------------------

**Skew.** The buffer list without BUFx16f and BUFx24 was taken through
routing on the 1.1 layout: the routed ``clk`` spread fell from 19.9, 22.0
and 23.4 ps (SS, TT, FF, the flow's extracted wires) to 16.3, 18.6 and 19.3
ps, at the same clock power (5.96 against 6.00 mW at TT), and with the two
script changes below to 14.5, 13.0 and 14.7 ps, 16.0 ps in the sign-off
``clocks`` check. On the release 1.2 layout, with the spare pool and its
chains, the sign-off figure is 21.9 ps: the earliest registers are the map
checker's behind its gate (320.1 ps at SS) and the latest the address
generator's write delay line on the free tree (342.3 ps), the 999th
permille at 339.8 ps. The 20 ps target is missed by 1.9 ps.

**Hold buffers.** The 1.1 release layout was broken down by endpoint class
(``make hold-breakdown``; a buffer counts under every class that its chain
ends in). The chains were stitched by location alone, so 1,515 scan hops ran
between two gated branches and took 1,824 buffers. The chains are now
re-ordered after the tree by gated branch, and every SRAM gets a second
clock buffer beside its pin, with delay stages where no tree level comes
within 15 ps of the 40 ps lead; ``u_work_a1`` and ``u_work_a2`` now lead by
40 and 38 ps at SS (every SRAM 18 to 52 ps).

=============================  ==============  ==============  ==============
Hold buffers (power at TT)     1.0             1.1             1.2
=============================  ==============  ==============  ==============
all                            4,020 (0.441)   4,221 (0.383)   1,472 (0.094)
scan-in hops                   1,132           2,019           230
of which across gated branches 795             1,824           52
SRAM inputs                    2,687           1,768           709
other data                     1,401           941             888
=============================  ==============  ==============  ==============

**Setup margin.** The ten worst setup endpoints at SS of the 1.1 release
are all behind the clipper's and engine's gates of release 1.0, none behind
a new gate, and none is a gate enable. Over those ten, data delay rose by
39.9 ps against the same endpoints at 1.0, while the clock terms moved by
1.4 ps: the netlist that synthesis handed over was slower (its own estimate
fell from 8 ps to 1 ps of spare, with 2,803 fewer cells), and the layout
repair, which works to a margin of zero, closed it with less left over.

==  =============================================  =================================  =====
#   Endpoint (1.1)                                 Start point                        Slack
==  =============================================  =================================  =====
1   u_clipper.g_clip[3].u_limit.gain_3[7]          g_clip[3].u_limit.limit_2[4]       20.9
2   u_clipper.g_shared[0].u_limit.gain_3[6]        g_shared[0].u_limit.limit_2[2]     22.9
3   u_clipper.g_shared[0].u_limit.gain_3[8]        g_shared[0].u_limit.limit_2[2]     23.4
4   u_clipper.g_clip[3].u_limit.gain_3[13]         g_clip[3].u_limit.limit_2[4]       25.0
5   u_engine.u_twiddle.delta_2[15]                 u_twiddle.residual_1[5]            25.4
6   u_clipper.g_clip[3].u_limit.gain_3[15]         g_clip[3].u_limit.limit_2[4]       25.6
7   u_clipper.g_shared[0].u_limit.gain_3[3]        g_shared[0].u_limit.limit_2[12]    26.8
8   u_clipper.g_shared[0].u_limit.gain_3[12]       g_shared[0].u_limit.limit_2[4]     26.9
9   u_engine.u_twiddle.w_re[60]                    u_twiddle.second_5[24]             27.3
10  u_engine.u_butterfly.pair_first_v_2[22]        u_butterfly.difference_second_1[2] 27.6
==  =============================================  =================================  =====

The 1.1 figures come from a timing run on the 1.1 release layout with its
sign-off SS parasitics, 0.7 ps below the sign-off figure of 21.6 ps. The
release 1.2 layout recovers most of it with the smaller clock buffers and
fewer hold buffers, 29.0 ps at sign-off (``make worst-setup``):

==  =============================================  =================================  =====
#   Endpoint (1.2)                                 Start point                        Slack
==  =============================================  =================================  =====
1   u_engine.u_multiply.g_lane[2].high_im_1[21]    u_engine.u_twiddle.w_im[40]        29.0
2   u_clipper.g_shared[0].u_limit.y_re[15]         g_shared[0].u_limit.gain_3[2]      29.9
3   u_engine.u_multiply.g_lane[2].high_im_1[17]    u_engine.u_twiddle.w_im[40]        31.5
4   u_engine.u_multiply.g_lane[2].high_im_1[20]    u_engine.u_twiddle.w_im[40]        31.8
5   u_clipper.g_shared[0].u_limit.y_re[10]         g_shared[0].u_limit.gain_3[5]      32.1
6   u_clipper.g_shared[0].u_limit.y_re[16]         g_shared[0].u_limit.gain_3[2]      32.4
7   u_clipper.g_shared[0].u_limit.y_re[18]         g_shared[0].u_limit.gain_3[2]      33.2
8   u_clipper.g_shared[1].u_limit.gain_3[3]        g_shared[1].u_limit.rsqrt_2[15]    33.8
9   u_clipper.g_shared[1].u_limit.gain_3[13]       g_shared[1].u_limit.rsqrt_2[15]    34.1
10  u_clipper.g_shared[1].u_limit.gain_3[8]        g_shared[1].u_limit.rsqrt_2[15]    34.3
==  =============================================  =================================  =====

A repair margin for setup, which the cause allows, was not tried, so 1.0's
34.4 ps is not reached.

**Slew.** A first trial of the spare pool with the 1.1 tree failed the
``electrical`` check: a scan-enable inverter (INVx1, nine loads) reached
0.349 ns against 0.32 ns at SS after detailed routing. A last slew repair on
global-route wires with 40% of the limit in hand was added to the routing
stage; it did not mend that net in the trial (the estimate was within the
margin), and the release layout, with the new tree, has no such net.

**Wording.** The specification's Clock gating section now says that the 1.1
RTL was proved equal to 1.0's unit by unit, the other files compared as
text, and its over-long line is mended.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
b0aa8ed with an empty build folder (12 threads, 78 minutes). It built
the three revisions to GDS and their views, and the sign-off command gave:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ittiri_cfr-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed (SLVT share and cell count on each revision,
the spare-cell check, the scan shift of the base and ECO netlists, the ECO
check and its bad inputs, the four-state check, the testbench in the
four-state simulator, the metal routing's checks on bad inputs, the power
and hold breakdowns, the 1.1 proof and its bad input) but one: the scan
shift of the metal revision could not be built, because the netlist written
from its database still held the fill, decap and tap cells, which the
simulation's cell models lack. The netlist script now leaves them out
(commit ec3d7ca); the netlist was written again from the same database and
all 17 chains shifted (``17 passed, 0 failed``). So ``make signoff`` itself
ended with that one failed step.

``signoff run ... --release`` then ran on each configuration, on the same
build folder:

.. code-block:: text

   SIGNOFF PASS ittiri_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ittiri_cfr-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three release runs were started side by side; the metal revision's first
one was stopped by the kernel for lack of memory and was run again alone.

=============================  ==========  ==========  ==========
Figure                         Base        ECO         Metal
=============================  ==========  ==========  ==========
setup (SS)                     +29.0 ps    +29.0 ps    +29.0 ps
hold (FF)                      +9.3 ps     +9.3 ps     +9.3 ps
``clk`` spread                 21.9 ps     21.1 ps     21.9 ps
port register from the mean    10.9 ps     10.9 ps     10.8 ps
IR drop VDD, VSS               1.91, 1.72% same        same
standard-cell power            22.80 mW    22.80 mW    22.81 mW
cells (SLVT)                   77,138      77,142      77,138
                               (14.3%)     (14.3%)     (14.3%)
mutants, all and control       27/30,      27/30,      28/30,
                               20/20       20/20       20/20
=============================  ==========  ==========  ==========

The bench figures are 30,543 and 36,433 cycles on every revision, as at
release 1.1.

What failed or went unchecked
-----------------------------

* M5 and V4 differ from the base on two nets of the metal revision (above).
* The ``clk`` spread is 21.9 ps, above the 20 ps target.
* The setup repair margin was not tried.
* The testbench's generated cases limit no sample at 14-bit samples, except
  the hand-written extreme case and the threshold case: the model derives
  their thresholds with the 16-bit unit step. Changing those cases would
  change the release's bench figures, so they stay as they are.
* No test pattern set exists for any revision.
* The further draws of the ``drc`` check (``make drc-seeds``) were not run
  on the metal revision for this release; the sign-off run's own draw
  passed on each revision.
* The four-state reset check runs on revision 1 only.
