Mutant runs and survivors
=========================

The first mutant run caught 25 of 30 mutants over all modules, below the
bar of 26. Two survivors were in the magnitude limit:

::

    survivor 4: rtl/cfr_magnitude_limit.sv: limit[11] stuck at 0 in 'limit * limit' (constraint lane 1)
    survivor 26: rtl/cfr_magnitude_limit.sv: power_1[6] stuck at 1 in the leading-pair search (clip lane 2)

No vector case had an error allowance of 2,048 LSB or more, and none had
samples of power below 64 above the clip threshold. We added the case
``extremes``: two users at the largest allowances with heavy clipping, then
the same users at power 1 with a clip threshold of 4 LSB, and ran it with
random back-pressure in place of the corner case, which the allocations run
still covers. Survivor 26 then failed the run with 1,992 mismatching samples,
and the check passes.

=============================  ================  ================
Figure                         Before (78685e2)  After (a1011c9)
=============================  ================  ================
Mutants caught, all modules    25 of 30          26 of 30
Mutants caught, control        19 of 20          19 of 20
Line coverage                  98.4%             98.4%
Branch coverage                97.9%             97.9%
=============================  ================  ================

The five survivors
------------------

The mutant run on commit 9ea4ae6 (``signoff run signoff/ittiri_cfr.toml
--only mutants``) caught 26 of 30 mutants over all modules and 19 of 20 in
control logic. Five survived, and each now has a test or a proof:

======  =============================================  ==========================
Number  Change                                         Answer
======  =============================================  ==========================
4       ``limit[11]`` stuck at 0 at one operand of     equivalent, proved by
        ``limit * limit`` (clipper lane 1)             enumeration
9       reset value of the register block's            caught, run ``short_reset``
        handshake state inverted                       of the core reset bench
20      test enable of the constraint unit's clock     caught by the constraint
        gate inverted                                  unit bench only
30      bit 12 of the partial product sum of           equivalent, proved by
        twiddle-multiply lane 3 stuck at 0             enumeration and on the RTL
110     reset value of the address generator's         caught, run ``restart`` of
        load flag inverted                             the core reset bench
======  =============================================  ==========================

Survivor 30 is a redundant bit, not a gap in the stimulus. Stage 2 adds the
rounding half 2^(13+shift) to the sum and keeps bits 14 and up, and the half
has no bit below 13, so bits 0 to 12 of the sum act only through the carry
into bit 14. That carry is bit 13 of the sum at shift 0 and zero otherwise.
``tb/proofs/equivalent_mutants.py rounding`` enumerates the 2^14 low parts at
the four shifts and 4.2 million whole sums, then builds the mutated module
from the RTL in Yosys and proves it equal to the RTL (2,187 equivalence
points, none unproven). With bit 13 in place of bit 12 it fails: 8,192 of
65,536 carries change and 20 points stay unproven.

Survivor 4 lowers the squared limit to L (L − 2,048) whenever bit 11 of the
limit L is set, so powers between that and L² are scaled where the RTL passes
them. ``tb/proofs/equivalent_mutants.py limit`` walks each of the 32,768 such
limits through every block of powers that shares a leading bit pair and a
table window (849,945 blocks), and the gain clamps to 65,535 in all of them.
At that gain the rounding returns a rail unchanged exactly from −32,767 to
32,768. A rail in the band is at most L, since its square is at most the
power. In clip passes the rails are sign-extended samples, at most 8,192, and
in constraint passes L is the allowance, at most 11,798 over every ``evm``,
``power``, size and modulation at ``SAMPLE_WIDTH`` 14. So no output can
change. The script reads the table, the size levels and the QAM scales from
the RTL. The allowance bound takes the specification's formula, and a new
unit bench of the segment setup holds the RTL to it: it runs all 9,961,472
settings of size, modulation, ``power`` and ``evm`` through the serial
multiplier and compares the unit step and the allowance with the formula
(largest allowance 11,798, in about two minutes). The registers between the
setup and the clipper only copy that value. At ``SAMPLE_WIDTH`` 16 the
allowance reaches 47,187 and the proof fails, as it must: a case with an
allowance above 32,768 would then tell the mutant apart.

Survivors 9 and 110 differ only after a core reset that the top bench never
applied. The register block leaves reset waiting for the mailbox request to
be low (interface, Resets), while mutant 9 starts ready to serve it. At the
minimum reset length the AHB side drops the request long before the core
leaves reset, so the new run ``short_reset`` pulses ``rst_n`` for 1 ns, 2 to
4 ``hclk`` cycles into a ``CLIP`` write, after the request has risen. The core
then leaves reset with the request still up, and ``CLIP`` must keep its reset
value. Mutant 110 lets the address generator carry on with the segment it
held before the reset, so a symbol that arrives meanwhile starts late, with
the right samples. The run ``restart`` resets the core at 16 points from the
last beat of a one-RB symbol to well after its last sample, brings it up
again and sends the same symbol, whose latency must equal the 19,474 ``clk``
cycles measured after power-on. Both runs are in a new testbench of the top,
``tb/ittiri_cfr_reset_tb.sv``, which the sign-off command runs as an extra
bench. Lines from the run on commit 20d4be8::

    9,all,caught,"ittiri_cfr_reset_tb.test=short_reset,seed=2", ... u_regs.state ...
    110,control,caught,"ittiri_cfr_reset_tb.test=restart,seed=1", ... u_sequencer.u_generator.loaded

