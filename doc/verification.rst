Ittiri-CFR verification
=======================

The top-level testbench drives ``ittiri_cfr`` at its ports and nowhere else.
It programs the block over AHB-Lite the way the driver does, streams the
symbols of a vector case into ``sym_*``, and compares every sample on
``smp_*`` exactly and in order with the samples that the reference model
computed for that case. Because it never looks inside the design, the same
bench runs on the RTL and on the netlists.

Testbench
---------

==============================  ==============================================
File                            Contents
==============================  ==============================================
``tb/ittiri_cfr_tb.sv``         clocks, resets, the design as ``dut``, the
                                programming sequences and the runs
``tb/cfr_tb_ahb_master.sv``     AHB-Lite master: single and pipelined
                                transfers, IDLE and BUSY, response checks
``tb/cfr_tb_symbol_source.sv``  symbol stream, with random valid gaps on
                                request
``tb/cfr_tb_sample_sink.sv``    sample sink (always ready, paced or random
                                ready) and the scoreboard
``tb/cfr_tb_pkg.sv``            register map, revision, failure count, random
                                generator
==============================  ==============================================

``clk`` runs at the period given by ``+period_ns`` (943.4 ps by default) and
``hclk`` at 2.5 ns, with a start phase drawn from the seed so that the two
clocks meet at different offsets in different runs. The bench samples the
outputs on a clock edge and changes its inputs 0.1 ns later. Driving inputs
exactly on the edge would let flops behind the design's clock gates see the
new values in one simulator and the old ones in another.

The bench programs the block as the driver does:

1. load the twiddle table, entries 0 to 511 in order (each even entry before
   its odd partner);
2. write entries 0 to 132 of the pending map;
3. clear ``SWAP_DONE`` and ``SWAP_REFUSED``, write ``MAP_SWAP`` and poll
   ``STATUS`` until the swap is done, refused, or waiting for a symbol
   boundary;
4. write ``CLIP``, then set ``CONTROL.ENABLE``;
5. stream the symbols.

Clearing the sticky bits first matters: a ``SWAP_DONE`` left over from the
previous swap would otherwise be taken for the new one while its check is
still running, and the next symbol would go out on the old map. A new map is
requested only after every beat of the symbols before it has been accepted,
and a new threshold is written only after the previous symbol has started
(``SYMBOLS`` and ``BUSY``), so neither reaches a symbol it is not meant for.

Vectors
-------

Each case folder ``tests/cases/NAME`` holds a ``case.json`` and the files that
``python3 model/cfr_model.py case tests/cases/NAME`` writes from it. The bench
reads them with ``$readmemh`` from the project root.

===================  =========================================================
File                 Contents
===================  =========================================================
``counts.hex``       number of symbols, beats and maps
``jobs.hex``         one line per symbol: clip threshold (47:32), map index
                     (31:24), beats sent (23:16), B (15:8), short (bit 0) and
                     long (bit 1)
``beats.hex``        one line per beat sent: ``sym_first`` in bit 64, the data
                     in 63:0
``maps.hex``         map 0 entries 0 to 255, then map 1
``twiddle.hex``      the 512 table entries
``expected.hex``     2,048 samples per symbol, in symbol order
``clipped.hex``      one line per symbol: the samples limited in the clip
                     pass of iteration 1 (31:16) and of iteration 2 (15:0)
===================  =========================================================

Checks in every run
-------------------

* ``ID`` reads 0x43465201 in revision 1 and 0x43465202 in revision 2, at the
  start and after every core reset. The bench takes the revision from the
  design's package (``cfr_pkg::REVISION``).
* In revision 1, bit 13 of every ``STATUS`` value that the bench polls or
  checks a flag in reads zero.
