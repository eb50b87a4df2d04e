Four-state reset check
======================

``make fourstate`` runs ``tb/fourstate/cfr_fourstate_tb.sv`` in the
project's four-state simulator from an unknown start: both resets at their
minimum lengths, then the twiddle table, a user map and one workload symbol
through the AHB port and the symbol input. Every ``clk`` and ``hclk`` edge
after the resets checks that ``sym_ready``, ``smp_valid``, ``scan_out``,
``ahb_hreadyout`` and ``ahb_hresp`` are known, and every valid sample that it
is known. Because the engine's registers sit behind clock gates, an engine
that missed its reset (finding R6) would write unknown words into the banks
and show up as unknown samples.

On commit 05bfeb5 it gives ``661 passed, 0 failed``. With the output
reorder's reset of ``smp_valid`` removed (a copy under ``build/``), it fails
as it must::

    ERROR: tb/fourstate/cfr_fourstate_tb.sv:72: stream outputs not low during the core reset
    660 passed, 1 failed

Since release 1.3 the check runs on both RTL revisions (``+define+CFR_REVISION``)
and reads ``STATUS`` after the resets, which must be known with ``CLIPPED``
clear. On commit 0f3333a, and again in the release 1.3 run, each revision
gives ``663 passed, 0 failed``. With the flag's core reset taken out of a copy
of the RTL, revision 2 fails as it must::

    ERROR: tb/fourstate/cfr_fourstate_tb.sv:77: STATUS read 0000X000 after the resets
    662 passed, 1 failed
