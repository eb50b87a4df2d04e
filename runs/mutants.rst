Mutants and the extremes case
=============================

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

Survivors that remain, and why:

* 4: with bit 11 of the allowance cleared in the squared limit, errors
  between the false and the true limit take the scaling branch, but their
  gain clamps to 65,535 and the rounding returns the sample unchanged, so no
  output can differ while the error is below 2^15.
* 9 and 110: a reset value of a state register (the register block's
  handshake state and the address generator's load flag) inverted. Both
  registers are rewritten before they are read after every reset we can
  apply, and we have not found an input that tells the two apart.
* 20: the constraint unit's clock gate test enable inverted keeps the gate
  open in functional mode, which changes power but no output.
* 30: bit 12 of a partial product sum in twiddle-multiply lane 3 stuck at 0.
  The workload run with this mutant compared every sample without a
  mismatch. We have not yet found why the bit does not reach an output; this
  stays open.
