First synthesis and the sample width
====================================

The specification sets ``SAMPLE_WIDTH`` (14 to 16 bits per rail) after the
first synthesis, to come nearest the planned 50,000 cells with buffers aside.
We synthesized the full RTL at the real clock (943.4 ps, RVT and LVT at the
slow corner) with ``make synth`` at both ends of the range.

=============  ========  ==================================  =========  ===========
Sample width   Cells     Without buffers, inverters, ties    Registers  Area (um2)
=============  ========  ==================================  =========  ===========
16             78,745    60,857                              9,712      21,542
14             73,184    56,293                              9,388      20,821
=============  ========  ==================================  =========  ===========

The 16-bit figures come from the RTL as of commit ff09267 (a copy taken
during its writing, ``build/flow/rtl_snapshot``), the 14-bit ones from the
same RTL with only the package changed. 14 bits is the nearest to 50,000, so
commit 5cef424 sets it; no function was added or removed to reach a size.

Even at 14 bits the block is 13% over the plan. The units that dominate, as
the synthesis of each unit alone gives them:

==========================  ======  ============================================
Unit                        Cells   Cause
==========================  ======  ============================================
clipper                     16,481  four magnitude-limit lanes of five
                                    multipliers each (two squares, A², A·RS and
                                    the scaling)
twiddle multiply            12,757  four complex Q14 multiplies on 19-bit lanes
butterfly                    6,694  five lanes, radix-5 constants in Q14
twiddle generator            6,695  fine rotation and three power products
pass sequencer               8,051  address generators of every pass kind
register block               5,549  two user tables of 16 users (1,306 flops)
==========================  ======  ============================================

The test vectors were regenerated at 14 bits, and every testbench run passes.
The model's report puts the fixed-point error at 0.66% EVM for 16 users of 8
RBs without clipping (0.18% at 16 bits), well inside the 256QAM allowance.
