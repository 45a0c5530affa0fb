=====================
Slice routes 9 and 10
=====================

Route 9 moved the M5 straps to a 5.28 um pitch, so that every strap in the
bank pin channels lands over rows. The static drop fell from 0.849% to
0.453% on VSS and from 0.544% to 0.364% on VDD, and sign-off read +14.0 ps of
setup at SS (build/signoff/slice_layout2, layout groups only).

Route 10 is the current slice (build/wdec_slice/route). It differs from
route 9 in three ways. The drain read pins arrive 353 ps after the clock
(they arrived at 350 ps), so the slice takes 335 ps of the drain read (review
row A5 explains the split). The RTL checks wait for three low reset edges
(review row A6), which leaves the logic and its cell count unchanged
(49,650 cells). The route stage ends with a gate report of its own
(reports/route_gate.rpt).

.. list-table:: Route 9 and route 10
   :header-rows: 1

   * - Run
     - Place WNS ps
     - Clock WNS ps
     - Global route WNS ps
     - Route WNS ps
     - Hold ps
     - Router markers
   * - route 9
     - -7.4
     - +0.4
     - -6.7
     - +20.8
     - +4.9
     - 0
   * - route 10
     - -3.7
     - +3.7
     - -8.6
     - +11.0
     - +7.4
     - 0

Route 10 by corner, with the router's extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS ps
     - Hold WNS ps
     - Insertion min / mean / max ps
     - Spread ps
   * - SS
     - +11.0
     - +21.3
     - 202.3 / 227.6 / 250.7
     - 48.4
   * - FF
     - +90.6
     - +7.4
     - 131.4 / 147.1 / 164.7
     - 33.3

The gate report of route 10 has no unconstrained endpoint, no illegal macro,
no open supply pin, no unrouted net and no router marker, and the log has no
constraint that named nothing.

Global routing still starts with an overflow. The first pass left 294 tracks
over after its own rerouting passes, the repair's incremental route left 1,
and detailed routing ended with no marker. The overflow sits at the mouths
of the bank pin channels and was not worked on in these runs.

The area grew from 24,152 um2 at the floorplan to 24,845 um2 after routing,
a utilization of 64.7% of the 195.3 x 196.6 um core.
