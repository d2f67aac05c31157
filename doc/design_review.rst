=============================
Mendozite-IPRED design review
=============================

Before any design work, the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept. The plan was then fixed, and *Mendozite-IPRED specification*
describes the fixed design. Rows S1 to S5 are cases found the same way after
the plan was fixed, in the reference builder, the neighbor stores and the
derived-tree loop. S6 is a later case in the loop, and S7 and S8 come from the
same kind of reading of its fix, which lets predicted beats wait at
reconstruction: queue overflow, deadlock, order, descriptor slots, reset,
BIST, clock gates and throughput were worked through, and only these held a
fault.

R1 and R3 rest on a reading of the AVS3 derived-tree and chroma-only rules.
The specification restates those rules as this block's own, and without
conformance streams they are not confirmed against the standard.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 64x64 nRx2N derived-tree CU has a 48-wide PU of three 16x64 transform blocks.
       Its residuals arrive block by block, but the PU was predicted in 48-wide rows, so
       the next PU starts about 259 cycles after the last residual. A 16x16 nLx2N CU has a
       12-wide PU that fits no beat.
     - serious
     - One block per transform block, so every derived-tree CU is four luma blocks, each
       predicted from the one before.
     - dt run: all six splits at 16, 32 and 64, every transition timed and checked against
       the model
   * - R2
     - Back-to-back 64x64 CUs in 4:2:0 are 768 beats apart (512 luma and 256 chroma) on
       8-sample ports, so a limit of 512 cycles on the whole CU could never pass.
     - serious
     - cu64_cycles is the span of the luma block, first to last luma beat plus one. The
       768-cycle whole CU is stated separately.
     - cu64 run
   * - R3
     - A 16x16 hNx2N CU with TSCPM. Its 4-wide beats write half of an 8-sample row word,
       and the next PU's whole-word write destroys that half. Four 4x4 CUs under one
       chroma-only node land in alternating halves and overwrite each other.
     - serious
     - CCP words of 2 rows x 4 samples, alternate 4-column groups in the two macros of a
       half, even rows of wider blocks staged for one row. Halves alternate by chroma owner
       and are addressed within the owner.
     - tscpm run, with derived-tree CUs and chroma-only nodes from quad, binary and extended
       quad-tree splits
   * - R4
     - Four 4x4 CUs in a CTU's first 8x8. CU1's reference is loaded before CU0 is
       reconstructed, so RowTop, CornerRow and D are stale and CU1 takes the left CTU's
       corner. A derived-tree block sees the block before it as unavailable.
     - serious
     - D, RowTop and the corner stores are updated at issue, in decoding order. A corner
       sample that arrives through the bypass is saved when it is written.
     - the reference model's check of every block's reference array against a full
       picture store, on every case (``make model-check``), which fails with the corner
       rule inverted and with the bypass left out
   * - R5
     - res_valid held low in the middle of a CU leaves a unit holding valid state behind a
       closed clock gate. A reset then never clocks those flops, and the stale beat leaves
       on pix\_ after the reset.
     - serious
     - clock_gate ORs the internal reset into its enable, and the minimum reset length
       counts from the boundary register.
     - reset run (a reset while a block waits at reconstruction with its state behind
       closed clock gates), and the four-state check ``make check-xprop`` (no control
       output unknown after a reset from an all-unknown start)
   * - R6
     - bist_mode rises in the middle of a picture. March C- leaves every macro at 0, the CUs
       in flight read zeros, and a frozen pix\_ register repeats one beat for the whole run.
     - serious
     - bist_mode may rise only when the block is idle, it forces cmd_ready, res_ready and
       pix_valid to 0, and a reset must follow.
     - bist run, with BIST entered after traffic and the handshakes and the reset rule
       checked
   * - R7
     - The flops that the plan names come to about 16,500, which alone fill the 6,000 um2
       first given to all logic. A core of 320 x 160 um would start at 61%.
     - serious
     - Logic taken as 9,000 um2 from the flop count, core about 335 x 167 um, channels
       about 8 um, logic band 83 um. Pipeline registers serve as macro input flops where
       they can.
     - synthesis: cells, area and flop count in the run table, and the outline derived
       from them in the specification, section Floorplan (RTL 2fd3c79, 97d79a3 and the
       frozen 1a7c77a)
   * - R8
     - Macros placed with rd_out nearest the logic put clk 84 um up a routing-only channel.
       The clock slew is about 72 to 130 ps against 60 ps, and the early offset falls to 6 to
       14 ps at FF, which leaves no hold margin at the macro inputs.
     - serious
     - MX and R180 only, so clk, ce_in, we_in and addr_in face the logic. The offset is set
       for about 50 ps at FF.
     - clock tree stage and check-clock: the tree stage trims each SRAM clock against
       both corners, and on the routed layout of release 1.0 (65a2337) the SRAM clocks
       are 76.3 to 93.4 ps early at SS and 48.3 to 58.3 ps at FF (runs/cts-beeaecd.rst).
       Clock slew at TT and hold at the macro inputs passed the release run
       (runs/signoff-65a2337.rst).
   * - R9
     - A channel of 6.5 um carries the 534 nets of two facing macros over about 416
       vertical tracks.
     - minor
     - The macro nets also leave over the macros on M5 to M7, and the straps over the band
       are kept coarse.
     - the global-route estimate of every placement in the run table, none with overflow
       at the end. The routing of RTL 1a7c77a stayed within the real tracks of every
       gcell edge and routed with 0 violations (runs/route-01901d8.rst). The channel
       mouths were not reported apart.
   * - R10
     - With the locked limit of 100,000 cells and the sign-off's size ratio of 1.5, a
       synthesized netlist of up to 150,000 cells passes.
     - minor
     - Not changed. The limit is a ceiling at twice the estimate, because synthesis settings
       alone move the count by half and R7 already puts the design above 50,000. The
       planned size is corrected in the specification from the first synthesis.
     - the cell count of every synthesis in the run table (93,836 at RTL 1a7c77a). The
       routed layout holds about 112,400 cells, and the size check passed the sign-off
       run.
   * - R11
     - LANES = 12 tiles no row of 8, 16, 32 or 64, and the ports carry 8 samples.
     - minor
     - 8 is the only legal value.
     - sign-off design check: the top's default is 8
   * - R12
     - 32-wide CTUs in a picture 8,192 wide need 1,024 chroma line words when Cb and Cr
       have separate words, against 768 in three macros.
     - serious
     - Chroma words hold six Cb and Cr pairs, so a CTU 32, 64 or 128 wide takes 3, 6 or 11
       words, at most 768 in all.
     - config run: a picture 8,192 wide at CTU 32 in whole CTU rows, which writes and
       reads line words 765 to 767. The widest picture at CTU 64 and 128 is not run.
   * - R13
     - Beat 0 of a 4x8 block and of an 8x8 block at (0, 0) look alike on pix\_.
     - minor
     - pix_shape output.
     - every bench run, from smoke on, checks pix_shape on every beat
   * - R14
     - A 64x64 CU after an 8x8 one, or a derived-tree CU. Reconstruction reads one half of
       the residual buffer while residuals are written to it, and a single-port macro
       collides for about 238 cycles.
     - minor
     - Beats interleaved over the half's three macros, writes first, the reader out of order
       among its next two beats, and a window of the last four beats in flops for the
       bypass.
     - cu64 run: each 64x64 luma block leaves in 512 cycles while residuals are written
       to the buffer, so reconstruction has no bubble. The dt and workload runs fill the
       buffer to 1,536 beats, and res_ready falls only then. The residual buffer's unit
       bench sees no drop of ready in a steady stream.
   * - R15
     - A derived-tree block with no residual gives the loop bound no start point.
     - minor
     - The interval then counts from the cycle in which the block's last residual would
       have been accepted, two cycles before its last predicted beat reaches
       reconstruction.
     - dt run, with blocks whose coded-block flag is 0
   * - R16
     - cmd_ready and res_ready come from flops, so a transfer can be accepted in the cycle
       in which rst_n first falls. Gating ready with the raw rst_n cannot meet 519 + 519 ps.
     - minor
     - Such a transfer is void, and ready is low from the next cycle until the reset has
       ended.
     - reset run: a transfer in the first reset cycle and in the first cycle after the reset
   * - S1
     - The luma neighbors that the TSCPM fit needs are overwritten before chroma starts. An
       8x8 chroma-only node of four 4x4 CUs at (8, 8) replaces them in the column and row
       stores, and a derived-tree CU loses its upper row the same way.
     - serious
     - Luma capture: five top and five left luma samples are captured when the owner's
       first luma block is issued, at its reference load (specification, section TSCPM).
     - tscpm run
   * - S2
     - Near-vertical modes that point up and to the left cannot use one offset per row if
       they read the left column directly (64x64, mode 13).
     - serious
     - The main array is extended beyond the corner by the side edge sampled at the mode's
       inverse angle, so vertical-class modes keep one offset per row and the window stays
       WINDOW wide. The bypassed samples reach the extension too.
     - modes, dt and sawp runs
   * - S3
     - In pictures one or two CTUs wide, an early reference load could read the line SRAM
       before the previous CTU's bottom row is written.
     - serious
     - The line SRAM is read only at a CTU start, which waits for the pending bottom-row
       write.
     - narrow run
   * - S4
     - A CTU's bottom row is written to the line SRAM when the next CTU's first block is
       issued, but the CTU's last block (a Cr block) is not yet reconstructed into the
       column store then, so the next CTU row would read a stale line.
     - serious
     - The bottom-row write waits until the CTU's last block is reconstructed, and the CTU
       start load waits for the write.
     - narrow and config runs, and the reference model's check, which fails with the
       write started one block early
   * - S5
     - The reconstructed edge reaches the next reference copy through the reconstruction
       register, and DC and plane values were sampled when the block became active, so a
       DC or plane dependent took 11 cycles, leaving no margin under the bound.
     - minor
     - DC and plane values are formed a cycle after activation, as angular windows are, so
       every dependent block takes 10 cycles.
     - dt run: every transition with residuals ahead takes 10 cycles
   * - S6
     - A 16x16 CU of four 16x4 blocks whose 32 residual beats arrive one a cycle from cycle
       r, with nothing ahead. The sequencer issued a coded beat only against a residual
       credit, so block 0's last beat was predicted after its residual arrived at H = r+7,
       and block 1's first sample reached reconstruction at H+16, over the bound of 11.
       The loop figure counted from the last beat, so it read 10.
     - serious
     - Coded beats are issued up to six residuals ahead and wait in a six-beat queue at
       reconstruction, and a beat of a block with coded-block flag 0 waits until every
       residual owed has arrived. The interval counts from the last residual's handshake
       when that residual comes last.
     - dt run: every second transition after a coded block holds the last residual until
       after the preceding beat has left on pix\_; 10 cycles, and the run fails above 11
   * - S7
     - No bench run filled the queue and then drained it while beats still arrived, so a
       queue entry that is never written passed every run.
     - moderate
     - A run holds residuals in a coded block until six beats wait, then releases them.
     - stalls run (see the testbench guide)
   * - S8
     - The specification still said that the RTL asserts the fixed depth from a beat's
       arrival to pix\_, and gave the residual of block n+1 by S + 2, both untrue once beats
       wait.
     - minor
     - Sections Pipeline and Derived-tree loop give the depth from the beat's acceptance
       and the bound on block n+1's first residual (S + 8 for 10 cycles).
     - text

