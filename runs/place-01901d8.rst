Placement of RTL 1a7c77a on the resized core
============================================

The placement of `place-scan-enable <place-scan-enable.rst>`_ missed the
goal of -47 ps at the slow corner by 14 ps. This record follows the
changes that took it to -22.5 ps, each judged on a full run to placement
with 8 threads (``make place``, about 90 seconds from synthesis).

Cause
-----

Three of the worst paths were in the RTL. The TSCPM average added four
masked points and subtracted them from the total in one cycle. The CCP
read decision compared the written counts behind the read_half flop, and
then broadcast the result to the address flops of four macros up to 300 um
apart. One bist_mode flop drove the BIST muxes of all sixteen macros.

The others came from the floorplan. The placers keep every cell that is not
a member of the loop cluster's region out of it. The region reached up to
the macro band, so the BIST muxes of the line macros above it, and the BIST
flops that drive them, were put on its east and west edges, 100 to 200 um
from their pins::

    Startpoint: u_memory_bist.macro_data[4]$_SDFF_PP0_
    Endpoint: u_mem_chroma_line1.u_macro
     1   37.6   21.3   35.7  176.1 v load_slew22676/Y (BUFx24_ASAP7_75t_L)
     1    3.7   30.8  186.4  362.5 v load_slew22381/Y (BUFx3_ASAP7_75t_R)
     1   37.9   24.0   55.6  501.2 v load_slew22436/Y (BUFx24_ASAP7_75t_L)
     1    0.7   22.7  179.1  680.3 v load_slew22709/Y (BUFx3_ASAP7_75t_R)
                                 -71.1   slack (VIOLATED)

The pin placer had also put the scan_in ports in the two south corners, up
to 360 um from the first flop of their chains, and the boundary flops of
rst_n, bist_mode and bist_start were drawn by their fanout to the middle of
the core (bist_start at -142.4 ps in one trial).

Fix
---

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst path after it
   * - c2097e3
     - starting point
     - -61.0
     - -615
     - TSCPM average
   * - 4b001a2, 19175df
     - pair sums in the TSCPM fit, the owner check computed a cycle ahead,
       one bist_mode copy for each wrapper; a second slew repair
     - -56.0
     - -1,415
     - read_half to the CCP address flops
   * - d8e4c89
     - region ends 5.4 um below the macro band; clock mux fixed at the
       south centre
     - -37.5
     - -127
     - reference builder state to the load terms
   * - 1a7c77a, f851efd
     - owner check compared for every next count; core sized for the scan
       flops and taps; scan ports under their strips
     - -80.9
     - -1,441
     - block sequencer beat_x to the window shifter, 200 um
   * - bbd9c08, 01901d8
     - a second setup repair after the slew repair; boundary flops fixed
       beside their pins
     - -22.5
     - -158
     - reference builder state, TSCPM average

The last run is the committed flow at 01901d8 on RTL 1a7c77a: 93,836
instances after synthesis, core 364.2 x 182.0 um at 56.0 % with the scan
flops and taps, 38,043 um2 of cells and macros after placement, and every
scan enable pin at 249.1 ps or less. Two units still have failing
endpoints::

    Startpoint: u_reference_builder.state[2]$_DFF_P_
                                 -22.5   slack (VIOLATED)
    Startpoint: u_cross_component.luma_min_sum[2]$_DFFE_PP_
                                 -21.3   slack (VIOLATED)

Not kept
--------

The block sequencer was tried as a member of the loop cluster, synthesized
as a module of its own, since its beat positions cross the region to the
window shifter. Placement then read -142.4 ps on the bist_start port and
-66.2 ps in the lanes, and the tree stage -15.1 ps on rst_n, so the change
was reverted. The placed WNS moves by up to 60 ps between runs that differ
only in synthesis, because logic outside the region is split between its
two sides; the figures above are single runs and were not repeated with
other seeds.
