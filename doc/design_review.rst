Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second set of cases was found later
by reading the plan and the requirements. Each case below failed on the plan
as first written. The table gives the failing case, its severity, what the
design does about it and the test or run that covers it. The Ittiri-CFR
specification is the plan after these fixes.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a fixed shift of log2(radix) per pass, 16 users of 8 RBs return
       a QAM point at about 0.05 LSB and the IDFT output rounds to zero.
     - serious
     - Every stage shifts one bit for radix 3, 4 and 5 and none for radix 2
       (the FFT one bit in every stage), so the IFFT and FFT together divide
       by 2,048 and the constraint unit's gain G(n) takes out the M / 2^(2s)
       left between a user's DFT and IDFT. Saturation is counted.
     - model ``report`` (EVM and PAPR at 14 and 16 bits); every output
       sample compared in the testbench
   * - R2
     - IFFT pass 2 needs samples from four words when words hold samples
       512 apart, so the pass runs at half rate.
     - serious
     - Words pair two samples that differ in the lowest position bit, which
       belongs to the last stage's digit; butterflies A and B share their
       words, and a pair's words are read over two cycles into the pairing
       register. In-place stages keep that layout throughout a transform.
     - RTL bank-conflict assertion in every testbench run; ``FIGURE
       symbol_cycles`` in the workload run; model ``banks``
   * - R3
     - A 64-RB user (five passes) and an 8-RB user (four passes) end their
       DFTs in different sets.
     - serious
     - The load pass writes each user into set A or B by the parity of its
       stage count, the DFT sweeps align the users' last stages, and the
       constraint step runs as two passes, odd stage counts first.
     - testbench run ``allocations`` (case ``corners`` mixes odd and even
       stage counts)
   * - R4
     - The first IFFT pass for 16 users of 8 RBs needs bins of three users
       and an empty bin in more words than two reads give.
     - serious
     - The map and de-map are passes of their own: the map gathers each
       IFFT input word from the users' DFT outputs (two samples a cycle, a
       pair split over two cycles when its source words share a bank), and
       the de-map copies whole words (four samples a cycle). The bank
       mapping is derived for every radix plan.
     - model ``banks`` over all 38 sizes and the allocation corners; RTL
       bank-conflict assertion
   * - R5
     - Without a symbol boundary, a core reset in mid-symbol or a swap that
       changes the RB total shifts every later symbol.
     - serious
     - ``sym_first`` frames symbols; after a core reset beats are dropped
       until one with ``sym_first``; each symbol is tagged with the map that
       was active at its first beat.
     - testbench runs ``core_reset``, ``swap`` and ``framing``
   * - R6
     - A gated engine never sees its synchronous reset, and stale beats write
       random words after the gate opens.
     - serious
     - Every clock gate is enabled while the core reset is asserted.
     - ``make fourstate``: four-state simulation from an unknown start, in
       which no control output and no sample of one symbol is unknown after
       the resets
   * - R7
     - With ``hresetn`` synchronized, a write in the first cycle after reset
       is answered OKAY and lost.
     - serious
     - The AHB side uses ``hresetn`` directly; only the core's copy is
       synchronized.
     - testbench run ``ahb_reset`` (transfer in the first cycle after reset)
   * - R8
     - The south row with nine macros did not fit beside the free south-east
       edge, and the north row overran the core.
     - serious
     - North row: user maps, twiddle table, set A, outgoing buffer. South
       row: incoming buffers and set B under set A. South edge free east of
       about 160 um.
     - floorplan check in CI
   * - R9
     - A write to the pending map during its check, or a reset with a
       half-written map, makes an unchecked map active.
     - moderate
     - A swap request locks the pending map until the swap or refusal; after
       a core reset no map is active until a swap passes.
     - testbench run ``swap``
   * - R10
     - With one outgoing buffer, a sink that draws 2,048 samples evenly over
       a symbol period falls behind.
     - moderate
     - The sink must take a symbol within about 37,200 cycles; the interface
       specification states it.
     - testbench run ``paced`` (one sample per 18 cycles)
   * - R11
     - A per-rail limit passes an error vector of up to 1.41 times the
       allowance.
     - moderate
     - The constraint limits the magnitude of the error vector with the
       clipper's magnitude-limit lanes; outward parts of outer points stay
       free.
     - model ``report`` checks every constrained error against E_u
   * - R12
     - South-row read pins faced the core edge, 24 to 42 um from the channel.
     - minor
     - South-row macros use MX or R180.
     - floorplan check in CI
   * - R13
     - The kit's SRAM model ORs each write into the old word.
     - minor
     - Own simulation models write the word as given.
     - every testbench run
   * - R14
     - The heaviest allocation takes about 34,500 cycles, above the planned
       31,700.
     - minor
     - The budget in the specification is recounted for this pass structure.
     - testbench run ``allocations`` (case ``worst`` prints its cycles)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Equal-power users of 1 and 2 RBs differ by 3 dB or more, because a
       DFT of M points raises subcarrier power by M and shifts divide by
       powers of four.
     - serious
     - The user's unit step includes T(n) = 2^s / sqrt(M), so every user's
       subcarriers carry the same power at the same setting; the constraint
       regenerates the ideal point with the same unit step.
     - model test of equal subcarrier power for 1 to 128 RBs (within 0.5
       dB), next to a test that shows the 3 dB step without T(n);
       testbench sample comparison
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset flops
       unaligned to ``clk`` and can corrupt a memory write in flight.
     - serious
     - The reset synchronizer's output passes two more plain flops, so the
       core reset is asserted and released on ``clk`` edges and is timed as
       an ordinary path.
     - timing of the core reset net; testbench run ``core_reset``
   * - S3
     - Counting from the pair's second read hides two cycles; the real span
       from first read to last write was 15.
     - serious
     - The span is counted from a pair's first read: captures feed the read
       crossbar directly and the write crossbar is merged with the macro-row
       register, giving 13 cycles for radix 2, 3 and 4. A radix-5 pair reads
       and writes over three cycles each, 15 cycles in all; its passes are
       few and their drain is inside the measured symbol cycles.
     - ``FIGURE symbol_cycles``; placed timing of the pipeline
   * - S4
     - One user's second IDFT pass overwrites FFT bins that other users have
       not yet read.
     - serious
     - The de-map copies every user's bins out of the FFT's set before any
       IDFT stage, and the IDFT runs stage by stage across all users.
     - testbench run ``workload`` (16 users)
   * - S5
     - A symbol arriving after a reset, before any map is active, has no
       defined outcome and can deadlock.
     - serious
     - With no map active, beats without ``sym_first`` are dropped and a
       beat with ``sym_first`` is held; the first checked swap takes effect
       at once.
     - testbench run ``framing``
   * - S6
     - Per-RB power, modulation and EVM limit are applied to QAM symbols
       that the DFT spreads over all of the user's RBs.
     - serious
     - These values belong to the user; the swap check refuses a map whose
       entries differ within a user.
     - testbench run ``swap`` (refusal reasons)

