Full RTL through placement and the CI flow
==========================================

The RTL of commit 31ef883 adds clock gates inside the units and shortens
the reference builder, which took the design from 136,261 to 105,576
cells and the placed setup slack from -1,302.5 to -213.5 ps. The run went
through ``make ci-flow`` in an empty build folder and then ``make place``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros included)
     - 105,576
   * - Flops
     - 22,274
   * - Clock gates
     - 700 (instantiated, kept)
   * - Area, macros included
     - 35,894 um2 (logic 13,422 um2)
   * - Threshold voltages
     - LVT 32.4 %, RVT 67.6 %, SLVT 0 %
   * - Worst slack, synthesis estimate of the layout
     - -466 ps

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 365.688 x 185.220 um
   * - Core
     - 360.288 x 179.820 um
   * - Starting utilization
     - 56.1 %
   * - Channels
     - 11.596 um
   * - Setup after global placement
     - WNS -439.8 ps, TNS -412,345 ps
   * - Setup after repair and legalization
     - WNS -213.5 ps, TNS -102,926 ps
   * - Placed area, macros included
     - 39,798 um2 (61 % of the core)
   * - Global route estimate
     - no overflow at the end, 24.6 % of the tracks (M4 38 %), tightest
       gcell 142 %, 11.1 % of the die above 100 %

Repair with SLVT cells allowed as well (LVT, RVT and SLVT libraries and
LEFs loaded from global placement on) chose no SLVT cell and ended at
-222.9 ps, so SLVT stays out of the flow.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Levels
     - Cells (ps)
     - Wire (ps)
   * - angular predictor
     - ``u_cross_component.alpha[1]``
     - ``u_angular_predictor.u_weighting.pred_data[17]``
     - -213.5
     - 23
     - 1,072
     - 19
   * - reference builder
     - ``u_command_decoder.cfg_pic_width[7]``
     - ``u_reference_builder.count_top[3]``
     - -194.8
     - 25
     - 1,073
     - 5
   * - cross-component
     - ``u_cross_component.point_luma1[0]``
     - ``u_cross_component.chroma_max_sum[9]``
     - -121.7
     - 28
     - 942
     - 56
   * - neighbor store
     - ``u_reference_builder.state[1]``
     - ``u_neighbor_store.macro_chroma[78]``
     - -114.0
     - 27
     - 879
     - 110
   * - reconstruction
     - ``u_residual_buffer.head_select[2]``
     - ``u_reconstruction.rec_data[75]``
     - -57.0
     - 23
     - 875
     - 57

Each of these is a chain of 23 to 28 cells, about 900 to 1,070 ps of cell
delay against 890 ps of required time, with little wire. The TSCPM model
(alpha times the luma sum, then the weighting's blend) and the picture
width compare into the reference builder's top count must each be split
over two stages to reach the goal of -47 ps. The neighbor store's macro
write data starts at the reference builder's state and crosses out of the
cluster region (110 ps of wire).

The CI flow
-----------

``make ci-flow`` took 5 min 48 s on 8 threads from an empty build folder:
synthesis 35 s, floorplan 2 s, power grid 1 s, global placement and
stitching about 30 s, the floorplan check and its spoiled DEF, the
constraint check of the three modes and its bad SDC, the equivalence proof
of the stitched netlist (33 s), and the early sign-off run (175 s), which
ended SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passed. The check of a spoiled DEF failed on the upright macro, and
the check of constraints that name a missing port failed on the warning,
as both must.

Not run
-------

Hold repair, the clock tree, routing and the full sign-off are later
stages. Paths through the macros rest on their typical-only Liberty.
