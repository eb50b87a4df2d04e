Ittiri-CFR integration notes
============================

These notes give what the top-level owner needs to place and connect one
Ittiri-CFR instance per transmit branch, for the five configurations: the base
revision, the ECO revision of the next stepping, which moves the sample
interface to the south edge at a 52% budget, the metal revision, which
adds ``STATUS.CLIPPED`` on the base's spare cells, and the compact
derivative, revision 2 in a 16% smaller outline, and the fast speed grade,
revision 2 at 1.2 GHz in the base's outline. The ports and registers are in
the interface specification. Every layout and sign-off figure here comes from
the release 1.6 run of commit 09d297a (run records, release 1.6), which
built every layout that ``make signoff`` builds from this repository, with
an empty build folder, and signed off all five configurations on them.

Outline
-------

Both revisions have the same outline.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Die                      262.926 x 166.050 um (43,659 um2)
Core                     258.606 x 161.730 um (1.60:1), 2.16 um inside the die
Utilization              51.7% at the floorplan (cells after scan and the 17
                         SRAMs, 21,618 um2 in 41,824 um2), 54% routed
Signal layers            M2 to M7
Supply pins              VDD and VSS on M7, one strap pair every 10.8 um
=======================  ==================================================

The outline is derived in the specification (RTL freeze) from the frozen
netlist at 52% utilization and 1.6:1, on the site and row grid.

Pins, base revision
-------------------

=====================  ==================================  =======  ============================
Interface              Edge                                Layer    Span (um)
=====================  ==================================  =======  ============================
``sym_*`` (67 pins)    west, between the macro rows        M4       y 48.396 to 114.924
``smp_*`` (34 pins)    east, lower half                    M4       y 28.236 to 61.500
``ahb_*`` (90 pins)    north, west half                    M5       x 8.076 to 97.788
clocks and resets      north, centre                       M5       x 123.996 to 127.020
test (36 pins)         north, east of the centre           M5       x 144.156 to 179.436
=====================  ==================================  =======  ============================

The clock and reset pins are, from west to east, ``hclk``, ``hresetn``,
``clk`` and ``rst_n``. Every interface keeps its pins together and in bit
order, 1.008 um apart. On the east edge the sample pins run from
``smp_valid`` and ``smp_ready`` in the south to ``smp_data[0]`` up to
``smp_data[31]``. The hand-off views give every pin's position (pin
placement file).

Pins, ECO revision
------------------

In the ECO revision the 34 pins of the sample interface leave on the south
edge instead of the east edge, at the east end of the edge's macro-free half,
in the order agreed with the top-level owner. From west to east the data bits
run from ``smp_data[31]`` down to ``smp_data[0]``, followed by ``smp_valid``
and ``smp_ready``. The word thus reads most significant bit first, as it is
declared, ``smp_valid`` sits beside the word it qualifies, and ``smp_ready``
takes the end nearest the output stage's handshake logic in the south-east
corner, because its input path is the tightest one at the new budget. The
output registers stay where the base revision placed them, about 50 um north
of the pins, and only their port buffers move to the edge. Every other pin
stays where the base revision has it.

The sample interface gets 52% of the ``clk`` period (490.6 ps) outside the
block in the ECO revision, for ``smp_valid`` and ``smp_data`` and also for
``smp_ready``, counted from the mean clock arrival at the registers like the
other port budgets.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Layer                  M5, like every pin on the north and south edges
Pitch                  1.2 um (25 M5 tracks), the same between all 34 pins
Pin shape              0.024 x 0.084 um, on the die's south edge
Span                   218.940 to 258.540 um (centres), ``smp_ready`` 4.386 um
                       from the die's east edge
=====================  ======================================================

At this pitch nine pins span exactly two periods of the block's M5 supply
straps (10.8 um), so the first pin's track is chosen once to keep every pin
clear of the straps, and each pin can be left straight to the south.

Positions are pin centres in um from the die's west edge, at y = 0.042 um:

