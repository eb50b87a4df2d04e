Ittiri-CFR interface
====================

This is what is seen at the ports and registers of ``ittiri_cfr``. The data
path behind it is in the Ittiri-CFR specification.

Ports
-----

====================  ====  ======  ===========================================
Port                  Dir   Clock   Description
====================  ====  ======  ===========================================
``clk``               in            core clock, 1.06 GHz
``rst_n``             in    async   core reset, active low
``hclk``              in            AHB-Lite clock, 400 MHz
``hresetn``           in    hclk    AHB reset, active low, released on ``hclk``
``test_mode``         in    static  reserved, not read; the top ties it low
``scan_en``           in    static  scan shift enable
``scan_in[16:0]``     in    clk     scan chain inputs (chain 16 on ``hclk``)
``scan_out[16:0]``    out   clk     scan chain outputs (chain 16 on
                                    ``hclk``); in functional mode each
                                    follows its chain's last register
``sym_valid``         in    clk     symbol beat valid
``sym_ready``         out   clk     symbol beat accepted when both are high
``sym_first``         in    clk     first beat of a symbol
``sym_data[63:0]``    in    clk     eight constellation indices, index 0 in 7:0
``smp_valid``         out   clk     output sample valid
``smp_ready``         in    clk     sink accepts a sample when both are high
``smp_data[31:0]``    out   clk     I in 31:16, Q in 15:0
``ahb_hsel``          in    hclk    AHB-Lite slave select
``ahb_haddr[15:0]``   in    hclk    byte address
``ahb_htrans[1:0]``   in    hclk    transfer type
``ahb_hwrite``        in    hclk    write
``ahb_hsize[2:0]``    in    hclk    transfer size; only 2 (word) is accepted
``ahb_hwdata[31:0]``  in    hclk    write data
``ahb_hready``        in    hclk    previous transfer complete
``ahb_hreadyout``     out   hclk    slave ready
``ahb_hrdata[31:0]``  out   hclk    read data
``ahb_hresp``         out   hclk    1 for ERROR
====================  ====  ======  ===========================================

Streams follow the usual valid/ready rules: a transfer happens on a ``clk``
edge where valid and ready are both high, and the sender holds valid and the
data until then.

Symbol input
------------

A symbol is a sequence of beats starting with one that has ``sym_first``
high. Each beat carries eight 8-bit indices in stream order. With N_RB
allocated RBs in the symbol's map, a symbol has B = ceil(12 · N_RB / 8)
beats; indices beyond 12 · N_RB in the last beat are ignored.

The input stage has two incoming buffers. A symbol occupies one from its
first beat until the engine has finished it.

========================================  ====================================
Situation                                 Outcome
========================================  ====================================
beat without ``sym_first``, no symbol     accepted and dropped; after a
open                                      completed symbol this sets
                                          ``LONG_SYMBOL``
beat with ``sym_first``, no map active    held in the input register
                                          (``sym_ready`` low) until a swap has
                                          passed its check
beat with ``sym_first``, no free buffer   held in the input register until
                                          the engine releases a buffer
beat with ``sym_first``, map active and   accepted; opens a symbol tagged with
buffer free                               the active map
beat of an open symbol                    accepted and stored; the B-th beat
                                          completes the symbol
beat with ``sym_first`` while a symbol    the open symbol is completed at
is open (fewer than B beats)              once as a short symbol
                                          (``SHORT_SYMBOL``); its missing
                                          indices read as zero; the beat then
                                          opens the next symbol as above
core reset                                ``sym_ready`` low (see Resets); an
                                          open symbol is lost; after the
                                          reset, beats are dropped until one
                                          with ``sym_first``
========================================  ====================================

``sym_ready`` is registered, so it cannot fall in the same cycle as a beat
that must wait. A beat with ``sym_first`` that cannot open a symbol yet is
therefore taken into the input register, and ``sym_ready`` then stays low
until that beat has opened its symbol. ``sym_ready`` is also low for one cycle
after every beat with ``sym_first``, and for two after one that closes a short
symbol, because the short symbol is completed on the first edge and the beat
opens its own on the next.

A completed symbol is processed when the engine is idle and
``CONTROL.ENABLE`` is 1, in arrival order.

