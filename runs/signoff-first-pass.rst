Sign-off of the first pass to GDS
=================================

The whole sign-off (``signoff run signoff/ipred.toml -j 4``) was run once
on the layout of `route-first-pass <route-first-pass.rst>`_, copied into
build/flow/final. It took 71 minutes and left at least 27 GB of the
machine free. The verdict is SIGNOFF FAIL: 21 checks passed, 9 failed,
and 4 did not apply. A run of ``--only slack,electrical`` before it took
11 minutes and gave the same slack.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -242.8 ps (func, SS), hold -267.9 ps (FF); 6,987 ends miss
       setup, 3,468 hold at FF; shift passes setup
     - clock skew, and wires not repaired after routing (the first pass
       left that step out)
   * - clocks
     - clock pin slew 191 ps at TT (at most 60), 7,696 of 22,123 pins
       over; port register skew 226 ps at SS (at most 47), 260 of 313
       port registers over
     - the clock tree, see `cts-first-tree <cts-first-tree.rst>`_
   * - electrical
     - 1,169 pins over the slew limit and 33 over the load limit at SS;
       worst ``u_memory_bist.macro_data[4]`` SE at 1.07 ns, hold buffer
       outputs at 45.6 fF
     - no repair of limits after routing; the scan enable's tree
   * - drc
     - ``M6.W.2``: 246 markers, 1.146 um tall on M6, at the M5 straps
       under the M8 straps, in the 141 windows checked
     - the M6 pads of the power grid's M5 to M8 via stacks
   * - structure
     - scan_out[0..15] have two drivers; 11 cmd_data bits are never read
     - the RTL tie of scan_out stays beside the chain's end; the unread
       bits are the RTL's
   * - rtl
     - 17,661 of 22,030 registers differ from the RTL
     - the RTL in the checkout had changed since the netlist was
       synthesized
   * - mutants, faults, record
     - a pending row that no longer fails; the stuck-bit fault failed the
       modes run instead of bist; no row in runs/signoff.csv
     - not layout items
   * - passed
     - lock, size, design, placement, grid, equiv, crossings, lvs,
       macros, bench, coverage, parasitics, corners, power, ir, routing,
       gatesim, exceptions, constrained, sdc, goals
     -

Figures reported: wire length 1.897 m, power 102.4 mW, die 67,653 um2.
Routing passed with no router marker, opens or shorts, and lvs passed with
the SRAM as a black box.

Diagnosis and next steps
------------------------

The flow's own timing read setup 32 ps worse and hold 8 ps better than
sign-off at the same corners. Clock slew, port skew, hold and most of the
setup misses come from the clock tree, which is the next work of the back
end; the limits need the repair on extracted wires that the full routing
stage runs. The drc marker and the scan outputs lie in the power grid and
scan stitching scripts of the front flow, and were handed on. The rtl
result says nothing about the layout until the netlist and the RTL are
taken from one commit.