================  =========  ================  =========
Pin               x (um)     Pin               x (um)
================  =========  ================  =========
``smp_data[31]``  218.940    ``smp_data[14]``  239.340
``smp_data[30]``  220.140    ``smp_data[13]``  240.540
``smp_data[29]``  221.340    ``smp_data[12]``  241.740
``smp_data[28]``  222.540    ``smp_data[11]``  242.940
``smp_data[27]``  223.740    ``smp_data[10]``  244.140
``smp_data[26]``  224.940    ``smp_data[9]``   245.340
``smp_data[25]``  226.140    ``smp_data[8]``   246.540
``smp_data[24]``  227.340    ``smp_data[7]``   247.740
``smp_data[23]``  228.540    ``smp_data[6]``   248.940
``smp_data[22]``  229.740    ``smp_data[5]``   250.140
``smp_data[21]``  230.940    ``smp_data[4]``   251.340
``smp_data[20]``  232.140    ``smp_data[3]``   252.540
``smp_data[19]``  233.340    ``smp_data[2]``   253.740
``smp_data[18]``  234.540    ``smp_data[1]``   254.940
``smp_data[17]``  235.740    ``smp_data[0]``   256.140
``smp_data[16]``  236.940    ``smp_valid``     257.340
``smp_data[15]``  238.140    ``smp_ready``     258.540
================  =========  ================  =========

M7 tracks kept for the branch sample buses
------------------------------------------

One third of the core's M7 tracks is kept free of the block's own routing
and supply straps, in full-height bands between the block's M7 strap pairs
and away from the SRAM channel mouths, the same in both revisions. The top's
branch sample buses can run north-south through these bands. Positions are
in um from the die's west edge. The table is generated by
``flow/m7_bands.py`` from the floorplan's DEF:

====  ========  ========  =========  ======
Band  West, um  East, um  Width, um  Tracks
====  ========  ========  =========  ======
1        6.375     9.421      3.046      47
2       38.917    46.346      7.429     116
3       49.510    50.566      1.056      16
4       85.456    89.652      4.196      66
5       92.900    99.815      6.915     108
6      136.117   143.546      7.429     116
7      146.761   149.394      2.633      42
8      168.517   175.946      7.429     116
9      179.317   186.746      7.429     116
10     190.117   197.546      7.429     116
11     200.917   208.346      7.429     116
12     211.717   219.146      7.429     116
13     222.421   226.900      4.479      70
14     245.251   251.582      6.331      99
15     254.861   260.580      5.719      90
All                          86.378    1350
====  ========  ========  =========  ======

1350 of the core's 4041 M7 tracks (33.4%) lie in the bands.

Compact derivative
------------------

The compact derivative (release 1.4) is a new layout of revision 2's
function in a smaller outline, with the base revision's pin edges, pin
order and port budgets. It is placed like the base but is not a drop-in
replacement for it: the outline, the pin positions and the M7 bands differ.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Die                      241.164 x 152.280 um (36,724 um2)
Core                     236.844 x 147.960 um (1.60:1), 2.16 um inside the die
Utilization              61.1% at the floorplan (cells after scan and the 17
                         SRAMs, 21,412 um2 in 35,043 um2), 63% routed
Signal layers            M2 to M7
Supply pins              VDD and VSS on M7, one strap pair every 10.8 um
``ID``                   0x43465202, ``STATUS.CLIPPED`` at bit 13
=======================  ==================================================

=====================  ==================================  =======  ============================
Interface              Edge                                Layer    Span (um)
=====================  ==================================  =======  ============================
``sym_*`` (67 pins)    west, between the macro rows        M4       y 48.924 to 102.780
``smp_*`` (34 pins)    east, lower half                    M4       y 35.052 to 61.980
``ahb_*`` (90 pins)    north, west half                    M5       x 27.708 to 100.332
clocks and resets      north, centre                       M5       x 113.388 to 115.836
test (36 pins)         north, east of the centre           M5       x 132.972 to 161.532
=====================  ==================================  =======  ============================

The pins stand 0.816 um apart (at least 0.8 um, on the track grid), because
the west edge between the macro rows is shorter than in the base. The order
within each group is the base's. The south edge east of 160 um is free of
macros, as in the base, so the sample interface can move there by the same
kind of ECO.

The M7 bands of the derivative, generated by ``flow/m7_bands.py`` from its
floorplan's DEF (um from the die's west edge):

