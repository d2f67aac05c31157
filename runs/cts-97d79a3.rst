Clock tree of RTL 97d79a3
=========================

The clock tree stage was run on the placement of
`place-97d79a3 <place-97d79a3.rst>`_ with ``make -o place cts`` and 8
threads. The ``-o place`` keeps that placement, since the power grid, scan
stitching and placement scripts changed after it was made. The stage had
stopped there before the tree was timed:

::

    cts: no ungated clock net arrives early enough for u_mem_ccp0.u_macro

It now completes, and every SRAM clock pin ends within 14 ps of its planned
early offset. The tree itself is as unbalanced as in
`cts-first-tree <cts-first-tree.rst>`_.

Cause
-----

The ungated part of the tree is small on this placement. The clock mux sits
at (95.8, 3.1) um, and the 18 nets of buffers below it that reach no clock
gate all lie between x = 55 and 97 um. The four ccp macros are 230 to
340 um away from them. The SRAM clock target is the register mean less
90 ps, 350 ps at the slow corner, and the earliest ungated nets arrive at
116 to 190 ps. The chains of BUFx4 every 40 um take 44 ps a stage, about
120 ps per 100 um, so no net could reach the ccp macros in time.

Two faults were found behind this once the chains were faster:

- The delay cells that set each offset were put at the SRAM clock pin.
  A hold buffer driving the macro's clock pin takes 190 to 235 ps at the
  slow corner, not the 20 to 75 ps assumed, so one cell left each pin 160 ps
  late. The estimates were never updated from what was measured.
- The chains run straight from the tree to the pin, across the loop
  cluster's region and the rowless 1 um strip under the macros. The
  legalizer moved every repeater and delay cell there out of the region, up
  to 103 um, so the chromas' and lumas' pins ended 40 to 130 ps late.

Fix
---

- The chain uses BUFx12f every 80 um (about 60 ps per 100 um, 39 ps a
  stage), with a last repeater beside the pin. The estimate counts
  35 ps for each repeater.
- The delay cells go before the input of that last repeater. There they
  measure 23, 40, 52, 65 and 79 ps at SS (BUFx2, HB1 to HB4), the
  estimates start at those values, and each insertion updates its cell's
  estimate.
- Each repeater and delay cell placed inside the region, or within 2 um
  of it, joins the region's group, so the legalizer leaves it in place.

Results
-------

Clock figures are nominal, without derate, before and after the timing
repair. The repair figures vary from run to run, because the repair follows
a different course each time the SRAM clocks move.

.. list-table::
   :header-rows: 1

   * - Figure
     - BUFx12f chains only
     - Delay at the repeater
     - Final
   * - SRAM early offset, SS
     - -167 to -3 ps
     - -42 to +103 ps
     - +76 to +104 ps
   * - SRAM early offset, FF
     - -86 to 0 ps
     - -57 to +71 ps
     - +53 to +71 ps
   * - Setup WNS / TNS after repair (SS)
     - -68.7 / -9,537 ps
     - -75.1 / -8,623 ps
     - -131.8 / -36,564 ps
   * - Hold WNS after repair (FF / SS)
     - -1.2 / +10.5 ps
     - -130.7 / -71.4 ps
     - +1.2 / +10.5 ps
   * - Hold buffers
     - 20,518
     - 17,560
     - 24,351
   * - Design area
     - 39,943 um2
     - 39,937 um2
     - 40,094 um2, 64 %

Every run gave the same tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner (SS)
     - Fast corner (FF)
   * - Insertion delay, mean
     - 450 ps
     - 264 ps
   * - Register arrivals
     - 377 to 686 ps
     - 208 to 450 ps
   * - Skew
     - 309 ps
     - 242 ps

Before repair the final run had setup WNS -523.2 ps (TNS -12,642 ps) and
hold WNS -249.9 ps at FF. The ten worst setup and hold paths after repair
are between registers in the reference builder, the reconstruction and the
angular predictor lanes. None of them touches an SRAM, and each one crosses
the tree's skew:

::

    Startpoint: u_reconstruction.rec_data[50]$_DFF_P_
    Endpoint: u_reference_builder.bypass_top_moment_q[14]$_SDFF_PP0_
                          470.6  470.6   clock network delay (propagated)
                          408.3 1351.3   clock network delay (propagated)
                                -131.8   slack (VIOLATED)

Not done
--------

The skew of the tree is still the main open item, as
`cts-first-tree <cts-first-tree.rst>`_ describes. It sets the setup and
hold misses and the 24,000 hold buffers. The SRAM clock slew was read at
SS only (26 to 27 ps at the pins), and the hold slack at the macro inputs
was not looked at apart from the ten worst paths.

The routing stage was then run on this tree (``make -o place finish``) and
stopped after the repair on global routes. The first global route met its
capacity (2,459 tracks over the adjusted capacity, no gcell edge short of
free tracks), and timed at -477.6 ps setup (TNS -181,713 ps) and -181.1 ps
hold at FF. The hold repair then added 26,015 more buffers, and the
incremental route that follows ended with 3,671 tracks of overflow, 50 % on
M2, and stopped the stage:

::

    [WARNING GRT-1285] 5250 nets must cross the edge of the area from (0.0, 0.0) to (107.2, 183.1) um, ...
    [ERROR GRT-0232] Routing congestion too high.

So this tree was not routed in detail, finished or signed off. About
50,000 hold buffers from the two stages are more than the rows around the
loop cluster can route, and balancing the tree is needed before routing can
pass.
