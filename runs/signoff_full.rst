Full sign-off runs
==================

The clock tree, routing and GDS stages were added and the sign-off command
was run in full three times, on layouts built by ``make final gds``. Each run
takes about 21 minutes on eight threads.

First run: routing and IR drop
------------------------------

The first layout had the outgoing buffer's 2x2 stack with its rows touching,
and the reserved third of M7 in three wide bands (38.2 to 48.3, 167.5 to
228.5 and 246.5 to 262.2 um) over the north-east corner. Three checks
failed::

    FAIL routing  rules/Metal_Spacing/M4: 2 markers, at (229.44, 122.18) and (245.46, 122.18)
    FAIL ir       drop/VDD 4.13% (28.9 mV), drop/VSS 4.28% (30.0 mV at u_outgoing1), at most 3%
    ERROR record  runs/signoff.csv has no row for ittiri_cfr

The two markers sat on ``rd_out[0]`` of ``u_outgoing0`` and ``u_outgoing1``,
whose pin at the bottom edge touches the macro below it, so no route could
reach it cleanly. Both IR hot spots lay in the wide bands, where the grid has
no M7 strap and the outgoing stack draws 8 mW through M5 and M6 alone. We
moved the stack's lower row down by 2.112 um (two halos, on the M4 track
grid) and placed the reserved third of M7 in fifteen narrow bands between
the M7 strap pairs instead, so that every point of the grid lies within a
few um of an M7 strap.

Second run: slew
----------------

The second layout passed routing and IR drop, and failed electrical alone::

    FAIL electrical  slew/func/SS: 20 pins over; worst u_sequencer.u_generator.kind[0]/SE 0.3979 ns (at most 0.32)

The twenty pins were scan-enable loads of two repair buffers whose nets had
met the limit at global route and grew by about a fifth in detailed routing.
Repair now keeps a quarter of the slew limit and 15% of the capacitance limit
in hand (``SLEW_MARGIN``, ``CAP_MARGIN``).

Third run: signed off
---------------------

The third layout (commit db4b23a) passed every check, and the run recorded
its figures in ``runs/signoff.csv``::

    SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ir: drop/VDD 1.8153 % (at most 3), 12.7 mV; drop/VSS 1.8047 %, 12.6 mV at u_outgoing1
    clocks: skew 36.2 ps, latency 300 ps, port registers within 29.0 ps, slew 26.8 ps

On the same layout the SLVT share is 11.7% of 80,846 cells, all 17 scan
chains of the routed netlist shift correctly, and the floorplan check passes.
Not measured by these runs: glitch power (the activity has no cell delays)
and the SRAMs' own power and timing, which rest on the specification's 2 mW
and 1 mW and on typical-only views, so IR drop and the SRAM paths are
estimates.

Figures
-------

=======================  ===============  ===============  ===============
Figure                   First run        Second run       Third run
=======================  ===============  ===============  ===============
Setup slack, func SS     +29.0 ps         +33.4 ps         +31.1 ps
Hold slack, worst        +6.2 ps (FF)     +9.5 ps (FF)     +9.4 ps (FF)
IR drop, worst rail      4.28%            passed           1.82%
Router violations        2                0                0
Slew violations          0                20               0
Power (workload, TT)     110.8 mW         110.6 mW         110.6 mW
Verdict                  FAIL             FAIL             PASS
=======================  ===============  ===============  ===============
