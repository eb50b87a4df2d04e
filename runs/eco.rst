ECO revision: sample interface on the south edge
================================================

The specification's late change gives the sample interface 52% of the ``clk``
period outside the block (490.6 ps, up from 40%) and moves its 34 pins to the
east half of the south edge. We built the ECO with ``make eco`` from the base
revision's routed database, scripts of commit 8a8b3bc, with the base database
taken from a copy of ``build/flow`` at the old outline (260.01 x 162.00 um
core), because ``build/flow`` was rebuilt twice during this work::

    make eco eco-before check-eco BASE_RESULTS=build/eco_base NUM_CORES=4

The ECO, its GDS, both timing reports and the check took 1 min 28 s on four
threads.

Cause
-----

Timed against the new budget, the base revision misses setup on
``smp_ready`` alone. Its path to the output stage's skid registers passes the
port buffer and two hold buffers before the handshake logic, and the 113 ps
taken from it by the larger share leave it short at SS (extracted wires,
``make eco-before``)::

     490.6  811.2 v input external delay
      33.9  851.8 v input482/Y (BUFx2_ASAP7_75t_R)
      28.3  880.1 v hold12056/Y (BUFx2_ASAP7_75t_R)
      28.1  908.2 v hold12747/Y (BUFx2_ASAP7_75t_R)
      ...
     -28.1   slack (VIOLATED)

The outputs keep over 140 ps at 52%, so the output registers could stay where
they are.

Fix
---

