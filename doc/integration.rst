Ittiri-CFR integration notes
============================

These notes give what the top-level owner needs to place and connect one
Ittiri-CFR instance per transmit branch. The ports and registers are in the
interface specification; the figures here come from the layout that the flow
builds from this repository (``make final gds``) and from the sign-off run
recorded in ``runs/signoff.csv``.

Outline
-------

=======================  ==================================================
Item                     Value
=======================  ==================================================
Die                      264.33 x 166.32 um (43,963 um2)
Core                     260.01 x 162.00 um (1.60:1), 2.16 um inside the die
Utilization              52% at the floorplan (cells after scan and the 17
                         SRAMs, 21,734 um2 in 42,122 um2), 54% routed
Signal layers            M2 to M7
Supply pins              VDD and VSS on M7, one strap pair every 10.8 um
=======================  ==================================================

The core was sized from the first synthesis at 14-bit samples: 10,306 um2 of
standard cells, about 700 um2 more for the scan flops, and 11,236 um2 of
SRAMs, over 52%, at an aspect ratio of 1.6. The RTL is not frozen yet; the
outline will be derived again from the frozen netlist.

Pins
----

=====================  ===========================  ====================================
Interface              Edge                         Notes
=====================  ===========================  ====================================
``sym_*`` (67 pins)    west, between the macro rows  from the modulation mapper
``smp_*`` (34 pins)    east, lower half              toward predistortion; moves to the
                                                     east half of the south edge in the
                                                     next stepping
``ahb_*`` (90 pins)    north, west half
clocks and resets      north, centre                 ``clk``, ``rst_n``, ``hclk``,
                                                     ``hresetn``
test (36 pins)         north, east half              ``test_mode``, ``scan_en``,
                                                     ``scan_in``, ``scan_out``
=====================  ===========================  ====================================

Every interface keeps its pins together and in bit order. The south edge east
of 160 um carries no macro, so the sample output pins and their buffers can
move there without disturbing the macro rows.

Sample interface pins, ECO revision
-----------------------------------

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
Span                   220.716 to 260.316 um (centres), ``smp_ready`` 4.014 um
                       from the die's east edge
=====================  ======================================================

At this pitch nine pins span exactly two periods of the block's M5 supply
straps (10.8 um), so the first pin's track is chosen once to keep every pin
clear of the straps, and each pin can be left straight to the north.

Positions are pin centres in um from the die's west edge, at y = 0.042 um:

================  =========  ================  =========
Pin               x (um)     Pin               x (um)
================  =========  ================  =========
``smp_data[31]``  220.716    ``smp_data[14]``  241.116
``smp_data[30]``  221.916    ``smp_data[13]``  242.316
``smp_data[29]``  223.116    ``smp_data[12]``  243.516
``smp_data[28]``  224.316    ``smp_data[11]``  244.716
``smp_data[27]``  225.516    ``smp_data[10]``  245.916
``smp_data[26]``  226.716    ``smp_data[9]``   247.116
``smp_data[25]``  227.916    ``smp_data[8]``   248.316
``smp_data[24]``  229.116    ``smp_data[7]``   249.516
``smp_data[23]``  230.316    ``smp_data[6]``   250.716
``smp_data[22]``  231.516    ``smp_data[5]``   251.916
``smp_data[21]``  232.716    ``smp_data[4]``   253.116
``smp_data[20]``  233.916    ``smp_data[3]``   254.316
``smp_data[19]``  235.116    ``smp_data[2]``   255.516
``smp_data[18]``  236.316    ``smp_data[1]``   256.716
``smp_data[17]``  237.516    ``smp_data[0]``   257.916
``smp_data[16]``  238.716    ``smp_valid``     259.116
``smp_data[15]``  239.916    ``smp_ready``     260.316
================  =========  ================  =========

These positions come from the ECO built on the base revision's current
outline (die 264.33 x 166.32 um) by commit 8a8b3bc. The ECO places the pins
by query from the die's east edge, so on the smaller outline of the rebuilt
base revision every position moves with that edge, and the first track can
shift by a few tracks to stay clear of the straps. The order and the pitch do
not change. Each ``make eco`` writes the positions it placed to
``build/eco/reports/eco/sample_pins.rpt``.

M7 tracks kept for the branch sample buses
------------------------------------------

One third of the core width (86.9 of 260.0 um) is kept free of the block's
own M7 routing and supply straps, in full-height bands between the block's M7
strap pairs and away from the SRAM channel mouths. The top's branch sample
buses can run north-south through these bands. Positions are in um from the
die's west edge, as the floorplan of this revision places them:

=========  =========  =========  =========  =========
Band       West       East       Band       West/East
=========  =========  =========  =========  =========
1          6.389      9.406      9          179.353 / 186.711
2          38.953     46.311     10         190.153 / 197.511
3          49.515     50.561     11         200.953 / 208.311
4          85.476     89.631     12         211.753 / 219.111
5          92.934     99.782     13         222.492 / 228.233
6          136.153    143.511    14         246.637 / 251.601
7          146.774    149.382    15         254.938 / 261.907
8          168.553    175.911
=========  =========  =========  =========  =========

The flow prints the bands as it creates them (``M7 reserved band`` in the
floorplan log), so a change of outline or strap pitch is carried into this
table from there.

Power
-----

The static IR drop is judged with the top's M8 straps taken at a 50 um pitch,
VDD and VSS alternating 25 um apart, each crossing with one of the block's M7
straps of the same net being a feed point (72 VDD and 96 VSS points). With the
workload's activity at the slow clock and 2 mW per 256x64 and 1 mW per 256x32
SRAM, the block draws about 111 mW, 83 mW of it in the SRAMs; the sign-off run
gives the drop figure per rail. The SRAM power is an assumption of the
specification, since their models carry none, so the drop is an estimate.

Clocks and resets
-----------------

``clk`` (1.06 GHz) and ``hclk`` (400 MHz) are asynchronous to each other; the
only crossing is the register mailbox. The port registers of ``sym_*`` and
``smp_*`` sit within 30 ps of the mean clock arrival, against which the port
budgets (45% and 40% of the period) are counted. ``rst_n`` may be asserted
at any time and is released inside the block; software waits about 10 ns
after ``rst_n`` rises before its first AHB access. ``hresetn`` must be released
synchronously to ``hclk``.

Sample rate
-----------

The block writes a symbol's 2,048 samples into its outgoing buffer only after
the previous symbol has been read out, so the predistortion side must take a
symbol within about 37,200 ``clk`` cycles (one sample per 18.1 cycles). The
carrier's 61.44 Msps is one sample per 17.25 cycles.

Test
----

In scan shift (``test_mode`` and ``scan_en`` high, both resets high, 100 MHz),
17 chains run from ``scan_in[n]`` to ``scan_out[n]``: 16 on ``clk`` of 581 or
582 flops and one on ``hclk`` of 88 flops. ``scan_out`` is low in functional
mode.
