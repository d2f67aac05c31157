Sign-off of the layout of 65a2337, release run
==============================================

Commit 65a2337 (RTL 1a7c77a, the SRAM clocks trimmed at both corners by the
tree stage of beeaecd) was cloned into an empty folder, with build/ an empty
link, and ``make signoff SIGNOFF_ARGS=--release`` was run once: synthesis,
the layout flow to GDS, the ECO stage, the views, the whole sign-off command
with its release bars in every mode and corner, and then ``make checks``.
The flow ran at 8 threads and the sign-off at ``-j 4``. The run started at
13:36 and reached the verdict 74 minutes later (flow and views about 11 minutes,
sign-off 64 minutes, in which drc and mutants ran longest, 60 and 62 minutes,
beside the rest). The figures were not recorded again: the record
check held them within its tolerance of ``runs/signoff.csv`` (20 of 20).

::

    signoff run signoff/ipred.toml -j 4 --out build/signoff/ipred --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        54 of 54 items passed, 983 s
    PASS  clocks       15 of 15 items passed, 3051 s
    PASS  drc          3 of 3 items passed, 3606 s
    PASS  mutants      2 of 2 items passed, 3710 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=93820 die_area_um2=69251 core_area_um2=35300 cell_area_um2=16474 power_mw=93.52 period_ns=0.943 setup_slack_ns=0.019405 hold_slack_ns=0.01182 ...
    SIGNOFF PASS ipred: 31 passed; not applicable: frozen, antenna, levels

The goals check now judges the frozen outline (``die_area_um2`` 69,251 um2,
at most 69,252 um2), and the rebuilt check compares the committed abstract
and timing models with the rebuilt ones (3 of 3).

Before and after
----------------

Before is the whole sign-off of the layout of 863a1f9
(`signoff-1a7c77a <signoff-1a7c77a.rst>`_), after this run.

=====================================  ==================  ==================
figure                                 863a1f9             65a2337
=====================================  ==================  ==================
verdict                                SIGNOFF PASS        SIGNOFF PASS (release)
setup WNS, func and bist at SS         +21.9 ps            +19.4 ps
hold WNS, at FF                        +8.6 ps             +11.8 ps
port-register skew, SS                 21.6 ps             22.3 ps
clock-pin slew, TT                     34.3 ps             34.3 ps
IR drop VDD, VSS                       1.18 %, 1.22 %      1.18 %, 1.22 %
power at TT, workload (macros)         93.4 mW (72.0)      93.5 mW (72.0)
SRAM clock offset at SS (check-clock)  76.5 to 99.5 ps     76.3 to 93.4 ps
SRAM clock offset at FF (check-clock)  46.2 to 64.0 ps     48.3 to 58.3 ps
=====================================  ==================  ==================

Worst paths
-----------

The timing reports of the run hold the five worst paths of each mode and
corner, so the ten below are the five of func and of bist at SS, and the
worst ten of func, bist and shift at FF. bist times the same paths as func
here, since only the SRAM wrappers' muxes change with bist_mode. The tables
were printed by ``scripts/path_excerpt.py`` from
``build/signoff/ipred/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``.

=======  ==========================  ========================================================  ========================================================  ==========
mode     class                       startpoint                                                endpoint                                                  slack (ps)
=======  ==========================  ========================================================  ========================================================  ==========
func     port                        rst_n                                                     u_cg_residual.u_icg                                             19.4
bist     port                        rst_n                                                     u_cg_residual.u_icg                                             19.4
func     other                       u_cross_component.alpha[2]$_DFFE_PP_                      u_cross_component.result_high[15]$_DFF_P_                       33.2
bist     other                       u_cross_component.alpha[2]$_DFFE_PP_                      u_cross_component.result_high[15]$_DFF_P_                       33.2
func     port                        rst_n                                                     u_cg_command.u_icg                                              36.4
bist     port                        rst_n                                                     u_cg_command.u_icg                                              36.4
func     derived-tree loop           u_angular_predictor.u_weighting.lane[6].top_class[0]$_DF  u_angular_predictor.u_weighting.lane[6].side_term[14]$_D        37.7
bist     derived-tree loop           u_angular_predictor.u_weighting.lane[6].top_class[0]$_DF  u_angular_predictor.u_weighting.lane[6].side_term[14]$_D        37.7
func     derived-tree loop           u_reference_builder.gradient_top[0]$_DFF_P_               u_reference_builder.gradient_top[19]$_DFF_P_                    38.1
bist     derived-tree loop           u_reference_builder.gradient_top[0]$_DFF_P_               u_reference_builder.gradient_top[19]$_DFF_P_                    38.1
=======  ==========================  ========================================================  ========================================================  ==========