* ``CLIPPED`` is compared with the model once the symbols of a run are done.
  The bench counts a symbol as limiting when ``clipped.hex`` gives it a
  limited sample in either clip pass, and expects the flag set in revision 2
  when a limiting symbol has completed since the last clear (power-on reset,
  core reset or a write of 1 to bit 13). In revision 1 it must read zero. The
  runs then write 1 to bit 13 and read the flag clear, except before a core
  reset, which must clear it instead. Each read prints the flag and its
  expectation.
* Every sample is compared with ``expected.hex``. The first four mismatches of
  a symbol are printed with the symbol, the sample index and both values.
* ``smp_valid`` stays high and ``smp_data`` stays stable until the sample is
  taken, except across a core reset.
* ``sym_ready`` is low in the cycle after every beat with ``sym_first``. A
  first beat that cannot open its symbol yet is taken into the input register,
  and the run that holds it checks that ``sym_ready`` stays low until the
  symbol can open.
* ``sym_ready`` and ``smp_valid`` must be low at every ``clk`` edge at which
  the core reset acts, from the third after ``rst_n`` falls to the fifth after
  it rises. This bench samples on the edge, so it sees the values that an edge
  leaves at the next one and judges from the fourth edge after the fall. The
  third edge itself is judged by the reset testbench's ``ports`` run below.
* Every AHB transfer is answered within 400 ``hclk`` cycles, an ERROR response
  takes exactly two cycles, and ``ahb_hreadyout`` and ``ahb_hresp`` are never
  unknown after reset.
* A watchdog ends the run when it exceeds its cycle limit, or when 100,000
  ``clk`` cycles pass without a sample while symbols are outstanding.

A run prints a short summary and passes when its last line is
``BENCH PASS``.

Runs
----

