Neighbor store in the loop cluster region
=========================================

On every run so far the neighbor store's write data to the line macros
started in the reference builder, inside the loop cluster region, and ended
outside it, because the region keeps every other cell out and the line
macros sit right above it. The neighbor store was therefore kept apart in
synthesis and added to the cluster's group, so that the stores, the
reference array and the line macros' input flops share the region, as the
plan draws them side by side. The region grows from 7,800 to 12,500 um2 of
cells and spans x 95 to 315 um.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cluster
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing units
     - Die above 100 % of routing
   * - dfddbbd
     - without the neighbor store
     - -202.1
     - -93,607
     - 5
     - 10.7 %
   * - dfddbbd
     - with the neighbor store
     - -26.7
     - -316
     - 3
     - 16.8 %
   * - 97d0a1c
     - without the neighbor store
     - -144.5
     - -84,621
     - 6
     - 12.7 %
   * - 97d0a1c
     - with the neighbor store
     - -143.7
     - -18,473
     - 4
     - 17.3 %

With the neighbor store in the region its paths and the residual buffer's
no longer fail, and TNS falls to a fifth or less. The worst path on 97d0a1c
is now a lane's filter sum, 17 cells and 2 ps of wire, which only the RTL
can shorten:

::

   u_angular_predictor.lane[5].u_lane.coefficient1[1]  ->  u_angular_predictor.lane[5].u_lane.inner_sum[14]
   slack -143.7 ps, 1,015 ps of cell delay, 2 ps of wire

The other failing paths on 97d0a1c run from the reference builder's left
gradient into its plane coefficient (-101.2 ps, 15 cells), from the
cross-component stage's returned flag into its sums (-78.5 ps, 122 ps of
wire, since that stage lies outside the region), and from the residual
buffer's head select into the reconstructed data (-64.4 ps).

The denser region raises the share of the die over the global route's
capacity from 11 to 17 %, with no overflow at the end of the estimate
(26.0 % of the tracks in use). The flow takes the neighbor store into the
region for the timing; the routing stage must watch that area.