Run by hand on the mutants, ``short_reset`` failed 23 or 24 of its 24
resets on mutant 9 at each of eight seeds, and ``restart`` failed 9 of its 16 points on
mutant 110 at each of four seeds (for example 19,796 cycles after a reset
1,391 cycles into the symbol). Both runs pass on the RTL at the same seeds,
and once each in the four-state simulator.

Survivor 20 keeps the constraint unit's clock running in functional mode, so
its pipeline also loads while the unit is idle. That costs power but changes
no output in any run, and the sign-off bench can show neither, because it
drives the ports only and the mutant run simulates a flattened netlist. The
clipper and constraint unit benches now check at every edge that the gated
clock ticks exactly when ``clock_enable``, ``core_reset`` or ``test_enable``
is high. With the test enable inverted in the gate, the constraint unit bench
fails 2,090 of 2,500 vectors and the clipper bench 963 of 1,500. In the
sign-off count it stays a survivor.

Why no output of the block shows it is argued here from the RTL, not proved.
The unit's registers form a pipeline without feedback, and its results are
read only for slots of constraint segments: by clipper lanes 0 and 1 in
constraint mode, and by the engine's result select and saturation count at
the last control stage. Constraint segments make up the two constraint
passes alone. Each pass starts as a new pass, which the address generator
holds back until its write delay line (12 cycles) has drained, so the kind
that opens the gate stays ``SEGMENT_CONSTRAINT`` from the first constraint
slot until at least 12 cycles after the last. Every constraint slot therefore
passes through the unit on edges where the gate is open anyway, and the extra
loads of the mutant are overwritten before anything reads them.

=============================  ================  ================
Figure                         Before (9ea4ae6)  After (20d4be8)
=============================  ================  ================
Mutants caught, all modules    26 of 30          27 of 30
Mutants caught, control        19 of 20          20 of 20
Survivors proved equivalent    none              4 and 30
Line coverage                  98.4%             98.4%
Branch coverage                97.9%             97.9%
Bench runs                     12                12, and 2 extra
=============================  ================  ================

The "after" figures come from ``signoff run signoff/ittiri_cfr.toml --only
bench,coverage,mutants`` on commit 20d4be8, and a repeat on commit 09b3507
gave the same. The "before" run checked mutants
only. Its coverage figures are those that the later run gives for the design's
own bench alone (1,932 of 1,964 lines, 905 of 924 branches), since that bench
did not change. An extra bench does not count at a release, where the run
gives 26 of 30 and 19 of 20, both still above the bars. The netlist
simulation (``--only gatesim``) runs the design's own bench alone and passed
24 of 24 with the new bench in the configuration, so the new bench has not
run on a netlist. The full sign-off was not run.

The ``short_reset`` run also found a weakness. When a 1 ns core reset starts
before the request rises, the AHB side can raise the request after the core
side has already left reset and seen it low. The core side then serves the
write while the AHB side, which has just seen the reset, answers ERROR, so the
write lands although the transfer failed. This was seen at seeds 2 and 3 with
the reset starting in the first ``hclk`` cycle of the write. A reset of the
minimum length (16 ``clk`` and 8 ``hclk`` cycles) outlasts both synchronizers,
so the interface's rules hold, and the run judges only resets that start
after the request has risen.

In the full sign-off of both revisions (``make signoff``, commit 472595e) the
mutant check gave the same figures: 27 of 30 over all modules and 20 of 20 in
control logic, and 26 of 30 and 19 of 20 by the design's own bench alone.
Survivors 4, 20 and 30 remain in the command's count; 4 and 30 are proved
equivalent by ``make proofs``, which CI runs with its bad inputs, and 20 is
caught by the clipper and constraint unit benches.

Release 1.1
-----------

The clock gates of release 1.1 changed the RTL, so the mutant check drew
again. In the release run (``make signoff`` on commit dad335f) it caught 27
of 30 over all modules and 20 of 20 in control logic, and 26 of 30 (86.7%,
bar 85%) and 20 of 20 by the design's own bench alone, which binds at a
release. One mutant (the map checker gate's enable stuck on) was proved
equivalent by the command itself. The survivors:

======  =============================================  ==========================
Number  Change                                         Answer
======  =============================================  ==========================
4       ``limit[11]`` stuck at 0 in ``limit * limit``  proved equivalent, as at
                                                       1.0 (``make proofs``)
7       slot 15 of user table 1 written on every       caught by the map checker
        other slot's close and not on its own          unit bench
31      bit 12 of the twiddle multiply's lane 3        the 1.0 survivor 30 under
        partial product sum stuck at 0                 a new number, proved
                                                       equivalent
======  =============================================  ==========================

Survivor 7 changes a table only when 16 users fill map 1 and the last two
differ in length, and no case of the locked top-level bench does that. The
map checker bench's last-RB case now allocates all 133 RBs in 16 users, the
last two of 9 and 12 RBs, and checks their entries, and ``make
gate-mutants`` builds the survivor and sees the bench fail on it (81 passed,
1 failed). The top-level bench is locked, so the command's count keeps it.