A symbol takes about 30,000 to 37,000 ``clk`` cycles, so each run holds only a
few. The twelve runs take about 10 s together in Verilator on RTL. The last
column names the section of the Ittiri-CFR specification or the Ittiri-CFR
interface that a run checks, and the design review findings (R1 to R14) that
it covers.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - What it covers
     - Rule or finding
   * - ``+test=workload``
     - Three back-to-back symbols of 16 users of 8 RBs at the operating
       point (every clip pass limits 16 to 29 samples), sink always ready.
       It gives the activity for power. Prints ``FIGURE symbol_cycles``, the mean interval between the first
       samples of consecutive symbols. The first beat of the third symbol
       arrives with both incoming buffers busy. It must be taken into the
       input register, and ``sym_ready`` must stay low until the engine has
       finished the first symbol (``SYMBOLS`` read at 1). Also the
       ``SYMBOLS`` count, and that ``SAT_COUNT`` and ``SATURATED`` agree.
     - specification, Cycle budget; interface, Symbol input; R2
   * - ``+test=paced``
     - Three symbols with the sink taking one sample per 18 cycles. Every
       sample must be right and the symbols at most 37,800 cycles apart.
     - interface, Sample output; R10
   * - ``+test=backpressure +seed=3``
     - Two workload symbols with random valid gaps on ``sym_*`` (30%) and
       random ready on ``smp_*`` (40%).
     - interface, Ports (valid/ready rules)
   * - ``+test=backpressure +seed=11 +case=extremes``
     - The same on case ``extremes``: heavy clipping with the largest error
       allowances (above 2,048 LSB), then a clip threshold of 8 LSB, so the
       magnitude limit works on large allowances and on powers below 256.
     - specification, Magnitude limit; R11
   * - ``+test=allocations``
     - Cases ``single128``, ``corners`` and ``worst`` in turn, each on its own
       map swapped in while another map is active. Prints ``FIGURE
       worst_symbol_cycles``, the time from the last beat of the worst
       allocation's symbol to its first sample with the engine idle.
     - specification, Radix plans and Cycle budget; R3, R4, R14
   * - ``+test=swap``
     - A refused map for each ``REFUSAL`` bit (with a valid entry above RB 132
       that must be ignored), the old map staying active. A swap that changes
       the RB total from 128 to 117 between symbols, with ``MAP`` written and
       read during the check (ERROR), ``MAP`` written and ``MAP_SWAP``
       requested while the swap waits (ERROR, entry unchanged on readback).
       The first beat on the new map is held for a free buffer while
       ``STATUS``, ``MAP[5]`` and ``SYMBOLS`` are read in turn. The swap must
       still wait after the beat is taken, and must be complete
       (``SWAP_DONE``, the new ``ACTIVE_MAP``, the old map in the window) in
       the first round that starts after ``sym_ready`` rises, but not before
       the engine has finished the symbol whose buffer the beat takes. The
       old map stays locked until its symbols have left the engine. Then a
       core reset with a half-written pending map, after which a first beat is
       held until a new swap has passed.
     - interface, Map swap; R5, R9
   * - ``+test=framing``
     - Beats without ``sym_first`` before any map (accepted and dropped). A
       first beat is then taken into the input register and held, with no
       further beat accepted, until the first swap has passed its check, and
       its symbol must come out right on that map. Then a short and a long
       symbol with ``SHORT_SYMBOL`` and ``LONG_SYMBOL`` after each symbol and
       their clearing.
     - interface, Symbol input; R5
   * - ``+test=threshold``
     - Four symbols: 0xFFFF, a threshold that limits about 10% of the
       samples, 0xFFFF and one that limits about 1%. ``CLIP`` is written
       while the previous symbol is in the engine, before the next symbol
       arrives and once while it already waits in its incoming buffer.
       ``CLIPPED`` is read right after ``SYMBOLS`` counts each symbol. In
       revision 2 it must be clear after the first symbol, set after the
       second (which the model says clips), and stay set over three more
       reads, a ``STATUS`` write of all ones but bit 13 (which clears
       ``SWAP_REFUSED``) and the third symbol. A write of bit 13 alone must
       clear it and leave ``SWAP_REFUSED`` set. The last symbol sets it again,
       an AHB reset alone leaves it and a core reset clears it. In revision 1
       it reads zero throughout.
     - interface, Other conflicts and Revisions; specification, Clip
       threshold and iterations, Revisions
   * - ``+test=core_reset +seed=5``
     - A core reset while one symbol is read out, one is in the engine and
       one is half received. Register values after the reset, the rest of the
       lost symbol dropped, the next symbol right. Then a core reset at each
       of ten ``hclk`` offsets of a read and of a write. Each is followed by
       an access in the first ``hclk`` cycle after ``rst_n`` rises, repeated
       until it is served. A transfer must get ERROR when it is taken on or
       before the second ``hclk`` edge after the fifth ``clk`` edge after
       ``rst_n`` rises, and must be served when it is taken later. Eight more
       core resets put a transfer exactly on that edge and on the next.
     - interface, Resets; R5, R7
   * - ``+test=ahb_reset``
     - An AHB reset at each of ten ``hclk`` offsets of a ``MAP`` write and of
       an ``ID`` read, while two symbols are processed. The transfer in the
       first cycle after ``hresetn`` rises must be served, an interrupted
       write either completes or leaves the entry unchanged, and the sample
       stream and core registers are not disturbed.
     - interface, Resets; R7
   * - ``+test=both_resets +seed=7``
     - Both resets at their minimum lengths, from a random point in a symbol,
       in four orders (core reset first, AHB reset first, together, and core
       reset first with the AHB reset released first). After each, the
       register values and a full symbol without reloading the twiddle table.
     - specification, Clocks and resets; interface, Resets
   * - ``+test=errors``
     - Reset values and read/write behaviour of every register. ERROR for
       unmapped addresses, every size but a word, unaligned words,
       ``TWIDDLE`` while ``ENABLE`` is 1 and while ``BUSY``, ``MAP`` and
       ``MAP_SWAP`` while locked, and any transfer during a core reset. IDLE
       and BUSY transfers and pipelined transfers. A symbol that must finish
       after ``ENABLE`` is cleared, and a next one that must not start.
     - interface, AHB-Lite registers and Twiddle table

