Loop cluster density and shifter limit on dfddbbd
=================================================

The south half of the loop cluster region is the densest part of the
placement, and the global route's tightest gcells lie there. Three changes
of the floorplan settings were tried on the RTL of commit dfddbbd, each from
synthesis through placement, against the flow's settings (region sized for a
density of 0.6, density limited to 60 % over the north half, where the
shifter meets the line macros).

.. list-table::
   :header-rows: 1

   * - Setting
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Die above 100 % of routing
     - Tightest gcell
   * - region at 0.6, shifter limit 60 % (the flow)
     - -202.1
     - -93,607
     - 10.7 %
     - 123 %
   * - region at 0.5
     - -468.6
     - -243,864
     - 10.7 %
     - 120 %
   * - shifter limit 75 %
     - -274.2
     - -94,766
     - 13.3 %
     - 123 %
   * - region ending 8 um below the macros, for their input flops
     - -297.0
     - -311,740
     - 9.9 %
     - 121 %

A wider region lengthens the cluster's wires and lost 266 ps, as the wider
region of the 072b348 run did, and a looser limit over the shifter crowded
the routes more. A strip under the line macros left outside the region, so
that the neighbor store's macro input flops could sit below their macros,
made that path worse (-297.0 against -89.7 ps), since the reference builder
then lies further from the macros. The flow keeps its settings. All three
runs end the global route without overflow.