The pins are placed by query on M5 from the die's east edge at a 1.2 um
pitch, in the order of the integration notes (section "Sample interface pins,
ECO revision"). The 34 port buffers move to their pins with every other cell
locked. A global route of the whole design gives the wire estimates, and
repair is then allowed on the 190 cells of the interface's own logic only, from ``smp_ready`` to the registers it reaches and from each output
register to its pin: slew and capacitance with the base flow's margins, setup
at SS, and hold at FF with 10 ps in hand. The wires of the 284 nets on a
changed cell or a moved pin are taken out, and the incremental global route
that closes the repair session and a detailed route draw them again. Repair replaced the two hold buffers on
``smp_ready`` and rebuilt the handshake logic in faster cells::

     490.6  811.2 ^ input external delay
      44.2  856.8 ^ input482/Y (BUFx2_ASAP7_75t_R)
      51.2  908.0 ^ _081119_/Y (OR2x2_ASAP7_75t_R)
      21.2  929.2 ^ _081263_/Y (OR2x2_ASAP7_75t_SL)
      ...
      79.0   slack (MET)

The outputs now run about 50 um of wire from their registers to the south
edge, which costs them 40 ps::

     106.7  425.5 v u_output.smp_data[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      81.2  506.7 ^ _080484_/Y (INVx1_ASAP7_75t_R)
      98.0  604.8 ^ output610/Y (BUFx2_ASAP7_75t_R)
    -490.6  709.5   output external delay
     103.3   slack (MET)

Results
-------

Slack in ps on extracted wires, SS for setup and FF for hold, with the
specification's derates and uncertainty. The base at 40% was timed with the
ECO's report script and the share set to 0.40 in a copy of it; the other two
columns are ``make eco-before`` and ``make eco``.

=============================  ===========  ===========  ===========
Figure                         Base, 40%    Base, 52%    ECO, 52%
=============================  ===========  ===========  ===========
``smp_ready`` setup, SS        +85.1        -28.1        +79.0
``smp_ready`` hold, FF         +35.5        +35.5        +34.8
Worst sample output setup, SS  +256.4       +143.2       +103.3
Worst sample output hold, FF   +43.4        +43.4        +56.2
Design worst setup, SS         +25.3        -28.1        +25.3
Design worst hold, FF          +9.4         +9.4         +9.4
=============================  ===========  ===========  ===========

Outside the interface the design's worst setup (the sequencer into the
clipper's power registers) and worst hold (within the map checker's tables)
are the base's own paths, which the ECO leaves as they were.

Changes against the base revision, from the ECO's own count and from the
sign-off command's frozen check:

=============================  ===========  ===========
Figure                         ECO script   Sign-off
=============================  ===========  ===========
Cells added                    22           22
Cells moved                    57           57
Cells resized in place         96           141
Cells removed                  2            2
Nets routed again              284          261
Fillers new or changed         707          not counted
=============================  ===========  ===========

The sign-off command counts a moved cell that also changed size as resized,
and a net only where its wires differ. The detailed route started with 23
violations and ended with none after three iterations, and the antenna check
found nothing (the kit has no antenna rules). ``make check-eco`` passes every
item: 22 added and 57 moved against the limit of 1,500, the 34 pins on M5 at
the agreed order and pitch, 199 other pins and all 17 macros unchanged, and
the 52% share in the constraints and in the timed paths.

Failed attempts
---------------

* The port buffers first landed about 48 um west of their pins, all at
  x = 211 um. The output reorder's registers have a region of their own in
  the south-east corner, and a cell outside its group may not be placed
  inside it. The port cells and the repair buffers that the ECO puts into a
  region now join its group.
* Skipping each pin slot that ran under a supply strap gave pitches from
  1.008 to 1.392 um. At 1.2 um nine pins span two strap periods, so one start
  track clears them all.
* The first query for the south macro row also took in the outgoing stack's
  lower row, whose lower edge is in the south half of the core, and found no
  room east of it. The row is now the macros standing on the core's south
  edge.
* The FF libraries were first read by a pattern that also took a second,
  newer simple-cell library for RVT, whose delays then replaced the first
  one's. The ECO reads the same set as the flow's corners.
* ``make check-eco`` once ran against a base that had just been rebuilt at
  the new outline, and failed the outline, 9,621 added cells, 199 pins and 11
  macros, as it should. The ECO was then built from a copy of the base
  database.

Sign-off
--------

Every run read the layout of commit 8a8b3bc (rebuilt unchanged at 5d4ddc7),
with the same copy of the base database as the frozen start::

    signoff run signoff/ittiri_cfr_eco.toml --only frozen,goals,sdc -D base=build/eco_base/6_final \
        --out build/signoff_eco_frozen -j 4
    signoff run signoff/ittiri_cfr_eco.toml --only timing -D base=build/eco_base/6_final \
        --out build/signoff_eco_timing -j 4
    signoff run signoff/ittiri_cfr_eco.toml --only equiv,routing -D base=build/eco_base/6_final \
        --out build/signoff_eco_equiv -j 4
    signoff run signoff/ittiri_cfr_eco.toml --only rtl,drc,lvs -D base=build/eco_base/6_final \
        --out build/signoff_eco_decks -j 4

The first took 15 min 30 s. frozen passed: logic, clock tree, outline and
pins are unchanged, the 34 sample pins excepted. sdc passed all 21 items, the
52% share included. goals passed ``cells_added`` (22) and ``cells_moved``
(57), and ended in error on ``bench_symbol_cycles`` and ``die_area_um2``,
which the bench and placement checks measure and this run left out. On the
old outline the die is 43,963 um2, so ``die_area_um2`` (at most 43,700) will
fail in a full run until the ECO is built on the rebuilt base.

The second took 15 min 6 s and passed all eight timing checks (parasitics,
electrical, slack, corners, constrained, clocks, exceptions, sdc)::

    pass setup/func/SS: 0.031081 ns, u_sequencer.u_generator.kind[1]$_DFFE_PP_/QN to u_clipper.g_shared[1].u_limit.power_1[23]$_DFF_P_/D
    pass hold/func/FF: 0.009394 ns, u_regs.u_checker.map_tables[1134]$_DFFE_PP_/QN to u_regs.u_checker.map_tables[1215]$_DFFE_PP_/SI
    pass port_skew/func/SS/clk: 0.028985 ns (at most 0.04717), 0 of 159 port registers over

Its sample interface paths, in ps:

=====================  =========  =========
Path                   SS         FF
=====================  =========  =========
``smp_ready`` setup    +78.7      +239.8
``smp_ready`` hold     +78.1      +34.7
Output setup           +143.4     +300.0
Output hold            +155.1     +76.2
=====================  =========  =========

For ``smp_ready`` at FF and for its setup at SS these agree with the ECO's
own report within 1 ps. The sign-off command finds 20 to 40 ps more slack on
the outputs and 10 ps more hold slack on ``smp_ready`` at SS, so the own
report is the more cautious of the two here.

The third took 5 min 25 s. equiv proved the ECO's netlist equal to the
synthesized netlist of the frozen RTL (commit 5cef424): 68 outputs, 9,388
registers and 1,211 macro inputs, with ``scan_en`` at 0 and the scan outputs
left out. routing passed with no open, short or rule violation on 88,388
nets.

The fourth took 14 min 36 s and passed all three checks::

    pass registers: 7998 of 9362 registers' next states proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    pass deck: ran 258 rules
    note: the deck ran on 92 of the die's 459 windows; --seed draws others
    note: 42458 markers lie in 14 rules that stock blocks break too, and are not judged
    pass opens: 0 of 88390 nets open

The other 1,364 registers of the rtl check rest on the random runs, not on a
proof. The DRC deck judged 92 of the 459 windows, chosen by the command's
default seed, and found nothing there; the rest of the die was not checked.

Earlier partial runs, not repeated
----------------------------------

The partial runs above and their gaps belong to the first outline. The
release run below replaces them: it ran every check on the ECO built on the
rebuilt base, and the scan shift simulation now models every cell of the
kit, so the chains of the ECO netlist were shifted too. The project's own
equivalence job (``tools/``) was still not run on the ECO netlist; the
sign-off command's equiv and rtl checks stand in for it.

Release run on the frozen outline
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 472595e
built the base revision on the outline of the frozen netlist (43,659 um2),
then the ECO on its routed database, and signed off both. On this base the
ECO added 20 cells and moved 41 (the 34 port buffers and seven repair
cells), resized 51 in place, removed 3 and routed 201 nets again, with no
router or antenna violation. ``make check-eco`` passed every item, and the
sign-off command's own counts agree (20 added, 41 moved)::

    frozen: logic 0 changes, clock_tree 0 changes, outline 0 changes, pins 0 changes (34 excepted)
    goals: cells_added 20 (at most 1500), cells_moved 41 (at most 1500), die_area_um2 43659 (at most 43700)
    SIGNOFF PASS ittiri_cfr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run on the same checkout (``signoff run
signoff/ittiri_cfr_eco.toml --release``) ends::

    SIGNOFF PASS ittiri_cfr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sample interface slack in ps on extracted wires (``make eco-before`` and
``make eco``); the whole design's worst setup (+34.4 ps) and hold (+6.9 ps)
lie outside the interface and are the base's own:

=============================  ===========  ===========
Figure                         Base, 52%    ECO, 52%
=============================  ===========  ===========
``smp_ready`` setup, SS        +26.4        +36.7
``smp_ready`` hold, FF         +32.8        +37.9
Worst output setup, SS         +129.7       +98.5
Worst output hold, FF          +45.9        +62.5
=============================  ===========  ===========

On the rebuilt base ``smp_ready`` already met the 52% budget (+26.4 ps),
unlike on the first outline (-28.1 ps). We did not trace which change of the
rebuilt base (placement, clock trees) gave it the slack. The ECO's repair
still shortened the path. The
outputs lose about 30 ps to the 50 um of wire from their registers to the
south edge and keep nearly 100 ps. All 17 scan chains of the ECO netlist
shift correctly (``make scan-shift``), and the four-state and bench runs
pass on the unchanged RTL.