Running the bench
-----------------

The bench files follow the RTL and the SRAM models in ``tb/models`` in the
file list, package first::

    tb/cfr_tb_pkg.sv tb/cfr_tb_ahb_master.sv tb/cfr_tb_symbol_source.sv
    tb/cfr_tb_sample_sink.sv tb/ittiri_cfr_tb.sv

With Verilator, from the project root::

    verilator --binary --timing -Wno-fatal --top-module ittiri_cfr_tb \
        -Mdir build/tb/obj -f FILES.f
    build/tb/obj/Vittiri_cfr_tb +test=workload +period_ns=0.9434

The sign-off command runs the same twelve runs (``signoff run
signoff/ittiri_cfr.toml --only design,bench``). The project's simulator runs
the same file list and plusargs, and its command line is kept with the other
tool settings in ``tools/``. The bench follows the revision that the design
is built for. Revision 2 is built with ``+define+CFR_REVISION=2``
(``-DCFR_REVISION=2`` in Verilator) on every file; the sign-off command does
so from ``design_metal.json``, so the metal revision's configuration runs the
bench, coverage and mutants on the revision 2 design. In the release 1.2 run
the main bench caught 28 of 30 and 20 of 20 mutants there, with 98.4% of
lines and 97.9% of branches (27 of 30 and 20 of 20 on revision 1). With
the ``CLIPPED`` checks in every run, ``signoff run ... --only
coverage,mutants`` on commit 17e4047 gave the same figures on both
revisions. The survivors are those of the run records (Mutant runs and
survivors): the magnitude limit's ``limit[11]`` in ``limit * limit``,
proved equivalent, and a bit of the map checker's user table, caught by the
map checker bench, on both revisions, and the twiddle multiply's bit 12,
proved equivalent, in the draw of revision 1, which alone includes it.

Other plusargs help when a run fails:

==================  ==========================================================
Plusarg             Effect
==================  ==========================================================
``+seed=N``         random gaps, ready pattern, reset points and ``hclk``
                    phase
``+cases=DIR``      read the case folders from DIR instead of ``tests/cases``
``+test=case``      any case, symbols back to back (with ``+case=NAME``)
``+trace_ahb``      print every AHB transfer
``+trace_stream``   print the first and last beat of each symbol
==================  ==========================================================

Each check was seen to fail once on a bad input: a design wrapper that
flipped one sample bit, dropped ``smp_valid`` or changed ``smp_data`` before
the sample was taken, raised ``sym_ready`` or ``smp_valid`` during the core
reset, held ``smp_valid`` low, stalled ``ahb_hreadyout``, shortened or
suppressed ERROR responses or flipped a read data bit. A missing vector file
and an unknown run name fail too. The checks of held first beats, of the swap
at a held beat and of the reset timing were seen to fail on wrong
expectations. These expected ``sym_ready`` low from the second edge of a core
reset or until the seventh edge after ``rst_n`` rises, ``sym_ready`` low
for two cycles after a first beat, a held beat that opens only after one more
symbol, a swap complete at the first beat's handshake or still waiting after
``sym_ready`` rose, the new map in the window after the swap, a first beat
left untaken or opened during the map check with no map active, and
transfers served one ``hclk`` edge earlier or later than stated.

The revision checks were seen to fail on the RTL of commit c2a0c7c, which
has revision 1 only, built with the bench and a package at revision 2. ``ID``
read 0x43465201 and ``CLIPPED`` was never set (10 failed checks in
``+test=threshold``). The bench held at revision 1 on the release 1.2 RTL
built for revision 2 failed on bit 13 and on ``ID``.

