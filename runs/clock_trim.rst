Clock spread: the routed tree's end leaves trimmed
==================================================

At release 1.2 the ``clk`` registers' arrivals spread over 21.9 ps in the
sign-off ``clocks`` check, against the tree builder's 20 ps target. The tree
now gets a trim after detailed routing: on the extracted wires, the leaf that
holds the earliest or the latest register has its driver resized, a leaf at
a time, and the resized cells are routed again. The spread is 18.2 ps.

Where the spread came from
--------------------------

The base layout of commit 552170f (the release 1.2 flow) was rebuilt and
measured with ``make clock-sinks`` on the SPEF files of its own sign-off run
(``--only parasitics,clocks,slack,electrical``). At SS the bulk of the tree
lies within 19 ps (1st to 999th permille, 316.9 to 335.8 ps), and the ends
are a handful of single leaves:

.. code-block:: text

   clk at SS: 9356 registers, earliest 315.7, 1st permille 316.9, mean 325.9, 999th permille 335.8, latest 337.7 ps, spread 22.0 ps

   Leaf                         Driver               Count     Min     Max  Branch, levels, groups
   clknet_leaf_122_clk          BUFx8_ASAP7_75t_R        2   315.7   316.5  clk, 7, spares
   clknet_leaf_3__010423_       BUFx12f_ASAP7_75t_R     15   316.5   317.0  u_regs.u_checker.u_check_gate.u_cell, 2, u_regs.u_checker
   clknet_leaf_121_clk          BUFx8_ASAP7_75t_R        1   318.4   318.4  clk, 7, spares
   ...
   clknet_leaf_138_clk          BUFx4_ASAP7_75t_R        8   335.8   336.3  clk, 7, u_sequencer.u_generator, u_sequencer.u_generator (write delay line)
   clknet_leaf_130_clk          BUFx4_ASAP7_75t_R        2   337.6   337.7  clk, 7, spares, u_sequencer.u_generator (write delay line)

The earliest leaves are two of lone spare registers, driven by a BUFx8
across 9 to 13 um, and the map checker's check gate leaf, whose branch has
two levels below the gate. The latest are the write delay line's deepest
free leaves behind a BUFx4, one of them shared with a spare register. Every
late leaf is driven by a BUFx4, and every early one by a BUFx8 or BUFx12f.

The tree's estimate before routing does not find these ends. Compared leaf
by leaf with the extracted layout, the estimate after the tree is off by 3.4
ps (standard deviation, correlation 0.77), and the lone spare leaves come
out 8 to 13 ps earlier than estimated. Global-route wires correlate better
(0.85) but put the whole free tree 8 to 10 ps later against the gated
branches than extraction does.

What was tried
--------------

All figures are the flow's extraction at SS unless a sign-off run is named.

* Spare registers taken off the clock net before the tree and hung on the
  nearest free leaf afterwards: 43.3 ps. Most spares lie 10 to 53 um from
  the nearest register of the free tree, and the joined leaves came 30 ps
  late.
* A trim after the tree on the estimate, resizing every leaf outside -4 and
  +9 ps of the mean: 37.4 ps. Larger leaf buffers load the buffer above
  them, so their siblings came 15 ps later.
* ``-max_skew 12``: the same tree, 22.4 ps. The buffer list without BUFx4:
  22.6 ps at SS, 13.9 ps at FF.
* The four leaves above resized by hand before timing repair (each found by a
  register of its leaf): 22.1 ps. The repair and routing that follow moved
  the rest of the free tree by 2 to 3 ps, so the resized leaves were no
  longer the ends.
* A trim of one size a step on global-route wires, after that stage's
  repair: no step was kept, since the first two tried widened the spread
  there (27.4 to 29.3 and 35.4 ps), and the latest leaf that it saw lay 10
  ps nearer the mean once extracted.

The trim
--------

``flow/route_trim.tcl`` runs after detailed routing. It extracts the
routed wires, and ``flow/clock_trim.tcl`` then takes the leaf of the earliest
or the latest register, whichever lies farther from the mean, tries every
other size of the clock buffer list on its driver, and keeps the one that
narrows the widest corner's spread most, if it gains 0.2 ps or more, or
leaves the spread as it was but takes that leaf off the end. Each leaf is
tried once, in at most 12 steps. The resized cells are legalized and the
router's incremental passes route their nets again (205 violations in the
first pass, none from the sixth). On this layout it resized ten leaf
drivers:

.. code-block:: text

   Leaf trim: clkbuf_leaf_130_clk BUFx4_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, spread 22.4 to 20.3 ps
   Leaf trim: clkbuf_leaf_138_clk BUFx4_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, spread 20.3 to 19.8 ps
   Leaf trim: clkbuf_leaf_122_clk BUFx8_ASAP7_75t_R to BUFx4_ASAP7_75t_R, spread 19.8 to 19.7 ps
   ...
   Leaf trim: clkbuf_leaf_3__010423_ BUFx12f_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, spread 19.6 to 18.3 ps
   ...
   Leaf trim: 10 leaf drivers resized, clk spread 22.4 to 17.2 ps (slow, extracted wires)

The extracted layout afterwards gives 17.2, 16.0 and 16.5 ps at SS, TT and
FF. The trim comes after every hold repair and adds no cell.

Results
-------

Both layouts were built with ``make gds`` and judged with ``signoff run
signoff/ittiri_cfr.toml --only parasitics,clocks,slack,electrical``; all four
checks passed on each. The trimmed layout is that of commit e910579; it was
built on a side branch with the same flow scripts, and a rebuild from them
gave the same DEF. Arrivals by leaf are from
``make clock-sinks`` on each run's SPEF files.

=================================  =====================  =====================
Figure                             Before (552170f)       After (e910579)
=================================  =====================  =====================
``clk`` spread, sign-off           21.9 ps                18.2 ps
spread at SS, TT, FF               22.0, 19.4, 18.5 ps    17.1, 17.4, 18.1 ps
earliest at SS                     315.7 ps (spare)       318.4 ps (map
                                                          checker's table 0)
latest at SS                       337.7 ps (write        335.6 ps (write
                                   delay line)            delay line, spares)
setup (SS)                         +29.0 ps               +29.0 ps
hold (FF)                          +9.3 ps                +9.3 ps
port register from the mean (TT)   10.9 ps                10.9 ps
clock pin slew (TT)                24.1 ps                30.4 ps (limit 60)
hold buffers                       1,472                  1,472
clock buffers (tree, SRAM chains)  661, 42                661, 42
=================================  =====================  =====================

The slew rose on a write delay line leaf of 18 registers whose BUFx12f
became a BUFx6f. The widest corner is now FF, where the earliest leaves are
the engine's and the input stage's and the latest are spare leaves and the
clipper's.

What failed or went unchecked
-----------------------------

* Only the four checks above were run. The ``routing``, ``drc``, ``lvs``,
  ``antenna``, ``equiv`` and ``gatesim`` checks were not run on the trimmed
  layout, nor were the ECO and metal revisions built from it.
* The trim works on the flow's extraction, which read 0.5 to 1 ps from the
  sign-off figure here. Its margin to the 20 ps target is 1.8 ps.
* A step is judged with the wires as routed; the routing again afterwards is
  not judged, and the trim's own report gives the spread before it.