Layout review
-------------

The signed-off base revision on the first outline was reviewed against the
specification before the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The specification gave ``clk`` a trunk in the middle band, but the
       layout had the tree builder's own tree with nothing keeping its
       routed wires on the layer of its estimate. Skew reached 36.2 ps
       against the tree's 20 ps bound, and a port register sat 29.0 ps from
       the mean arrival against the limit of 30 ps, so any later change
       could fail the port check.
     - moderate
     - The trees are designed: roots in the middle band (``clk``) and beside
       the AHB logic (``hclk``), plain buffers from a fixed list, trunk
       levels routed on M5 and M6 at double width and spacing with the
       estimate taken from the same layers, SRAMs on the register leaves.
       The specification describes the trees as built.
     - sign-off ``clocks`` check (port registers within 8.9 ps, skew 23.3
       ps, release run of 472595e); the flow's port register report at each
       stage
   * - L2
     - The constraints described test bypasses switched by ``test_mode``,
       which nothing in the RTL reads.
     - minor
     - ``test_mode`` is reserved and tied low by the top; the constraints,
       the unread-input reason and the interface specification say so.
     - sign-off ``structure`` check (listed unread input); scan shift
       simulation with ``test_mode`` low
   * - L3
     - The outline was kept at 260.01 x 162.00 um (51.6%) from the first
       estimate, while the frozen netlist asks for 258.6 x 161.6 um at 52%.
     - minor
     - The flow derives the outline from the frozen netlist's cell area on
       the site and row grid (258.606 x 161.730 um core, 43,659 um2 die),
       and every placement setting follows from it by query.
     - floorplan check in CI (die and utilization); sign-off goal
       ``die_area_um2``

