Repair and synthesis options on f73b0b7
=======================================

With the RTL of commit f73b0b7 the placed design misses setup at the slow
corner by 152.6 ps (TNS -99,163 ps), on seven units. The failing paths are
chains of 18 to 29 cells with little wire (the worst, a lane's filter sum,
has 2 ps of wire). Four settings of the placement's timing repair and one
of synthesis were tried from the same global placement, to see whether the
flow can close the gap.

.. list-table::
   :header-rows: 1

   * - Setting
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Placed area (um2)
   * - one setup repair (the flow)
     - -152.6
     - -99,163
     - 39,347
   * - repair of every failing endpoint's TNS
     - -152.6
     - -99,163
     - 39,347
   * - repair aiming 30 ps past the clock
     - -177.3
     - -101,163
     - 39,183
   * - two rounds of repair and legalization
     - -157.8
     - -100,267
     - 39,347
   * - synthesis for speed, then the flow
     - -212.1
     - -100,689
     - 113,242 cells, 12 % more

None helped, and synthesis for speed, whose own estimate met the clock at
916 ps, placed worse with more cells. The flow stays as it is; the paths go
to the RTL owners, whose latest commits took the worst slack from -1,302.5
(072b348) through -213.5 (31ef883) to -152.6 ps.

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
     - ``u_angular_predictor.lane[4].u_lane.coefficient2[2]``
     - ``u_angular_predictor.lane[4].u_lane.inner_sum[17]``
     - -152.6
     - 22
     - 1,024
     - 2
   * - cross-component
     - ``u_cross_component.point_luma0[2]``
     - ``u_cross_component.chroma_max_sum[9]``
     - -151.5
     - 27
     - 1,013
     - 4
   * - reference builder
     - ``u_reference_builder.block_comp[0]``
     - ``u_reference_builder.gradient_left[15]``
     - -145.2
     - 26
     - 991
     - 45
   * - neighbor store
     - ``u_reference_builder.phase[1]``
     - ``u_neighbor_store.macro_luma[107]``
     - -111.0
     - 29
     - 872
     - 110
   * - reconstruction
     - ``u_residual_buffer.head_select[0]``
     - ``u_reconstruction.rec_data[12]``
     - -60.2
     - 19
     - 879
     - 59
   * - residual buffer
     - ``u_residual_buffer.head_select[3]``
     - ``u_residual_buffer.occupancy[10]``
     - -15.4
     - 18
     - 843
     - 45
   * - block sequencer
     - ``u_reference_builder.state[2]``
     - ``u_block_sequencer.credits[11]``
     - -11.2
     - 19
     - 881
     - 10

The global route estimate of the flow's run ends without overflow, at
23.5 % of the tracks; its tightest gcell needs 122 % and 10.2 % of the die
lies above 100 %.