=======  ==========================  ========================================================  ========================================================  ==========
mode     class                       startpoint                                                endpoint                                                  slack (ps)
=======  ==========================  ========================================================  ========================================================  ==========
func     other                       u_neighbor_store.chroma_column[28].lane[57].cb_sample[8]  u_neighbor_store.chroma_column[28].lane[56].cr_sample[3]        11.8
bist     other                       u_neighbor_store.chroma_column[28].lane[57].cb_sample[8]  u_neighbor_store.chroma_column[28].lane[56].cr_sample[3]        11.8
shift    other                       u_neighbor_store.chroma_column[28].lane[57].cb_sample[8]  u_neighbor_store.chroma_column[28].lane[56].cr_sample[3]        11.8
func     other                       u_block_sequencer.credits[10]$_SDFF_PP0_                  u_block_sequencer.credits[11]$_SDFF_PP0_                        12.0
bist     other                       u_block_sequencer.credits[10]$_SDFF_PP0_                  u_block_sequencer.credits[11]$_SDFF_PP0_                        12.0
shift    other                       u_block_sequencer.credits[10]$_SDFF_PP0_                  u_block_sequencer.credits[11]$_SDFF_PP0_                        12.0
func     other                       u_block_sequencer.credits[3]$_SDFF_PP0_                   u_block_sequencer.credits[4]$_SDFF_PP0_                         12.1
bist     other                       u_block_sequencer.credits[3]$_SDFF_PP0_                   u_block_sequencer.credits[4]$_SDFF_PP0_                         12.1
shift    other                       u_block_sequencer.credits[3]$_SDFF_PP0_                   u_block_sequencer.credits[4]$_SDFF_PP0_                         12.1
func     derived-tree loop           u_angular_predictor.u_weighting.left_row1_6[1]$_DFF_P_    u_angular_predictor.u_weighting.top_column5[46]$_DFF_P_         12.4
=======  ==========================  ========================================================  ========================================================  ==========

Ports. The worst setup path runs from rst_n to the enable of the residual
buffer's clock gate (+19.4 ps), and the next one of its class to the command
decoder's gate (+36.4 ps). The interface lets residual ready fall in the
cycle after rst_n falls, so the port drives the gate enable through three
gates. The rst_n budget of 519 ps counts from the mean register arrival
(344 ps at SS), while the gate's clock arrives at 179 ps, and the gate needs
50 ps of setup. If margin were needed, the budget of rst_n could be cut, or
the clock gate moved lower in the tree, to a branch that arrives later.
The setup loss of 2.5 ps against 863a1f9 lies on this path, whose cells and
clock gate are placed by the same flow as before; the change between the
layouts is the SRAM clock trim and the ECO stage, which this time mended
7 slew and load violations and touched 7,976 nets.

Derived-tree loop. The weighting stage's side term (+37.7 ps) and the
reference builder's gradient sum (+38.1 ps) are adder chains inside the loop
cluster, which holds the 10-cycle loop. The flow uses no SLVT cells (0 %
against the 25 % that the specification allows), so swapping the cells of
these paths to SLVT is the first lever if margin were needed.

SRAM read through the BIST mux. No such path is among the ten. The worst
read slack at SS is 301.0 ps (u_mem_chroma_line2) and the worst write slack
128.5 ps (u_mem_chroma_line1), from ``scripts/macro_read_slack.tcl`` on the
same layout (`cts-beeaecd <cts-beeaecd.rst>`_).

Other. The cross-component multiply of alpha by the luma sample (+33.2 ps)
is one cycle of a multiplier, which would be split in two cycles in the RTL
if margin were needed. Every hold path of the ten ends on a scan input (SI)
of the next flop in its chain, where the output of a flop reaches its
neighbour without logic. Hold repair works to a margin of 10 ps, and the
worst is +11.8 ps. A larger hold margin in the tree stage would raise it, at
the cost of more hold buffers. Hold improved by 3.2 ps against 863a1f9.

make checks
-----------

After the verdict, ``make checks`` ran every own check on the same build:
every one passed (``checks: 0 of 5 failed``), and ``make signoff`` ended
with exit status 0, 90 minutes after the start::

    check-scan         PASS    16 chains (4 of 1,395 flops, 12 of 1,394), 2,822 shift cycles at 10 ns, 0 mismatches
    check-xprop        PASS    no unknown control output after reset (RTL)
    check-slvt         PASS    0 % SLVT
    check-util         PASS
    check-clock        PASS    func and bist at SS, TT and FF, shift at SS, TT and FF
    check_clock: func SS: early offset within 72.0 to 108.0 ps (about 90 ps)
    check_clock: func FF: early offset within 40.0 to 60.0 ps (about 50 ps)

In shift, check-clock reads 19 registers, since the timer passes no edge
through the clock gates that shift holds open; the sign-off times shift
itself. The floorplan and scan target script (``make ci``) is not part of
``make checks`` and did not run in this run; it runs in CI on the placed
layout.

Left out
--------

The run notes what it left out, as in earlier runs: the RTL comparison
rests on 20,000 random cycles for 3,591 of 69,362 compare points (lane
adders); equivalence was compared with scan_en and test_mode at 0 and the
scan outputs were not compared; the DRC deck ran on 141 of the die's 703
windows, and 97,035 markers in 14 rules that stock blocks break were not
judged; ASAP7 has no LVS deck, so no device was extracted; crossings did not
search shift; the faults run copied no built file over 1 MB; power and IR
drop are estimates, since the macro view is typical only and the activity
has no glitches; one set of RC rules serves SS and FF. Four mutants survive
(13, 24, 94, 98), listed in tb/README.rst.
