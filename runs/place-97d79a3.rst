Placement of RTL 97d79a3
========================

This run placed the RTL after the closing of its long paths, with the
committed flow (``make place``, 8 threads) and the clock layers on M5 to
M7. It decided that the placement goal of the trial netlist is met: the
worst setup slack at the slow corner is within 5% of the period.

Synthesis gave 92,641 cells, 22,230 flops and 35,232 um2 of cells and
macros. The floorplan sized the core at 354.672 x 177.660 um (die
360.072 x 183.060 um), with channels of 10.894 um between facing macros.
Scan stitching made 16 chains of 1,389 to 1,390 flops. The placed design
area is 37,844 um2 (60%), and the global route estimate ends with no
overflow, using 22.9% of the tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - global placement, before repair
     - -405.8
     - -12,174
   * - placement, after repair
     - -14.7
     - -138.3

The remaining failing ends lie in two units, the lanes' second filter
stage and the reference builder's load weighting::

    Startpoint: u_angular_predictor.lane[4].u_lane.coefficient3[0]$_DFF_P_
    Endpoint: u_angular_predictor.lane[4].u_lane.outer_sum[17]$_DFF_P_
                                 885.7   data arrival time
                                 871.0   data required time
                                 -14.7   slack (VIOLATED)
    Startpoint: u_reference_builder.load_weight_q[1]$_DFF_P_
    Endpoint: u_reference_builder.load_top_term[21]$_DFF_P_
                                 -10.1   slack (VIOLATED)
    Startpoint: u_reconstruction.rec_x[4]$_SDFFE_PP0P_
    Endpoint: u_reference_builder.bypass_top_moment_q[12]$_SDFF_PP0_
                                  -9.0   slack (VIOLATED)

Clocks are ideal here. The clock tree stage first stopped on this
placement because no ungated clock net arrived early enough to feed the
SRAM clock of u_mem_ccp0; `cts-97d79a3 <cts-97d79a3.rst>`_ records the fix
and the clock tree and routing that followed.
