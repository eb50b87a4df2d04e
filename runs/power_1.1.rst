Power recovery, release 1.1
===========================

Release 1.0 spent 28.0 mW in standard cells on the workload (sign-off power
check, TT, the testbench's workload run; see the release 1.0 power record).
Registers took 11.2 mW and the clock tree 5.0 mW, and most of the registers
outside the engine hold their value for long stretches. This record covers
the changes of release 1.1, each with its cause, and the layouts that decided
them. The figures of the release itself are in the last sections.

Layouts were judged after detailed routing, which the flow reaches in two to
three minutes, by the flow's own reports at SS and FF, its typical-corner
power report (default activity, so only the clock network's row compares),
the clock arrival of every register on the flow's extracted wires, and for
three of them the sign-off command's ``parasitics``, ``power``, ``slack``
and ``clocks`` checks.

Changes and causes
------------------

**Clock gates (RTL).** Eight gates were added behind the clock-gate wrapper
(specification, Clock gating): the map checker's two user tables and its run
tracking, the register file's mailbox registers, the segment setup, the
address generator's segment constants, the output reorder's read path and
the input stage's write path, 2,745 registers in all. The first layout with
them (g1) gave 23.11 mW of standard-cell power in the sign-off power check,
against 28.01 mW at release 1.0: registers fell from 11.18 to 7.86 mW, the
clock tree from 4.95 to 4.03 mW (its leaves below the new gates stand still),
and other cells from 11.44 to 10.77 mW.

**Trunk rule.** The trunk levels were routed at twice the width and twice
the spacing. Twice the width adds area capacitance on every edge and gained
nothing measurable in skew. With plain width and double spacing (v1) the
clock network's typical-corner power fell from 6.67 to 6.44 mW (3.4%); with
no rule at all (v2) it was 6.45 mW, so the spacing, which keeps crosstalk
off the trunk, was kept.

**SRAM clocks.** After g1 the skew over all registers was 37.7 ps and the
farthest port register 17.3 ps from the mean (23.3 and 8.9 ps at 1.0). The
late registers were the address generator's write delay line, under a level-5
net 106 um tall. Each SRAM's clock buffer stood at its clock pin and was fed
from the net above the nearest register leaf, so that net ran out to the
macro row and every leaf on it came late. The SRAMs themselves were clocked
50 to 90 ps after their registers (395 to 432 ps against a mean of 348 ps at
SS), which cost 1,357 hold buffers at the write data inputs and 126 at the
address inputs of layout v1. The buffers now stand at the driver of the net
that feeds them (e6: spread 19.3 ps, farthest port register 8.6 ps), and the
feed climbs the tree until the SRAM leads its leaf's registers by about 40
ps (e9: leads of 25 to 56 ps, hold buffers 5,083 in v1 to 3,937). The SRAM
inputs are registered at the macro rows, so their setup has the lead to
spare, and the read paths gain it.

**Copies of gates.** Gates were first copied when their registers spread
over 150 um, which split the engine's and the clipper's gates. With one
subtree a gate (e10) the tree spread 20.0 ps instead of 26 ps (e9), the mean
insertion at SS was 313 ps instead of 361 ps, and the typical clock power
5.98 mW instead of 6.19 mW, so no gate of this design is copied.

**Settings that changed nothing.** A skew bound of 10 ps instead of 20 ps
(e3) and no intended skew (``-may_skew 0``, e5) gave the same tree to the
picosecond: the tree builder keeps back more than either for routing.

Layouts
-------

======  ==========================================  =========  ========  ========  ========  ===========
Layout  Change against the one before               Setup SS   Hold FF   Spread    Hold      Clock power
                                                    (flow)     (flow)    at SS     buffers   (typical)
======  ==========================================  =========  ========  ========  ========  ===========
g1      clock gates, gate copies over 150 um        +16.2 ps   -4.7 ps   37.4 ps   4,695     6.67 mW
v1      trunk at plain width, double spacing        +14.9 ps   -3.5 ps   36.1 ps   5,083     6.44 mW
v2      trunk without a rule                        +24.8 ps   -2.1 ps   37.4 ps   5,099     6.45 mW
e2      v1 without gate copies                      +18.4 ps   +2.6 ps   38.7 ps   5,715     6.55 mW
e6      v1, SRAM buffers at the feeding driver      +21.8 ps   +2.7 ps   19.3 ps   6,017     6.47 mW
e9      e6, SRAM clocks lead by 40 ps, tables       +9.4 ps    +8.6 ps   26.2 ps   3,937     6.19 mW
        renamed
e10     e9 without gate copies                      +14.4 ps   -2.4 ps   20.0 ps   4,175     5.98 mW
======  ==========================================  =========  ========  ========  ========  ===========

Every layout routed with no violation and at most three overflowing global
route edges. The spread is the largest difference of ``clk`` arrival between
any two registers, on the flow's extracted wires at SS.

Two settings were judged at the tree stage and not changed. The net from the
``clk`` pin to the root (about 90 um) carries 8.4 fF of the 2.45 pF on the
``clk`` tree's nets in layout e11 (0.3%), so moving the root nearer the pin
cannot save power worth the trunk it would add. A buffer list without
BUFx16f and BUFx24 built a tree of the same typical power (6.14 against 6.16
mW) with 12.9 ps of skew at the tree stage against 19.4 ps; it was found
after the release run had started and was not taken to sign-off, so it
stands open as the next change to try on the skew.

Release 1.1 sign-off run
------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit dad335f
with an empty build folder (8 threads, 50 min 20 s) built both revisions to
GDS and their views and ended with SIGNOFF PASS on
``signoff/ittiri_cfr.toml`` (28 checks passed) and
``signoff/ittiri_cfr_eco.toml`` (29), with every project script passing:
SLVT share, scan shift through all 17 chains of both revisions, the ECO
check and its bad cases, the four-state check, the testbench in the
four-state simulator, the power breakdown with its 24.5 mW limit, and the
release equivalence with its bad case. ``signoff run --release`` then passed
on both configurations (29 and 30 checks). ::

    SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    standard cells draw 22.38 mW, within the limit of 24.5 mW
    cfr_registers: EQUIVALENT (exit 0) ... clock_gates: as_enables
    cfr_registers: NOT-EQUIVALENT (exit 1)   (the bad case)

Power by group, before and after (generated by ``flow/power_breakdown.py``;
1.0 from the release 1.0 power record, 1.1 from this run, base revision):

=========================================  ==============  ==============
Group                                      1.0             1.1
=========================================  ==============  ==============
Registers, ``u_engine``                    3,579 / 5.82    3,579 / 5.86
Registers, ``u_sequencer``                 1,608 / 2.14    1,608 / 1.29
Registers, ``u_regs``                      1,799 / 2.30    1,799 / 0.12
Registers, ``u_output``                    295 / 0.37      295 / 0.15
Registers, ``u_input``                     186 / 0.23      186 / 0.099
Registers, ``u_clipper``                   1,098 / 0.19    1,098 / 0.18
Registers, ``u_constraint``                730 / 0.081     730 / 0.079
Registers together                         9,388 / 11.18   9,388 / 7.82
Clock gates                                3 / 0.003       11 / 0.007
Clock tree buffers                         500 / 4.95      552 / 3.48
Hold buffers                               4,020 / 0.44    4,221 / 0.38
Other combinational cells                  66,906 / 11.44  64,395 / 10.69
Standard cells together (mW)               28.01           22.38
SLVT cells                                 13,239 (16.4%)  10,381 (13.2%)
SLVT power (mW)                            3.71            2.95
SRAMs, Liberty clock-pin power (mW)        50.84           50.87
SRAMs, fixed figures (mW)                  32.00           32.00
=========================================  ==============  ==============

Cells are given as count / mW. The ECO revision draws the same 22.38 mW in
standard cells. The SRAM figures rest on the fakeram views and the
specification's fixed figures and are not counted toward the target; their
Liberty row moved by 0.03 mW with the clock edges at their pins.

The hold buffers rose by 201 against 1.0 although those at the SRAM inputs
fell with the SRAM clock lead (1,357 at the write data inputs of layout v1).
In layout v1 the scan-in pins carried 1,373 hold buffers against 964 at 1.0,
which points at chain hops between registers of different gates; the release
layout was not broken down by endpoint. SLVT cells fell by 2,858; that was
not analysed further.

Enable paths at SS (release layout, flow's extracted wires): the worst is
the segment setup gate, 60.6 ps, from ``u_sequencer.user[3]``; the other new
gates have 175 to 282 ps, and the engine's, clipper's and constraint unit's
209, 166 and 323 ps.

Clocks (sign-off ``clocks`` check, both revisions alike):

==========================  ========  ========  ========
Figure                      SS        TT        FF
==========================  ========  ========  ========
``clk`` mean insertion      310 ps    223 ps    173 ps
``hclk`` mean insertion     114 ps    81 ps     62 ps
==========================  ========  ========  ========

The ``clk`` arrivals spread over 22.2 ps (23.3 at 1.0) and the farthest port
register lies 6.9 ps from the mean (8.9 at 1.0). Setup is +21.6 ps at SS
(+34.4 at 1.0) and hold +9.7 ps at FF (+6.9), on the same paths as in layout
e11. IR drop is 1.62% on VDD and 1.73% on VSS. The ECO revision added 7 cells
and moved 48, with ``smp_ready`` at +107.5 ps and the outputs at +113.8 ps or
more at 52%.

DRC draws
---------

The ``drc`` check samples 92 of the die's 459 windows. After the release
run it was run with seeds 11 to 14 on both revisions (``make drc-seeds``,
each draw in a folder of its own), and ``make drc-windows`` counted the
windows:

=========  ==========  ===========  ==========
Draw       Windows     New          Violations
=========  ==========  ===========  ==========
release    92          92           0
seed 11    92          62           0
seed 12    92          40           0
seed 13    92          25           0
seed 14    92          14           0
=========  ==========  ===========  ==========

The five draws covered 233 distinct windows of 459 (50.8%) on each
revision and found no violation beyond the 14 rules that stock blocks break
too (40,023 to 41,992 such markers a draw). The other 226 windows were not
checked. ``make drc-windows-bad`` shows the count failing on a run without
the drc check.

What failed or went unchecked
-----------------------------

* Layout e10 missed hold by 3.1 ps at sign-off on one scan input; the inputs'
  extra hold margin mended it (e11).
* The whole-block proof against 1.0's RTL left 584 points undecided after an
  hour; the proof runs unit by unit instead, and the top is checked by text.
* The 22.2 ps spread is above the tree builder's 20 ps target; the smaller
  buffer list above was not taken to sign-off.
* Two SRAMs (``u_work_a1``, ``u_work_a2``) lag their leaf's registers by 17
  and 2 ps instead of leading by 40 ps; their inputs still took hold buffers.
* Glitch power is left out, and the SRAM power is an estimate.