====  ========  ========  =========  ======
Band  West, um  East, um  Width, um  Tracks
====  ========  ========  =========  ======
1        6.607     9.189      2.582      41
2       39.484    45.780      6.296      99
3       49.590    50.485      0.895      14
4       71.884    78.180      6.296      99
5       82.684    88.980      6.296      99
6       93.428    99.288      5.860      92
7      118.463   121.764      3.301      52
8      125.884   132.180      6.296      99
9      136.684   142.980      6.296      98
10     146.962   149.194      2.232      34
11     169.084   175.380      6.296      99
12     179.884   186.180      6.296      98
13     190.684   196.980      6.296      98
14     201.146   204.813      3.667      57
15     223.989   229.483      5.494      86
16     233.681   238.398      4.717      73
All                          79.116    1238
====  ========  ========  =========  ======

1238 of the core's 3701 M7 tracks (33.5%) lie in the bands.

Its power and drop at the workload (the feed-point rule below, which gives
it 66 VDD and 66 VSS points) and its clock insertion on extracted wires:

==============================  =============  =============  =============
Figure                          SS             TT             FF
==============================  =============  =============  =============
``clk`` mean insertion          325 ps         231 ps         178 ps
``hclk`` mean insertion         107 ps         75 ps          58 ps
Power, workload                                106.3 mW
of which standard cells                        23.39 mW
IR drop, VDD / VSS                             1.96% / 2.73%
==============================  =============  =============  =============

The VSS drop is the larger one here: the top's last M8 VSS strap lies 44 um
below the derivative's north edge, so that strip is fed from one side. A
top that feeds the north strip as well leaves more of its own 3%.

Fast speed grade
----------------

The fast speed grade (release 1.5) is revision 2's function with ``clk`` at
833.3 ps (1.2 GHz), laid out in the base's outline. It is a drop-in
replacement for the base as the top sees it: its abstract equals the base's
in footprint, pins and M7 bands, and it takes the same feed points. ``make
check-fast-lef`` compares the two abstracts that ``make views-base`` and
``make views-fast`` write:

.. code-block:: text

   PASS footprint: 262.926 x 166.050 um against 262.926 x 166.050 um
   PASS pins: 233 of 233 equal in direction, use, layer and shape
   PASS M7 bands: 15 against 15 bands, 1350 of 4041 tracks in the reference

The pins are placed from the base's hand-off pin file, so the pin tables
and the M7 band table of the base above hold for the grade. ``ID`` reads
0x43465202 and ``STATUS.CLIPPED`` is at bit 13, as in the metal revision
and the derivative.

What differs is the clock and its budgets. The grade's timing models
(``lib/ittiri_cfr_ss.lib``, ``_tt.lib`` and ``_ff.lib`` of ``make
views-fast``) are written from the functional constraints read at 833.3 ps,
with the port budgets as shares of that period:

=======================  ==================================================
Item                     Value
=======================  ==================================================
``clk``                  833.3 ps, setup uncertainty 25.0 ps, hold 8 ps
Symbol input             45%, 375.0 ps outside the block
Sample output            40%, 333.3 ps outside the block
AHB-Lite                 50% of ``hclk`` (1.25 ns), unchanged
Scan shift               100 MHz, unchanged
=======================  ==================================================

Its power and drop at the workload (the base's 72 VDD and 96 VSS feed
points) and its clock insertion on extracted wires:

==============================  =============  =============  =============
Figure                          SS             TT             FF
==============================  =============  =============  =============
``clk`` mean insertion          329 ps         234 ps         181 ps
``hclk`` mean insertion         161 ps         113 ps         86 ps
Power, workload                                121.1 mW
of which standard cells                        27.52 mW
IR drop, VDD / VSS                             2.02% / 1.95%
==============================  =============  =============  =============

A top that carries both grades sees about 14% more current from the fast
one at the same feed points.

Power
-----

The static IR drop is judged with the top's M8 straps taken at a 50 um pitch,
VSS first at 8.2 um above the block's south edge and VDD 25 um above each VSS
strap, each crossing with one of the block's M7 straps of the same net being
a feed point (72 VDD and 96 VSS points, generated by
``flow/supply_sources.py`` from the flow's strap settings).

Power and drop are those of the operating point (specification, Operating
point): the activity is the sign-off ``power`` check's run of the
testbench's workload (``+test=workload``, three symbols of 16 users of 8 RBs
with the clip threshold 6.5 dB above the RMS of the first IFFT output, which
limits 16 to 29 samples in every clip pass) on the final netlist, at the
signed-off clocks and at TT. The SRAMs add 2 mW per 256x64 and 1 mW per
256x32 to their Liberty power, as the specification assumes, since their
models carry none, so power and drop are estimates. The drop is the block's
share of the specification's 3% per rail; the top's own drop adds to it.