Speed grade of 833 ps
=====================

The section on the 833 ps grade in *Mendozite-IPRED specification* was read
against the requirements and the rest of the specification alone, by working
its budgets through again at 833 ps. G1 and G2 were found while the grade was
planned, and G3 to G10 by that reading. The section was then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The grade's starting figures (setup -84.7 ps, TNS -83.4 ns, 3,937 endpoints) came
       from the hand-off views with the period changed. A full-cycle path loses exactly
       110 ps, so from the released +34.2 ps nothing can read below -75.8 ps at sign-off,
       and bist was not timed.
     - minor
     - The layout of release 1.1 timed by the sign-off at 833 ps in func and bist, at SS
       and FF: -75.8 ps, TNS -49.7 ns, 2,777 endpoints, bist equal to func.
     - runs/grade833-start.rst
   * - G2
     - The SRAM write at SS is the thinnest budget: 10.2 ps at 833 ps with the early
       macro clock of about 90 ps, and it shrinks by every picosecond that the offset
       grows when the offsets are trimmed again.
     - serious
     - The SS offset is lowered to about 80 ps and may not rise above the release's; the
       record of each layout gives the write slack of every macro at SS.
     - runs/grade833-signoff.rst (write slack of every macro); make GRADE=833 checks
       (check-clock)
   * - G3
     - Lowering the FF offset from 50 to 46 ps raises the hold need at the macro inputs
       from 13 to 17 ps (22 ps at the trim's floor of 41 ps), and each picosecond of hold
       padding at FF costs about two at SS on the write path.
     - serious
     - Hold at the macro inputs at FF given in the section, trimmed against both targets,
       SLVT flops barred; hold is judged at FF on every layout.
     - sign-off hold at FF (runs/grade833-signoff.rst)
   * - G4
     - The corner macros, far from the ungated tree, stayed outside the trim window, and
       the section's reason for it was wrong: a cell would not take them below the floor.
     - serious
     - Reason corrected: a long repeater chain keeps a higher FF-to-SS ratio than a delay
       cell, and some corner macros cannot reach the early offset at all. The own check
       judges every macro at SS and FF.
     - make GRADE=833 checks (check-clock: 66.9 to 86.6 ps at SS, 37.9 to 53.0 ps at FF)
   * - G5
     - The port-enabled gate enables were budgeted with about 60 ps of logic, but the
       starting layout shows 92 to 101 ps, so the margin was a quarter of what was
       claimed, before the enable fans out to several gate copies.
     - serious
     - Budget taken with the measured path and the copies' fanout; the two unit gates and
       their copies are clocked 25 ps late.
     - sign-off setup at SS (runs/grade833-signoff.rst)
   * - G6
     - The port skew window of plus or minus 41.6 ps lets a command port register sit
       41.6 ps early, leaving 233 ps after derate against 272 ps.
     - serious
     - The command port registers are aimed at or after the mean, behind the late gates.
     - sign-off clocks (port skew) and setup at SS
   * - G7
     - Static IR drop was not rechecked at the grade's current: 1.70 mW a macro at full
       rate, and more logic power at 1.20 GHz.
     - serious
     - IR judged at 1.5 mW with the workload at 833 ps, and taken at 1.70 mW a macro by a
       second run of the power and IR checks.
     - sign-off ir; runs/grade833-signoff.rst (1.70 mW)
   * - G8
     - A gate copy aimed 110 ps before the mean with no tree below it would clock its
       registers before the mean unless its own delay were 110 ps.
     - minor
     - Replaced by the late gates, whose delay is trimmed against their registers' mean.
     - sign-off clocks (port skew)
   * - G9
     - Figures: the 943 ps test-pin budget is 512 ps, not 513; the register-driven
       enable budget left out the clock-to-output delay and the derate; the loop takes
       10 cycles (bound 11); the port skew and test-pin delay scale with the period.
     - minor
     - Corrected in the section.
     - 
   * - G10
     - No SRAM figure at FF, no loop stage budget and no BIST path figure.
     - minor
     - Added: write at FF 704 ps, loop stage and BIST paths 767 ps after derate, bist\_
       ports 317 ps.
     - sign-off setup in bist; bench bist run at 833 ps

Low-power revision
==================

The section on the low-power revision in *Mendozite-IPRED specification* was
read against the requirements and the rest of the specification alone, by
working its power figures, budgets and mode changes through again. P1 to P4
were found while the revision was planned, and L1 to L10 by that reading. The
section was then fixed. The runs named below are those of the revision's
layout and sign-off (runs/lp-layouts.rst, runs/lp-signoff.rst) and the
breakdown of release 1.1 (runs/power-1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The total at a mean macro duty d follows 47.9 + 45.6 x d mW, so a duty of 0.5
       would miss 70.0 mW (70.7 mW).
     - minor
     - The duty of every macro is measured: 0.0015 to 0.165, mean 0.095.
     - runs/power-1.1.rst (duty of every macro); sign-off goal on power_mw
   * - P2
     - Macro leakage (2.06 mW) leaves only about 0.3 mW on the other macro pins, so
       holding the inputs of an idle macro is not worth its logic.
     - minor
     - Not a lever: the other pins take 0.27 mW in the sign-off's figures.
     - runs/power-1.1.rst (macro power by pin group)
   * - P3
     - An ICGx1 driving the macro's clk pin (about 28 fF with its wire) gives 187 to
       224 ps of slew at TT and 291 to 348 ps at SS, over the clock-pin limit of 60 ps
       and the macro's 227 ps.
     - minor
     - The floorplan sizes each macro gate to an ICGx5 on LVT and fixes it below the
       macro's clk pin.
     - sign-off clocks (clock slew); make REVISION=lp check-clock (slew at every
       macro clock pin)
   * - P4
     - An RVT swap saves almost nothing at TT (an LVT INVx1 leaks 486 pW, RVT 49 pW) and
       spends setup margin at SS.
     - minor
     - Not a lever: cell leakage at TT is 0.049 mW, 0.040 mW of it on LVT.
     - runs/power-1.1.rst (leakage by threshold voltage, logic by group)
   * - L1
     - The far macros already hung from the earliest ungated nets, and the gate adds
       about 20 ps to their branch, so at the first targets (75 ps at SS and 0.57 of it at
       FF) their FF offsets, at 0.52 to 0.55 of the SS one, would fall below the own
       check's lower end at FF.
     - serious
     - The targets are set from the two kinds of branch measured in the revision's
       layouts: 80 ps at SS and 48 ps at FF. The floors keep a trim from taking a macro
       below either corner's range, and a macro that can meet one corner only stays
       where it is.
     - make REVISION=lp check-clock (offset of every macro at SS and FF); sign-off hold
       at FF at the macro inputs
   * - L2
     - The gate's slew into the macro's clk pin was shown only at TT; scaled to SS it
       may be 56 to 75 ps.
     - serious
     - The slew at every macro clock pin is measured at SS, TT and FF. The limits are
       the sign-off's 60 ps at TT and the macro's 227 ps; the constraints set no
       clock-path limit.
     - make REVISION=lp check-clock (macro_slew lines); sign-off clocks
   * - L3
     - Hold at the macro inputs at the check's lower FF offset is 24.6 ps, not 21 ps,
       and the 5% derate on the unshared clock paths adds up to about 17 ps.
     - minor
     - Corrected in the section.
     - sign-off hold at FF at the macro inputs (runs/lp-signoff.rst)
   * - L4
     - 16 x 1.345 pJ / 0.943 ns is 22.8 mW, half of the 45.64 mW in the breakdown.
     - minor
     - The view charges 1.345 pJ on both edges of clk; the section says so.
     - runs/power-1.1.rst (clk pin power, 2.853 mW a macro)
   * - L5
     - With the gates' 0.05 mW, 70.0 mW is reached at d = 0.4836, not 0.485.
     - minor
     - Corrected to 0.483.
     - runs/power-1.1.rst (the formula's terms)
   * - L6
     - The gate takes more of the enable paths' slack than about 25 ps: 41 to 54 ps at
       the targets of 80 ps (SS) that the section now sets.
     - minor
     - Corrected in the section.
     - sign-off setup at SS at the 16 gates' ENA pins (runs/lp-signoff.rst)
   * - L7
     - The read budget subtracted the gate's delay, which the offset measured behind the
       gate already holds.
     - minor
     - Corrected in the section.
     - sign-off setup at SS on the read paths
   * - L8
     - No power figure for BIST, where every macro is enabled (about 93.5 mW), or for
       shift, where every macro gate is open (about 4.3 mW on the macro clocks).
     - minor
     - Both figures are given in the section and the integration guide, as estimates
       from the breakdown.
     - none: no run measures power in BIST or shift
   * - L9
     - The section did not say that the power check simulates the revision's own
       netlist, that ce_in is still driven, or which runs show the same behaviour.
     - minor
     - Stated in the section.
     - sign-off power, equiv, bench and gatesim; runs/lp-signoff.rst (clock-pin toggles
       of every macro against its duty)
   * - L10
     - From an unknown start the gate latches an unknown enable for up to two edges, so
       the macro clock pin is unknown in four-state simulation.
     - minor
     - Stated in the section; the same held for ce_in in release 1.1, and no read data
       are used before their word is written.
     - make REVISION=lp check-xprop and check-xprop-netlist

Compact derivative
==================

The section on the compact derivative in *Mendozite-IPRED specification* was
planned with the findings C1 to C5 and then read against the requirements and
the rest of the specification alone, by working its outline, budgets, power
and mode changes through again, which found D1 to D8. The section was then
fixed. The runs named below are the derivative's layouts
(runs/compact-layouts.rst), its record sign-off (runs/compact-signoff.rst)
and its release (runs/release-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The own utilization and floorplan checks judged 56% and release 1.1's outline,
       so every compact layout would fail them.
     - minor
     - The checks take their targets from the implementation checked; 56% and the
       frozen outline stay release 1.1's, the grade's and the revision's. The locked
       die goal of at most 69,252 um2 holds for the derivative too.
     - make REVISION=compact checks on the derivative's layout; check-util-bad and
       check-floorplan-bad, each failing on the other outline
   * - C2
     - An ICGx5 into the macro's clk pin gives about 72 ps of slew at SS by its table,
       over 60 ps.
     - not a fault, record
     - The constraints set no clock-path slew limit, the sign-off's 60 ps applies at TT
       and the macro's own 227 ps at every corner; the revision measured at most 51.8 ps
       at SS.
     - sign-off clocks; make REVISION=compact check-clock (slew at every macro clock pin
       at SS, TT and FF)
   * - C3
     - 334.7 um is off the site grid, and the largest 2:1 core under 59,000 um2 needs at
       least 65.75% utilization, so an outline derived from a utilization crosses the aim
       with 1% more logic, and one derived from 65% misses it.
     - serious
     - The core is fixed at 6,200 sites by 620 rows (die 340.2 x 172.8 um, 58,787 um2).
       Attempts are made at that core; a larger one only after three failed attempts.
     - runs/compact-layouts.rst (outline of each attempt); sign-off goal on
       die_area_um2
   * - C4
     - SRAM clock offset targets set from a measured layout cannot fail, and the hold
       hazard is at the macro inputs at FF.
     - minor
     - The targets stay the revision's, 80 ps at SS and 48 ps at FF; hold repair pads
       the inputs at the channel mouths.
     - make REVISION=compact check-clock (offsets at SS and FF); sign-off hold at FF at
       the macro inputs
   * - C5
     - The BIST estimate of 93.5 mW was release 1.1's functional total, the locked
       testbench has no shift run, and both rest on the typical-only macro view.
     - minor
     - BIST is measured by the sign-off's power check on the BIST run in a configuration
       of its own, and shift by the own shift simulation and scripts/shift_power.tcl;
       both are given as estimates.
     - runs/compact-signoff.rst (power in the test modes)
   * - D1
     - The wider loop cluster leaves 19.5 um east of it (1,626 um2) for the
       cross-component stage and the CCP wrappers, about 1,007 um2, 62% if all stood
       there.
     - serious
     - None needed: the first layout placed a third of those cells west of the region,
       the east zone held 41.9% of cells after placement and 46.1% after routing, the
       global route had no overflow, and setup at SS met.
     - runs/compact-layouts.rst (attempt a1: zone densities, overflow, placed and routed
       slack)
   * - D2
     - Not every horizontal distance is 8% shorter: the read wires from u_mem_ccp0,
       u_mem_ccp1, u_mem_residual4 and u_mem_residual5 to their logic grow to 39 to 48 um.
     - minor
     - Corrected in the section with the distances.
     - sign-off setup at SS on the read paths (runs/compact-signoff.rst, read slack of
       every macro)
   * - D3
     - The SRAM rows left out the 5% derate on the clock paths that are not shared:
       about 17.5 ps at FF, so hold needs 32.5 ps at 48 ps and 42.1 ps at 38.4 ps, and
       about 31 ps at SS on the write and read paths.
     - minor
     - Added to every row.
     - sign-off hold at FF at the macro inputs and setup at SS on the writes
       (runs/compact-signoff.rst)
   * - D4
     - The section gave the band as 83.4 um deep but scaled the pins and the shifter
       by 82.4 um.
     - minor
     - One depth, to the macros' halo (82.39 um against 96.98 um), for every figure.
     - make REVISION=compact check-floorplan (west and east pins below the macro band)
   * - D5
     - 36,961 / 56,045.5 is 65.95%, and a check against 66% with a tight tolerance fails
       on the fixed core.
     - minor
     - The check rounds to a whole percent (65.5% to 66.5% pass); the first layout
       measured 66.06%.
     - make REVISION=compact check-util
   * - D6
     - The logic band shrinks by 0.782 while the macro band stays, so the logic's power
       density rises about 28%, not 18%; no IR run covers BIST.
     - not a fault, record
     - The section no longer scales the drop; the sign-off measures it, on the BIST run
       too.
     - sign-off ir (runs/compact-signoff.rst); ir in the BIST configuration
   * - D7
     - The macro clock-pin slew of about 72 ps at SS by the table is over 60 ps.
     - not a fault, record
     - As C2; the integration notes say so.
     - make REVISION=compact check-clock (macro_slew lines)
   * - D8
     - Each channel's 534 nets meet 233 M3 tracks, so more nets leave over the macros
       (about 301 against 199 a channel).
     - not a fault, record
     - None: M3, M5 and M7 hold 539 tracks across a channel.
     - runs/compact-layouts.rst (track use by layer, no overflow)

Runs passed so far
==================

Every bench run named above passes on the frozen RTL (commit 1a7c77a): smoke,
modes, dt, sawp, tscpm, cu64, workload, stalls, reset, bist, config and
narrow, with dt_loop_cycles 10, cu64_cycles 512, samples_per_cycle 5.535 and
bist_macros_passed 16. The bist run fails, as it must, with a stuck bit planted
in the macro model. The unit benches pass on the same RTL. In CI on commit
863a1f9, line and branch coverage was 99.4% and 99.2%, and the mutant check
caught 93.3% of all mutants and 90.0% of the control mutants.

The layout of release 1.0 (commit 65a2337) passed every check of the whole
sign-off run with the release bars, with timing on extracted wires in every
mode at SS, TT and FF, hold at the macro inputs, IR drop, DRC and LVS
(runs/signoff-65a2337.rst), and every own check after it, the scan shift
simulation through the 16 chains of its netlist and the SRAM clock offsets
at SS and FF among them. R7 to R10 are covered by these runs.

The low-power revision (commit 74a963d) passed every check of the whole
sign-off with the release bars and every own check, the clock check's SRAM
offsets behind the gates and the slew at each macro clock pin among them
(runs/release-1.3.rst, runs/lp-signoff.rst). L1 to L3, L6, L9 and L10 are
covered by these runs.

The compact derivative (commit 33423d9) passed every check of the whole
sign-off with the release bars from a clean checkout (runs/release-1.4.rst)
and, before it, with ``--record`` on its working build, and every own check, the own clock check's
offsets and slew at every macro clock pin and the outline checks against its
own targets among them (runs/compact-signoff.rst). C1 to C5, D1 to D3 and D5
to D8 are covered by those runs and by runs/compact-layouts.rst, and D4 by
the own floorplan check on the derivative's layout.