Clock gating review
-------------------

The clock gating of release 1.1 changes the architecture, so its plan was
reviewed before the RTL by a reviewer who had only the specification and the
plan. The plan is the section Clock gating of the specification after these
fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The equivalence of the gated RTL with release 1.0 was to be checked
       register by register on next-state functions. Every gated register
       keeps its own enable, so its next-state function is unchanged, and
       a table gate whose enable lost a term would still pass.
     - serious
     - The proof reads each library clock gate as an enable on its
       registers, so a missing load term changes the compared function,
       and it is shown failing on such a copy. It runs unit by unit,
       since the whole block against 1.0 did not finish.
     - ``make equivalence-release`` (the four changed units proved, the
       rest checked equal to 1.0) and ``make equivalence-release-bad`` (the
       first table gate without its final-result term fails)
   * - G2
     - If the output FIFO's pointers, count or read-out flag sat behind the
       read gate, a sample taken when ``smp_ready`` rises after the reads
       have drained would not advance them: the sample would be sent twice,
       and after the last sample the next symbol would never be written.
     - serious (if so built)
     - The read gate holds only the read address, bank, slot and last flag,
       the captured word and the FIFO entries. The pointers, count,
       credits, read-out flag and the output and skid registers stay on the
       free clock, as the rule requires (they load on every edge or drive a
       port). ``smp_ready`` feeds no gate enable, so the ECO's 52% budget
       does not reach one.
     - top testbench runs with random back-pressure and a paced sink;
       ``make equivalence-release``
   * - G3
     - The segment-constants group also held the position and gap
       counters, which step with every item, so its gate would be on for
       most of a pass; the setup group's idle share was unknown.
     - moderate
     - The counters stay on the free clock, and the constants' gate opens
       only when the next segment is taken (98.6% idle in the workload).
       The setup's idle share was measured at 89.5%.
     - sign-off power run of layout g1 (gate enable activity); the table in
       the specification
   * - G4
     - The plan set no pass criterion for the enable paths, which lose the
       gate's clock lead over its registers.
     - moderate
     - Every gate's enable is a clock-gating check in the sign-off timing,
       which must have positive setup and hold slack like any register,
       and the flow writes each gate's enable slack at every stage.
     - sign-off ``slack`` check; ``enable_paths_slow.rpt`` in the flow's
       reports
   * - G5
     - Eight more gates and their copies widen the spread between gated and
       free branches across corners, on a tree that already measured 23.3 ps
       of skew against a 20 ps bound.
     - minor
     - Skew, port registers and hold are judged at SS, TT and FF by the
       sign-off run; the specification states the 20 ps figure as the tree
       builder's target beside the measured skew. Since release 1.3 the
       routed tree's end leaves are trimmed on extracted wires.
     - sign-off ``clocks`` and ``slack`` checks
   * - G6
     - An assertion that a gated clock ticks exactly when a register loads
       fires during the core reset and scan shift, when the gate is on by
       design, and a reference built from the enable list shares its
       mistakes.
     - minor
     - The assertions leave out core reset and ``scan_en`` cycles, and take
       their reference from the registers' own changes and the bench's
       events.
     - unit testbenches of the periphery and the segment setup, and their
       gate-mutant runs

