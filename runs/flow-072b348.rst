Full RTL through placement
==========================

This is the first run of the whole flow on the committed RTL with every
unit in place (commit 072b348), from synthesis to placement at the slow
corner. It shows that the flow works end to end at full size, and that the
RTL is far from its clock: the design came out at 2.7 times the planned
cell count, and its worst paths are long chains of logic inside units.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros included)
     - 136,261
   * - Flops
     - 22,615
   * - Clock gates
     - 10 (instantiated, kept)
   * - Area, macros included
     - 38,413 um2 (logic 15,941 um2)
   * - Threshold voltages
     - LVT 28.1 %, RVT 71.9 %, SLVT 0 %
   * - Worst slack, synthesis estimate of the layout
     - -1,265 ps

The reference builder alone holds 47,366 cells (6,797 flops), the angular
predictor 28,263 and the neighbor store 8,573 flops. The cell count stays
under 1.5 times the locked 100,000, but leaves little room for the clock
tree and hold buffers.

Floorplan
---------

The outline follows from the synthesized area at 56 % (cells and macros
over the core) and 2:1. The channels between facing macros follow from the
core width, with the outer macros flush and the backs abutting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 378.000 x 191.700 um
   * - Core
     - 372.600 x 186.300 um
   * - Starting utilization
     - 56.0 %
   * - Channels
     - 13.135 um
   * - Loop cluster region
     - x 134.8 to 289.8 um, 77,381 cells, 9,421 um2

The plan's estimate (335 x 167 um, 8 um channels) assumed 9,000 um2 of
logic. With 15,941 um2 the core is 11 % wider, and the channels are 13 um.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - after global placement and scan stitching
     - -2,649.8
     - -6,013,220
   * - after repair, legalization and setup repair
     - -1,302.5
     - -3,266,955

Placed cell area with macros is 42,981 um2 (62 % of the core). The global
route estimate ends without overflow, at 30.7 % of the tracks (M4 44 %,
M6 36 %), but its tightest gcell needs 153 % of what detailed routing can
fill and 19.8 % of the die lies above 100 %, most of it in the south half
of the loop cluster region. A second run with the region sized for a
density of 0.45 in place of 0.6 spread the cluster more evenly, and came out
worse on both counts (WNS -1,547.1 ps, 24.5 % of the die above 100 %,
3 tracks of overflow), so the region stays at 0.6.

Worst paths
-----------

The worst failing path into each unit, after setup repair. Levels are
cells on the path; wire is the delay on the nets between them. Every path
but the one into the neighbor store is logic depth, which placement cannot
mend: the RTL must split it over more stages.

.. list-table::
   :header-rows: 1

   * - Unit
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Levels
     - Cells (ps)
     - Wire (ps)
   * - reference builder
     - ``u_reference_builder.state[0]``
     - ``u_reference_builder.load_moment_q[16]``
     - -1,302.5
     - 64
     - 2,175
     - 18
   * - neighbor store
     - ``u_reference_builder.state[0]``
     - ``u_neighbor_store.corner_row_y[18]``
     - -854.1
     - 54
     - 1,361
     - 384
   * - angular predictor
     - ``u_cross_component.luma_sums[55]``
     - ``u_angular_predictor.u_weighting.pred_data[49]``
     - -705.7
     - 38
     - 1,554
     - 24
   * - cross-component
     - ``u_cross_component.luma_min_sum[2]``
     - ``u_cross_component.bias[19]``
     - -338.6
     - 29
     - 1,197
     - 19
   * - reconstruction
     - ``u_residual_buffer.head_select[0]``
     - ``u_reconstruction.rec_data[75]``
     - -212.9
     - 22
     - 1,004
     - 84
   * - clock gate of the command decoder
     - ``u_command_decoder.cfg_ctu_size[1]``
     - ``u_cg_command.u_icg`` (enable)
     - -130.2
     - 24
     - 962
     - 18
   * - residual buffer
     - ``u_angular_predictor.u_weighting.pred_tag[0]``
     - ``u_residual_buffer.occupancy[10]``
     - -116.5
     - 21
     - 953
     - 35
   * - block sequencer
     - ``u_reference_builder.state[2]``
     - ``u_block_sequencer.credits[11]``
     - -105.9
     - 25
     - 974
     - 10
   * - command decoder
     - ``u_command_decoder.cfg_ctu_size[1]``
     - ``u_command_decoder.cmd_ready_q``
     - -58.5
     - 23
     - 919
     - 18

The worst path starts at the reference builder's state register and runs
through the load control into the moment sum (a chain of full adders and
XOR gates, 70 levels in all):

::

   u_reference_builder.state[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)    64.0
   remap53881/Y (OR2x2_ASAP7_75t_L)                                     100.2
   ...
   rebuffer27227/Y (BUFx12f_ASAP7_75t_L)          fanout 10   14.7 fF  263.9
   remap54210/Y (AND2x6_ASAP7_75t_L)              fanout 28   19.9 fF  383.1
   ...
   u_reference_builder._69006_/Y (MAJIxp5_ASAP7_75t_L)                  799.4
   u_reference_builder._71929_/Y (XNOR2xp5_ASAP7_75t_L)                1112.9
   u_reference_builder._84155_/Y (XOR2xp5_ASAP7_75t_L)                 1571.6
   remap51409/Y (XNOR2xp5_ASAP7_75t_L)                                 2193.2
   u_reference_builder.load_moment_q[16]$_DFF_P_/D    required 890.7, slack -1302.5

The same state register also reaches the neighbor store's corner rows
(wire 384 ps, since the store lies outside the cluster region) and the
block sequencer's credits. The TSCPM sums of the cross-component stage
reach the weighting stage's output in one cycle, and the residual buffer's
head select reaches the reconstructed data through its read mux and adder.

Equivalence
-----------

The synthesized netlist was proved equal to the RTL in about two minutes,
and the scan-stitched netlist after global placement (scan_en held at 0,
scan_out left out) in 44 s. The reference holds x where the RTL reads past
the end of a vector (neighbor_store.v lines 218 to 220, reference_builder.v
347 and 348, cross_component.v 236 to 242), so an x of the reference may
take any value in the proof.

Not run
-------

Hold repair, the clock tree, routing and the final sign-off are later
stages. The macro's Liberty is typical-only, so every path through a macro
is an estimate.
