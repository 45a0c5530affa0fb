======================================
Two-lane placement and clock trials
======================================

Both derivative levels were placed and given a trial clock tree by the
release's stage scripts at commit 6d7018c, the floorplan that the two-lane
floorplan record derives (``make wdec_two_lane.gds THREADS=8``). Scan flops,
clock gates, 5% OCV and the 21 ps setup uncertainty are in. The top reads
the slice's views from its routed layout, one corner a session. Timing is at
SS unless marked, from each stage's own report.

.. list-table:: Stage figures
   :header-rows: 1

   * - Level, stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Area um2
     - Instances
   * - slice, place
     - -4.9
     - -9.5
     - (before the tree)
     - 33,770
     - 108,649
   * - slice, clock
     - 0.0
     - 0
     - -25.3 (FF)
     - 34,400
     - 113,698
   * - slice, global route after repair
     - +0.8
     - 0
     - +2.1 (FF)
     - 34,671
     - 114,263
   * - slice, route
     - -1.7
     - -2.7
     - +1.4 (FF)
     - 34,680
     - 535,244 with decaps and fillers
   * - top, place
     - +26.4
     - 0
     - (before the tree)
     - 217,345
     - 40,103
   * - top, clock
     - +0.2
     - 0
     - +10.0
     - 217,685
     - 43,178
   * - top, global route after repair
     - +6.7
     - 0
     - +10.2
     - 217,855
     - 46,079
   * - top, ECO after routing
     - +5.1
     - 0
     - +9.7 (FF)
     - 217,855
     - 793,421 with decaps and fillers

Placed timing is within the 35 ps asked of a first placement at both levels:
the slice has -4.9 ps, in the adder trees' four-operand sums as in the
release, and the top +26.4 ps. The slice's hold after its tree (-25.3 ps at
FF) is at the drain read pins into the tile SRAMs, and the repair on the
global routes clears it. The top's area counts the four slices as macros.

Earlier placements on the way to this floorplan are in the two-lane
floorplan record: on the 16-slot netlist the slice placed at +4.8 ps and the
top at +18.1 ps, and with the 20 slots and the release's tile SRAM plan at
-7.7 ps and +18.9 ps.

Return crossbar
---------------

The eight-lookup crossbar was measured on the slice placement with placement
wire estimates and ideal clocks. The worst path from a bank's read data to a
lookup register has 120.8 ps of slack (bank 0 to lookup 0), and every bank
has 120 ps or more. The path is the bank's 239.8 ps read (typical-only view,
so an estimate), buffers, one AO332 and one OR3 stage. The RTL needs no
register stage after the bank read.

.. code-block:: text

   bank 0 slack 120.8 end u_bank_sched.u_xbar.g_lookup[0].data[75]
   bank 1 slack 136.4 end u_bank_sched.u_xbar.g_lookup[7].data[66]
   bank 4 slack 123.1 end u_bank_sched.u_xbar.g_lookup[5].data[126]
   bank 7 slack 125.8 end u_bank_sched.u_xbar.g_lookup[6].data[106]

Clock trials
------------

The slice's tree reaches its 32,254 register and SRAM clock pins in 261.2 to
289.6 ps at SS (spread 28.4 ps) and 165.6 to 194.6 ps at FF (spread 29.0 ps).
After routing the same sinks read 248.7 to 296.1 ps at SS (spread 47.4 ps)
and 159.4 to 202.5 ps at FF (43.1 ps), within the 60 ps slice limit. The
top's tree reaches the four slice clock pins in 329.0 to 338.4 ps at SS. The
top's clock stage adds the worst entry of the slice view's clock tree table
(352.8 ps) and reports 681.8 to 691.2 ps, which its own check marks as over
650 ps. With the slice's own routed tree the far slice comes to 338.4 +
296.1 = 634.5 ps. In release 1.1 the same figures were 570.4 ps and 279.4 +
242.4 = 521.8 ps, and the signed-off flat insertion 500.6 ps, so the
derivative is expected near 610 ps, within the limit but with less room than
the plan's 550 to 570 ps. The flat clock check on the routed layouts
measures it.

Other checks
------------

The top's floorplan check passes its 26 items on the placement (die 536.382
x 497.880 um, 1.077 to 1; spine 78.03 um; channel 11.88 um; bands 10.8 and
15.12 um; north window 156 um and south window 100 um centred on the spine;
36 scan chains whole). The top's global route had no overflow over the
adjusted capacity.

The sign-off command's early run passes on both placed levels (lock,
placement, exceptions, constrained and sdc; 5 checks each), as CI ran it in a
fresh clone of commit a6dae84.

Not run here: the sign-off command's full run, and the flat clock and
boundary checks, which the first full pass records.