Sample output
-------------

Each processed symbol gives 2,048 samples in time order. The engine writes a
symbol's samples into the outgoing buffer only after the previous symbol has
been read out of that buffer, so the sink must take 2,048 samples within
about 37,200 ``clk`` cycles (one per 18.1 cycles) to keep up with
back-to-back symbols. The carrier's 61.44 Msps is one sample per 17.25
cycles. Up to six samples of the previous symbol can still wait in the output
path for the sink while the next symbol is written, counted in ``SYMBOLS``,
and ``BUSY`` falls. ``smp_valid`` is low at every ``clk`` edge at which the
core reset acts (see Resets), and a symbol being read out is lost at a core
reset.

AHB-Lite registers
------------------

Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are
accepted; any other NONSEQ or SEQ transfer gets an ERROR response. IDLE and
BUSY transfers get a zero-wait OKAY. Every accepted transfer is carried to
the core clock by a four-phase request and acknowledge handshake, and
``ahb_hreadyout`` is low until the core side has served it. An access takes
6 to 8 ``hclk`` cycles from its address phase to its completion, as the two
clocks' phases fall: mostly 7 at 1.06 GHz and 6 at 1.2 GHz.
Writes to read-only registers are ignored with an OKAY response.

===========  ================  ====  =========================================
Address      Name              Acc.  Description
===========  ================  ====  =========================================
0x0000       ``ID``            RO    0x43465201; 0x43465202 in the metal
                                     revision (see Revisions below)
0x0004       ``CONTROL``       RW    bit 0 ``ENABLE`` (reset 0)
0x0008       ``STATUS``        RO    bit 0 ``BUSY`` (engine processing),
                               W1C   bit 1 ``MAP_ACTIVE``, bit 2
                                     ``ACTIVE_MAP`` (0 or 1; 0 while no
                                     map is active), bit 3
                                     ``PENDING_LOCKED``, bits 5:4
                                     ``SWAP_STATE`` (0 idle, 1 checking,
                                     2 waiting for a symbol boundary);
                                     sticky, write 1 to clear: bit 8
                                     ``SWAP_DONE``, bit 9 ``SWAP_REFUSED``,
                                     bit 10 ``SHORT_SYMBOL``, bit 11
                                     ``LONG_SYMBOL``, bit 12 ``SATURATED``,
                                     bit 13 ``CLIPPED`` (metal revision
                                     only, reserved otherwise)
0x000C       ``CLIP``          RW    bits 15:0 clip threshold (reset 0xFFFF,
                                     no clipping)
0x0010       ``MAP_SWAP``      WO    write 1 to bit 0 to request a map swap;
                                     reads 0
0x0014       ``REFUSAL``       RO    reason of the last refused check: bit 0
                                     user not contiguous, bit 1 a run of a
                                     user has a length that is not allowed
                                     (each run is judged), bit 2 ``mod``,
                                     ``evm`` or
                                     ``power`` differ within a user, bit 3 no
                                     RB allocated
0x0018       ``SAT_COUNT``     RW    bits 15:0 saturation events, saturating;
                                     any write clears it
0x001C       ``SYMBOLS``       RO    symbols written to the outgoing buffer
0x1000-13FC  ``MAP[i]``        RW    entry i of the pending user map
0x2000-27FC  ``TWIDDLE[m]``    RW    twiddle table entry m
===========  ================  ====  =========================================

Any other address gets an ERROR response. Reserved bits read as zero.

Revisions
~~~~~~~~~

The block has three revisions (see the specification, section Revisions).
The base and the pin-moved revision read ``ID`` as 0x43465201 and bit 13 of
``STATUS`` as zero. The metal revision reads ``ID`` as 0x43465202 and has
``CLIPPED`` at bit 13 of ``STATUS``:

======================================  =====================================
Event                                   ``CLIPPED``
======================================  =====================================
clip pass (pass 5, either iteration),   set on the clock edge after the
a lane's power above the square of      sample leaves the clipper, before
the clip threshold                      the sample is written to set A
clip pass, every sample at or below     unchanged
the threshold (always at 0xFFFF)
constraint pass or any other pass       unchanged
``STATUS`` write, bit 13 = 1            cleared (a set in the same cycle
                                        wins)
