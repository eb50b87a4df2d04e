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
