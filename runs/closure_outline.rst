Base revision at the frozen outline, with designed clock trees
==============================================================

The base revision was signed off first on the 260.01 x 162.00 um core of the
first estimate (commit db4b23a). We rebuilt it on the outline that the frozen
netlist gives, designed its clock trees, and signed it off again by one
``make signoff`` from a clean checkout.

Outline
-------

``flow/outline.py`` now derives the outline from the frozen netlist's 21,734
um2 at 52% and 1.6:1, snapped to the site and row grid: 4,789 sites by 599
rows, a core of 258.606 x 161.730 um and a die of 43,659 um2 (the limit is
43,700). The macro rows, channels, M7 bands, pins, decap and the supply feed
points follow from it. The first build failed in the macro placement::

    Error: macro_place.tcl, 6 u_outgoing0 lies outside the core

The macro placer snaps each macro's pins to the routing tracks, which lifted
the north row 0.03 um past the new core's top edge. The placement script now
steps a macro back by one M4 pitch until it lies inside the core, and stacks
the outgoing buffer's lower row from the upper row's real position. The
supply feed points are generated from the strap settings and the outline
(``make supply-sources``), and CI fails when the committed file is stale.

Clock trees
-----------

With the tree builder's own tree on the new outline, sign-off timing
(``--only timing``, commit ee2d279 with the macro step of the next commit)
read::

    clocks: skew 28.2 ps, port registers within 14.6 ps, latency 302 ps
    slack:  setup +23.1 ps (func, SS), hold +6.0 ps (FF)

The port register farthest from the mean was the head of a scan chain
(``u_sequencer.u_generator.delay[5][23]``), since every ``scan_in`` and
``scan_out`` counts as a port. The spread came from the routed tree, not
from its estimate (5.8 ps of skew at the clock tree stage): nothing kept the
clock wires on the layers of the estimate. The trees now use a fixed list of
plain RVT buffers with a BUFx24 root, the trunk nets (the nets from the pins
included) are routed on M5 and M6 at double width and spacing, and the clock
estimate is taken from M5 and M6. In the routed layout 97.5% of the trunk
wire lies on M5 and M6. The flow's own report (``port_registers_*.rpt``)
gives the farthest port register at every timed stage, so a change shows
before sign-off.

Results
-------

Full sign-off runs unless the column says otherwise; slack at SS for setup
and FF for hold, with 5% OCV and the specification's uncertainty.

=============================  ==============  ==============  ==============  ==============
Figure                         db4b23a,        ee2d279,        7391b61,        472595e,
                               first outline   outline,        designed tree   release run
                                               stock tree
                                               (timing only)
=============================  ==============  ==============  ==============  ==============
WNS (setup)                    +31.1 ps        +23.1 ps        +28.9 ps        +34.4 ps
TNS                            0               0               0               0
Hold, FF                       +9.4 ps         +6.0 ps         +7.3 ps         +6.9 ps
Clock skew                     36.2 ps         28.2 ps         24.9 ps         23.3 ps
Port registers from the mean   29.0 ps         14.6 ps         10.0 ps         8.9 ps
``clk`` insertion, SS          300 ps          302 ps          311 ps          309 ps
Global route overflow          2 edges         not read        not read        4 edges
Router and DRC violations      0               not run         0               0
IR drop VDD / VSS              1.82% / 1.80%   not run         1.83% / 1.79%   1.83% / 1.79%
Die                            43,963 um2      43,659 um2      43,659 um2      43,659 um2
Utilization, floorplan         51.6%           52.0%           52.0%           52.0%
Standard cells, SLVT share     80,846, 11.7%   not counted     not counted     80,817, 16.4%
Hold buffers                   not counted     2,965           2,467           2,469
=============================  ==============  ==============  ==============  ==============

The release run (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 472595e) ends::

    SIGNOFF PASS ittiri_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/ittiri_cfr.toml --release`` on the same checkout,
which also compares the figures with the record, ends::

    SIGNOFF PASS ittiri_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

Setup, func, SS (+34.4 ps): a carry chain of the butterfly's second
difference inside the engine's 13-cycle pipeline, from
``u_engine.u_butterfly.difference_second_1[16]`` to
``pair_second_v_2[58]``. It is limited by logic (0.75 ns in 17 full-adder and
carry stages), not by wire or skew::

     0.3373 ^ u_engine.u_butterfly.difference_second_1[16]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     0.4897 ^ _107805_/SN (FAx1_ASAP7_75t_SL)
     ...
     1.1647 ^ u_engine.u_butterfly.pair_second_v_2[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.1992   data required time
     0.0344   slack (MET)

Hold, FF (+6.9 ps): ``scan_in[16]`` to the head of the ``hclk`` chain
(``u_ahb.mailbox_write_data[22]``, pin SI), timed in functional mode with the
port's minimum input delay of 0. It is limited by the port: one input buffer
and the register's clock arriving 10 ps after the launch register's::

     0.0847 v scan_in[16] (in)
     0.1032 v u_ahb.mailbox_write_data[22]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
     0.0963   data required time
     0.0069   slack (MET)

Shift mode: the worst setup path at SS is a bounded crossing from
``u_ahb.mailbox_write_data[6]`` to ``u_regs.write_data[6]`` (+675.3 ps) and
the worst hold path at FF is the same ``scan_in[16]`` path (+6.9 ps). Clock
summary (``clocks`` check)::

    port_skew/func/SS/clk: 0.0089202 ns (at most 0.04717), u_sequencer.u_generator.delay[8][3]$_DFF_P_/CLK at 0.3181, mean 0.3091
    port_skew/func/SS/hclk: 0.0012579 ns (at most 0.125)
    slew/func/TT: 26.764 ps (at most 60)

Not checked here: the SRAMs' own timing and power rest on their typical-only
views and the specification's 2 mW and 1 mW, so the SRAM paths, power and IR
drop are estimates. Hold at FF keeps under 7 ps, so a top that times the
block flat must leave that margin for its own wiring.
