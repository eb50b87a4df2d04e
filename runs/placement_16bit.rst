First placement, 16-bit samples
===============================

The first placement of the full RTL (16-bit samples, the RTL as of commit
ff09267) came within the placement target of -47 ps, so no RTL change was
needed for timing.

::

    make timing-place congestion check-floorplan equivalence

=====================  ===========================================
Figure                 Value
=====================  ===========================================
Core                   260.01 x 162.00 um (1.60:1), 53.4% at the floorplan
Placed cells           82,993 standard cells, design area 22,923 um2
Thresholds             RVT 57.4%, LVT 35.0%, SLVT 7.6%
Setup                  WNS -20.3 ps, TNS -189.6 ps over 16 endpoints
Hold                   +36.0 ps
Global placement       final overflow 0.0998
Global route           3 overflow edges, worst gcell 106% at (118.6, 36.5) um
=====================  ===========================================

All 16 failing endpoints were in the clipper's magnitude limit, from the
reciprocal square root table into the gain multiply
(``u_clipper.g_shared[0].u_limit.rsqrt_2`` to ``gain_3[14]``, -20.3 ps). The
global-route overflow sat at the mouth of the ``u_work_b2``/``u_work_b3``
channel, which the clock tree and about 6,000 hold buffers will load further.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0.
The proof starts from both resets asserted and treats the few x values that
the RTL leaves (unreachable indices of the normalization window) as free.