Spare cells and metal revision review
-------------------------------------

The spare-cell pool and the metal revision of release 1.2 change the
architecture, so their plans were reviewed before the layout by a reviewer
who had only the specification and the plans. The sections Revisions, Spare
cells and Metal revision of the specification are the plans after these
fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A cluster at a channel's mouth leaves the closed end of a 16 by 42 um
       channel 42 um or more from every spare.
     - serious
     - After the grid, the row site farthest from every cluster gets a
       cluster until none lies beyond 27 um, which puts clusters inside the
       channels.
     - ``make check-spares`` on every layout (every row site within 30 um
       of each kind), seen failing on a pool of one cluster
   * - S2
     - A net that gains a pin and is routed again on M1 to M4 loses its M5
       and M6 wiring, so the frozen masks change (the core reset, for
       example).
     - serious
     - A net routed on M1 to M4 alone may gain or lose a pin and is routed
       again. A net with wiring above M4 may only gain a pin: it keeps its
       wiring and gets a branch on M1 to M4 to one of its own M1 pins
       (release 1.3, after two releases of taps on M1 to M4 nets alone),
       and the mapping fails on one that would lose a pin.
     - the mapping script's check, the metal revision's frozen ``layers``
       check and the project's layer comparison
   * - S3
     - With the grid anchored at the south-west corner and only centres
       inside the core kept, the north-west corner lies 53.7 um from a
       cluster, and a centre moved off a macro uncovers what it covered.
     - moderate
     - Centres within one pitch outside the core are pulled onto its edge,
       and the gaps are filled as in S1.
     - ``make check-spares``
   * - S4
     - The set net from the clipper's lanes to a flag near the register file
       runs up to 310 um on M2 to M4, and misses setup at SS beyond about
       255 um from a x1 driver.
     - moderate
     - The gates sit at the mean of what they join, so the lane gates stand
       by the clipper and one net crosses the band; the new paths are timed
       at SS, TT and FF, and a spare BUFx4 repairs a net that misses.
     - the metal revision's timing reports and sign-off timing
   * - S5
     - With one AND2, one OR2 and one AO22 a cluster, a patch of about 25
       gates spreads over clusters at least 27 um apart.
     - moderate
     - Spares are assigned by place, each gate at the mean of its
       neighbours, over all clusters; the report gives each gate's spare and
       place.
     - the mapping report in the run records
   * - S6
     - If the read term were the flag and the target alone, the read data
       register on the mailbox's gated clock would load it on a fetch tick
       after the read was served.
     - moderate
     - Already handled: the read term holds the register's own load
       condition (the ACCESS state and a read).
     - the register file's unit bench and the equivalence checks
   * - S7
     - A spare register in use captures the flag, so patterns made for the
       base would unload differently in the metal revision.
     - moderate
     - The project holds no test pattern set; its scan test is the shift
       through every chain, which is unchanged by the metal change and runs
       on the metal revision's netlist too. Patterns for production test are
       left to the chip.
     - the scan shift simulation of each revision
   * - S8
     - A whole-block proof of the patched layout against the revision 2 RTL
       may stay undecided, as one did at release 1.1.
     - moderate
     - The sign-off command proves the final netlist register by register
       against the revision 2 RTL and its synthesized netlist; an undecided
       point fails and would be listed.
     - the metal revision's ``equiv`` and ``rtl`` checks
   * - S9
     - A cluster's TIELOx1 ties its own spare inputs, so it is no free spare;
       bit 0 and bit 1 could instead swap their own ties.
     - minor
     - Bit 1's loads move to bit 0's own high tie, and bit 0's to the
       nearest low tie that already drives a net (another ``ID`` bit's own
       tie), so no tie cell is added.
     - the testbench's ``ID`` check on the metal revision, ``equiv`` and
       ``rtl``
   * - S10
     - The flag was said to be set after the sample left the clipper, which
       contradicts taking the set from the third stage.
     - minor
     - The specification now names the edge: the one on which the limited
       sample enters the clipper's output register.
     - the register file's and clipper's unit benches

