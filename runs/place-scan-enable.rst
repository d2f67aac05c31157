Placement with the scan enable's tree
=====================================

Commit c2097e3 builds a buffer tree for scan_en in placement and stops when
a scan-enable pin is over its slew limit. On RTL 97d79a3 the committed flow
(8 threads) now places with every SE pin at 242.8 ps or less, but setup at
the slow corner moved from -14.7 ps (`place-97d79a3 <place-97d79a3.rst>`_)
to -61.0 ps, TNS -615 ps. The worst ends are now in the TSCPM fit, which
the tree's buffers pushed apart::

    Startpoint: u_cross_component.low1$_DFF_P_
    Endpoint: u_cross_component.chroma_max_sum[9]$_DFFE_PP_
                                 -61.0   slack (VIOLATED)
    Startpoint: u_reference_builder.load_weight_q[1]$_DFF_P_
    Endpoint: u_reference_builder.load_top_term[19]$_DFF_P_
                                 -30.7   slack (VIOLATED)

Three changes were tried on top of it and all were reverted:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - the fit's upper sums formed directly instead of as total minus lower
     - placement stopped: 2 SE pins at 456 ps after legalizing
   * - the same, and a second slew repair with scan_en switching
     - SE pins within 248 ps, WNS -105.1 ps (SRAM read into memory_bist)
   * - the same, and a second setup repair with the tree held
     - WNS -89.9 ps, TNS -2,413 ps (bist_fail port, SRAM read, the fit)

The worst path moved between three unrelated units with each small change,
by up to 90 ps, so the placement of this RTL has no margin at the slow
corner. The placement goal of -47 ps was met at -14.7 ps before the scan
enable's tree and is missed at -61.0 ps with it. The next work is margin in
the RTL of the TSCPM fit sums and of the memory BIST's registered compare,
and a placement of the memory BIST's per-macro registers beside their
macros.