``STATUS`` write, bit 13 = 0            unchanged
core reset                              cleared
AHB reset alone                         unchanged
======================================  =====================================

A read of ``STATUS`` returns ``CLIPPED`` as it stands when the core side
serves the read, like the other sticky bits.

Map swap
~~~~~~~~

There are two user maps. One is active (used for new symbols) and the other
is pending (the one the ``MAP`` window reads and writes). A write of 1 to
``MAP_SWAP`` locks the pending map and checks it in about 140 ``clk`` cycles.
When a user lies in more than one run, the map is read again for each pair of
user IDs until a difference in ``mod``, ``evm`` or ``power`` is found, so the
check takes up to about 1,250 cycles.
A refused map sets ``SWAP_REFUSED`` and ``REFUSAL`` and is unlocked; the
active map stays. An accepted map becomes active at the next symbol boundary
of the input stream (the next beat with ``sym_first`` that opens a symbol
opens the first symbol tagged with it; a beat held in the input register
opens its symbol only when a buffer is free), or at once when no map is
active. The old
active map then becomes the pending map and stays locked until the engine has
finished every symbol tagged with it. ``SWAP_DONE`` is set when the new map
becomes active.

======================================  ======================================
Request                                 Outcome
======================================  ======================================
``MAP`` write, pending map unlocked     OKAY, entry written
``MAP`` write, pending map locked       ERROR, nothing written
``MAP`` read, checking                  ERROR
``MAP`` read, otherwise                 OKAY, the pending map's entry
``MAP_SWAP`` write of 1, map unlocked   OKAY, check starts
``MAP_SWAP`` write of 1, map locked     ERROR
``MAP_SWAP`` write of 0                 OKAY, nothing happens
======================================  ======================================

After a core reset no map is active, map 1 is the pending map, and both maps
are unlocked; their contents survive.
``REFUSAL`` shows every reason found in the last refused check and is cleared
by a core reset.

Twiddle table
~~~~~~~~~~~~~

The table must be loaded before the first symbol. Accesses to ``TWIDDLE`` are
served only while ``CONTROL.ENABLE`` is 0 and ``BUSY`` is 0; otherwise they
get an ERROR response. A table word holds two entries, so a write of an even
entry 2e is held in a register and the write of entry 2e+1 stores both. An
odd write stores the data of the last even write, whatever entry that was
written to, and an even write alone stores nothing, so software writes each
even entry just before its odd partner. A read returns the stored entry.

Other conflicts
~~~~~~~~~~~~~~~

A ``CLIP`` write during a symbol takes effect at the next symbol. Clearing
``ENABLE`` lets the current symbol finish and starts no new one.

Resets
------

===================================  =========================================
Event                                Outcome
===================================  =========================================
core reset alone                     sequencer, streams and registers are
                                     cleared; an AHB transfer during the reset,
                                     or waiting when it starts, ends with
                                     ERROR; after the reset the core side
                                     serves no request until it has seen the
                                     request low
AHB reset alone                      the AHB side's transfer ends; a write
                                     already taken by the core completes; the
                                     AHB side starts no new transfer until the
                                     acknowledge is low; the first transfer
                                     after ``hresetn`` rises is served
both resets                          both sides cleared; memories keep their
                                     contents
===================================  =========================================

Minimum lengths: ``rst_n`` 16 ``clk`` cycles and 8 ``hclk`` cycles;
``hresetn`` 8 ``hclk`` cycles and 4 ``clk`` cycles.

``sym_ready`` and ``smp_valid`` fall after the second ``clk`` edge after
``rst_n`` falls, so they are low at every edge at which the core reset acts,
from the third edge after ``rst_n`` falls to the fifth after it rises, and no
beat or sample is transferred there. A beat taken at the first or second
edge is lost with the symbol it belongs to, and a beat offered after the
second edge waits at the port until the core has left reset. A sample taken
at the first or second edge has reached the sink, and the rest of its symbol
is lost. After ``rst_n`` rises the core leaves reset on the fifth
``clk`` edge, and the AHB side sees it two ``hclk`` edges later; a transfer
before then gets an ERROR response, so software waits about 10 ns after
``rst_n`` rises before its first access. After ``hresetn`` rises the first
transfer is served.