Compact derivative review
-------------------------

The plan of the compact derivative (specification, Compact derivative) was
reviewed before its layout by a reviewer who had only the requirements and
that section, with the kit's LEFs for pitches and pin positions. The
reviewer found no fault of high severity. The plan was then corrected as
the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's 1.27 is the two rails' feed points averaged (168/132). On
       VSS alone it is 96/66 = 1.45, so 1.72% becomes about 2.5%, and the
       44 um strip north of the last VSS row of the top's M8 is fed from one
       side only, where the drop grows with the square of the distance. The
       3% limit is at risk.
     - moderate
     - The plan states 1.45, the one-sided strip and the risk, keeps the
       top's M8 grid as assumed for the base, and names the remedy (an M8
       offset from the top) if the check fails.
     - sign-off ``ir`` of the derivative
   * - C2
     - The plan said "the same port budgets as the released revisions", but
       the base (east edge, 40%) and the ECO revision (south edge, 52%)
       differ, so it did not say which the derivative is signed against.
     - moderate
     - The derivative has the base's pin edges and budgets, the sample
       output on the east edge at 40%; the south edge east of 160 um stays
       free of macros, so the same pin move can be made later by ECO.
     - sign-off ``sdc`` and ``constrained`` against the derivative's limits;
       ``make compact`` (floorplan check)
   * - C3
     - The plan gave 62% without saying what it counts; the routed cells and
       SRAMs fill 63.0% of the core, and the base's floorplan check holds
       52%.
     - moderate
     - 62% is stated as the floorplan's figure for the netlist and SRAMs;
       the floorplan check reads the target from the derivative's settings,
       and the derivative has its own locked limits.
     - ``make compact`` (floorplan check), sign-off ``goals``
   * - C4
     - The channel at 148.3 um serves two banks, not four; the ones at 98.9
       um and at the outgoing stack (204.1 um) serve four, and the stack's
       upper pair sends 278 nets 86 um down its channel.
     - minor
     - Counts corrected for every channel: at most 556 nets against 1,027
       upright tracks before straps.
     - global route of the placement trial (run records, release 1.4)
   * - C5
     - The sample output pins were said to end 4 um below the outgoing
       stack; they end 1.9 um below it (62.1 um of the die), as in the base.
     - minor
     - Text corrected.
     - floorplan check (pins on their edges)
   * - C6
     - The clock root's distance was given from the core edge and the
       base's as 90 um; from the pin it is about 76 um (83 um in the base).
     - minor
     - Text corrected.
     - none needed
   * - C7
     - 79.1 um of bands matches neither a third of the width (78.95 um) nor
       the track count (1,238 x 0.064 = 79.2 um).
     - minor
     - The plan names the flow's share, 0.334 of the core width (79.1 um),
       and the tracks in the bands, 34 to 99 each.
     - floorplan check (M7 bands), ``flow/m7_bands.py``
   * - C8
     - 0.8 um is not on the M4 pitch; the pin placer rounds it to 17 tracks
       (0.816 um), and 67 pins take 53.9 of the 56.0 um.
     - minor
     - Text corrected; the placed pins stand 0.816 um apart.
     - floorplan check (pins)
   * - C9
     - The plan gave no count of spare clusters.
     - minor
     - The count comes from the placed layout and stands in the run
       records; the reach is checked on every layout.
     - ``make check-spares`` on the derivative

Fast speed grade review
-----------------------

