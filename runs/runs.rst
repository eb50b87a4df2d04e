Runs
====

One row per run that decided something. Timing is at the slow corner with
5% OCV and the specification's uncertainty; before the clock tree, clocks are
ideal. Area is the placed design area with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis and SAMPLE_WIDTH <first_synthesis.rst>`_
     - ff09267
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,542 (16 bits), 20,821 (14 bits)
   * - `First placement, 16 bits <placement_16bit.rst>`_
     - ff09267 (RTL of 23:22)
     - placement
     - -20.3
     - -189.6
     - +36.0
     - 0.0998 (placement), 3 edges (global route)
     - 
     - 22,923
   * - `Placement, 14 bits <placement_14bit.rst>`_
     - 5cef424
     - placement
     - +2.5
     - 0
     - +39.2
     - 0.0994 (placement)
     - 
     - 22,103
   * - `CI, global placement <placement_14bit.rst>`_
     - a1011c9
     - global placement
     - -5.0
     - -20.1
     - +39.1
     - 0.0994
     - 
     - 22,099
   * - `Mutant runs and survivors <mutants.rst>`_
     - 78685e2
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - `First full sign-off <signoff_full.rst>`_
     - 19cc697 and the first layout scripts
     - GDS, sign-off
     - +29.0
     - 0
     - +6.2 (FF)
     - 0 (global route)
     - 2
     - 22,571
   * - `Second full sign-off <signoff_full.rst>`_
     - 1d50fda
     - GDS, sign-off
     - +33.4
     - 0
     - +9.5 (FF)
     - 5 edges (global route)
     - 0
     - 22,609
   * - `Third full sign-off, PASS <signoff_full.rst>`_
     - db4b23a
     - GDS, sign-off
     - +31.1
     - 0
     - +9.4 (FF)
     - 2 edges (global route)
     - 0
     - 22,571
   * - `ECO on the first outline <eco.rst>`_
     - 8a8b3bc
     - GDS, partial sign-off
     - +31.1
     - 0
     - +9.4 (FF)
     - 
     - 0
     - 22,573
   * - `Frozen outline, stock clock tree <closure_outline.rst>`_
     - ee2d279
     - GDS, sign-off timing
     - +23.1
     - 0
     - +6.0 (FF)
     - 
     - 
     - 22,612
   * - `Frozen outline, designed clock trees, PASS <closure_outline.rst>`_
     - 7391b61
     - GDS, sign-off
     - +28.9
     - 0
     - +7.3 (FF)
     - 
     - 0
     - 22,565
   * - `Release run, base revision, PASS <closure_outline.rst>`_
     - 472595e
     - GDS, sign-off, release
     - +34.4
     - 0
     - +6.9 (FF)
     - 4 edges (global route)
     - 0
     - 22,586
   * - `Release run, ECO revision, PASS <eco.rst>`_
     - 472595e
     - GDS, sign-off, release
     - +34.4
     - 0
     - +6.9 (FF)
     - 
     - 0
     - 22,588
   * - `Clock gates, first layout <power_1.1.rst>`_
     - a91c6f9 (flow of the record)
     - GDS, sign-off parasitics, power, slack, clocks
     - +24.0 (sign-off)
     - 0
     - +4.0 (FF, sign-off)
     - 3 edges (global route)
     - 0
     - 22,409
   * - `Trunk at plain width <power_1.1.rst>`_
     - a91c6f9 (flow of the record)
     - GDS, sign-off parasitics, power, slack, clocks
     - +22.4 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 1 edge (global route)
     - 0
     - 22,452
   * - `SRAM buffers at the feeding driver <power_1.1.rst>`_
     - a91c6f9 (flow of the record)
     - GDS
     - +21.8
     - 0
     - +2.7 (FF)
     - 1 edge (global route)
     - 0
     - 22,578
   * - `SRAM clocks leading by 40 ps, gate copies <power_1.1.rst>`_
     - a91c6f9 + tables renamed (flow of the record)
     - GDS
     - +9.4
     - 0
     - +8.6 (FF)
     - 1 edge (global route)
     - 0
     - 22,349
   * - `No gate copies <power_1.1.rst>`_
     - 40f7c17
     - GDS, sign-off parasitics, power, slack, clocks
     - +22.5 (sign-off)
     - 0
     - -3.1 (FF, sign-off)
     - 2 edges (global route)
     - 0
     - 22,350
   * - `Inputs' hold margin <power_1.1.rst>`_
     - 4ab94f3
     - GDS, sign-off parasitics, slack
     - +21.6 (sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - 1 edge (global route)
     - 0
     - 22,338
   * - `Release 1.1 run, both revisions, PASS <power_1.1.rst>`_
     - dad335f
     - GDS, sign-off, release
     - +21.6
     - 0
     - +9.7 (FF)
     - 1 edge (global route)
     - 0 (233 of 459 windows in five draws)
     - 22,338
   * - `Spare pool and ID ties, 1.1 clock tree <release_1.2.rst>`_
     - 54a9fcd
     - GDS, sign-off of the base (electrical failed)
     - +16.5 (flow, SS)
     - 0
     - +8.0 (FF, flow)
     - 
     - 0
     - 
   * - `Smaller clock buffers, SRAM chains, scan order <release_1.2.rst>`_
     - 119d210 (flow of the record)
     - GDS, sign-off parasitics, electrical, slack, clocks; metal revision frozen, equiv, rtl
     - +19.2 (flow, SS)
     - 0
     - +9.5 (FF, flow)
     - 1 edge (global route)
     - 0
     - 22,079
   * - `Release 1.2 run, three revisions, PASS <release_1.2.rst>`_
     - b0aa8ed
     - GDS, sign-off, release
     - +29.0
     - 0
     - +9.3 (FF)
     - 1 edge (global route)
     - 0 (sign-off draw)
     - 22,079
   * - `Clock spread, leaf trim after routing <clock_trim.rst>`_
     - e910579
     - GDS, sign-off parasitics, clocks, slack, electrical
     - +29.0
     - 0
     - +9.3 (FF)
     - 1 edge (global route)
     - 0 (router)
     - 22,079
   * - `Release 1.3 run, operating point, three revisions, PASS <release_1.3.rst>`_
     - d95935a
     - GDS, sign-off, release
     - +29.0
     - 0
     - +9.3 (FF)
     - 1 edge (global route)
     - 0 (five sign-off draws on the metal revision)
     - 22,079
   * - `Compact derivative, placement trial <release_1.4.rst>`_
     - 055ec97
     - placement, global route
     - -47.5 (ideal clocks)
     - -160.0
     - +40.6
     - 0 (global route)
     - 
     - 22,012
   * - `Compact derivative, first sign-off <release_1.4.rst>`_
     - 9f992f2 (flow of the record)
     - GDS, sign-off
     - +29.8
     - 0
     - +8.8 (FF)
     - 0 (global route)
     - 0 (sign-off draw); electrical failed
     - 22,106
   * - `Compact derivative, trim up the tree, routed slew repair <release_1.4.rst>`_
     - 20eb1b4
     - GDS, sign-off slack, electrical, clocks
     - +30.8
     - 0
     - +9.3 (FF)
     - 0 (global route)
     - 0 (router)
     - 22,106
   * - `Release 1.4 run, four revisions, PASS <release_1.4.rst>`_
     - a90baa8
     - GDS, sign-off; release bars on the base and derivative only
     - +29.0 base, +30.8 derivative
     - 0
     - +9.3 (FF)
     - 1 edge base, 0 derivative
     - 0 (five draws on base, derivative and metal)
     - 22,079 base, 22,106 derivative
   * - `Compact derivative, trim on the sign-off's extraction in rounds <release_1.4.rst>`_
     - c70d5ff
     - route and sign-off slack, electrical, clocks on the a90baa8 run's routed database
     - +33.1
     - 0
     - +6.8 (FF)
     - 0 (global route)
     - 0 (router)
     - 22,109
   * - `Release 1.4 run, four revisions, PASS, clock spread met <release_1.4.rst>`_
     - ac899f2
     - GDS, sign-off, release bars
     - +29.0 base, +33.1 derivative
     - 0
     - +9.3 base, +6.8 derivative (FF)
     - 1 edge base, 0 derivative
     - 0 (five draws on base, derivative and metal)
     - 22,079 base, 22,109 derivative
   * - `Fast grade, attempt A: first routed layout, SLVT 30.0% <release_1.5.rst>`_
     - 461b2d8
     - GDS, sign-off (failed ``record``; SLVT target failed)
     - +16.2
     - 0
     - +7.5 (FF)
     - 1 edge
     - 0 (router)
     - 22,251
   * - `Fast grade, attempt C: threshold recovery to 26% SLVT <release_1.5.rst>`_
     - 75e93d6
     - GDS, sign-off PASS; pins not the base's
     - +16.1
     - 0
     - +10.1 (FF)
     - 1 edge
     - 0 (router)
     - 22,251
   * - `Fast grade, attempt D: the base's pins, release candidate <release_1.5.rst>`_
     - 4ba55fb
     - GDS, sign-off PASS
     - +30.8
     - 0
     - +10.3 (FF)
     - 9 edges
     - 0 (router, sign-off draw)
     - 22,251
   * - `Release 1.5 run, five configurations, PASS <release_1.5.rst>`_
     - f6bb4f5
     - GDS, sign-off, release bars on all five
     - +29.0 base, +33.1 derivative, +30.8 fast
     - 0
     - +9.3 base, +6.8 derivative, +10.3 fast (FF)
     - 1 edge base, 0 derivative, 9 edges fast
     - 0 (five draws on base, derivative, metal and fast)
     - 22,079 base, 22,109 derivative, 22,251 fast
   * - `Mended RTL, trial layouts: pins kept, closure settings on the base, gates at 120 um, derivative for area <release_1.6.rst>`_
     - a800cb4 to c972700
     - GDS (flow reports)
     - +26.6 base, +30.1 derivative, +14.1 fast (flow, SS)
     - 0
     - +7.6 base, +8.5 derivative, +8.7 fast (flow, FF)
     - 4 edges base, 8 derivative, 1 fast
     - 0 (router)
     - 22,411 base, 21,903 derivative, 22,419 fast
   * - `First release 1.6 candidate run, five configurations, metal revision FAIL <release_1.6.rst>`_
     - c972700
     - GDS, sign-off; release bars not run
     - +32.6 base, -123.0 metal, +39.0 derivative, +20.8 fast
     - -123.0 metal (one endpoint), 0 elsewhere
     - +8.5 base, +7.6 derivative, +10.1 fast (FF)
     - 4 edges base, 8 derivative, 1 fast
     - 0 (sign-off windows; two or three further draws each, the rest stopped)
     - 22,251 base, 22,008 derivative, 22,572 fast
   * - `Metal mapping by a delay estimate, three settings on the first candidate's base <release_1.6.rst>`_
     - c972700 base, mapping of 09d297a
     - metal change, flow timing
     - -30.4, then +292.2 with -13.6 at read data, then +204.7 (patch paths, SS); +26.6 whole revision
     - 0 (last setting)
     - +17.4 (patch paths, FF)
     - 
     - 
     - 
   * - `Release 1.6 run, five configurations, PASS <release_1.6.rst>`_
     - 09d297a, signed off at 5e7d7ea
     - GDS, sign-off, release bars on all five
     - +32.6 base, +32.6 metal, +39.0 derivative, +20.8 fast
     - 0
     - +8.5 base, +8.5 metal, +7.6 derivative, +10.1 fast (FF)
     - 4 edges base, 8 derivative, 1 fast
     - 0 (five draws each, about half of each die's windows)
     - 22,251 base, 22,008 derivative, 22,572 fast