A symbol still in the engine may or may not have set ``CLIPPED`` yet, so the
bench compares the flag only where its state is known: once every symbol
that limits samples has completed, or once one of them has. A read or clear
at any other point fails as a testbench error. In the runs that reset the
core during traffic, the flag is therefore read after the reset (register
values) and after the next complete symbol. The end-of-run checks were seen
to fail in Verilator at revision 2, on copies of the RTL of commit 17e4047,
when the flag never set (all twelve runs and ``+test=case``), when a write of
1 left it set (every run that clears it), and when a core reset left it set
(``swap``, ``threshold``, ``core_reset``, ``both_resets`` and ``errors``).
For example::

    CHECK FAILED at 101323.898 ns: STATUS 0x00000006 after the workload: CLIPPED 0, expected 1 in revision 2
    CHECK FAILED at 101361.398 ns: STATUS 0x00002006 after a write of 1 to bit 13 after the workload: CLIPPED 1, expected 0 in revision 2

They also failed with the model's expectation inverted, with the bench held
at revision 1, and with a read added while the workload's symbols were still
queued. A case folder without ``clipped.hex`` fails when it is loaded.

In the threshold run ``CLIPPED`` is read within about 200 ``clk`` cycles of
``SYMBOLS`` counting a symbol, and the next symbol's first clip pass comes
about 6,500 cycles after that (model cycle estimate), so a read shows no
sample of the next symbol. The bench fails a read that comes more than 3,000 cycles late,
and did so when that limit was set to 20 cycles.

Mutants
-------

The sign-off command's mutant check changes one bit of the RTL at a time and
counts a mutant as caught when some run fails. Its runs are the twelve above
and those of the core reset testbench, ``tb/ittiri_cfr_reset_tb.sv``, which
drives the design at its ports like the main bench and is listed as an extra
bench in the sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - What it covers
     - Rule or finding
   * - ``+test=short_reset +seed=2``
     - A 1 ns ``rst_n`` pulse, far below the minimum length, 2 to 4 ``hclk``
       cycles into a ``CLIP`` write at 24 points, so that the core leaves
       reset with the mailbox request still up. The core side must not serve
       it, and ``CLIP`` must read its reset value afterwards. Then a one-RB
       symbol that clips sets ``CLIPPED``, which must still read 1 in the
       first access after an AHB reset alone of minimum length and 0 in the
       first access after a core reset of exactly the minimum length (20 ns);
       bit 13 reads 0 throughout in revision 1. ``make
       reset-bench-bad-short`` sees this run fail once, there, on a copy
       whose flag clears only after 28 cycles of core reset.
     - interface, Resets and Revisions
   * - ``+test=restart +seed=1``
     - A core reset at 16 points from the last beat of a one-RB symbol to
       well after its last sample, then ``CONTROL``, ``MAP_SWAP`` and the
       same symbol again. Its latency from the last beat to the first sample
       must equal the one after power-on, so the engine is idle from the
       reset on.
     - interface, Resets
   * - ``+test=ports +seed=3``
     - Twelve core resets of minimum length, ``rst_n`` falling at a random
       point of a ``clk`` cycle: six with the engine idle and a first beat
       offered just after the second edge, six while a sink that is ready
       in about one cycle in four, at random, reads a symbol out. ``sym_ready`` and ``smp_valid``
       must be low at every edge from the third after the fall to the fifth
       after the rise, and the held beat's symbol must come out once the core
       is brought up again. ``make reset-bench-bad-ports`` sees this run fail
       on a copy whose two handshakes are cleared with the core, one edge
       late.
     - interface, Resets

The unit benches of the clipper and the constraint unit check at every edge
that the unit's gated clock ticks exactly when ``clock_enable``,
``core_reset`` or ``test_enable`` is high. No port shows a clock gate left
open, so this check has no place in the sign-off benches.

