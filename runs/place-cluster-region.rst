Loop cluster region
===================

The first placement of the whole design (RTL of commit c08cc3f, with a
stand-in memory BIST) gathered the loop cluster's registers into a region of
fixed shares of the core under the line macros. The swap to scan flops
replaced those registers after the group was made, so the group lost them,
and the global placer kept every cell out of the region: a strip of 120 um
under the line macros stayed empty while the rest of the logic band filled
up.

Two changes followed. The floorplan makes the region after the scan swap,
and synthesis keeps the cluster's three modules (reconstruction, reference
builder, angular predictor with the shifter, lanes and weighting) apart, so
that every cell of the cluster carries its instance path and joins the
group, not only its registers. The region is sized from the cluster's cell
area and centred under the line macros, and buffers that repair adds on the
cluster's nets join the group before each legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Global route usage
   * - empty region, flat synthesis
     - 56,600
     - -58.3
     - -3,787
     - 18.6 %, tightest 116 %
   * - cluster region, kept modules
     - 61,279
     - +38.8
     - 0
     - 15.3 %, tightest 114 %

The kept modules cost 8% more cells and made the placed design meet timing
at the slow corner, so they stay. The figures are after placement with
estimated wires and ideal clocks; hold was not repaired, and the macro model
is typical-only, so its paths are estimates.