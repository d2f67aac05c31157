Routing of RTL 1a7c77a
======================

The tree of `cts-01901d8 <cts-01901d8.rst>`_ was routed, finished and
passed through the ECO stage with the committed flow and 8 threads. It is
the first layout of the current RTL to reach GDS.

First route
-----------

With the flow of 01901d8, global routing ended within the real track
capacity (283 gcell edges over the adjusted capacity, none short of free
tracks), and the repair on global routes took setup from -129.8 ps to
+19.8 ps at SS, with hold at +10.5 ps at FF. The detailed route converged to
0 violations in 486 seconds, with 0 antenna violations, and the layout ended
at +22.4 ps setup (SS) and +10.2 ps hold (FF) on extracted wires.

The sign-off command's slack, electrical and clocks groups were then run on
it (``--only slack,electrical,clocks``, 13 minutes for the first two). Slack
passed in every mode at every corner; only its pending row was left over.
Electrical failed on the scan enable::

    fail slew/func/SS: 99 pins over; worst u_cross_component.u_cg_second.u_icg/SE 0.456 ns (at most 0.32)
    fail slew/func/TT: 6 pins over
    fail slew/func/FF: 2 pins over

All 99 pins are SE pins (93 in the neighbor store). Placement had left every
SE pin at 249 ps or less, but the repairs of the tree and routing stages read
scan_en as constant, so they resized and removed buffers of its tree, and
the ECO stage counted no violation for the same reason.

Fix
---

The proc that holds the scan enable's tree moved to flow/open.tcl. The tree
and routing stages hold the tree through every setup and hold repair and
then run a slew repair with scan_en switching. The ECO stage counts and
repairs slew and load with scan_en switching too.

Results
-------

The second column is the committed flow at 863a1f9, which also trims the
SRAM clocks after the tree's repair; a trial of the held tree alone gave
+10.3 ps and 300 ps of SE slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - 01901d8
     - 863a1f9, tree held
   * - Global route, setup / hold before repair
     - -129.8 / -7.0 ps
     - -89.4 / -6.5 ps
   * - After repair on global routes
     - +19.8 / +10.5 ps
     - +6.0 / +10.1 ps
   * - Gcell edges over the adjusted capacity
     - 283, none short of tracks
     - 228, none short of tracks
   * - Detailed route
     - 0 violations, 486 s
     - 0 violations, 596 s
   * - Finished layout, setup SS / hold FF
     - +22.4 / +10.2 ps
     - +11.0 / +10.2 ps
   * - Worst SE slew, SS, router's timer
     - 445 ps, 123 pins over 320 ps
     - 285 ps, none over
   * - Cell and macro area
     - 38,788 um2
     - 38,751 um2

The ECO stage found nothing to mend on either layout and copied it through.
The sign-off run of the second layout is
`signoff-1a7c77a <signoff-1a7c77a.rst>`_.