The eight gates of release 1.1 have their own check, bound into the
periphery benches (register file, map checker, input stage, output reorder)
and written into the segment setup bench and an address generator bench.
Outside core reset and scan shift it counts every edge on which the gated
clock ticks although no register behind the gate changes and no event that
loads one happened (a request captured, a beat stored, a word read, a map
entry processed, a segment taken), and every edge on which such a register
changes or such an event happens without a tick. The events come from the
unit's ports and the specification, not from the gate's enable expression.
``make gate-mutants`` builds each gate with its enable held on and with one
load term dropped and runs the unit's bench on it; all 15 copies fail the
gate's check, and the held-on ones fail nothing else. Two references are
wider than the loads: the mailbox accepts a tick on the last cycle of an
access that loads nothing, and the setup one on the last step of a
constraint segment, so a gate narrowed to the loads alone would fail them.
The gated RTL is also proved equal to release 1.0's (specification, Clock
gating).

A mutant that no input can tell apart is answered by a proof in
``tb/proofs/equivalent_mutants.py``, run from the project root as
``python3 tb/proofs/equivalent_mutants.py all``. It prints one line per
proof and closes with ``N passed, N failed``, exiting 1 on any failure. The
``rounding`` proof covers a stuck low bit of the twiddle multiply's partial
product sum, by enumeration and by a Yosys equivalence run on the RTL. The
``limit`` proof covers a stuck bit 11 at one operand of the magnitude
limit's squared limit, by enumeration over every limit, power block and rail
that can reach the changed band. The largest rail of a constraint pass is the
largest allowance, 11,798 at ``SAMPLE_WIDTH`` 14, which the segment setup's
unit bench confirms on the RTL for every setting. Both proofs read their
constants from the RTL, and
both were seen to fail on a variant that is not equivalent (``--bit 13`` and
``--sample-width 16``). A change of the sample width, the table or the
rounding calls for running them again.

On commit 20d4be8 the mutant check caught 27 of 30 mutants over all modules
and 20 of 20 in control logic. The three survivors are the two proved
equivalent and the constraint unit's clock gate with its test enable
inverted, which only the constraint unit bench catches. An extra bench does
not count at a release, where the figures are 26 of 30 and 19 of 20. The
record, with the weakness that ``short_reset`` found below the minimum reset
length, is in the run records under Mutant runs and survivors.

Not covered
-----------

* The main bench's ``swap`` run refuses one map per ``REFUSAL`` bit. A user
  split over several runs whose later run differs in ``mod``, ``evm`` or
  ``power`` is covered by the map checker's unit bench alone (nine refused
  maps with split users, and the length of the check).
* Bank conflicts are not visible at the ports. The RTL asserts that no bank
  is read or written twice in a cycle, and the model's ``banks`` check covers
  the address generation of every size (R2, R4).
* The error vector limit (R11) and the EVM and PAPR figures (R1) are checked
  by the model. The bench compares samples only.
* A set of ``CLIPPED`` in the same cycle as its clear, and the edge on which
  it is set, are not visible at the ports. A flag set although no sample
  exceeds the threshold is caught only at 0xFFFF, so a sample with a power
  of exactly A² is not exercised.
* Outside the threshold run every symbol of the cases limits samples, so the
  end-of-run checks see the flag set, and clear only after a write of 1 or a
  core reset. They cannot tell which symbol set it, or a flag that a symbol
  limiting no sample would have set.
* The value of ``SAT_COUNT`` is not compared, because the vectors carry no
  saturation count. Only its agreement with ``SATURATED`` is checked.
* Scan ports are held at zero. The scan shift simulation is a separate
  script.
* The AHB reset is asserted on an ``hclk`` edge (plus the drive delay), not at
  an arbitrary time.
* A core reset during a map check, reserved bits of ``MAP`` entries, and a
  ``TWIDDLE`` read of an even entry whose odd partner has not been written
  are not exercised.
* Only the stated ``clk`` period is run, and only unknown values at the
  control outputs are caught in a four-state simulator.
* The moment a held first beat opens its symbol is not visible at the ports.
  The bench places it between the engine finishing the symbol before
  (``SYMBOLS``) and ``sym_ready`` rising, and places the swap within one
  round of register reads (about 60 ``clk`` cycles) of that.
