First pass to GDS
=================

This pass took the clock tree of `cts-first-tree <cts-first-tree.rst>`_
through routing and finishing to a merged GDS, to prove the scripts end to
end. Timing was far from met, so two steps of the routing stage were left
out of this pass, in a copy of its settings outside the repository:

- global-route overflow was accepted (the stage stops on it otherwise);
- hold repair on the global routes and the repair on extracted wires after
  the detailed route were skipped, since the hold repair of 3,227 ends at
  -200 ps had run for eight minutes without end.

The detailed route had 1,500 s at most.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Global route
     - 1,100 tracks of overflow at the end (M2 and M4 to M7, horizontal
       mostly), 36 % of the tracks, 2.35 mm of wire
   * - Setup on global routes (slow)
     - WNS -380.0 ps, TNS -514,017 ps; the setup repair gained nothing
   * - Detailed route
     - 90,108 violations after the first iteration, 0 after the 20th;
       12 min on 8 threads, 7.6 GB
   * - Antennas, opens
     - 0 and 0 (check_antennas, check_wiring)
   * - Finished layout, extracted (slow)
     - setup WNS -274.6 ps, TNS -633,320 ps
   * - Hold, extracted (fast, slow)
     - -259.6 ps, -165.3 ps
   * - Router violations with the fill
     - 0
   * - Cells
     - 146,800 without fill and taps (110,526 of these), against the
       specification's ceiling of 100,000
   * - GDS
     - 268 MB, merged in 49 s; the SRAM is a black box
   * - Stage times
     - clock tree 80 s, routing 17 min, finishing 13 s, GDS 49 s

The worst setup path runs from ``u_reconstruction.rec_data[77]`` to a
neighbor-store column sample. Its launch clock arrives 154 ps after the
capture clock, and its wires were never repaired on routes: an OAI322xp33
drives 11.5 fF at 541 ps of slew, an INVx2 33 fF at 275 ps.

::

      1   11.5  540.8  292.4 1488.7 ^ u_neighbor_store._30682_/Y (OAI322xp33_ASAP7_75t_R)
                       533.2  533.2   clock network delay (propagated)
                       379.0 1322.0   clock network delay (propagated)

Diagnosis
---------

The skew of the clock tree (311 ps at the slow corner) drives the rest:
it costs the setup paths between early and late gated groups, it takes
about 25,000 hold buffers, which lift the cell count by 25 % and crowd the
global route into overflow, and the hold repair on global routes does not
end. The tree must be balanced before the routing stage is run in full.

Not run
-------

The hold repair on global routes, the repair on extracted wires and the
ECO were not run on this layout. The hand-off views were written from it
as a test of the views stage. The sign-off run is
recorded in `signoff-first-pass <signoff-first-pass.rst>`_.
