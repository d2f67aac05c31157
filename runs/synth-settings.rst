Synthesis settings
==================

The first synthesis of the whole design (RTL of commit c08cc3f, with a
stand-in for the then missing memory BIST and the residual buffer of the
work tree) was built in four ways at the slow corner. Every build keeps the
registers of the RTL, bars flops without a scan twin and reads the
functional constraints. The figure is the synthesis estimate of the layout,
since the plain timing report of the netlist counts unbuffered high-fanout
nets by fan-out alone and reads several nanoseconds short.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Area (um2, macros included)
     - Estimated worst slack (ps)
   * - LVT and RVT, clock tree counted at the ports
     - 57,704
     - 29,657
     - -229
   * - LVT and RVT, no clock tree at the ports
     - 57,817
     - 29,673
     - -159
   * - LVT, RVT and SLVT, no clock tree at the ports
     - 57,380
     - 29,618
     - -168
   * - LVT and RVT, no clock tree at the ports, high effort
     - 56,600
     - 29,584
     - -143

Counting the clock tree's depth against the ports is wrong for this block,
because the port budgets count from the mean clock arrival at the registers,
so the estimate leaves the tree out of the port paths. SLVT gained nothing
on these paths, which are long chains of logic in the RTL, so the flow uses
LVT (flops, clock tree, taps) and RVT, and no SLVT cell. High effort costs
about 20 s more and gains the most, so it stays.

Every path that missed lay inside the RTL: the TSCPM model fit into the
weighting stage, the lane filter products, and the sequencer's state into
the window shifter's clamp. They go to the RTL owners; synthesis settings
cannot close them.