Placement, 14-bit samples
=========================

With ``SAMPLE_WIDTH`` at 14, placement meets setup at the slow corner before
the clock tree.

::

    make timing-place check-floorplan equivalence early     # commit 5cef424
    make ci                                             # commit a1011c9, on a clean checkout

==============================  ===================  ===================
Figure                          Placement (5cef424)  Global placement (CI, a1011c9)
==============================  ===================  ===================
Setup WNS                       +2.5 ps              -5.0 ps
Setup TNS                       0                    -20.1 ps
Hold                            +39.2 ps             +39.1 ps
Utilization                     52%                  52%
Design area                     22,103 um2           22,099 um2
Cells                           81,937 (with taps)   not counted
SLVT share                      8.0%                 not counted
Global placement overflow       0.0994               0.0994
==============================  ===================  ===================

The floorplan check passed every item (outline 260.0 x 162.0 um at 1.60:1,
51.6% at the floorplan, macro rows and orientations, no macro on the south
edge east of 160 um, pin sides, the M7 bands covering 86.8 um of the 260 um
core width, 16 clk chains of 581 or 582 flops and one hclk chain of 88). The
early sign-off run passed lock, placement, constrained, exceptions and sdc,
and the placed netlist was proved equal to the RTL.

The worst path at placement is ``rst_n`` into the reset synchronizer
(recovery, +349.9 ps) among the asynchronous group, and no functional path
fails. The clock tree, hold repair and routing come next.