The plan of the fast speed grade (specification, Fast speed grade) was
reviewed by a reviewer who had only the requirements, that section and the
released base layout to compute from. The reviewer timed the base's routed
layout at 833.3 ps on its sign-off parasitics, changed thresholds path by
path and over the whole layout in scratch sessions, ran the layout tool's
repair on the base's placement at 833.3 ps, and scaled the workload's power
to 1.2 GHz. The plan's groups and figures held, the SRAM paths fit (every
read path over 67 ps, the worst input 30.7 ps), hold at FF with every RVT
cell made LVT kept every endpoint at 5 ps or more, and the drop scales to
about 2.2%. The faults are below, and the plan was corrected as the table
says. Note that the grade's first layout (run records, release 1.5,
attempt A) was placed, routed and signed off while the review ran; the
threshold recovery of F2 came after it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The ten worst base endpoints at 833.3 ps (multiply lane 2's
       ``high_im_1`` from ``w_im[40]``, -77.8 ps; the clipper's ``y_re``
       and ``gain_3``, -77.2 ps) run through paths that are LVT and SLVT but
       for one to five cells. With every RVT cell of the layout made LVT the
       worst slack moves only to -73.6 ps, with 816 endpoints failing, so
       the plan's gain from the threshold does not hold for the groups that
       set the slack, and the trial it rested on was not recorded and ran
       on ideal clocks.
     - serious
     - The plan credits the gain to synthesis at 833.3 ps and names a
       change in reserve for each of the two worst groups. The trial went
       through the clock tree and its repair with propagated clocks before
       routing (+11.3 ps) and is recorded with the groups' slack.
     - placement trial and closure (run records, release 1.5); sign-off
       ``slack`` on the routed grade
   * - F2
     - No step of the flow keeps the SLVT share within 28%. The layout
       tool's repair of the base's placement at 833.3 ps, from every RVT
       cell made LVT, ended at 32.3% SLVT and still -9.5 ps; the base's own
       repair grew SLVT from 6,967 at placement to 10,883 after the tree.
     - serious
     - After the repair on global-route wires the flow swaps SLVT cells
       whose paths keep 25 ps back to LVT until 26% are left
       (``VT_SLVT_SHARE``). The grade's first routed layout had 30.0%, which
       confirmed the finding.
     - ``flow/check_targets.py`` on the routed grade (``make signoff``);
       the share at each stage in the run records
   * - F3
     - With the workload's activity scaled to 1.2 GHz, the base's layout
       with every RVT cell made LVT draws 26.5 mW, and repaired about 27.2
       mW; with hold buffers and area still to come about 27.8 mW against
       the 27.7 mW limit. The plan expected 26.5 mW.
     - moderate
     - The plan names the limit at risk and takes the figure from each
       routed layout's sign-off run. The threshold recovery of F2 lowers the
       power as well.
     - sign-off ``power`` and ``make power-breakdown`` at 27.7 mW on the
       routed grade
   * - F4
     - ``sym_valid`` misses by 10.8 ps into ``u_input.beat_data[3]``, but
       the valid has 86.7 ps of hold at FF there. The four hold buffers
       after the select (142.6 ps at SS) serve ``sym_data[3]``, which keeps
       43 ps at FF with them, so setup and hold do not share one window and
       the RTL change held in reserve is not needed. The plan also missed a
       fifth hold buffer ahead of the two inverter levels.
     - moderate
     - The reserved RTL change is dropped, and the input closes in layout.
       The plan's account is corrected.
     - sign-off ``slack`` at SS from ``sym_valid`` and at FF from
       ``sym_data`` (run records, release 1.5)
   * - F5
     - The worst path has 17 cells with four full adders, one passed
       twice, not five in 14; of its 24 ps of clock cost 10.5 ps is skew
       between the leaves and 13.7 ps derate; synthesis left 8,296 of 9,388
       flip-flops RVT.
     - minor
     - Figures corrected.
     - none needed
   * - F6
     - The twiddle table's read path keeps 67.3 ps because of the path
       itself: the macro's clock pin arrives 1.8 ps after the capturing
       register's, since the lead is set against the leaf beside the macro.
     - minor
     - Text corrected; no timing change.
     - SRAM paths in the sign-off ``slack`` check on the routed grade
