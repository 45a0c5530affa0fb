====================
Slice routes 6 to 8
====================

After route 5 the flow read about 10 ps more slack than sign-off on the
``book_data`` port nets. Route 6 (build/wdec_slice/route_try4) asked the
routed repair for 10 ps of setup margin. The repair read +10.4 ps, but the
final report still read +6.8 ps. The repair had worked from its own
parasitics and from the reference register of the global route, not from the
extraction that the report used.

Route 7 extracts and reads the constraints again just before the routed
repair, so the repair and the report see the same parasitics and the same
reference register. Its setup rose to +11.5 ps, and sign-off on its layout
read +2.5 ps on the same ``book_data[82]`` path. Since the measured gap on
these nets is about 10 ps, route 8 raises the setup margin of the routed
repair to 20 ps. In the flow the ``book_data`` paths are now at +20 ps or
more.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - WNS ps
     - Hold ps
     - Sign-off setup ps
     - Change
   * - route 5
     - +6.8
     - +8.7
     - +0.2
     -
   * - route 6
     - +6.8
     - +8.7
     - not run
     - repair margin 10 ps
   * - route 7
     - +11.5
     - +8.7
     - +2.5
     - extraction and constraints again before the repair
   * - route 8
     - +13.2
     - +7.8
     - not run
     - repair margin 20 ps

Route 8 (build/wdec_slice/route) is the current slice, read with the
router's extraction, 5% OCV, TNS 0.

.. list-table:: Route 8 by corner
   :header-rows: 1

   * - Corner
     - Setup WNS ps
     - Hold WNS ps
     - Insertion min / mean / max ps
     - Spread ps
   * - SS
     - +13.2
     - +23.0
     - 193.6 / 215.4 / 236.6
     - 43.0
   * - FF
     - +91.3
     - +7.8
     - 123.3 / 141.6 / 160.0
     - 36.7

::

   router markers 0, wiring faults 0, antenna violations 0 (the kit has no antenna rules)
   cell area 24,855 um2 with macros, 65.0% of 38,381 um2
   wire 695,601 um, 746,091 vias, 422,439 fillers

Sign-off has not yet been run on the layout of route 8, so its setup figure
there is unknown. The GDS of this route holds the two SRAM macros as empty
cells, because the platform ships no GDS for them, so DRC and LVS inside the
macros are not checked. No ECO stage was written, because the route leaves
no timing or router violation.
