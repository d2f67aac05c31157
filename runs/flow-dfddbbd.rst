Full RTL on dfddbbd
===================

The latest run of ``make ci-flow`` (6 min 10 s on 8 threads from an empty
build folder, ending SIGNOFF PARTIAL with every early check passed) and
``make place`` on the RTL of commit dfddbbd.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros included)
     - 103,815
   * - Flops
     - 22,122
   * - Clock gates
     - 700
   * - Synthesized area, macros included
     - 35,695 um2 (logic 13,223 um2)
   * - Threshold voltages
     - LVT 34.7 %, RVT 65.3 %, SLVT 0 %
   * - Worst slack, synthesis estimate of the layout
     - -311 ps
   * - Die, core
     - 364.824 x 185.220 um, 359.424 x 179.820 um
   * - Starting utilization, channels
     - 55.9 %, 11.488 um
   * - Setup after global placement
     - WNS -580.7 ps, TNS -400,340 ps
   * - Setup after placement
     - WNS -202.1 ps, TNS -93,607 ps
   * - Placed area, macros included
     - 39,295 um2 (61 % of the core)
   * - Global route estimate
     - no overflow, 23.8 % of the tracks, tightest gcell 123 %, 10.7 %
       of the die above 100 %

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
     - ``u_reference_builder.row[4]``
     - ``u_reference_builder.gradient_top[15]``
     - -202.1
     - 21
     - 1,034
     - 46
   * - angular predictor
     - ``u_angular_predictor.lane[2].u_lane.operand2[2]``
     - ``u_angular_predictor.lane[2].u_lane.inner_sum[18]``
     - -144.9
     - 24
     - 1,014
     - 3
   * - cross-component
     - ``u_cross_component.alpha[1]``
     - ``u_cross_component.result_low[31]``
     - -94.9
     - 23
     - 943
     - 24
   * - neighbor store
     - ``u_reference_builder.state[3]``
     - ``u_neighbor_store.macro_luma[5]``
     - -89.7
     - 29
     - 849
     - 115
   * - reconstruction
     - ``u_residual_buffer.head_select[1]``
     - ``u_reconstruction.rec_data[78]``
     - -63.2
     - 22
     - 876
     - 64

The plane gradients of the reference builder, the lane's filter sum and the
TSCPM product are logic depth (21 to 24 cells, 1,000 ps and more of cell
delay against 890 ps). The neighbor store's macro write data is the only
path with much wire (115 ps), since it starts in the reference builder,
inside the cluster region, and ends outside it at the line macros' input
flops. The residual buffer's read select into reconstruction needs one
stage less of logic. The goal of -47 ps after placement is not met; each of
these paths needs a register in the RTL.
