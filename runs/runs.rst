Runs
====

Every run of the flow that decided something, newest last. WNS and TNS are
setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps
of uncertainty, on estimated wires and ideal clocks unless the stage says
otherwise. From the clock tree on, clocks are propagated, hold is the
worst hold slack at the fast corner (FF), and the finished layout is timed
on extracted wires. Overflow is the global route's estimate after
placement, or that of the routing stage, in tracks. DRC is the router's
violation count on the finished layout. Area is the placed cell area with
the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-settings <synth-settings.rst>`_
     - c08cc3f
     - synthesis
     - -143 (estimate)
     - 
     - 
     - 
     - 
     - 29,584
   * - `place-cluster-region <place-cluster-region.rst>`_, empty region
     - c08cc3f
     - placement
     - -58.3
     - -3,787
     - 
     - 0
     - 
     - 
   * - `place-cluster-region <place-cluster-region.rst>`_, cluster region
     - c08cc3f
     - placement
     - +38.8
     - 0
     - 
     - 0
     - 
     - 31,779
   * - `flow-072b348 <flow-072b348.rst>`_, cluster density 0.6
     - 072b348
     - placement
     - -1,302.5
     - -3,266,955
     - 
     - 0
     - 
     - 42,981
   * - `flow-072b348 <flow-072b348.rst>`_, cluster density 0.45
     - 072b348
     - placement
     - -1,547.1
     - -4,848,368
     - 
     - 3
     - 
     - 
   * - `flow-31ef883 <flow-31ef883.rst>`_
     - 31ef883
     - placement
     - -213.5
     - -102,926
     - 
     - 0
     - 
     - 39,798
   * - `place-repair-options <place-repair-options.rst>`_
     - f73b0b7
     - placement
     - -152.6
     - -99,163
     - 
     - 0
     - 
     - 39,347
   * - `floorplan-cluster-settings <floorplan-cluster-settings.rst>`_
     - dfddbbd
     - placement
     - -202.1
     - -93,607
     - 
     - 0
     - 
     - 39,295
   * - `flow-dfddbbd <flow-dfddbbd.rst>`_
     - dfddbbd
     - placement
     - -202.1
     - -93,607
     - 
     - 0
     - 
     - 39,295
   * - `place-neighbor-store <place-neighbor-store.rst>`_
     - 97d0a1c
     - placement
     - -143.7
     - -18,473
     - 
     - 0
     - 
     - 39,269
   * - `cts-first-tree <cts-first-tree.rst>`_
     - 97d0a1c
     - clock tree
     - -78.9
     - -15,473
     - -161.3
     - 
     - 
     - 42,095
   * - `route-first-pass <route-first-pass.rst>`_
     - 97d0a1c
     - finished, GDS
     - -274.6
     - -633,320
     - -259.6
     - 1,100
     - 0
     - 42,095
   * - `signoff-first-pass <signoff-first-pass.rst>`_
     - 97d0a1c
     - sign-off
     - -242.8
     - 
     - -267.9
     - 
     - 246 (drc)
     - 
   * - `place-97d79a3 <place-97d79a3.rst>`_
     - 97d79a3
     - placement
     - -14.7
     - -138
     - 
     - 0
     - 
     - 37,844
   * - `cts-97d79a3 <cts-97d79a3.rst>`_
     - 97d79a3
     - clock tree (global route stopped on overflow)
     - -131.8
     - -36,564
     - +1.2
     - 3,671
     - 
     - 40,094
   * - `place-scan-enable <place-scan-enable.rst>`_
     - 97d79a3
     - placement
     - -61.0
     - -615
     - 
     - 0
     - 
     - 
   * - `place-01901d8 <place-01901d8.rst>`_
     - 1a7c77a
     - placement
     - -22.5
     - -158
     - 
     - 0
     - 
     - 38,043
   * - `cts-01901d8 <cts-01901d8.rst>`_
     - 1a7c77a
     - clock tree
     - +7.6
     - 0
     - +10.0
     - 
     - 
     - 38,527
   * - `route-01901d8 <route-01901d8.rst>`_
     - 1a7c77a
     - finished, GDS (SE slew over its limit)
     - +22.4
     - 0
     - +10.2
     - 283 (adjusted), 0 short
     - 0
     - 38,788
   * - `route-01901d8 <route-01901d8.rst>`_, tree held (863a1f9)
     - 1a7c77a
     - finished, ECO, views
     - +11.0
     - 0
     - +10.2
     - 228 (adjusted), 0 short
     - 0
     - 38,751
   * - `signoff-1a7c77a <signoff-1a7c77a.rst>`_
     - 1a7c77a
     - whole sign-off
     - +21.9
     - 
     - +8.6
     - 
     - 0 (drc)
     - 
   * - `cts-beeaecd <cts-beeaecd.rst>`_, SRAM clocks trimmed at SS and FF
     - 1a7c77a
     - finished, ECO, views
     - +21.9
     - 0
     - +12.1
     - 
     - 0
     - 
   * - `signoff-65a2337 <signoff-65a2337.rst>`_, release 1.0
     - 1a7c77a
     - whole sign-off with release bars, from an empty build
     - +19.4
     - 
     - +11.8
     - 
     - 0 (drc)
     - 
   * - `views-08d9dd1 <views-08d9dd1.rst>`_, hand-off views timed alone
     - 1a7c77a
     - views of release 1.0, SDC per mode, model against flat
     - +20.5
     - 0
     - +12.1
     - 
     - 
     - 
   * - `bist-aadebbd <bist-aadebbd.rst>`_
     - 1a7c77a
     - BIST simulation, RTL and routed netlist of beeaecd, 16 of 16 macros pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - `xprop-65a2337 <xprop-65a2337.rst>`_, four-state reset of the routed netlist
     - 1a7c77a
     - netlist of release 1.0 from an unknown start, readies unknown after the first reset edge
     - 
     - 
     - 
     - 
     - 
     - 
   * - `views-shift-e1f1f12 <views-shift-e1f1f12.rst>`_, shift timed through the clock gates
     - 1a7c77a
     - shift SDC of release 1.0 written again, views timed alone, 0 unconstrained endpoints
     - +5,593 (shift)
     - 0
     - +12.1 (shift)
     - 
     - 
     - 
   * - `feco-1.1 <feco-1.1.rst>`_, functional ECO on the 1.0 layout
     - 1a7c77a with eco/ready_gates.patch
     - whole sign-off of the working build at 0c3ab17, SIGNOFF PASS
     - +34.2
     - 0
     - +11.8
     - 
     - 0 (drc)
     - 38,949
   * - `release-1.1 <release-1.1.rst>`_, release 1.1
     - 1a7c77a with eco/ready_gates.patch
     - whole sign-off with release bars at 2e96892, from an empty build
     - +34.2
     - 
     - +11.8
     - 
     - 0 (drc)
     - 38,949
   * - `grade833-start <grade833-start.rst>`_, the 1.1 layout at 833 ps
     - 1a7c77a with eco/ready_gates.patch
     - sign-off slack of the routed 1.1 layout with the grade's configuration
     - -75.8
     - -49,700
     - +11.8
     - 
     - 
     - 38,949
   * - `grade833-layouts <grade833-layouts.rst>`_ a1, synthesis at 833 ps
     - 1a7c77a with eco/ready_gates.patch
     - routed, ECO; sign-off slack -28.7 ps; pins not the release's
     - -43.2
     - 
     - +12.1
     - 0
     - 0
     - 
   * - `grade833-layouts <grade833-layouts.rst>`_ b1, release pins
     - 1a7c77a with eco/ready_gates.patch
     - routed, ECO
     - -52.2
     - -1,197 (routed)
     - +12.3
     - 0
     - 0
     - 
   * - `grade833-signoff <grade833-signoff.rst>`_, the grade at 22bc554
     - 1a7c77a with eco/ready_gates.patch
     - whole sign-off of the working build, every check but the record passed
     - +4.6
     - 0
     - +7.5 (shift), +9.2 (func)
     - 
     - 0 (drc)
     - 39,453
   * - `release-1.2 <release-1.2.rst>`_, release 1.1 configuration
     - 1a7c77a with eco/ready_gates.patch
     - whole sign-off with release bars at 39491c1, from an empty build, SIGNOFF PASS
     - +34.2
     - 
     - +11.8
     - 
     - 0 (drc)
     - 38,949
   * - `release-1.2 <release-1.2.rst>`_, the 833 ps grade
     - 1a7c77a with eco/ready_gates.patch
     - whole sign-off with release bars at 39491c1, from an empty build, SIGNOFF PASS
     - +4.6
     - 
     - +7.5
     - 
     - 0 (drc)
     - 39,453
   * - `power-1.1 <power-1.1.rst>`_, power breakdown of release 1.1
     - 1a7c77a with eco/ready_gates.patch
     - sign-off power check alone on the routed layout of 1.1: 93.52 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - `lp-layouts <lp-layouts.rst>`_ a2, offsets 75 / 43 ps
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - routed, ECO; 51.78 mW at the sign-off's power check; own clock check missed
     - +10.9
     - 0
     - +10.1
     - 
     - 0
     - 
   * - `lp-layouts <lp-layouts.rst>`_ a3, offsets 75 / 48 ps
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - routed, ECO; own clock check missed at SS
     - +2.7
     - 0
     - +10.2
     - 
     - 0
     - 
   * - `lp-layouts <lp-layouts.rst>`_ a4, offsets 80 / 48 ps
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - routed, ECO (placed -51.0 ps, TNS -314 ps)
     - +12.3
     - 0
     - +10.1
     - 
     - 0
     - 
   * - `lp-signoff <lp-signoff.rst>`_, the revision at 75269e9
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - whole sign-off of the working build with --record, SIGNOFF PASS, 51.67 mW
     - +18.5
     - 0
     - +8.3
     - 
     - 0 (drc)
     - 38,698
   * - `release-1.3 <release-1.3.rst>`_, the low-power revision
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - whole sign-off with release bars at 74a963d, from an empty build, SIGNOFF PASS
     - +18.5
     - 0
     - +8.3
     - 
     - 0 (drc)
     - 38,698
   * - `compact-layouts <compact-layouts.rst>`_ a1, the revision's settings on the fixed core
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - routed, ECO; whole sign-off failed setup by 3.7 ps (rst_n into u_cg_residual); own clock check missed at FF
     - -3.7
     - -3.7
     - +9.9
     - 0
     - 0 (drc)
     - 39,199
   * - `compact-layouts <compact-layouts.rst>`_ a2, residual gate 18 ps late
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - routed; sign-off timing alone passed; own clock check missed at FF
     - +9.1
     - 0
     - +3.2
     - 0
     - 
     - 
   * - `compact-layouts <compact-layouts.rst>`_ a3, tree aims 77 / 42 ps and one ECO swap
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - routed, ECO; own checks 7 of 7
     - +7.1 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - 0
     - 39,154
   * - `compact-signoff <compact-signoff.rst>`_, the derivative at 0e06046
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - whole sign-off of the working build with --record, SIGNOFF PASS, 51.88 mW, die 58,787 um2
     - +9.7
     - 0
     - +10.2
     - 
     - 0 (drc)
     - 39,154
   * - `release-1.4 <release-1.4.rst>`_, the compact derivative
     - 1a7c77a with eco/ready_gates.patch and eco/lp/macro_gates.patch
     - whole sign-off with release bars at 33423d9, from an empty build, SIGNOFF PASS
     - +9.7
     - 0
     - +10.2
     - 
     - 0 (drc)
     - 39,154
   * - `bist-stopped-b35cf7a <bist-stopped-b35cf7a.rst>`_, stopped BIST runs in the bench
     - 1a7c77a with eco/ready_gates.patch, slope_scale.patch and stopped_bist.patch
     - bench sign-off, 12 of 12 runs pass, and the bist run fails without stopped_bist.patch
     - 
     - 
     - 
     - 
     - 
     - 
   * - `mended-layouts <mended-layouts.rst>`_, first layouts, release 1.1 and the grade
     - 1a7c77a with eco/ready_gates.patch, slope_scale.patch and the first stopped_bist.patch
     - routing; the grade after the ECO (release 1.1 stopped in routing)
     - -34.7 (grade)
     - 
     - +12.5 (grade)
     - 
     - 0
     - 
   * - `mended-layouts <mended-layouts.rst>`_, release 1.1 at 1d02003
     - 1a7c77a with eco/ready_gates.patch, slope_scale.patch and stopped_bist.patch
     - ECO stage
     - +13.5
     - 0
     - +13.0
     - 0
     - 0
     - 
   * - `mended-layouts <mended-layouts.rst>`_, 833 ps grade at 1d02003
     - the same
     - ECO stage, router violations left
     - +5.5
     - 0
     - +10.2
     - 0
     - 17
     - 
   * - `mended-layouts <mended-layouts.rst>`_, low-power revision at 1d02003
     - the same with eco/lp/macro_gates.patch
     - ECO stage
     - +4.4
     - 0
     - +10.0
     - 0
     - 0
     - 
   * - `mended-layouts <mended-layouts.rst>`_, compact derivative at 1d02003
     - the same with eco/lp/macro_gates.patch
     - ECO stage
     - -0.2
     - 
     - +11.7
     - 0
     - 0
     - 
   * - `mended-layouts <mended-layouts.rst>`_, 833 ps grade at b542b97, loop cluster at 0.55
     - the same as the grade at 1d02003
     - finishing stage (the ECO mends nothing)
     - +4.8
     - 0
     - +10.0
     - 0
     - 0
     - 
   * - `mended-layouts <mended-layouts.rst>`_, 833 ps grade at 8cb10f7, two clock cells swapped in the ECO stage
     - the same as the grade at 1d02003
     - ECO stage
     - +4.8
     - 0
     - +12.5
     - 0
     - 0
     - 
   * - `mended-signoff <mended-signoff.rst>`_, release 1.1, whole run at 0983782
     - 1a7c77a with eco/ready_gates.patch, slope_scale.patch and stopped_bist.patch
     - whole sign-off, every check passed; SIGNOFF FAIL on seven stale pending rows
     - +18.6
     - 0
     - +12.4
     - 
     - 0
     - 16,796
   * - `mended-signoff <mended-signoff.rst>`_, 833 ps grade, whole run at 8cb10f7
     - the same
     - whole sign-off, SIGNOFF PASS
     - +3.3
     - 0
     - +12.4
     - 
     - 0
     - 17,007
   * - `mended-signoff <mended-signoff.rst>`_, low-power revision, whole run at f4f4b31
     - the same with eco/lp/macro_gates.patch
     - whole sign-off, SIGNOFF PASS
     - +11.3
     - 0
     - +7.7
     - 
     - 0
     - 16,509
   * - `mended-signoff <mended-signoff.rst>`_, compact derivative, whole run at ddd6587
     - the same with eco/lp/macro_gates.patch
     - whole sign-off stopped by the kernel (out of memory) after 24 checks, drc among them
     - +6.7
     - 0
     - +8.0
     - 
     - 0
     - 
   * - `mended-signoff <mended-signoff.rst>`_, release 1.1, second whole run at ddd6587
     - 1a7c77a with eco/ready_gates.patch, slope_scale.patch and stopped_bist.patch
     - whole sign-off, SIGNOFF PASS
     - +18.6
     - 0
     - +12.4
     - 
     - 0
     - 16,796
   * - `mended-signoff <mended-signoff.rst>`_, compact derivative, second whole run at d329b1e
     - the same with eco/lp/macro_gates.patch
     - whole sign-off, SIGNOFF PASS
     - +6.7
     - 0
     - +8.0
     - 
     - 0
     - 17,158
   * - `wait-layouts <wait-layouts.rst>`_, release 1.1, first version of the queue
     - 1a7c77a with eco/ready_gates, slope_scale, stopped_bist and the first wait_for_residual.patch
     - placement (stopped in routing)
     - -22.1
     - 
     - 
     - 
     - 
     - 
   * - `wait-layouts <wait-layouts.rst>`_, release 1.1
     - the same with wait_for_residual.patch of b34bc9a
     - ECO and views
     - +15.7 (placed -284.0)
     - 0
     - +10.1
     - 5
     - 0
     - 
   * - `wait-layouts <wait-layouts.rst>`_, 833 ps grade, with its SRAM clock swap
     - the same, settings of 624ef3f
     - ECO and views
     - +4.4 (placed -15.5)
     - 0
     - +12.8
     - 3
     - 0
     - 
   * - `wait-layouts <wait-layouts.rst>`_, low-power revision
     - the same with eco/lp/macro_gates.patch
     - ECO and views
     - +2.5 (placed -20.7)
     - 0
     - +10.2
     - 1
     - 0
     - 
   * - `wait-layouts <wait-layouts.rst>`_, compact derivative, cluster density 0.6
     - the same as the revision
     - detailed route, stopped at 101 violations
     - -32.7 (global route, repaired)
     - -453.9
     - +10.1
     - 7,043 (after repair)
     - 101
     - 
   * - `wait-layouts <wait-layouts.rst>`_, compact derivative, density 0.55 and two SRAM clock swaps
     - the same, settings of d3f6592
     - ECO and views
     - +3.7 (placed -55.3)
     - 0
     - +12.9
     - 1
     - 0
     - 
   * - `wait-signoff <wait-signoff.rst>`_, release 1.1, whole run at 53ef531
     - the same as release 1.1 above
     - whole sign-off, SIGNOFF PASS
     - +17.8
     - 0
     - +9.3
     - 
     - 0
     - 16,979
   * - `wait-signoff <wait-signoff.rst>`_, low-power revision, whole run at d3f6592
     - the same as the revision above
     - whole sign-off, SIGNOFF PASS
     - +19.4
     - 0
     - +9.2
     - 
     - 0
     - 17,082
   * - `wait-signoff <wait-signoff.rst>`_, 833 ps grade, whole run at 52ae2e9
     - the same as the grade above
     - whole sign-off, SIGNOFF FAIL (slack)
     - -1.3
     - -3.4
     - +12.4
     - 
     - 0
     - 17,535
   * - `wait-layouts <wait-layouts.rst>`_, 833 ps grade, ECO stage with the command-input hold swaps
     - the same as the grade above
     - ECO stage and views (c2fc59a)
     - +4.4
     - 0
     - +12.8
     - 
     - 0
     - 
   * - `wait-signoff <wait-signoff.rst>`_, compact derivative, whole run at 52ae2e9
     - the same as the derivative above
     - whole sign-off, SIGNOFF PASS
     - +19.1
     - 0
     - +12.8
     - 
     - 0
     - 17,643
   * - `wait-signoff <wait-signoff.rst>`_, 833 ps grade, whole run at c2fc59a
     - the same as the grade above
     - whole sign-off, SIGNOFF PASS
     - +3.7
     - 0
     - +12.4
     - 
     - 0
     - 17,535

``runs/signoff.csv`` holds the figures that the whole runs wrote with
``--record``, all from ``wait-signoff``: release 1.1 (rows ``ipred``), the
low-power revision (rows ``ipred_lp``), the compact derivative (rows
``ipred_compact``) and the 833 ps grade (rows ``ipred_833``, its second run).

The runs on c08cc3f used a stand-in for the memory BIST, which that
commit did not have yet.