=============================  ================  ================  ================
Figure                         Base              ECO               Metal
=============================  ================  ================  ================
Power, workload at TT          106.1 mW          106.1 mW          106.1 mW
of which standard cells        23.23 mW          23.24 mW          23.24 mW
IR drop, VDD                   1.93% (13.5 mV)   1.93% (13.5 mV)   1.93% (13.5 mV)
IR drop, VSS                   1.73% (12.1 mV)   1.73% (12.1 mV)   1.73% (12.1 mV)
=============================  ================  ================  ================

Clocks and resets
-----------------

``clk`` (1.06 GHz) and ``hclk`` (400 MHz) are asynchronous to each other. The
only crossing is the register mailbox. Each clock has its own tree, built as
the specification describes (Clock trees). The port budgets are counted from
the mean clock arrival at the registers, which the table gives per corner
(extracted wires; the ECO revision's differs from the base's by under
0.01 ps and the metal revision's by under 0.1 ps), so the top can align its
own tree to it:

==========================  =============  =============  =============
Mean insertion delay        SS             TT             FF
==========================  =============  =============  =============
``clk``                     349 ps         247 ps         190 ps
``hclk``                    140 ps         100 ps         78 ps
==========================  =============  =============  =============

``rst_n`` may be asserted at any time and is released inside the block;
software waits about 10 ns after ``rst_n`` rises before its first AHB access.
``hresetn`` must be released synchronously to ``hclk``. The minimum reset
lengths are in the specification (Clocks and resets).

Sample rate
-----------

The block writes a symbol's 2,048 samples into its outgoing buffer only after
the previous symbol has been read out of that buffer, so the predistortion
side must take a symbol within about 37,200 ``clk`` cycles (one sample per
18.1 cycles). The carrier's 61.44 Msps is one sample per 17.25 cycles. Up to
six samples of the previous symbol can still wait in the output path for the
sink while the next symbol is written, counted in ``SYMBOLS``, and ``BUSY``
falls, so neither tells software that the last sample has left the block.

The block puts DC at subcarrier 800 of the 1,596 (specification, Map), two
subcarriers above the carrier's centre in the 3GPP NR specification Physical
channels and modulation, section OFDM baseband signal generation. Its output
therefore lies 60 kHz below that placement, and the upconversion must add
60 kHz. Uncorrected, the lower guard band of
the 50 MHz carrier shrinks from 1,045 kHz to 985 kHz. The clipping is not
changed by the shift.

Test
----

``test_mode`` is reserved: nothing in the block reads it, and the top ties it
low. In scan shift (``scan_en`` high, both resets released, 100 MHz), 17
chains run from ``scan_in[n]`` to ``scan_out[n]``: 16 on ``clk`` of 586 or
587 flops in the base's outline and 585 or 586 in the derivative's, the spare
registers included, and one on ``hclk`` of 88 flops.
A ``clk`` scan flop shifts its data inverted, so a chain of an odd number of
flops inverts from ``scan_in`` to ``scan_out``: chain 0 in the base, ECO and
metal revisions, chains 0 and 1 in the fast grade and chains 8 to 15 in the
derivative. The other chains do not invert. ``scan_out[16]`` is on
``hclk``. In functional mode each ``scan_out`` pin follows the last register
of its chain through a buffer, with no ``scan_en`` gate, so a top that
shares or combines these pins gates them with ``scan_en``.
The ECO and metal revisions keep every chain as it is. The project holds no
test pattern set: patterns for production test must be made for each
revision, since a spare register in use captures its new function.

Spare cells and later metal changes
-----------------------------------

The base revision holds 56 clusters of 15 spare cells (specification, Spare
cells), every row site within 30 um of a spare of each kind. A cluster is
one row of cells named ``spare_<cluster>_<kind>_<n>``, the kinds being
``register``, ``nand``, ``nor``, ``and``, ``or``, ``xor``, ``xnor``,
``andor`` (AO22), ``inverter``, ``buffer``, ``tie_low`` and ``tie_high``.
Every gate input is tied to the cluster's ``spare_<cluster>_tie_low`` net.
The spare registers are clocked from ``clk`` and sit on the scan chains.

A later change of function in metal is made as the metal revision was:

1. Write the change into the RTL behind the revision setting, as a module
   whose inputs are registers of the base layout, and into the
   specification.
2. Synthesize that module alone in the spare kinds (``SYNTH_CELLS`` in the
   synthesis settings), inside a wrapper that takes the registers' inverted
   outputs, as ``eco/metal/clip_status_patch.sv`` does.
3. Map it with ``eco/metal/map_patch.py``, which picks spares near the mean
   of what each gate joins, then moves them to lower a rough slow-corner
   delay estimate of the patch's paths, and taps each register where its
   net, or a copy behind buffers or an inverter, gives the earliest
   estimated arrival, with a spare BUFx4 or INVx1 as a repeater where that
   helps. The estimate's figures are set in the script from one layout's
   paths; read the patch's paths in the timing reports. Nets on M1 to M4
   that gain or lose a pin are routed again. A net with wiring above M4 may
   only gain a pin: it keeps its wiring and gets a branch on M1 to M4 to one
   of its own M1 pins, and the script fails on one that would lose a pin.
4. Route with ``make metal-eco``, which holds every other wire, and sign off
   with a configuration like ``signoff/ittiri_cfr_metal.toml``, whose
   ``[frozen]`` table holds the cells, pins, outline and clock tree.

A spare register's own QN net is a hop of its scan chain; one whose hop runs
above M4 is passed over. The table below gives the clusters of the release
layout and the spares that the metal revision uses.

.. include:: spare_map.rst

Hand-off views
--------------

``make views-base``, ``make views-eco`` and ``make views-metal`` (all run
by ``make signoff``) write the views of each revision from its own routed
database into ``build/views/base``, ``build/views/eco`` and
``build/views/metal``. A README in each folder names the commit and database
it came from. Each revision has views of its own, since the ECO and the
metal change alter the netlist and the timing models.

==============  ===============================  ==============================================
View            File                             Notes
==============  ===============================  ==============================================
Layout          ``gds/ittiri_cfr.gds``           the revision's GDS
Abstract        ``lef/ittiri_cfr.lef``           pins on M4 (west, east) and M5 (north,
                                                 south), VDD and VSS as M7 straps; the
                                                 reserved M7 bands and M8 and M9 are open to
                                                 the top
Timing          ``lib/ittiri_cfr_ss.lib``,       one per corner, each written in a session of
                ``_tt.lib``, ``_ff.lib``         its own on the extracted wires, clock ports
                                                 undriven, so the top counts its own clock
                                                 driver; SRAMs typical at every corner
Netlist         ``netlist/ittiri_cfr.v``,        without, and with, fill, tap and decap cells
                ``ittiri_cfr_physical.v``        and the supply connections
Parasitics      ``spef/ittiri_cfr.spef``         one file for SS, TT and FF, because the
                                                 kit's extraction rules have one RC corner,
                                                 written by the sign-off's extractor from a
                                                 DEF of the database
Constraints     ``sdc/ittiri_cfr_func.sdc``,     as read on the layout, port budgets against
                ``ittiri_cfr_shift.sdc``         a register at the mean clock arrival
Pins            ``pins/ittiri_cfr_pins.csv``     pin placement file: a row per pin shape with
                                                 pin, direction, use, layer, edge, centre x
                                                 and y, width and height in um from the die's
                                                 lower-left corner
IR drop         ``ir/signoff/``                  the sign-off run's pin voltages and a map per
                                                 rail, at the workload's power
IR bound        ``ir/``                          a vectorless estimate at TT with every net
                                                 toggling, a pessimistic bound only
==============  ===============================  ==============================================

The timing models leave out the bounds between ``clk`` and ``hclk``, so they
may be slightly tighter than the block.

``make check-parasitics``, run by ``make signoff``, compares each revision's
SPEF with its sign-off run's, within 0.001% in total capacitance and 0.1 ps in
the ``clk`` arrivals and spread at each corner.
